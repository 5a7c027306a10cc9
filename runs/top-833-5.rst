top-833-5: reset chain, chain ends, and the spine onto the slices
=================================================================

Flat timing's three findings of run top-833-3 were taken in turn.

* The raw core reset gets one ``BUFx4`` a pair beside the clock trunk before the first placement, and the repairs keep off it. Built after the placement's buffering, the chain could not take the place of its buffers and left the path at 857 ps, -24.2 ps against the bound; built first it reaches the north slices' synchronizers with over 400 ps to spare.
* Registers of the south capture branch follow the first flop of their chain, so no chain starts or ends on one, and ``scan_out_sp`` holds again.
* The spine's branch takes one ``BUFx12f`` ahead of its root, which brings the spine's registers onto the slices' (run top-833-4), now with the slice's window measured again on that top.

Two settings of the flow came from these runs.
The global routes read the lookup ports up to 38 ps worse than extraction (-25.1 ps at global route, +13.3 ps routed), and internal paths up to 17 ps better (the route from ``u_station3`` into the merge table, +10.6 ps at global route, -6.9 ps routed).
The gate before the detailed route therefore allows 5% of the period, and the repairs on the global routes keep 25 ps of setup margin.

.. list-table:: Top at 833 ps, routed, on the slice of run slice-833-2
   :header-rows: 1

   * - Layout
     - Top alone, worst setup, SS
     - Top alone, worst hold, FF
     - Flat, setup at SS
     - Flat, hold at FF
   * - reset chain after placement, no branch cell
     - +7.7 ps
     - +3.4 ps
     - -24.2 ps (reset)
     - +3.4 ps
   * - reset chain first, no branch cell
     - -6.9 ps
     - +9.3 ps
     - -17.2 ps (``scan_in_sp[10]`` into the register port)
     - +4.6 ps
   * - the same, 25 ps repair margin
     - -5.7 ps (``cp_req_ready`` to ``out_valid``)
     - +9.6 ps
     - not run
     - not run
   * - ``BUFx12f`` ahead of the spine's branch
     - +6.3 ps
     - +8.5 ps
     - +10.7 ps
     - +8.5 ps

Top-alone figures are ``scripts/path_groups.tcl`` at sign-off's corners, one at a time, on the flow's extraction; flat figures are ``scripts/checks/flat_timing.tcl``.
With the spine's registers on the slices', the top alone and flat timing count the port budgets from the same time, and both close at 833 ps.

On that layout the slice's window, measured again, asks 25 ps more on the lookup inputs and 22 ps more on ``scan_in`` than 391 ps, 27 ps and 39 ps less on the outputs than 470 and 495 ps, and gives the lookup and scan inputs 23 and 12 ps more hold than their -47 and -37 ps.
The slice took those offsets in run slice-833-3: 421 ps on its inputs, 448 ps on the lookup outputs, 461 ps on ``scan_out``, and -30 ps as the minimum on both inputs.

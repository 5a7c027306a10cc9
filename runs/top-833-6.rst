top-833-6: the final pair at 833 ps
===================================

The slice of run slice-833-3 (421 ps on its outer inputs, 448 and 461 ps on its outputs, -30 ps minimum on its inputs) and the top with the ``BUFx12f`` ahead of the spine's branch, the reset chain and the chain ends of run top-833-5 were built first with three ``BUFx4`` cells on the south capture branch (commit 1687ba1).
That pair closed 833 ps everywhere (the top's worst group +27.4 ps at SS, flat timing +24.7 ps, hold +9.9 ps), but ``make check-clock-tree`` found 125.4 ps of skew at SS: with the spine's registers about 20 ps later, the branch's registers stood 125 ps before the slices' latest.
Two more cells on the branch (commit 20e35c0) bring that to 71.6 ps at SS and 69.0 ps at FF.
Both layouts build from their commits, and the second is the one signed off in run make-signoff-3.

.. list-table:: Final pair (commit 20e35c0), SS setup and FF hold
   :header-rows: 1

   * - Check
     - 889 ps
     - 833 ps
   * - Slice, flow's final report
     -
     - +48.5 ps, +12.1 ps
   * - Top, worst group at sign-off's corners one at a time (``make path-groups``)
     -
     - -15.0 ps (``cp_req_ready`` to ``out_valid``), +9.2 ps
   * - Flat timing, functional mode
     - +55.9 ps, +9.2 ps
     - -0.1 ps (``cp_req_ready`` to ``out_valid``), +9.2 ps
   * - Flat timing, shift mode
     - +7,048.6 ps, +9.2 ps
     - the same
   * - Clock tree, insertion and skew
     - 479.5 ps and 71.6 ps at SS, 318.6 ps and 69.0 ps at FF
     - the same
   * - Top's outer-port report, lookup inputs and ``scan_in``
     -
     - +45.3 and +50.7 ps setup, +23.8 and +23.4 ps hold

``cp_req_ready`` reaches ``u_ingress.out_valid`` through one ``OAI322`` and three hold buffers (``HB4``, ``HB1``, ``HB1``), 184 ps at SS.
At FF alone that path keeps +32.9 ps of hold, 23 ps more than the flow's margin, so the flow's hold repair, which reads both corners in one session and takes one reference pin for both, pads it more than sign-off needs.
An ECO round on the routed top (``make eco-top ECO_EDITS=eco/request_valid_hold.tcl ECO_NAME=6_1_eco``, ``flow/gongga_mcl/eco.tcl``) takes the ``HB1`` at the flag's data pin off and routes its one net again.
On its own stage the request port's worst path is then +0.9 ps (``slot_read_ptr``), the top's worst hold stays +9.2 ps and the router reports no violation.
The round writes a stage of its own and is not yet part of ``make signoff``, so the signed-off layout is the one without it.

The global route's busiest spot is 112% at (192.7, 356.9) um in the merge table's cluster, with 0.0% of the die above 100%, against 110% in run top-strip-6.
The congestion map below is of the final layout (``make congestion-map-top MAP_RUN=top-833-6``).

.. figure:: ../doc/images/gongga_mcl_congestion.png
   :width: 60%

   Usage of each gcell of the global route of run top-833-6, estimated from the guides.

The window measured on the final pair is in the physical design notes (section Slice outer-edge window).

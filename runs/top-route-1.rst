top-route-1: routed top, final layout and GDS
=============================================

We took the top from its clock tree to routing, extraction and GDS, and rebuilt it once from the floorplan on the way.
The first rounds started from the clock-tree database of run top-cts-2 with the views of run slice-route-2.
The layout that the figures below describe was rebuilt from the floorplan with the views of run slice-route-3, whose slice takes a ``-min`` input delay of -50 ps on its lookup and scan inputs.
Both view sets share one abstract.

Global route
------------

The first global route ended without overflow and met functional setup within 0.5 ps.
``repair_design`` then put 875 buffers on 839 nets, most of them for sharper edges on nets into the slices, which no limit asks for.
The functional setup slack fell to -68.6 ps, and the setup repair that followed was taken back because it cost hold slack (``tools/logs/route_top.txt``).

The global route now repairs only setup (with ``scan_en`` low) and hold.
With the views of run slice-route-2 the lookup and scan inputs of the slices stayed short of hold by up to 7.1 ps at FF (``u_slice3/scan_in[3]``), since the top cannot pad them, while every other path had at least 10.4 ps.
With the views of run slice-route-3 every path has at least 10.4 ps at FF after the repair.

South pins
----------

The first detailed route left 12 violations, all at the south edge between x = 173.0 and 194.7 um, where the pin placer had put control-plane and register pins on the spine's M5 supply straps or on the via stacks under them.
Six were shorts, five of them to VSS (``cp_ins_data[63]`` on M5, for one), and six were spacing faults to VSS, on M3 to M5.

The floorplan now keeps the south pins 0.2 um off each pair of M5 straps, and the detailed route of the rebuilt top ends with no violations.

test_mode
---------

A sign-off of the timing, placement, grid and routing checks on the first clean layout passed slack (45 of 45), routing, placement and grid, and failed the slew of ``test_mode``.
That input stays under case analysis in the functional mode, so neither the port buffers nor the repairs touch it, and one wire ran from the south pin to all eight slices.

.. code-block:: text

   FAIL  electrical   6 of 13 items passed, 584 s
           fail slew/func/SS: 14 pins over; worst u_slice7/test_mode 1.094 ns (at most 0.3199), u_slice6/test_mode 1.09 ns (at most 0.3199)
           fail port_buffers: 1897 ports meet logic with no buffer or pad between: lkp0_req_addr[0], lkp0_req_addr[10], ...

The global route now starts by putting a buffer on ``test_mode`` at the south end and a chain of one buffer a pair at each pair's row.
With these the repairs left the functional setup at +0.8 ps on the global routes and -1.2 ps after extraction, so the setup repair at global route now aims at 10 ps of slack.

Results
-------

.. list-table:: SS with ``scan_en`` low, hold at FF, flow's own extraction
   :header-rows: 1

   * - Figure
     - First clean route (pins moved)
     - test_mode buffered
     - Setup margin of 10 ps at global route
   * - Setup slack, global routes
     - +8.4 ps
     - +0.8 ps
     - +14.3 ps
   * - Setup slack, extracted
     - +5.9 ps
     - -1.2 ps
     - +15.1 ps
   * - Hold slack, extracted
     - +10.4 ps
     - +9.3 ps
     - +7.5 ps
   * - Router violations
     - 0
     - 0
     - 0
   * - Wire
     - 349,196 um
     - 348,651 um
     - 349,354 um

Every global route ended without overflow, at 8.5% of the tracks.
The GDS holds the top with 974 cells, the slice's GDS placed eight times, and 2,557 pin shapes drawn on their metal as well.

Sign-off
--------

The whole sign-off ran on the last layout with the slice's GDS and views of run slice-route-3 and that run's own report (OPEN).
It was stopped after 29 minutes, in the DRC deck and the mutants, so it gave no verdict, and levels, goals and the record did not run.
The deck had covered 39 of the 510 windows that it checks on this die, a fifth of the whole, and all 510 would take about 3.5 hours at six jobs.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 45 s
   PASS  routing      6 of 6 items passed, 649 s
   PASS  lvs          7 of 7 items passed, 782 s
           note: traced to their pins, and not checked inside: mcl_slice
   ERROR bench        0 of 1 items passed, 170 s
           error run: the bench does not build: %Error-BADVLTPRAGMA: tb/mcl_ref_model.sv:140:3: Unknown verilator comment
   FAIL  parasitics   0 of 3 items passed, 383 s
           fail SS: 1896 of 25406 loaded nets have no or partial parasitics (unrouted or open?): lkp0_req_addr[0], ...
   FAIL  electrical   12 of 13 items passed, 385 s
           fail port_buffers: 1896 ports meet logic with no buffer or pad between: lkp0_req_addr[0], ...
   FAIL  slack        42 of 45 items passed, 386 s
           fail hold/func/FF: -3e-06 ns (at least 0), lkp3_req_addr[23] to u_slice3/lkp_req_addr[23]; 1 of 10806 endpoints miss
           fail removal/shift/FF: -0.001052 ns (at least 0), test_mode to u_reg_port.u_port_reset_sync/stage2$_DFF_PN0_/RESETN; 2 of 2 endpoints miss
   PASS  clocks       16 of 16 items passed, 1502 s
   PASS  constrained  19 of 19 items passed, 1502 s
   PASS  sdc          21 of 21 items passed, 1505 s

The test_mode buffers cured the slew, and the placement, grid, routing, macros, LVS, equivalence, RTL, structure, crossing, clock, constraint and exception checks pass.
Setup has +28.4 ps at SS, and hold +9.0 ps at FF everywhere but on the edge inputs of the slices.

- The bench, and with it coverage, gate-level simulation, power and drop, did not build, because a comment in the testbench's reference model started with the word Verilator, which Verilator reads as a pragma. The comment was reworded during the run.
- The 1,896 nets of the outer edges have no wire, since each port lies on its slice pin, so extraction leaves them bare and the port has no buffer of the top's own. The slice buffers those ports inside. Both stand in ``signoff/pending`` as faults of the command.
- Hold into the slices' lookup inputs is down to -0.003 ps (``lkp3_req_addr[23]``) and +0.1 to +1.6 ps on the same bit of three other slices, where the flow's own extraction read at least 7.5 ps. Only the slice can pad these inputs.
- The deck found 35 markers beyond the stock rules in its first 39 windows, all in the spine between y = 235 and 280 um: V1.M2.EN.2 (18), M4.W.5 (6), M3.A.1 (5), M2.A.1 (4) and ACTIVE.AUX.1 (2). The router's rules from the technology LEF do not hold these, and the routing check passes. They are not yet located on nets.
- The new input buffer on ``test_mode`` shortened its path to the register port's reset synchronizers, whose clears now miss removal by 1.05 ps at FF in the shift mode. The flow repairs hold with ``test_mode`` held low and never sees that path. The next run repairs hold with ``test_mode`` free as well.

Not checked by the flow: the spine's wires are extracted with the kit's one set of rules, the slices are timed by their Liberty views, and the SRAMs inside them by their typical views.

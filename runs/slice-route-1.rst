slice-route-1: first route and sign-off of the slice
====================================================

The slice went through the new stages for the first time: the clock tree of run slice-cts-1, global route with repair, fill and detailed route, extraction, the KLayout GDS and the hand-off views.
Global routing ended without overflow, the detailed route with no violations and 205,888 um of wire, and the flow's own extraction gave +52 ps of setup slack and +8 ps of hold slack at the fast corner.
The whole sign-off then failed on four items of the flow and on two of the testbench.

.. code-block:: text

   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: test_mode
   FAIL  slack        fail hold/func/FF: -0.000586 ns (at least 0), ins_word[37] to u_install.target_data[37]$_DFF_P_/D
   FAIL  crossings    fail reset/core_rst_n: core_rst_n reaches clone_1_u_list_control_u_slots_u_map_gate_u_icg.ENA,
                      which is no flip-flop, ... and 471 more
   FAIL  drc          fail rule/V1.S.3: 72 of 'Min. corner-to-corner spacing between two V1 instances-both without
                      a 5 nm M2 end-cap : 30nm' at (156.31, 113.96) ...; stock blocks have none
   FAIL  gatesim      fail synth/test=workload: fails from seed2, seed3, ones: %Error: mcl_request_queue.sv:247:
                      Assertion failed in gongga_mcl_tb.dut.u_merge_table.u_queue: queue count out of step
   FAIL  mutants      fail all: 80 % (at least 85), 24 of 30 caught
   SIGNOFF FAIL mcl_slice (not signed off): 21 passed; failed: mutants, gatesim, crossings, drc, slack, electrical

Causes
------

- ``test_mode``: the placement's port buffering passes over inputs under case analysis, and the functional constraints hold ``test_mode`` at 0.
- Hold: the input ``ins_word[37]`` reaches its port register 24 ps after the mean arrival, and that register's clock comes 15 ps after the mean at the fast corner. The flow repaired hold with a margin of 10 ps on its own extraction, which reads the tree a few ps differently.
- Crossings: synthesis builds the reset bypass ``test_mode ? core_rst_n : stage2`` as an OAI222 with a third term that repeats the reset where both arms agree. With ``test_mode`` at 0 that term still joins ``core_rst_n`` to the synchronized reset, so the check traced the raw reset to every register that the reset reaches.
- V1.S.3: the grid had M1 rails and M5 straps only, so each via stack from M5 ended on a V1 cut whose M2 pad is the cut's own size. The router put signal vias within 27 nm of such a cut's corner, a rule that the technology LEF does not hold. All markers lie on the rails under the M5 straps.
- The gate-level runs fail in the merge table's request queue (``u_merge_table.u_queue``), outside the slice, from random start states, and the mutant score is the testbench's. Neither depends on the layout.

Fixes
-----

- ``flow/mcl_slice/place.tcl`` buffers ``test_mode`` by hand after the port buffering.
- The hold margin is 15 ps.
- ``flow/mcl_slice/floorplan.tcl`` replaces the bypass gate with the OAI22 of the same function.
- ``flow/mcl_slice/pdn.tcl`` adds M2 rails on the M1 rails, and the stacks from M5 land on them, as in the stock ASAP7 grid.

The run continues as slice-route-2.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-route-1
   * - Setup slack at SS (sign-off)
     - +64 ps
   * - Hold slack at FF (sign-off)
     - -0.6 ps
   * - Router violations, DRC markers
     - 0, 72 V1.S.3 in 58 of 288 windows
   * - Clock latency at SS (flow, latest register with derate)
     - 213 ps
   * - Static drop
     - 0.92% (limit 1.0%)
   * - Utilization
     - 54.6%

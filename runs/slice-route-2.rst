slice-route-2: routed slice with the fixes of slice-route-1
===========================================================

The flow now adds M2 rails to the grid, replaces the reset bypass gate, buffers ``test_mode`` and repairs hold with a margin of 15 ps.
The synthesis of this run also took the RTL with ``MERGE_ENTRIES`` at 15, which gave 2,462 um2 of cells at the floorplan and a die of 169.94 x 159.84 um.

Two more changes came from the run itself:

- The floorplan check failed on chain 13, which ended at nothing, and found 148 scan flops in no chain. A repair had put a CKINVDCx20 between ``u_install.target_data[8]`` and the next flop's scan input, and the check follows chains through buffers and inverters only. The repairs now leave the clock inverters to the clock, and the check passes with 4,846 scan flops in 16 chains of at most 303.
- On that placement the tree builder added a fifth level (a BUFx12f with one load) under the root, and the latest SRAM came to 232 ps after extraction. Leaves of at most 32 pins in place of 64 kept the tree at four levels.

.. code-block:: text

   [INFO CTS-0102]  Path depth 5 - 5        (leaves of 64 pins)
   [INFO CTS-0901]  Latency 203.5 - 221.2 ps, skew 17.7 ps, largest slew at a register 45.0 ps, wire 12154 um
   [INFO CTS-0102]  Path depth 4 - 4        (leaves of 32 pins)
   [INFO CTS-0901]  Latency 188.3 - 209.6 ps, skew 21.3 ps, largest slew at a register 44.8 ps, wire 12058 um

Sign-off
--------

.. code-block:: text

   PASS  crossings    4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 55 of the die's 272 windows; --seed draws others
   OPEN  gatesim      fail synth/test=workload: fails from seed2, seed3, ones: %Error: mcl_request_queue.sv:247:
                      Assertion failed in gongga_mcl_tb.dut.u_merge_table.u_queue: queue count out of step
   OPEN  mutants      fail all: 80 % (at least 85), 24 of 30 caught
   SIGNOFF OPEN mcl_slice (not signed off): 25 passed; open: mutants, gatesim

Both failures lie outside the layout.
The gate-level runs stop at time 0, before the reset, on an assertion of the spine's request queue, and the mutant score is the testbench's.
They stand in ``signoff/pending``, so the verdict is OPEN.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-route-1
     - slice-route-2
   * - Setup slack at SS
     - +64 ps
     - +54 ps
   * - Hold slack at FF
     - -0.6 ps
     - +12.0 ps
   * - DRC markers beyond stock rules
     - 72 (V1.S.3)
     - 0
   * - Static drop
     - 0.92%
     - 0.52%
   * - Mean clock arrival at SS, skew, port skew (sign-off)
     - 176, 35, 21 ps
     - 180, 26, 14 ps
   * - Latest register and SRAM at SS (flow, with derate)
     - 213 ps
     - 210 and 212 ps
   * - Wire, vias
     - 205,888 um, 182,297
     - 201,658 um, 182,835
   * - Power at the workload
     - 47.6 mW
     - 47.6 mW
   * - Utilization
     - 54.6%
     - 54.8%

Not checked: the DRC deck ran on a fifth of the die's windows, the SRAMs are black boxes taken as their LEF pins, and timing through them rests on their typical view.
The latest clock pins are still 10 ps (registers) and 12 ps (SRAMs) over the slice's share of 200 ps.

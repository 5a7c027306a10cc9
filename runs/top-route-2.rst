top-route-2: top rebuilt on the slice of run slice-route-4, hold and removal closed
===================================================================================

We rebuilt the top from synthesis with the views of run slice-route-4 and the RTL of commit ef9f912, which the layouts of run top-route-1 predated.
The sign-off of run top-route-1 had left hold on ``lkp3_req_addr[23]`` (-0.003 ps, closed inside the slice by run slice-route-4) and removal from ``test_mode`` into the register port's reset synchronizers (-1.05 ps in the shift mode).
Each trial below ran the top from its global route on, which takes two minutes, and then sign-off's slack and electrical checks alone (``signoff run ... --only slack,electrical``, about five minutes).

Removal from test_mode
----------------------

The flow repaired hold with ``test_mode`` under the functional case analysis, so it never saw the path from ``test_mode`` through the synchronizers' bypass to their clears, which the shift mode times.
Both hold repairs (clock tree and global route) now run with ``test_mode`` free.
The removal check passed at the first trial, and so did hold everywhere, so the three pending rows of hold and removal went.

Slew, setup and a lost port buffer
----------------------------------

The first trial failed two other items.

.. code-block:: text

   fail setup/func/SS: -0.001587 ns (at least 0), cp_req_ready to u_ingress.cp_req_data[61]$_DFFE_PP_/D
   fail slew/func/SS: 7 pins over; worst u_install_engine.u_release_gate.u_icg/ENA 0.5812 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst _17744_/Y 24.27 fF (at most 23.04)

The hold repair at global route put 1,167 buffers in, mostly on shift paths, and left four nets over their slew limit and one over its capacitance limit.
The same repair had taken the setup margin of the global route from +4.0 to +1.3 ps, and extraction took the rest on the request output register's path from ``cp_req_ready``, whose capture clock comes 61 ps before the mean arrival.
``repair_design`` now follows the hold repair.
On this top it resized 777 cells and added 638 buffers, far more than the few nets need, and the functional setup fell to -103 ps on the global routes, so a second setup repair follows it.
That repair gave the slack back (+21.7 ps in a trial) without taking hold below its margin.

The second trial passed setup (+16.1 ps) and failed the slew of ``test_mode`` at the slices of pair 2 (0.393 ns against 0.32 ns), because ``repair_design`` passes over nets under case analysis.
It now runs with ``test_mode`` free as well.

The third trial passed both checks but for the outer-edge ports, and counted 1,897 ports with no buffer, one more than the 1,896 outer-edge ports.
The extra one was ``reg_rst_n``, which drove its synchronizer's first stage straight from the pin, since the placement's setup repair had taken its input buffer into a rebuffering.
After the repairs the global route now gives every south input whose net meets more than one cell, or a cell other than a buffer, a buffer of its own at the pin again (nine of them in this layout).

.. list-table:: Sign-off, slack and electrical checks alone
   :header-rows: 1

   * - Trial
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Slew and capacitance misses
     - Ports without a buffer
   * - Hold repair with ``test_mode`` free
     - -1.6
     - +7.4
     - 7 and 1
     - 1,897
   * - ``repair_design`` and a second setup repair
     - +16.1
     - +7.9
     - 4 and 0 (``test_mode``)
     - 1,897
   * - ``repair_design`` with ``test_mode`` free
     - +14.3
     - +4.6
     - 0
     - 1,897
   * - Port buffers restored (the layout of this run)
     - see below
     -
     -
     -

Layout
------

.. list-table:: Run top-route-2, SS with ``scan_en`` low, hold at FF, flow's own figures
   :header-rows: 1

   * - Stage
     - Wires
     - Setup slack (ps)
     - Hold slack (ps)
   * - Detailed placement
     - placement
     - +82.8
     -
   * - Clock tree and repair
     - placement
     - +11.8
     -
   * - Global route and repair
     - global routes, no overflow
     - +12.6
     - +10.0
   * - Detailed route and final
     - extracted
     - +9.2
     - +7.3

The synthesized spine has 16,544 cells, and the final netlist 23,950 with 6,198 taps (SLVT 8.8%).
The detailed route ended with no violations and 340,625 um of wire on M2 to M7 (M5 117,328 um, M3 91,709 um, M7 43,782 um).

Sign-off
--------

``make signoff`` at commit 62793c0 rebuilt both levels in an empty build folder, with DEFs and netlists equal byte for byte to those of runs slice-route-4 and this run, signed the slice off again (SIGNOFF PASS) and ran the top's whole sign-off with ten jobs in 66 minutes.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 184 s
   PASS  crossings    12 of 12 items passed, 223 s
   PASS  bench        16 of 16 items passed, 482 s
   PASS  lvs          7 of 7 items passed, 822 s
   PASS  macros       7 of 7 items passed, 969 s
   PASS  routing      6 of 6 items passed, 1334 s
   PASS  clocks       16 of 16 items passed, 1336 s
   PASS  power        4 of 4 items passed, 1718 s
   PASS  gatesim      24 of 24 items passed, 1819 s
   FAIL  ir           0 of 2 items passed, 2054 s
           fail drop/VDD: 2.3676 % (at most 2), 16.6 mV at u_slice7 (294.921, 588.656)
           fail drop/VSS: 2.297 % (at most 2), 16.1 mV at u_slice0 (84.969, 78.8)
   OPEN  mutants      1 of 2 items passed, 2709 s
   FAIL  drc          3 of 4 items passed, 3943 s
           fail pending/*: nothing fails under the pending row gongga_mcl:drc: remove the row
           note: the deck ran on 510 of the die's 2546 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL gongga_mcl (not signed off): 24 passed; failed: ir, drc; open: mutants, parasitics, electrical

Setup has +15.3 ps at SS and hold +4.7 ps at FF in both modes, the clock's mean arrival at the spine's registers is 435 ps at SS and 273 ps at FF, and the top draws 397 mW at the workload, 393 mW of it in the eight slices.
The bench goals pass on the top (8 lookups a cycle, hit latency 20 with spread 0, install 5 with skew 0, merge 6).

* DRC: the deck found no marker beyond the rules that stock blocks break, so the row that the 35 markers of run top-route-1 had left was stale. Those markers had been counted by hand from the windows of that stopped run, and every one lay on the edge of the flat cut of its window, which sign-off does not count.
* Mutants: the committed testbench of that commit caught 25 of 30. The testbench of commit a47b82a catches 27 of 30 at the top (CI's function step).
* IR drop: the bump grids started 25 and 50 um from the west and south edges, which left the east edge 55 um from the last VDD column, and each pad fed its straps at three points.
  Two trials on the same layout (``--only power,ir``) changed only the feed points.

.. list-table:: Static drop on the layout of this run, limit 2.0% for the top
   :header-rows: 1

   * - Feed points
     - VDD
     - VSS
   * - Bump grids from the west and south edges, three points a strap under each pad
     - 2.37% (u_slice7)
     - 2.30% (u_slice0)
   * - Bump grids centred on the die (112 VDD, 91 VSS)
     - 2.26% (u_slice7)
     - under 2.0%
   * - Centred, a point every micron along each strap under the pad
     - 2.09% (u_slice5)
     - under 2.0%

The worst VDD drop stays in the east slices, whose pads land on fewer M9 straps: at a strap pitch of 10.8 um a 16 um pad covers one or two straps of its rail by its place.
Run top-route-3 changes the mesh so that every pad lands on two.

Not checked here: the slices are timed and counted by their views and their own run's power, and the SRAMs inside them by their typical views, so timing, power and drop are estimates.

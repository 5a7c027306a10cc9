make-signoff-3: both grades from a clean checkout
==================================================

``make signoff`` ran from a clean clone with an empty build folder, ``SIGNOFF_JOBS=12`` and ``SIGNOFF_ARGS=--record``, to sign off the slice and the top at 889 ps (``mcl_slice``, ``gongga_mcl``) and at 833 ps (``mcl_slice_1200``, ``gongga_mcl_1200``).
The slice's half ran once, at commit 20e35c0. The top's half ran three times on that slice, because its first two layouts failed checks that only the top's views and sign-off make, and the second and third ran by hand, step by step as ``scripts/signoff.sh`` runs them, from the same clone brought forward to the commit under test.
Every layout equalled byte for byte the one built in the working tree from the same commit.
All timing, power and drop figures rest on the SRAMs' typical-only views and are estimates.

Slice (commit 20e35c0)
----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make slice``
     - passed in 142 s
   * - ``mcl_slice`` (889 ps)
     - SIGNOFF PASS, 28 passed, in 1,296 s
   * - ``mcl_slice_1200`` (833 ps)
     - SIGNOFF PASS, 28 passed, in 1,235 s

.. list-table:: Slice figures
   :header-rows: 1

   * - Figure
     - 889 ps
     - 833 ps
   * - Setup at SS
     - +106.8 ps
     - +50.8 ps (``lkp_req_net[0]`` into ``u_input.stage_key``)
   * - Hold at FF
     - +11.9 ps
     - +11.9 ps
   * - Static drop, VDD and VSS (limit)
     - 0.743% and 0.663% (1.0%)
     - 0.792% and 0.707% (0.8%)
   * - Power at the workload
     - 49.50 mW
     - 51.48 mW
   * - Mutants caught
     - 93.3% (28 of 30), control 100%
     - the same
   * - Line and branch coverage
     - 99.1%, 98.4%
     - the same
   * - Cells (planned limit)
     - 13,874 (28,000)
     - the same
   * - DRC beyond the stock rules
     - 0, in 55 of 272 windows
     - 0

The slice's drop at 833 ps keeps 0.008 points under its share of 0.8%, at a clock leaf buffer in the central band (``clkbuf_leaf_3_core_clk``).

First top run (commit 20e35c0, five cells on the south capture branch)
-----------------------------------------------------------------------

``make gds-top image-top``, ``make handoff`` and ``make check-bumps`` passed, but ``make check-handoff`` failed on the top's views: the reset chain's nets bore their buffers' names (``core_rst_pair0`` to ``3``), so the SPEF's node names read as the buffers' pins.
The top's sign-off then stopped in its netlist reader (``Cannot add cell \core_rst_pair0 because a signal with the same name was already created``), and the run was stopped.
The nets were renamed (commit 793dee8).

Second top run (commit 793dee8, five cells)
-------------------------------------------

The top's half ran by hand in the same clone, with the two top sign-offs side by side at seven jobs each.
``make gds-top image-top``, ``make handoff``, ``make check-bumps`` and ``make check-handoff`` (both grades, 20 sessions) passed.
Both sign-offs passed every check that had ended when they were stopped in the DRC deck, their slack checks at both periods among them, but one: sign-off's port-register window, ``port_skew/func/SS/core_clk``, 53.3 ps between ``u_ingress.entry1[58]`` (392.2 ps) and the mean (445.5 ps), against 44.45 ps at 889 ps and 41.65 ps at 833 ps, on 289 of 442 port registers.
The branch took a sixth cell (commit 789990e).

Final top run (commit 789990e, six cells)
-----------------------------------------

The top's half ran by hand again in the same clone.
``make gds-top image-top`` (169 s), ``make handoff`` (50 s), ``make check-bumps`` and ``make check-handoff`` (both grades, 20 sessions, 717 s) passed.
The two top sign-offs first ran side by side at seven jobs each.

* ``gongga_mcl_1200`` failed its slack check, 44 of 45 items: setup at SS -5.0 ps on ``cp_ins_valid`` into ``u_ingress.write_ptr``, 1 of 10,876 endpoints. Every other check that had ended passed (lock, placement, size, structure, design, equivalence, crossings, grid, parasitics, electrical, corners, LVS, RTL, power, macros). It was stopped in its DRC deck, which at seven jobs would have run past the end of the working session, and the miss stands in ``signoff/pending``.
* ``gongga_mcl`` was stopped with it and started again alone with 14 jobs.

``gongga_mcl`` alone with 14 jobs ended SIGNOFF PASS on 29 checks in 2,886 s: setup +51.0 ps at SS, hold +8.0 ps at FF, static drop 1.85% on VDD and 1.25% on VSS against 2.0%, 400.3 mW at the workload, mutants 93.3%.
With the slice's 0.74%, the drop on VDD from the bumps to the slice's cells is 2.59% against 3%.

The own checks ran on the final layout beside that sign-off, by the steps of ``scripts/signoff.sh``.

.. list-table:: Own checks, final layout
   :header-rows: 1

   * - Check
     - 889 ps
     - 833 ps
   * - ``xcheck``
     - passed
     - (one RTL)
   * - Flat timing, functional mode, setup at SS and hold at FF
     - +47.7 ps, +8.4 ps
     - -8.3 ps (``cp_ins_valid`` into ``write_ptr``), +8.4 ps
   * - Flat timing, shift mode
     - +7,020.8 ps, +8.4 ps
     - the same
   * - Clock insertion and skew
     - 480.3 ps and 44.5 ps at SS, 318.5 ps and 51.3 ps at FF
     - the same
   * - Utilization, SLVT, channels
     - 53.03% at the floorplan; SLVT 6.3% (slice), 14.4% (top); channels 9.984 um
     - the same
   * - Scan shift
     - slice 16 chains of up to 303 flops, spine 15 of 286 and one of 73, no mismatch
     - the same
   * - Bus stations, least setup and hold
     - +94.0 ps and +9.9 ps
     - +38.0 ps and +9.9 ps
   * - Floorplan targets
     - passed
     - the same

``runs/signoff.csv`` holds the figures of this run: the slice's in both grades and the top's at 889 ps.


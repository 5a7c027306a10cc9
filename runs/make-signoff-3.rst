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

@FINAL_TOP@

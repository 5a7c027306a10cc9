make-signoff-1: both levels from a clean checkout before the port strips
========================================================================

``make signoff`` ran from a clean clone of commit 6cb157f (the locked limits of the closure, on the design of runs slice-route-4 and top-route-3) with an empty build folder and ``SIGNOFF_JOBS=7``, to confirm that the design as it stood rebuilt and signed off from committed files.
It had last run end to end at commit 62793c0.

.. list-table:: Steps
   :header-rows: 1

   * - Step
     - Result
   * - ``make slice``
     - passed in 106 s
   * - Slice whole sign-off
     - SIGNOFF PASS, 29 passed, in 2,001 s
   * - ``make gds-top image-top``
     - passed in 229 s
   * - ``make handoff``, ``make check-bumps``
     - passed
   * - Top whole sign-off
     - SIGNOFF OPEN, 28 passed, open: parasitics and electrical, the two ``tool:`` rows of ``signoff/pending``
   * - Own checks (``xcheck``, flat timing, clock tree, utilization, SLVT, channels, scan, bus plan, floorplan)
     - all nine passed, run by hand after the sign-off, since the script had been stopped (below)

Every figure of both records came out equal to the committed ``runs/signoff.csv`` (the record check passed 22 of 22 items at each level), so the layouts are those of runs slice-route-4 and top-route-3.

.. list-table:: Figures against the README of that commit
   :header-rows: 1

   * - Figure
     - README
     - This run
   * - Slice setup at SS, hold at FF
     - +29.6 ps, +10.0 ps
     - +29.6 ps, +10.0 ps
   * - Slice drop, power
     - 0.48%, 49.2 mW
     - 0.48%, 49.15 mW
   * - Top setup at SS, hold at FF
     - +25.2 ps, +8.5 ps
     - +25.2 ps, +8.5 ps
   * - Top drop (worst rail), power
     - 1.78%, 397.0 mW
     - 1.78%, 397.0 mW
   * - Top DRC
     - 0 markers beyond the stock rules
     - 0 markers beyond the stock rules
   * - Mutants caught, top and slice
     - 90.0%, 93.3%
     - 93.3%, 93.3%

The top's mutant figure differs from the README's, which came from the testbench of commit a47b82a; this run draws its mutants afresh with the testbench of the commit.

What failed
-----------

The script ``scripts/signoff.sh`` of this run was stopped at 21:10 by a ``pkill`` meant for another run's script, while the top's sign-off was in its DRC deck.
The sign-off itself ran on to its verdict, but the own checks that the script runs after it did not, and they were run by hand in the same clone afterwards (``build/make_signoff/own_*.log`` there).

make-signoff-8: revision D from a clean clone, under the release bars
=====================================================================

``make signoff`` ran from a clean clone of commit 382dc0d with an empty build folder, an empty HOME, ``SIGNOFF_JOBS=15`` and ``SIGNOFF_ARGS=--release``, so every sign-off run is the release bars as well: it runs every check, leaves nothing open, and compares the run's main figures with ``runs/signoff.csv`` (the ``record`` check).
Commit 382dc0d holds the record of run make-signoff-7 in all four configurations and changes nothing that the build reads since commit c4efc21, whose layout that run signed off.
The four configurations sign off the same GDS of each level: ``mcl_slice`` and ``gongga_mcl`` at 889 ps, ``mcl_slice_1200`` and ``gongga_mcl_1200`` at 833 ps.
All timing, power and drop figures rest on the SRAMs' typical-only Liberty views and are estimates.

The clone stood in a folder with no copy of the locked limits beside it, so the sign-off's ``lock`` check had nothing to compare and is not applicable in every run.
The locked files were compared apart, with ``signoff lock`` in the working tree and with ``signoff run --only lock`` for each configuration at a commit that changes only documents since commit 382dc0d: LOCK PASS, 0 of 6 locked files missing or changed, and ``lock`` 2 of 2 items in each configuration.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make slice``
     - passed in 67 s, from an empty build folder
   * - ``mcl_slice`` (889 ps), ``--release``
     - SIGNOFF PASS, 28 passed (record 22 of 22), in 3,965 s
   * - ``mcl_slice_1200`` (833 ps), ``--release``
     - SIGNOFF PASS, 28 passed (record 22 of 22), in 4,029 s
   * - ``make gds-top image-top``, ``make handoff``, ``make check-handoff``, ``make check-bumps``
     - passed in 105 s, 22 s, 264 s and 0 s; the clone stayed clean, so the layout picture equals the committed one
   * - ``gongga_mcl`` (889 ps), ``--release``
     - SIGNOFF PASS, 29 passed (record 22 of 22), in 3,900 s
   * - ``gongga_mcl_1200`` (833 ps), ``--release``
     - SIGNOFF PASS, 29 passed (record 22 of 22), in 3,955 s
   * - Own checks (``xcheck``, register port bench, flat timing, clock tree, utilization, SLVT, channels, scan, spares, revision cells, base digest, bus plan, floorplan targets)
     - all passed

Not applicable in every run: ``lock`` (see above), ``frozen`` (nothing is frozen), ``antenna`` (the kit has no antenna rules), ``rebuilt`` and ``faults`` (none listed), and at the slice ``levels``.
The whole run took 4 hours 33 minutes and ended with 22 passed, 0 failed.
Nothing failed on the way, and nothing was mended.

Figures
-------

Every recorded figure of all four configurations came out equal to run make-signoff-7's, as the record check's 22 of 22 items in each show, and so did the own checks' figures.
Excerpts of the final lines::

   SIGNOFF PASS mcl_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcl_slice_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gongga_mcl: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS gongga_mcl_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   figures: ... power_mw=417.27 period_ns=0.833 setup_slack_ns=0.01842 hold_slack_ns=0.005057 timed_endpoints=27840 ...
   base mcl_slice: 80079 cells, 15 base layers and 17 metal and via layers match base/mcl_slice.digest.gz
   base gongga_mcl: 131511 cells, 15 base layers and 33 metal and via layers match base/gongga_mcl.digest.gz
   833 ps: slow corner: 44256 sinks (104 of 104 SRAMs), insertion delay at most 491.6 ps, skew 64.5 ps
   both grades: shift fast hold worst slack 5.5 ps

.. list-table:: Main figures (equal in make-signoff-7)
   :header-rows: 1

   * - Figure
     - ``mcl_slice``
     - ``mcl_slice_1200``
     - ``gongga_mcl``
     - ``gongga_mcl_1200``
   * - Setup at SS
     - +70.2 ps
     - +14.2 ps
     - +74.4 ps
     - +18.4 ps
   * - Hold at FF
     - +13.7 ps
     - +13.7 ps
     - +5.1 ps
     - +5.1 ps
   * - Static drop, VDD
     - 0.671%
     - 0.715%
     - 1.85%
     - 1.93%
   * - Power at the workload
     - 49.5 mW
     - 51.5 mW
     - 401.1 mW
     - 417.3 mW
   * - Mutants caught (control logic)
     - 96.7% (100%)
     - 96.7% (100%)
     - 93.3% (95%)
     - 93.3% (95%)

Not checked by this run: the four-state simulator and its seeds, and the DRC deck outside its sampled windows.

make-signoff-2: both levels with the port strips, from a clean checkout
=======================================================================

``make signoff`` ran from a clean clone of commit 8f3fe2d with an empty build folder, ``SIGNOFF_JOBS=14`` and ``SIGNOFF_ARGS=--record``, so that ``runs/signoff.csv`` holds its figures.
It took 79 minutes, and ended with SIGNOFF PASS at both levels and every own check passed (16 passed, 0 failed).
The slice's and the top's DEFs came out equal byte for byte to those of runs slice-strip-3 and top-strip-6, and the bus plan and the layout picture that it wrote equal the committed ones.

.. list-table:: Steps
   :header-rows: 1

   * - Step
     - Result
   * - ``make slice``
     - passed in 124 s
   * - Slice whole sign-off
     - SIGNOFF PASS, 28 passed, in 1,054 s
   * - ``make gds-top image-top``
     - passed in 207 s
   * - ``make handoff``, ``make check-handoff``
     - passed in 30 s and 297 s
   * - ``make check-bumps``
     - passed
   * - Top whole sign-off
     - SIGNOFF PASS, 29 passed, in 2,759 s
   * - ``xcheck``, flat timing, clock tree, utilization, SLVT, channels, scan, bus plan, floorplan targets
     - all passed

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup at SS, every mode
     - +46.5 ps
     - +36.5 ps
   * - Hold at FF, every mode
     - +12.6 ps
     - +6.1 ps
   * - Static drop, worst rail (limit)
     - 0.59% (1.0%)
     - VDD 1.84%, VSS 1.25% (2.0%)
   * - Power
     - 49.29 mW, 42.57 mW of it in the SRAMs
     - 398.5 mW, 394.3 mW of it in the slices
   * - Mutants caught
     - 93.3% (control 100%)
     - 90.0% (control 95.0%)
   * - Line and branch coverage
     - 99.1%, 98.4%
     - 99.6%, 99.2%
   * - DRC beyond the stock rules
     - 0
     - 0, in 510 of 2,546 windows
   * - Synthesized cells (limit)
     - 13,833 (28,000)
     - 16,565 (32,000)
   * - Die area
     - 27,163 um2
     - 254,272 um2

The top's worst hold is on ``cp_ins_data[140]`` into the ingress (Gongga-MCL physical design, section Clock trunk), and its worst setup on ``cp_req_ready`` into the request output register.
Drop and power rest on the SRAMs' typical-only views, and each slice counts at the top with the 49.29 mW of its own run.
The mutant survivors are those listed in the verification document (Gongga-MCL verification, section Results).

.. list-table:: Own checks
   :header-rows: 1

   * - Check
     - Figure
   * - Flat timing, func and shift
     - setup +20.9 ps (SS), hold +7.9 ps (FF)
   * - Clock insertion and skew
     - 494.8 ps and 63.1 ps (SS), 333.2 ps and 69.4 ps (FF)
   * - Utilization, SLVT, channels
     - 53.01% at the floorplan; SLVT 4.6% (slice), 9.9% (top); channels 9.984 um, spine 37.422 um
   * - Scan shift
     - slice 16 chains up to 303 flops, spine 15 of 280 to 286 and one of 73, no mismatch
   * - Bus stations
     - least setup +82.3 ps (``request_queue`` into the ``cp_req`` port), least hold +10.3 ps (``install_pair0`` into pair tap 0)

Every ``-bad`` twin of the own checks, ``xcheck-bad`` and ``check-handoff-bad`` among them, failed as it should on the same layouts in the working tree.

What failed
-----------

A first start passed ``--record --release`` together, which the sign-off command refuses (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), and was stopped in the top's build.
The release bars ran on this run's build afterwards (section Release bars).

Release bars
------------

After the run, ``signoff run signoff/NAME.toml --release`` ran on its build in the same clone, first for the slice and then for the top, each with 14 jobs.
A release runs every check and compares the run's figures with ``runs/signoff.csv``, which this run had just written.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Record
     - Time
   * - Slice
     - SIGNOFF PASS, 29 passed
     - 22 of 22 figures within the record
     - 1,107 s to the mutants, about 19 minutes in all
   * - Top
     - SIGNOFF PASS, 30 passed
     - 22 of 22 figures within the record
     - 2,713 s to the end of the DRC deck

The release added no item to either level beyond the record check, and left nothing open.

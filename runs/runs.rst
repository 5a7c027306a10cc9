Slice runs
==========

Every run of the slice flow that decided something, newest last.
Setup figures are at the slow corner (SS) and hold at the fast corner (FF).
WNS and TNS count only failing endpoints, so a met clock shows 0 with its worst slack beside it.
Area is the utilization of the core (standard cells, taps and SRAMs) and the standard cell area without taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - slice-place-0
     - detailed placement
     - -887
     - not recorded
     -
     -
     -
     -
   * - slice-place-1
     - clock tree, trial route
     - 0 (+30)
     - 0
     - not recorded
     - 0
     - 0 router violations
     - 53.6%, 2,492 um2 at the floorplan
   * - slice-cts-1
     - clock tree trials, no repair
     -
     -
     -
     -
     -
     -
   * - slice-route-1
     - sign-off
     - 0 (+64)
     - 0
     - -0.6
     - 0
     - 0 router violations, 72 V1.S.3 markers
     - 54.6%, 2,925 um2
   * - slice-route-2
     - sign-off
     - 0 (+54)
     - 0
     - +12.0
     - 0
     - 0 router violations, 0 markers
     - 54.8%, 2,946 um2
   * - slice-route-3
     - sign-off
     - 0 (+59)
     - 0
     - +1.2
     - 0
     - 0 router violations, 0 markers
     - 54.8%, 2,950 um2

   * - slice-route-4
     - sign-off, SIGNOFF PASS
     - 0 (+30)
     - 0
     - +10.0
     - 0
     - 0 router violations, 0 markers
     - 54.7%, 2,926 um2
   * - slice-strip-1
     - final, flow's figures, die derived (169.99 um wide)
     - 0 (+63)
     - 0
     - +3.3
     - 0
     - 0 router violations
     - derived die, not kept
   * - slice-strip-2
     - sign-off ``--only`` slack, electrical and others (FAIL on a port buffer)
     - 0 (+49)
     - 0
     - +16.0
     - 0
     - 0 router violations
     - 53.01% at the floorplan
   * - slice-strip-3
     - sign-off ``--only`` slack, electrical and others, all pass
     - 0 (+46)
     - 0
     - +12.6
     - 0
     - 0 router violations
     - 53.01% at the floorplan, 3,103 um2
   * - make-signoff-2 (slice)
     - sign-off by ``make signoff`` at commit 8f3fe2d, SIGNOFF PASS
     - 0 (+46)
     - 0
     - +12.6
     - 0
     - 0 router violations, 0 markers
     - 53.01% at the floorplan, 3,103 um2
   * - grade-baseline (slice)
     - release 1.0 at 833 ps, sign-off ``--only timing``, FAIL on slack
     - -9.5
     - -69.1
     - +12.6
     - 0
     - not run
     - 53.01% at the floorplan
   * - slice-833-1
     - 833 ps, sign-off ``--only timing``, all pass
     - 0 (+11.2)
     - 0
     - +13.8
     - 0
     - 0 router violations
     - 53% at the floorplan
   * - slice-833-2
     - 833 ps, sign-off ``--only timing``, all pass
     - 0 (+33.1)
     - 0
     - +13.0
     - 0
     - 0 router violations
     - 53% at the floorplan
   * - slice-833-3
     - 833 ps, final, flow's figures
     - 0 (+48.5)
     - 0
     - +12.1
     - 0
     - 0 router violations
     - 53% at the floorplan
   * - make-signoff-3 (slice)
     - sign-off by ``make signoff`` at commit 20e35c0, SIGNOFF PASS at 889 ps and at 833 ps
     - 0 (+106.8 at 889, +50.8 at 833)
     - 0
     - +11.9
     - 0
     - 0 router violations, 0 markers
     - 53.03% at the floorplan, 3,121 um2
   * - spare-1 (slice)
     - 833 ps, final, flow's figures: the release base with twelve spare groups (commit 75a54ca)
     - 0 (+19.7)
     - 0
     - +10.5
     - 2 tracks at global route
     - not recorded
     - 53.03% at the floorplan, 55.50% final
   * - spare-2 (slice)
     - 833 ps, final, flow's figures: revision B RTL with the spare groups (commit 8fc3ee8); sign-off ``--only`` slack (+37.3, +13.4), structure, equiv, placement, clocks, electrical, power and ir pass (drop 0.549%)
     - 0 (+33.5)
     - 0
     - +15.2
     - 1 track at global route
     - 0 router violations
     - 53.04% at the floorplan, 55.39% final
   * - spare-3 (slice)
     - 833 ps, final, flow's figures: sixteen spare groups of 18 cells, the window of 424 ps and the calibrated extraction (commit 8e6a6db); sign-off ``--only slack`` at 833 ps +22.7, +11.8
     - 0 (+22.0)
     - 0
     - +11.5
     - not recorded
     - 0 router violations
     - not recorded
   * - spare-4 (slice)
     - 833 ps, final: pins frozen at release 1.1's and the inner inputs padded to 35 ps (commit c9534ad); sign-off ``--only slack`` +39.8, +3.6
     - 0 (+39.8)
     - 0
     - +3.6
     - not recorded
     - 0 router violations
     - 53.04% at the floorplan, 55.53% final
   * - make-signoff-6 (slice)
     - release 1.2: the layout of run spare-4 rebuilt from a clean clone of commit 39ea0a9; SIGNOFF PASS under the release bars in both grades (29 checks, record 22 of 22), setup +95.8 / +39.8 at 889 / 833 ps
     - 0 (+39.8)
     - 0
     - +3.6
     - not recorded
     - 0 DRC markers in 55 windows
     - 53.04% at the floorplan, 55.53% final
   * - rev-d-1 (slice)
     - revision D: four miss credits, the rest of release 1.2's slice; 833 ps, final, flow's figures
     - 0 (+12.6)
     - 0
     - +9.9
     - not recorded
     - 0 router violations
     - 53.04% at the floorplan, 55.53% final
   * - make-signoff-7 (slice)
     - revision D rebuilt from a clean clone of commit 49fec18 with ``--record``; SIGNOFF PASS in both grades (27 checks each), setup +70.2 / +14.2 at 889 / 833 ps
     - 0 (+14.2)
     - 0
     - +13.7
     - not recorded
     - 0 DRC markers in 55 windows
     - 53.04% at the floorplan, 55.53% final
   * - make-signoff-8 (slice)
     - release 1.4: revision D rebuilt from a clean clone of commit 382dc0d; SIGNOFF PASS under the release bars in both grades (28 checks, record 22 of 22), setup +70.2 / +14.2 at 889 / 833 ps
     - 0 (+14.2)
     - 0
     - +13.7
     - not recorded
     - 0 DRC markers in 55 windows
     - 53.04% at the floorplan, 55.53% final

``signoff.csv`` holds, for the slice in each grade, every figure of revision D's layout as run make-signoff-7 recorded it with ``--record``.
Run make-signoff-1 rebuilt the slice of run slice-route-4 from a clean checkout of commit 6cb157f and repeated its figures.

Top runs
--------

The top's runs, with setup slack in the functional mode (``scan_en`` low) and the same columns as above.
Area is the utilization of the die (spine cells, taps and the eight slices) and the area of the spine's cells and taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - top-route-1
     - sign-off, stopped in the DRC deck
     - 0 (+28)
     - 0
     - -0.003
     - 0
     - 0 router violations, 35 markers in 39 of 510 windows
     - 87%, 3,329 um2
   * - top-route-2
     - sign-off by ``make signoff`` (FAIL on drop and a stale DRC row)
     - 0 (+15)
     - 0
     - +4.7
     - 0
     - 0 router violations, 0 markers beyond the stock rules in 510 of 2,546 windows
     - 87%, 3,324 um2
   * - top-route-3
     - sign-off, SIGNOFF OPEN (two ``tool:`` rows)
     - 0 (+25)
     - 0
     - +8.5
     - 0
     - 0 router violations, 0 markers beyond the stock rules in 510 of 2,546 windows
     - 87%, 3,183 um2
   * - top-strip-1
     - global route, judged (116% at the busiest spot)
     - 0 (+0.9)
     - 0
     - +10.4
     - 0
     -
     -
   * - top-strip-2
     - global route, density 0.45, rejected
     - -11.6
     - -176.2
     - +1.4
     - 0
     -
     -
   * - top-strip-3
     - detailed route, did not close
     - 0 (+4.0)
     - 0
     - +9.2
     - 0
     - 4,288 router violations (rail shorts)
     -
   * - top-strip-4
     - sign-off ``--only`` parasitics, electrical and slack, all pass
     - 0 (+10.1)
     - 0
     - +7.5
     - 0
     - 0 router violations
     - 87%
   * - top-strip-5
     - final, flow's figures
     - 0 (+15.3)
     - 0
     - +8.2
     - 0
     - 0 router violations
     - 87%
   * - top-strip-6
     - sign-off ``--only`` parasitics, electrical and slack, all pass
     - 0 (+36.5)
     - 0
     - +6.1
     - 0 (110% at the busiest spot)
     - 0 router violations
     - 87%, 3,566 um2
   * - make-signoff-2 (top)
     - sign-off by ``make signoff`` at commit 8f3fe2d, SIGNOFF PASS
     - 0 (+36.5)
     - 0
     - +6.1
     - 0 (110% at the busiest spot)
     - 0 router violations, 0 markers beyond the stock rules in 510 of 2,546 windows
     - 87%, 3,324 um2 of cells
   * - grade-baseline (top)
     - release 1.0 at 833 ps, sign-off ``--only timing``, FAIL on slack
     - -19.5
     - -181.4
     - +6.1
     - 0
     - not run
     - 87%
   * - top-833-1
     - 833 ps, final with the route gate bypassed, sign-off's corners one at a time
     - -53.2
     - not recorded
     - +5.6
     - 0
     - 0 router violations
     - 87%
   * - top-833-2
     - 833 ps, final, sign-off's corners one at a time
     - -24.9
     - not recorded
     - +5.6
     - 0
     - 0 router violations
     - 87%
   * - top-833-3
     - 833 ps, sign-off ``--only timing``, all pass; flat timing FAIL
     - 0 (+11.7)
     - 0
     - +7.5
     - 0
     - 0 router violations
     - 87%
   * - top-833-4
     - 833 ps, global route, flow's figures (spine branch cell, old window)
     - -35.9
     - -3,367.7
     - not recorded
     - 0
     - not run
     - 87%
   * - top-833-5
     - 833 ps, sign-off ``--only timing``, all pass in both grades; flat FAIL, then pass with the spine branch cell
     - 0 (+21.5)
     - 0
     - +4.6
     - 0
     - 0 router violations
     - 87%
   * - top-833-6
     - 833 ps, final, flow's figures; flat timing passes
     - 0 (+27.4)
     - 0
     - +9.9
     - 0
     - 0 router violations
     - 87%
   * - make-signoff-3 (top)
     - sign-off at commit 789990e: SIGNOFF PASS at 889 ps (29 checks); 833 ps FAIL on slack (-5.0 ps, one endpoint), stopped in DRC
     - -5.0 at 833
     - -5.0 at 833
     - passed
     - 0 (111% at the busiest spot)
     - 0 router violations
     - 87%
   * - top-833-7
     - ECO stage at commit 41acb09 on the layout of make-signoff-3; sign-off ``--only slack,parasitics,corners``: 833 ps setup +11.4, 889 ps setup +67.4
     - 0 (+11.4 at 833)
     - 0
     - +8.0
     - 0 (111% at the busiest spot)
     - 0 router violations on the 14 rerouted nets
     - 87%
   * - make-signoff-4
     - ``make signoff`` with ``--release`` at commit a52ffa1: SIGNOFF PASS in all four configurations, record 22 of 22 in each; own checks 18 of 18
     - 0 (+11.4 at 833, +67.4 at 889)
     - 0
     - +8.0
     - 0 (111% at the busiest spot)
     - 0 beyond the stock rules
     - 87%
   * - spare-1 (top)
     - 833 ps, final, flow's figures: twenty spare groups and the register port's spare flops on the release base (commit 2f94e66)
     - 0 (+6.5)
     - 0
     - +6.2
     - 0
     - not recorded
     - 87%
   * - spare-2 (top)
     - 833 ps, final, flow's figures: revision B RTL with the spare groups and the revision cells (commit 8fc3ee8); sign-off ``--only`` slack (+16.3, +5.3), structure, placement, electrical and equiv pass
     - 0 (+10.0)
     - 0
     - +9.0
     - 0
     - 0 router violations
     - 87%
   * - extraction-cal-1
     - 833 ps, the layout of release 1.1 rebuilt; sign-off ``--only slack`` +11.4, +8.0 as in make-signoff-4; the flow's extraction scaled by 0.9429 to sign-off's total capacitance
     - 0 (+11.4)
     - 0
     - +8.0
     - as make-signoff-4
     - as make-signoff-4
     - 87%
   * - top-833-8
     - 833 ps, final: the ECO stage trades the install port's hold cells on the revision B RTL without spares; sign-off ``--only slack`` +18.6, +5.6 (three attempts in the run record)
     - 0 (+18.6)
     - 0
     - +5.6
     - 0
     - 0 router violations
     - 87%
   * - spare-3 (top)
     - 833 ps, final: spares, revision cells, calibrated extraction, ECO stage with the trades and twelve hold cells after the detailed route (commit 8e6a6db); sign-off ``--only slack`` +30.8, +4.6
     - 0 (+30.8)
     - 0
     - +4.6
     - 0
     - 0 router violations
     - 87%
   * - spare-4 (top)
     - 833 ps, final: pins frozen at release 1.1's (commit c9534ad); sign-off ``--only slack`` +23.1, +3.0; every own check passes in both grades
     - 0 (+23.1)
     - 0
     - +3.0
     - 0
     - 0 router violations
     - 87%
   * - make-signoff-6 (top)
     - release 1.2: the layout of run spare-4 rebuilt from a clean clone of commit 39ea0a9; SIGNOFF PASS under the release bars in both grades (30 checks, record 22 of 22), setup +79.1 / +23.1 at 889 / 833 ps; every own check passed
     - 0 (+23.1)
     - 0
     - +3.0
     - 0
     - 0 DRC markers in 510 windows
     - 87%
   * - revision-b-notes
     - 889 ps, the layout of release 1.1 rebuilt from commit a52ffa1; sign-off ``--only slack`` +67.4, +8.0 as in make-signoff-4; the excepted endpoints and the ``reg_clk`` tree of both releases read
     - 0 (+67.4)
     - 0
     - +8.0
     - as make-signoff-4
     - as make-signoff-4
     - 87%
   * - rev-c-eco-1
     - revision C as a metal-only ECO on release 1.2's top (commit 75a880c); sign-off ``--only slack`` +15.7, +2.2 at 833 ps; whole sign-off at 833 ps on a working build failed ``levels`` and ``record`` with 29 checks passed
     - 0 (+15.7)
     - 0
     - +2.2
     - as make-signoff-6
     - 0 router violations
     - 87%
   * - rev-d-1 (top)
     - revision D, 833 ps, final: six cells on the south capture branch and one hold cell at ``fence_hold`` (commit a1b3d73), then seven cells (commit a7fcd88); flow setup +21.1 and +11.9; sign-off ``--only`` on the second +18.4, +5.1 with clocks and exceptions passed
     - 0 (+18.4)
     - 0
     - +5.1
     - 0
     - 0 router violations
     - 87%
   * - make-signoff-7 (top)
     - revision D from a clean clone with ``--record``: the six-cell top failed ``clocks`` (port-register skew 50.2 ps against 44.45 ps) and ``exceptions`` at 889 ps; the seven-cell top (commit c4efc21) ended SIGNOFF PASS at 889 ps (28 checks), setup +74.4, and at 833 ps (28 checks, in a run of its own on the same build), setup +18.4
     - 0 (+74.4 at 889 ps)
     - 0
     - +5.1
     - 0
     - 0 DRC violations
     - 87%
   * - make-signoff-8 (top)
     - release 1.4: revision D rebuilt from a clean clone of commit 382dc0d; SIGNOFF PASS under the release bars in both grades (29 checks, record 22 of 22), setup +74.4 / +18.4 at 889 / 833 ps; 22 of 22 steps of make signoff
     - 0 (+18.4 at 833 ps)
     - 0
     - +5.1
     - 0
     - 0 DRC violations
     - 87%

``signoff.csv`` holds, for all four configurations, every figure of revision D as run make-signoff-7 recorded it, ``gongga_mcl_1200``'s from its own run on that run's build.
Before that, from release 1.2 ``signoff.csv`` holds, for the top in each grade, the size, placement, routing, slack and exception figures written by ``--record`` with ``--only`` on the build of run make-signoff-6, and the bench and power figures of release 1.1, which run make-signoff-6 met within 2%.
Before that it held, for the top at 889 ps, the figures of run make-signoff-3 with setup, cell area and wire length of the ECO stage's layout (run top-833-7, ``--record`` with ``--only``), and for the top at 833 ps the figures of that layout written by ``--record`` with ``--only`` (runs top-833-7 and make-signoff-4, section Record).
Run make-signoff-1 rebuilt the top of run top-route-3 from a clean checkout of commit 6cb157f and repeated its figures (SIGNOFF OPEN on its two ``tool:`` rows).

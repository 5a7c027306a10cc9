rev-c-eco-1: revision C as a metal-only ECO on release 1.2
==========================================================

Revision C adds ``CONTROL.freeze`` and moves the revision byte to 03 on release 1.2's top, from spare cells and metal alone (Gongga-MCL slice physical design, section Metal-only ECO).
This record covers the stage's rounds, from the first patch to the one committed, each judged by the flow's timing at 833 ps with ``scan_en`` low, by sign-off's slack run alone (``signoff run ... --only slack``, each grade with its own ``--out``) and by the mask listing.
All runs used a copy of run make-signoff-6's build, which is release 1.2 rebuilt from a clean clone of commit 39ea0a9; ``make check-base`` matched it with the committed digests before every round:

::

   base mcl_slice: 80129 cells, 15 base layers and 17 metal and via layers match base/mcl_slice.digest.gz
   base gongga_mcl: 127171 cells, 15 base layers and 33 metal and via layers match base/gongga_mcl.digest.gz

All timing figures rest on the SRAMs' typical-only views and are estimates.

Release 1.2 kept
----------------

``git diff 39ea0a9`` shows no change under ``rtl/``, ``tb/`` or ``constraints/``, and none in the flow's scripts of the slice and the top or in the slice's two configurations.
Three files of the base changed, none of them in a way that reaches the layout:

* ``signoff/gongga_mcl.base.toml`` gave its ``[files]`` table to ``signoff/gongga_mcl.toml`` and ``signoff/gongga_mcl_1200.toml``, with the same three paths. Revision C's configurations include the base settings and read their own layout, and included files cannot override each other.
* ``flow/common/handoff_sdc.tcl`` reads ``HANDOFF_BUILD`` where it is set, so that revision C's hand-off constraints come from its own folder; without it the script runs as before.
* ``Makefile`` includes the revision's make files.

The base rebuild still matches its digest in every cell, base layer and metal layer, as above.

Cones
-----

The two syntheses, release 1.2's and the patched RTL's, differ in the logic of exactly the 71 register inputs of ``eco/rev_c/endpoints.txt`` (``scripts/eco/cones.py``, 16,384 random vectors):

::

   cones: 6212 endpoints in build/gongga_mcl/1_synth.v, 6213 in build/rev_c/1_synth.v, 16384 random vectors
   cones: 70 differ, 1 new, 0 gone
   cones: the endpoints that differ are exactly those listed in eco/rev_c/endpoints.txt

A first version of the script compared the cones' structure and found 2,808 differing endpoints, because synthesis maps unchanged logic differently around a small change; a first random version with even bits found only 30, because a counter's high bits move only after long carries.
The bands of one-probability from 1/128 to 127/128, with each bus sharing an order of bands, find all 70 and the new register.
After the patch, release 1.2's layout netlist and the patched one differ in the same 71 and nothing else, with both spare flops taken as ``freeze``.

Rounds
------

.. list-table:: Rounds of the patch at 833 ps (setup at SS with ``scan_en`` low, hold at FF)
   :header-rows: 1

   * - Round
     - Change
     - Flow setup (ps)
     - Sign-off setup, hold (ps)
     - Masks
   * - 1
     - freeze on the spare flop by ``scan_enable``, its output straight to every gate; gates from the nearest spares of their kind, two flags' gates from a group 66 um away
     - -254.8
     - -230.7, +2.1
     - not listed
   * - 2
     - a BUFx8 carries freeze_n to the adders; tied NAND2 and inverter forms in the adders' group
     - -130.9
     -
     -
   * - 3, 4
     - peak load gated by a NAND2 and a BUFx8, then on the compare's second term
     - -88.4, -20.3
     - -28.8 (round 4)
     -
   * - 5
     - peak bit 4 cleared by freeze on the compare's early side
     - -10.9
     - +1.4 / +57.4, +3.0
     - M7 and V6 changed: the reset, flag 3's and an ID read net had wires up to M7
   * - 6
     - reset active low from the peak's next state, ``CONTROL`` read on the OR5's second term, a copy of freeze 300 um up the spine by flag 3
     - -200.5 on the copy's next state
     -
     -
   * - 7, 8
     - flag 3's terms gated at their outputs; freeze only by the adders
     - -289.2, -83.5
     -
     -
   * - 9
     - freeze by ``scan_enable`` and its copy by the adders; flag 3's sum term gated on its OAI21's nand input
     - -11.5
     - +1.9 / +57.9, +2.2
     - M5 changed (the copy's chain wire)
   * - 10
     - spare flops with a chain wire on M5 or above passed over
     - -4.6
     - +12.8, +2.2
     - M1 to M4 only
   * - 11 (committed)
     - the fast gates by the adders to flag 3's term and the latest flags
     - +6.2
     - +15.7, +2.2
     - M1 to M4 only

Round 1 lost 232 ps in freeze_n, which an SDFHx1 drove to eight gates over 100 um (400 ps of slew), and in NAND2 gates 66 um from the adders that they fed.
From round 5 on, the paths through the merge peak's compare kept their base cells: the compare's late inputs come from the live count through release 1.2's hold cells, and every gate put on them cost more than the 30 ps that the path had.
The live count has no bit 4, so clearing peak bit 4 into the compare makes it false, and that input has hundreds of ps to spare.

Round 5 met timing but changed M7: its patch moved loads off three nets routed up to M7, and a net whose pins change is routed again.
Round 6 gated flag 3 at its own register with a copy of freeze beside it, 300 um up the spine, but the copy's next state arrived 200 ps late over that wire.
Rounds 7 and 8 kept flag 3's net by gating the two terms that it feeds, but the gates fell in a group 67 um away, or the one freeze flop stood far from either the adders or the full-cycle counter.
Round 9 put a copy of freeze by the adders, 80 um from the register file, whose next state comes up through a BUFx8 with 75 ps to spare; from it every gate of the adders is a few um away.
Round 10 took a spare flop whose chain wire runs on M2 and M3, since taking a flop adds a load to that wire, and round 11 gave the adders' group's own INV and NAND2 to flag 3's term, which every path through the adders meets.

Committed round
---------------

::

   eco: 82 pins moved, 26 spares taken, 47 nets to route
   eco route: 28474 nets held as special wiring with 550502 shapes, 47 nets to route on M2-M4
   splice_nets: 47 nets spliced, 0 vias added, into build/rev_c/7_3_spliced.def
   masks gongga_mcl: 7 of 51 layers changed (19/0 M1 drawing, 20/0 M2 drawing, 21/0 V1 drawing, 25/0 V2 drawing,
     30/0 M3 drawing, 35/0 V3 drawing, 40/0 M4 drawing), no held layer changed
   masks mcl_slice: 0 of 34 layers changed, no held layer changed
   masks mcl_slice_in_top: 0 of 51 layers changed, no held layer changed

The scratch route took 4 s and left no router violation, with 646 um of wire, 460 um of it on M3.
No hold cell was used. The least hold at FF is +2.2 ps on release 1.2's own least-hold path, ``scan_in_sp[11]`` into ``spare_05_flop_1``'s scan input (+3.0 ps in release 1.2), whose nets the change does not touch; the cause of the 0.8 ps was not read.

Whole sign-off at 833 ps
------------------------

``signoff run signoff/gongga_mcl_rev_c_1200.toml -j 12`` on the committed round took 72 minutes and ended SIGNOFF FAIL with 29 passed:

::

   PASS  frozen       13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  levels       0 of 1 items passed
           fail mcl_slice: no run of its own has judged this GDS; see 'signoff help levels'
   ERROR record       0 of 1 items passed

The slice's GDS in ``build/mcl_slice/views`` had been streamed and copied again by make in this build after the slice's own sign-off of run make-signoff-6, so the top's check no longer finds a slice report of that file; a clean build signs off the slice first, as ``make signoff`` does.
``runs/signoff.csv`` holds no rows of revision C yet, so the record check cannot run.
The sign-off at 889 ps and the release run were not made.

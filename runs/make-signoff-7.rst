make-signoff-7: revision D from a clean clone, with --record
=============================================================

``make signoff`` ran from a clean clone of commit 49fec18 with an empty build folder, an empty HOME, ``SIGNOFF_JOBS=15`` and ``SIGNOFF_ARGS=--record``, so that ``runs/signoff.csv`` holds revision D's figures.
With ``--record`` the sign-off writes the record and judges no figure against it, and the release bars (``--release``) did not run.
All timing, power and drop figures rest on the SRAMs' typical-only Liberty views and are estimates.

Slice
-----

The slice built in 84 s and both configurations ended SIGNOFF PASS on 27 checks (not applicable: ``lock``, ``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults``, ``record``), in 3,840 s and 3,712 s.
Most of that time went to the gate-level bench, whose compile ran beside a CI run on the same machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mcl_slice`` (889 ps)
     - ``mcl_slice_1200`` (833 ps)
     - Release 1.2 (make-signoff-6), 889 / 833 ps
   * - Setup at SS
     - +70.2 ps
     - +14.2 ps (``u_node2.u_ram/rd_out[9]`` into a level 2 node word)
     - +95.8 / +39.8 ps
   * - Hold at FF
     - +13.7 ps (``lkp_req_handle[14]`` into ``u_input.stage_key[14]``)
     - +13.7 ps
     - +3.6 ps
   * - Static drop, VDD / VSS
     - 0.671% / 0.638%
     - 0.715% / 0.681%
     - 0.630% / 0.503%, 0.670% / 0.536%
   * - Power at the workload
     - 49.5 mW
     - 51.5 mW
     - 49.6 / 51.6 mW
   * - Mutants (control logic)
     - 96.7% (100%)
     - 96.7% (100%)
     - 96.7%
   * - Lines / branches
     - 99.1% / 98.4%
     - 99.1% / 98.4%
     -
   * - Cells (sign-off's synthesis)
     - 13,930
     - 13,930
     - 13,883

Top, first attempt
------------------

The top built from the same commit, ``make handoff``, ``make check-handoff`` and ``make check-bumps`` passed, and the top's sign-off at 889 ps failed two checks:

::

   FAIL  clocks       15 of 16 items passed, 644 s
         fail port_skew/func/SS/core_clk: 0.050174 ns (at most 0.04445), u_ingress.entry0[128]$_DFF_P_/CLK at 0.417, mean 0.4672; 289 of 443 port registers over
   FAIL  exceptions   2 of 3 items passed, 645 s
         fail paths: 1 of 23 exceptions match no path in any mode: set_max_delay at constraints/gongga_mcl.shift.sdc:129

The run was stopped there.
The cause and the fix (a seventh cell on the south capture branch, and the bound from ``core_rst_n`` to ``rp_ack`` removed) are in run rev-d-1, section Seven cells on the south capture branch (commits 4f61a34 and a7fcd88, and the base digests and bus plan of the new top in c4efc21).

Top, second attempt
-------------------

The clone was fast-forwarded to commit c4efc21.
The commits between change the top's shift constraints, its clock script, the committed digests and bus plan, a comment and the failing-input patch of the register port bench, and documents, so make rebuilt the top from its clock tree stage and left every slice stage as it was.
The second half of ``scripts/signoff.sh`` then ran as written (top build, hand-off, its read-back, bump sources, both top sign-offs and every own check), with the slice's three steps left out, since their results above stand for the unchanged slice.

``make gds-top image-top`` took 111 s and printed the same ECO lines as the working build of run rev-d-1 (36 hold cells at endpoints under 8 ps of hold, none at south captures), and ``make handoff``, ``make check-handoff`` (twenty sessions) and ``make check-bumps`` passed.

``gongga_mcl`` ended SIGNOFF PASS on 28 checks in 4,121 s (not applicable: ``lock``, ``frozen``, ``antenna``, ``rebuilt``, ``faults``, ``record``), with ``levels`` passing against the slice's reports above:

::

   PASS  clocks       16 of 16 items passed, 699 s
   PASS  exceptions   3 of 3 items passed, 700 s
   PASS  gatesim      24 of 24 items passed, 2281 s
   PASS  ir           2 of 2 items passed, 2485 s
   PASS  drc          3 of 3 items passed, 3446 s
   SIGNOFF PASS gongga_mcl: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record in 4121 s

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gongga_mcl`` (889 ps)
     - Release 1.2 (make-signoff-6)
   * - Setup at SS
     - +74.4 ps (``scan_in_s5[15]`` into ``u_slice5/scan_in[15]``)
     - +79.1 ps
   * - Hold at FF
     - +5.1 ps (``cp_ins_data[89]`` into ``u_ingress.entry0[89]``)
     - +3.0 ps
   * - Port-register skew at SS / clock skew
     - 13.7 ps / 32.3 ps
     - within
   * - Static drop, VDD / VSS
     - 1.85% / 1.26%, 2.52% on VDD with the slice's
     - 1.85% / 1.26%, 2.48%
   * - Power at the workload
     - 401.1 mW
     - 401.5 mW
   * - Mutants (control logic)
     - 93.3% (95%)
     - 93.3%
   * - Lines / branches
     - 99.3% / 98.8%
     -
   * - Cells (sign-off's synthesis)
     - 20,820
     - 17,018
   * - DRC
     - 0 violations
     - 0 markers

``gongga_mcl_1200`` started next and was stopped with the session, before it ended.

Top at 833 ps
-------------

``signoff run signoff/gongga_mcl_1200.toml -j 15 --record`` then ran alone on the same clone and build (commit c4efc21, nothing rebuilt), with the slice's reports of this run for ``levels`` and the slice's power.
It ended SIGNOFF PASS on 28 checks in about 4,600 s (not applicable: ``lock``, ``frozen``, ``antenna``, ``rebuilt``, ``faults``, ``record``):

::

   PASS  slack        45 of 45 items passed, 77 s
   PASS  bench        16 of 16 items passed, 2262 s
   PASS  power        4 of 4 items passed, 2287 s
   PASS  ir           2 of 2 items passed, 2596 s
   PASS  clocks       16 of 16 items passed, 2724 s
   PASS  drc          3 of 3 items passed, 3764 s
   PASS  gatesim      24 of 24 items passed, 4279 s
   PASS  mutants      2 of 2 items passed, 4612 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS gongga_mcl_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gongga_mcl_1200`` (833 ps)
     - Release 1.2 (make-signoff-6)
   * - Setup at SS
     - +18.4 ps (``scan_in_s5[15]`` into ``u_slice5/scan_in[15]``)
     - +23.1 ps
   * - Hold at FF
     - +5.1 ps (``cp_ins_data[89]`` into ``u_ingress.entry0[89]``)
     - +3.0 ps
   * - Port-register skew at SS (limit) / clock skew
     - 13.7 ps (41.65 ps) / 32.3 ps
     - within
   * - Static drop, VDD / VSS
     - 1.93% / 1.31% (limit 2.2%), 2.64% on VDD with the slice's
     - 1.93% / 1.31%, 2.60%
   * - Power at the workload
     - 417.3 mW (412.1 mW in the eight slices)
     - 417.7 mW
   * - Mutants (control logic)
     - 93.3% (95%)
     - 93.3%
   * - Lines / branches
     - 99.3% / 98.8%
     -
   * - Cells (sign-off's synthesis)
     - 20,820
     - 17,018
   * - DRC
     - 0 violations in 510 of 2,546 windows
     - 0 markers

The bench ran all twelve runs of the top's design description at 0.833 ns, and the gate-level bench all twelve on the synthesized and the final netlist from three random starts and from ones.
The mutants' survivors are those of the 889 ps run: ``u_slice0.u_node0.write_data[57]`` stuck at 0 and, in ``rtl/mcl_ttl_scanner.sv`` line 60, ``answer_seen`` stuck at 1 and ``outstanding`` stuck at 0.

Own checks
----------

The own checks of ``scripts/signoff.sh`` were also run on the rebuilt top's build beside its sign-off, each on its own, and all 13 passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figures
   * - ``make xcheck``, ``make reg-port-bench``
     - XCHECK PASS; REG PORT BENCH PASS, 14 cases
   * - ``make check-flat-timing``
     - setup +68.6 ps (889) and +12.6 ps (833) at SS, hold +9.2 ps at SS and +5.5 ps at FF, shift mode met
   * - ``make check-clock-tree``
     - 44,256 sinks with 104 SRAMs, insertion delay 491.6 ps (SS) and 308.9 ps (FF), skew 64.5 and 31.6 ps
   * - ``make check-utilization``, ``make check-channels``
     - 53.04% at the floorplan, 55.53% final; every channel at most 10 um
   * - ``make check-slvt``
     - 8.5% (slice), 11.3% (top)
   * - ``make check-scan``
     - slice 16 chains of 305 (one 304), top 15 chains of 338 to 340 and the ``reg_clk`` chain of 76, 0 mismatches
   * - ``make check-spares``
     - within 25 um in a straight line: slice 97.0% (farthest 38.0 um), spine 91.8% (farthest 36.5 um)
   * - ``make check-revision``
     - 16 tie cells, revision 0x04 read through the read path
   * - ``make check-base``
     - ``base mcl_slice: 80079 cells, 15 base layers and 17 metal and via layers match``; ``base gongga_mcl: 131511 cells, 15 base layers and 33 metal and via layers match``
   * - ``make check-bus-plan``
     - least setup +91.2 ps (889) and +35.2 ps (833) on the request queue into the ``cp_req`` port, least hold +10.5 ps on the install trunk into the install engine
   * - ``make check-floorplan``
     - 0 failed

``scripts/signoff.sh`` runs the same checks again after the 1.2 GHz top's sign-off. The run was stopped before that point, so the checks above, run on the same build, stand for them.

Record
------

``runs/signoff.csv`` holds the figures of all four configurations from this run: ``mcl_slice``, ``mcl_slice_1200`` and ``gongga_mcl`` from ``scripts/signoff.sh``, and ``gongga_mcl_1200`` from its own run on the same build (commit 382dc0d).
Against release 1.2's rows, ``gongga_mcl_1200`` moved most in sign-off's synthesis (17,018 to 20,820 cells, the 672 station registers), cell area (3,528 to 3,958 um2), timed endpoints (25,012 to 27,840) and setup slack (+23.1 to +18.4 ps).


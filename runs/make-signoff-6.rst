make-signoff-6: release 1.2 from a clean checkout, under the release bars
=========================================================================

``make signoff`` ran from a clean clone of commit 39ea0a9 with ``SIGNOFF_JOBS=15`` and ``SIGNOFF_ARGS=--release``, so every sign-off run is the release bars as well: it runs every check, leaves nothing open, and compares the run's main figures with ``runs/signoff.csv`` (the ``record`` check).
The four configurations sign off the same GDS of each level: ``mcl_slice`` and ``gongga_mcl`` at 889 ps, ``mcl_slice_1200`` and ``gongga_mcl_1200`` at 833 ps.
The layouts are those of run spare-4, the revision B base with spare cells, revision cells and pins frozen at release 1.1's.
All timing, power and drop figures rest on the SRAMs' typical-only views and are estimates.

Build and record
----------------

The clone of commit a8c1c52 built both levels from an empty build folder (``make slice`` in 71 s, ``make gds-top image-top`` in 114 s, ``make handoff`` in 22 s).
``make check-base`` then matched the committed digests of run spare-4 exactly:

::

   base mcl_slice: 80129 cells and 15 base layers match base/mcl_slice.digest.gz
   base gongga_mcl: 127171 cells and 15 base layers match base/gongga_mcl.digest.gz

On that build ``signoff run --record --only size,placement,routing,parasitics,slack,clocks,constrained,exceptions`` renewed the record of each configuration, one at a time, each with its own ``--out`` (161 s, 172 s, 534 s and 520 s).
It renewed synthesized cells, cell area, wire length, setup and hold slack, timed and excepted endpoints of all four.
The bench and power rows keep release 1.1's figures, which this run met within 2% (the top's power at 833 ps is 417.7 mW against 416.5 mW recorded).
The renewed file is commit 39ea0a9, which changes nothing else, so the clone was moved to it with a fast-forward and its build kept: every stage's stamp matched, and no stage ran again (``make slice`` in 1 s).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``mcl_slice`` (889 ps), ``--release``
     - SIGNOFF PASS, 29 passed (record 22 of 22), in 1,678 s
   * - ``mcl_slice_1200`` (833 ps), ``--release``
     - SIGNOFF PASS, 29 passed (record 22 of 22), in 1,644 s
   * - ``make gds-top image-top``, ``make handoff``
     - passed, nothing rebuilt; the layout picture equal byte for byte to the committed one
   * - ``make check-handoff`` (both grades)
     - passed in 312 s, twenty sessions with every name matched
   * - ``make check-bumps``
     - passed in 2 s
   * - ``gongga_mcl`` (889 ps), ``--release``
     - SIGNOFF PASS, 30 passed (record 22 of 22), in 2,128 s
   * - ``gongga_mcl_1200`` (833 ps), ``--release``
     - SIGNOFF PASS, 30 passed (record 22 of 22), in 2,238 s

Not applicable in every run: ``frozen`` (nothing is frozen in a base release), ``antenna`` (the kit has no antenna rules), ``rebuilt`` and ``faults`` (none listed), and at the slice ``levels``.
The whole run took about 2 hours 24 minutes and ended with 21 passed, 0 failed.

Figures
-------

.. list-table:: Sign-off figures of this run
   :header-rows: 1

   * - Figure
     - Slice, 889 ps
     - Slice, 833 ps
     - Top, 889 ps
     - Top, 833 ps
   * - Setup at SS
     - +95.8 ps
     - +39.8 ps (``u_node7.u_ram/rd_out[2]`` into ``u_leaf.word[2]``)
     - +79.1 ps
     - +23.1 ps (``u_merge_table.entry_live[5]`` into entry 12's clock gate)
   * - Hold at FF
     - +3.6 ps
     - +3.6 ps (``lkp_req_handle[0]`` into ``u_input.stage_key[0]``)
     - +3.0 ps
     - +3.0 ps (``scan_in_sp[11]`` into ``spare_05_flop_1``)
   * - Static drop, VDD and VSS (limit)
     - 0.630% and 0.503% (1.0%)
     - 0.670% and 0.536% (0.8%)
     - 1.85% and 1.26% (2.0%)
     - 1.93% and 1.31% (2.2%)
   * - Drop on VDD with both levels added (limit 3%)
     -
     -
     - 2.48%
     - 2.60%
   * - Power at the workload
     - 49.60 mW
     - 51.58 mW
     - 401.5 mW
     - 417.7 mW
   * - Mutants caught (control)
     - 96.7% (100%)
     - 96.7% (100%)
     - 93.3% (95%)
     - 93.3% (95%)
   * - Line and branch coverage
     - 99.1%, 98.4%
     - the same
     - 99.3%, 98.8%
     - the same
   * - DRC beyond the stock rules
     - 0 in 55 of 272 windows
     - the same
     - 0 in 510 of 2,546 windows
     - the same

Excerpts of the top's report at 833 ps (``build/signoff/gongga_mcl_1200/report.json``)::

   setup/func/SS  0.023065 ns (at least 0), u_merge_table.entry_live[5]$_SDFF_PP0_/QN to u_merge_table.g_entry[12].u_gate.u_icg/ENA
   hold/func/FF   0.003029 ns (at least 0), scan_in_sp[11] to spare_05_flop_1/SI
   drop/VDD       1.9281 % (at most 2.2), 13.5 mV at u_slice1 (293.625, 79.184)
   drop/VSS       1.3074 % (at most 2.2), 9.15 mV at u_slice0 (86.265, 78.8)
   total          417.7 mW on the run test=workload, mode func, corner TT
   SIGNOFF PASS gongga_mcl_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Excerpts of the slice's report at 833 ps::

   drop/VDD       0.66986 % (at most 0.8), 4.69 mV at clkbuf_leaf_11_core_clk (115.776, 34.29)
   all            96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   SIGNOFF PASS mcl_slice_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The survivors are those of run spare-4: in the slice bit 4 of the level 0 clear address inverted, at the top bit 57 of slice 0's level 0 write data stuck at 0 and the TTL scanner's ``answer_seen`` stuck at 1 and ``outstanding`` stuck at 0 (Gongga-MCL verification, section Results).

Own checks
----------

.. list-table:: Own checks (``build/make_signoff/*.log`` of this run)
   :header-rows: 1

   * - Check
     - 889 ps
     - 833 ps
   * - Flat timing, functional mode, setup and hold at SS / FF
     - setup +74.2 / +219.1 ps, hold +7.0 / +8.2 ps
     - setup +18.2 / +163.1 ps, hold +7.0 / +8.2 ps
   * - Flat timing, shift mode (10 ns)
     - setup +7,115.9 / +7,546.5 ps, hold +7.0 / +8.2 ps
     - the same
   * - Clock insertion and skew, 43,550 sinks with 104 SRAMs and the spare flops
     - 475.4 ps and 54.0 ps at SS, 300.2 ps and 27.6 ps at FF
     - the same
   * - Utilization, SLVT, channels
     - 53.04% at the floorplan; SLVT 5.5% (slice), 16.6% (top); channels 9.984 um
     - the same
   * - Scan shift
     - slice 16 chains of 303 to 305 flops, spine 16 chains of 75 to 294, 0 mismatches
     - the same
   * - Spare reach, straight line
     - 98.5% of the slice's logic cells within 25 um of a group (farthest 47.6 um), 89.4% of the spine's (farthest 39.7 um)
     - the same
   * - Bus plan, least station
     - setup +86.2 ps, hold +9.7 ps
     - setup +30.2 ps, hold +9.7 ps
   * - Revision, base digest, floorplan targets, ``xcheck``, bumps
     - passed
     - passed

The bus plan was written again by this run and equalled the committed ``doc/bus_plan.rst``, and the clone stayed clean.
The pin tables of the integration notes were written from this build's floorplan DEF and slice abstract, and only their line that names the run changed.

Not checked by this run: the four-state simulator and seeds 1 to 5, and the DRC deck outside its sampled windows.

make-signoff-4: both grades from a clean checkout, under the release bars
=========================================================================

``make signoff`` ran from a clean clone of commit a52ffa1 with an empty build folder, ``SIGNOFF_JOBS=12`` and ``SIGNOFF_ARGS=--release``, on a newly set-up machine.
With ``--release`` every sign-off run is the release bars as well: it runs every check, leaves nothing open, and compares the run's main figures with ``runs/signoff.csv`` (the ``record`` check).
The four configurations sign off the same GDS of each level: ``mcl_slice`` and ``gongga_mcl`` at 889 ps, ``mcl_slice_1200`` and ``gongga_mcl_1200`` at 833 ps.
The layouts are those of runs slice-833-3 (slice) and top-833-7 (top with the ECO stage); the flow's reports of the rebuilt top, the ECO stage's table among them, equalled those of run top-833-7.
All timing, power and drop figures rest on the SRAMs' typical-only views and are estimates.

Record
------

Before this run, ``runs/signoff.csv`` gained the 1.2 GHz top's rows (commit a52ffa1).
They were written with ``--record`` and ``--only`` on the layout of run top-833-7: bench, size, placement, routing and slack in that run, and the power (416.5 mW, with each slice at the 51.48 mW of its own 833 ps run) in a run of the power check alone after a whole ``mcl_slice_1200`` sign-off, which ended SIGNOFF PASS on 29 checks.
The 1.125 GHz top's setup, cell area and wire length are those of the same layout; its other rows are those of run make-signoff-3, whose layout differs only by the ECO stage's four cells.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make slice``
     - passed in 127 s
   * - ``mcl_slice`` (889 ps), ``--release``
     - SIGNOFF PASS, 29 passed (record 22 of 22), in 1,207 s
   * - ``mcl_slice_1200`` (833 ps), ``--release``
     - SIGNOFF PASS, 29 passed (record 22 of 22), in 1,149 s
   * - ``make gds-top image-top``
     - passed in 228 s
   * - ``make handoff``
     - passed in 41 s
   * - ``make check-handoff`` (both grades)
     - passed in 554 s
   * - ``make check-bumps``
     - passed in 2 s
   * - ``gongga_mcl`` (889 ps), ``--release``
     - SIGNOFF PASS, 30 passed (record 22 of 22), in 2,471 s
   * - ``gongga_mcl_1200`` (833 ps), ``--release``
     - SIGNOFF PASS, 30 passed (record 22 of 22), in 2,642 s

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
     - +106.8 ps
     - +50.8 ps
     - +67.4 ps (``cp_ins_data[35]`` into ``u_ingress.entry0[35]``)
     - +11.4 ps (the same path)
   * - Hold at FF
     - +11.9 ps
     - +11.9 ps
     - +8.0 ps (``u_station0`` into ``u_station1``'s scan input)
     - +8.0 ps (the same path)
   * - Static drop, VDD and VSS (limit)
     - 0.743% (1.0%)
     - 0.792% (0.8%)
     - 1.850% and 1.255% (2.0%)
     - 1.924% and 1.305% (2.2%)
   * - Drop on VDD from the bumps to a slice's cells (limit 3%)
     - 
     - 
     - 2.59%
     - 2.72%
   * - Power at the workload
     - 49.50 mW
     - 51.48 mW
     - 400.3 mW
     - 416.5 mW
   * - Mutants caught (control)
     - 93.3% (100%)
     - 93.3% (100%)
     - 93.3% (95%)
     - 93.3% (95%)
   * - Line and branch coverage
     - 99.1%, 98.4%
     - the same
     - 99.6%, 99.2%
     - the same
   * - DRC beyond the stock rules
     - 0
     - 0
     - 0
     - 0

Excerpts of the top's report at 889 ps (``build/signoff/gongga_mcl/report.json``)::

   setup/func/SS  pass  0.067364 ns (at least 0), cp_ins_data[35] to u_ingress.entry0[35]$_DFF_P_/D
   hold/func/FF   pass  0.007995 ns (at least 0), u_station0.slice_mrel_prefix[0]$_DFF_P_/QN to u_station1.slice_ins_word[73]$_DFF_P_/SI
   drop/VDD       pass  1.8501 % (at most 2), 13 mV at u_slice1 (293.625, 79.184)
   drop/VSS       pass  1.2546 % (at most 2), 8.78 mV at u_slice0 (86.265, 78.8)

Excerpts of the top's report at 833 ps (``build/signoff/gongga_mcl_1200/report.json``)::

   setup/func/SS  pass  0.011364 ns (at least 0), cp_ins_data[35] to u_ingress.entry0[35]$_DFF_P_/D
   hold/func/FF   pass  0.007995 ns (at least 0), u_station0.slice_mrel_prefix[0]$_DFF_P_/QN to u_station1.slice_ins_word[73]$_DFF_P_/SI
   drop/VDD       pass  1.9244 % (at most 2.2), 13.5 mV at u_slice1 (293.625, 79.184)
   drop/VSS       pass  1.305 % (at most 2.2), 9.14 mV at u_slice0 (86.265, 78.8)
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS gongga_mcl_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's mutant check at 833 ps left three survivors that its note names: ``u_slice0.u_node0.write_data[57]`` stuck at 0, and ``u_ttl_scanner.answer_seen`` stuck at 1 and ``outstanding`` stuck at 0 (Gongga-MCL verification, section Results), the same as at 889 ps.

Own checks
----------

All nine steps passed, and the run ended with 18 passed, 0 failed, and the four verdicts SIGNOFF PASS.

.. list-table:: Own checks (``build/make_signoff/*.log`` of this run)
   :header-rows: 1

   * - Check
     - 889 ps
     - 833 ps
   * - Flat timing, functional mode, setup and hold at SS / FF
     - setup +69.7 / +202.9 ps, hold +28.5 / +8.4 ps
     - setup +13.7 / +146.9 ps, hold +28.5 / +8.4 ps
   * - Flat timing, shift mode (10 ns)
     - setup +7,021.9 / +7,505.7 ps, hold +28.5 / +8.4 ps
     - the same
   * - Clock insertion and skew, 43,179 sinks with 104 SRAMs
     - 480.3 ps and 44.5 ps at SS, 318.5 ps and 51.3 ps at FF
     - the same
   * - Utilization, SLVT, channels
     - 53.03% at the floorplan; SLVT 6.3% (slice), 12.9% (top); channels 9.984 um
     - the same
   * - Scan shift
     - 16 chains, 69,744 flop states read back, no mismatch
     - the same
   * - Bus plan, hand-off views, bumps, floorplan targets, ``xcheck``
     - passed
     - passed

The bus plan was written again by this run; only the register port's read-data slack moved, by 0.1 ps.
The layout picture written by ``make image-top`` equalled the committed one byte for byte.

make-signoff-5: the revision B base from a clean checkout, stopped in the top's sign-off
========================================================================================

``make signoff`` with ``SIGNOFF_JOBS=12`` and ``SIGNOFF_ARGS=--record``, from a clean clone of commit ccbb84f (the revision B RTL and bench, sixteen spare groups in the slice and twenty in the spine, the calibrated extraction, the ECO stage of run spare-3 and the base digests of that build).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make slice``
     - passed, 68 s
   * - ``mcl_slice`` at 889 ps
     - SIGNOFF PASS, 28 checks (record not applicable with ``--record``), 1,814 s: setup +78.7 ps, hold +11.8 ps, drop 0.579%, 49.5 mW, mutants 96.7%
   * - ``mcl_slice_1200`` at 833 ps
     - SIGNOFF PASS, 28 checks, 1,744 s: setup +22.7 ps, hold +11.8 ps, drop 0.618% against 0.8%, 51.5 mW
   * - ``make gds-top image-top``
     - passed, 127 s; the layout picture equal byte for byte to that of run spare-3
   * - ``make handoff``, ``make check-handoff``, ``make check-bumps``
     - passed
   * - ``gongga_mcl``
     - stopped while it ran, with the rest of the run

``make check-base``, run by hand on this build after the top was laid out, matched the committed digests of run spare-3 in every cell and every base layer of both levels:

::

   base mcl_slice: 79915 cells and 15 base layers match base/mcl_slice.digest.gz
   base gongga_mcl: 126138 cells and 15 base layers match base/gongga_mcl.digest.gz

A clean checkout on the same machine and tool versions therefore rebuilds the base exactly.

The run was stopped because the pin tables of the integration notes, drawn from this build, showed that the revision B netlist had moved the placer's pins of both levels by up to 13 um against release 1.1, which a base revision must keep.
The pins are now frozen at release 1.1's (commit c521f9a), so this layout is superseded, and its ``runs/signoff.csv`` rows were not kept.
Not run: the top's sign-off in either grade, the release bars and the own checks.

base-digest-1: base digests of the current build
================================================

We wrote both levels' base digests from a build of release 1.1's commit (no spare cells), in one thread, with ``make base-digest BASE_DIR=build/base_1_1``, then ran ``make check-base`` against those digests and against the committed folder ``base/``, and ``make check-base-bad``.
The final DEF of each level holds its taps and its fill and decap cells, so the digests take them from there.

::

   base_digest: mcl_slice 79794 cells (5473 taps, 52937 fill), 15 base layers, 4594618 bytes of text, 548512 in build/base_1_1/mcl_slice.digest.gz
   base_digest: DEF read in 0.4 s, GDS summed in 2.4 s
   base_digest: gongga_mcl 125669 cells (8446 taps, 91878 fill), 15 base layers, 7417514 bytes of text, 822508 in build/base_1_1/gongga_mcl.digest.gz
   base_digest: DEF read in 0.6 s, GDS summed in 5.0 s

.. list-table:: Targets of run base-digest-1
   :header-rows: 1

   * - Target
     - Result
     - Wall time
   * - ``make base-digest BASE_DIR=build/base_1_1``
     - both digests written, 15 base layers each
     - 9.8 s
   * - ``make check-base BASE_DIR=build/base_1_1``
     - pass, 79,794 and 125,669 cells and 15 layers each match
     - 12.1 s
   * - ``make check-base``
     - fail, ``missing input base/mcl_slice.digest.gz`` and the same for ``gongga_mcl``
     - 11.3 s
   * - ``make check-base-bad``
     - the check fails as required: ``moved _14951_ (159624 106650) is now (159678 106650)`` and 13 layers whose sums differ
     - 11.5 s

The 15 base layers in both GDS files are 1/0 and 1/251 (well), 2/0 (fin), 3/251 (P_SUB), 7/0 (Gate), 10/0 (GCut), 11/0 (Active), 12/0 and 13/0 (Nselect, Pselect), 16/0 (LIG), 17/0 (LISD), 18/0 (V0), 88/0 (SDT), 97/0 (SLVT) and 98/0 (LVT).
The moved cell is an RVT cell, so SLVT and LVT kept their sums in the bad case.

Run alone on wrong inputs in ``build/``, the script also failed on a COMPONENTS statement with an unknown option, on a line that is no statement, on a section one statement short, on a DEF without fill, on a missing GDS and on the top's GDS given for the slice.
A copy of the slice's GDS with an M1 box, an M2 box and a via instance added at its top gave the same digest, and a DEF copy with one cell given its SLVT master and another turned to FS failed with both named.

The digests of this build stay in ``build/`` and are not committed.

That build came from one make call (``make slice gds-top``), which synthesized the top before the slice's timing views existed, so its top is not the released layout (run extraction-cal-1). The slice is. The figures of the script, its run times and its failures do not depend on it.

base-digest-2: metal and via layers in the base digests, and the mask listing
===========================================================================

We added the metal and via layers (M1 to M9, V1 to V9, every datatype in the GDS) to both levels' digests and wrote them again with ``make base-digest`` from the build of run make-signoff-6, a clean rebuild of commit 39ea0a9 that had matched the committed digests exactly.
With the new ``metal`` lines taken out, each new digest is line for line the digest that it replaces, so the cell and base-layer part did not change.
We then ran ``make check-base`` on that build and on a second build of the same commit, the two ``-bad`` twins on copies of the first, and ``make check-masks`` with the first build as release 1.2 and the second as the revision.
Every run used one thread.

::

   base_digest: mcl_slice 80129 cells (5473 taps, 52995 fill), 15 base layers, 17 metal and via layers, 4613941 bytes of text, 554308 in base/mcl_slice.digest.gz
   base_digest: DEF read in 0.7 s, GDS summed in 7.5 s
   base_digest: gongga_mcl 127171 cells (8446 taps, 92454 fill), 15 base layers, 33 metal and via layers, 7506356 bytes of text, 848996 in base/gongga_mcl.digest.gz
   base_digest: DEF read in 0.9 s, GDS summed in 14.7 s
   base_digest: other layer 100/0 BOUNDARY, 768316 shapes, not in the digest
   base_digest: other layer 235/0 Die, 9 shapes, not in the digest
   base_digest: other layer 31/0 (not in the layer map), 1 shapes, not in the digest

.. list-table:: Targets of run base-digest-2
   :header-rows: 1

   * - Target
     - Result
     - Wall time
   * - ``make base-digest``, build of run make-signoff-6
     - both digests written, cell and base lines unchanged
     - 26 s
   * - ``make check-base``, the same build
     - pass, 80,129 and 127,171 cells, 15 base layers and 17 and 33 metal and via layers match
     - 26 s
   * - ``make check-base``, second build
     - pass, the same counts
     - 31 s
   * - ``make check-base-bad``
     - the check fails as required: ``moved _14962_``, 13 base and 2 metal layers in the slice, ``metal 70/0 M7 checksum differs`` alone in the top
     - 70 s
   * - ``make check-masks``, second build as the revision
     - pass, 0 of 51, 0 of 34 and 0 of 51 layers changed
     - 90 s
   * - ``make check-masks-bad``
     - M3 moved in the top cell passes with ``30/0 M3 drawing ... 1 1 changed``, M7 fails with ``held layers changed: 70/0 M7 drawing``, M3 moved in the slice cell passes at the top (8 removed, 8 added) and fails in ``mcl_slice_in_top``
     - 167 s

The second build's DEFs are byte for byte those of run make-signoff-6, and its GDS files differ only in the time stamps that the writer puts on each cell, so the rebuild repeated the routing exactly in every metal and via layer of both levels.
Its digests and mask tables stay in ``build/``.

The top's digest took 19 s and 0.82 GB, against 9.4 s and 0.55 GB with the base layers alone, both run by hand on the same build.
The mask listing reads and sums both files on every layer, so one comparison of the top takes about 36 s and 1.1 GB.

``build/rev_c/6_final.gds`` does not exist yet, so ``make check-masks`` has not been run on revision C, and the revision's listing is still to come.

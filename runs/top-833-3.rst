top-833-3: sign-off slack at 833 ps, and what flat timing adds
===============================================================

The install port's count became a full flag per entry, and the top was rebuilt to GDS through the flow's own gate.

.. list-table:: Top at 833 ps
   :header-rows: 1

   * - Check
     - Result
   * - Sign-off slack (``gongga_mcl_1200 --only timing``)
     - 45 of 45 items passed
   * - Worst setup, sign-off's corner alone, flow's extraction
     - +4.3 ps, ``cp_ins_valid`` to ``full0``; ``cp_req_ready`` +34.7 ps; lookup inputs +31.1 ps
   * - Flat timing, functional setup at SS
     - -13.5 ps, ``cp_ins_valid`` to ``full0``; -12.8 ps ``scan_in_sp[3]`` to a slot's scan input; -7.4 ps ``core_rst_n`` to the bypass of slices 6 and 7
   * - Flat timing, hold at FF, both modes
     - -7.9 ps, ``u_ingress.entry1[131]`` to ``scan_out_sp[12]``
   * - Flat timing at 889 ps
     - setup +42.5 ps, hold -7.9 ps

Flat timing found three things that the top alone does not.

* The raw core reset reached the north slices through 16 small buffers and hold cells that the placement's repairs had strung along the spine, 673 ps at SS, and missed the one-period bound at 833 ps.
* Chains 10 to 13 ended on entries of the south capture branch, whose early clock took the hold of ``scan_out_sp`` below zero.
* The input paths into the south end's registers lost 13 to 18 ps against the top alone, because flat timing counts the budgets from the mean of all registers, and the slices' registers land about 20 ps after the spine's.

The first two were fixed in the flow (run top-833-5).
The third was tried next (run top-833-4).

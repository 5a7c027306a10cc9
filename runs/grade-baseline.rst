grade-baseline: the released layout at 833 ps
=============================================

The layouts of run make-signoff-2 (commit 8f3fe2d, release 1.0) were timed at the 1.2 GHz grade's period of 833 ps without any change: the sign-off command's timing group on ``mcl_slice_1200`` and ``gongga_mcl_1200`` (``signoff run ... --only timing``), flat timing in both modes (``scripts/checks/flat_timing.tcl`` with ``CORE_PERIOD=833``), and the worst endpoints of each level grouped by launching and capturing unit (``scripts/path_groups.tcl``, single corner, the flow's SPEF).
All figures rest on the typical-only SRAM views and are estimates.

Results
-------

.. list-table:: Worst slack at 833 ps, released layout
   :header-rows: 1

   * - Check
     - Setup, SS
     - Hold, FF
     - Endpoints that miss
   * - Slice sign-off, slack
     - -9.5 ps (``mrsp_id[2]`` to ``u_input.g_token[5].u_entry_gate.u_icg/ENA``)
     - +12.6 ps
     - 13 of 11,231, -69.1 ps in all
   * - Top sign-off, slack
     - -19.5 ps (``cp_req_ready`` to ``u_ingress.cp_req_data[35]``)
     - +6.1 ps
     - 30 of 10,881, -181.4 ps in all
   * - Flat timing, functional mode
     - -35.1 ps (``cp_req_ready`` to ``u_ingress.cp_req_data[35]``)
     - +7.9 ps
     -
   * - Flat timing, shift mode
     - +7,226.7 ps
     - +7.9 ps
     -

Every other item of the timing group passed at both levels (parasitics, electrical, corners, clocks, exceptions, constrained, sdc).

Worst paths by unit
-------------------

.. list-table:: Top, setup at SS, groups with a miss (``path_groups.tcl`` on ``6_final``)
   :header-rows: 1

   * - From
     - To
     - Worst (ps)
     - Endpoints within 60 ps
     - Missed
   * - ``cp_req_ready``
     - request output register
     - -29.4
     - 66
     - 33
   * - ``lkp*_req_handle``
     - slices
     - -19.0
     - 119
     - 17
   * - ``cp_ins_valid``
     - ingress count and pointers
     - -17.3
     - 5
     - 1
   * - ``lkp*_req_valid``
     - slices
     - -15.1
     - 8
     - 8
   * - ``lkp*_req_addr``
     - slices
     - -10.3
     - 174
     - 14
   * - merge table
     - merge table
     - -3.0
     - 300
     - 2

.. list-table:: Slice, setup at SS, groups with a miss
   :header-rows: 1

   * - From
     - To
     - Worst (ps)
     - Endpoints within 60 ps
     - Missed
   * - ``mrsp_id``
     - input token clock gates
     - -13.3
     - 16
     - 13
   * - ``mrsp_id``
     - input token count
     - -6.8
     - 5
     - 1
   * - ``mrsp_id``
     - list control, ``park_id``
     - -2.2
     - 3
     - 2

The next groups of the slice are ``u_node7`` to ``u_leaf`` at +2.6 ps and the lookup inputs at +6.0 ps.
No group misses hold at FF at either level.

Diagnosis
---------

Three kinds of path set the misses.

* The slice's misses all start at the inner-edge input ``mrsp_id``.
  Each passes an ``HB3xp67`` input cell (102 ps) and a hold buffer (37 ps) before four gates and the clock-gate enables of the input tokens, whose setup is 93 ps.
  The padding comes from the inner edge's ``-min`` of 0 and the slice's hold margin of 25 ps, and at 889 ps the path kept +46.5 ps.
* The top's worst paths start at the control-plane inputs ``cp_req_ready`` and ``cp_ins_valid`` and end at registers of the south end behind logic.
  ``cp_req_ready`` fans out to 66 registers through an ``OR2`` and a weak ``OAI`` per bit, with a hold buffer before the fan-out and an ``HB1`` per bit (about 90 ps at SS together), because those registers capture about 48 ps after the reference pin's early arrival at FF.
* The lookup inputs of the top miss by up to 19 ps while the slice's own check of the same inputs keeps +6 ps, the offset between the top's mean arrival and the slice's clock pin that the review's finding G1 describes.

Figures at 889 ps for comparison (run make-signoff-2): slice +46.5 ps, top +36.5 ps, flat +20.9 ps.

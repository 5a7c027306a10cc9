spare-3: both levels with the revision B RTL, sixteen spare groups in the slice and the calibrated extraction
=========================================================================================================

Commit 8e6a6db, built with ``make slice`` and then ``make gds-top`` at 8 threads: the revision B RTL, the slice's sixteen spare groups of 18 cells, the spine's twenty groups and the revision cells, the slice's outer inputs at 424 ps, the flow's extraction scaled to sign-off's, and the ECO stage with the install port's trades and the hold cells after the detailed route.
``make base-digest`` wrote ``base/`` from this build.

At global route (833 ps)
------------------------

``make path-groups`` on ``5_1_global_route``, with parasitics estimated from the global routes:

.. list-table::
   :header-rows: 1

   * - Level
     - Worst setup groups at SS
     - Worst hold groups at FF
   * - ``mcl_slice``
     - ``lkp_req_addr`` into ``u_input.stage_key`` +4.6 ps, ``mrsp_id`` into ``u_list_control.park_id`` +15.6 ps, the node reads +21.7 ps
     - the spine inputs +19.2 ps and more
   * - ``gongga_mcl``
     - ``lkp*_req_addr`` into the slices -15.2 ps (8 of 240 endpoints), ``scan_in_s*`` +8.3 ps, the south end +32.3 ps and more
     - ``scan_in_sp`` into ``u_ingress.ready_q`` +1.2 ps, ``cp_ins_data`` into the entries +2.9 ps, the rest +6.3 ps and more

The slice's ``park_id`` group is the list's defined read past its last row on the reply's id, new in this RTL, and keeps 15.6 ps.
The top's lookup inputs read short on the global routes, where the slices' views count the window's 3 ps more, and the detailed route gives them back: sign-off's slack check below finds no setup miss.
The global route overflowed 1 track in the slice and 6 in the top after repair.
The top's congestion map (``doc/images/gongga_mcl_congestion_spare3.png``, ``make congestion-map-top MAP_RUN=spare-3``) puts the router's tightest area at 115% of what detailed routing can fill, in the middle of the spine over the merge table, against 110% in run top-strip-6, and the detailed route ended with no violation at either level.

.. figure:: ../doc/images/gongga_mcl_congestion_spare3.png
   :width: 45%

   Global route usage of the top, run spare-3.

Final (833 ps)
--------------

The flow's final reports give the slice +22.0 ps of setup and +11.5 ps of hold, and the top +33.2 ps and +6.8 ps, with 0 router violations at both levels.
The ECO stage traded 116 of the install port's 260 hold cells that it tried into faster masters and put 12 hold cells at endpoints under 8 ps of hold.
Sign-off's slack check run alone (``--only slack``) at 833 ps:

::

   mcl_slice_1200   setup/func/SS 0.022729 ns (at least 0), mrsp_id[3] to u_list_control.park_id[2]$_DFFE_PP_/D
                    hold/func/FF  0.011761 ns (at least 0), ins_word[65] to u_install.target_data[65]$_DFF_P_/D
   gongga_mcl_1200  setup/func/SS 0.030816 ns (at least 0), u_slice1/mdone_valid to u_station0.table_done_valid[1]$_SDFF_PP0_/D
                    hold/func/FF  0.004621 ns (at least 0), scan_in_sp[8] to u_install_engine.u_south_station.entry1[100]$_DFF_P_/SI

``make check-spares`` on the placed DEFs: in the slice 98.7% of the logic cells lie within 25 um of a group in a straight line (the farthest 35.6 um) and in the spine 99.2% (the farthest 29.8 um).
The whole sign-off of this commit's design is run make-signoff-5.

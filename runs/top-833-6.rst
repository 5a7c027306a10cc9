top-833-6: the final pair at 833 ps
===================================

The slice of run slice-833-3 (421 ps on its outer inputs, 448 and 461 ps on its outputs, -30 ps minimum on its inputs) and the top with the ``BUFx12f`` ahead of the spine's branch, the reset chain and the chain ends of run top-833-5 were built from commit 1687ba1.

.. list-table:: Final pair at 833 ps (SS setup, FF hold)
   :header-rows: 1

   * - Check
     - Setup (ps)
     - Hold (ps)
   * - Slice, flow's final report
     - +48.5
     - +12.1
   * - Top, flow's final report, functional mode
     - +27.4
     - +9.9
   * - Top, worst group at sign-off's corners one at a time (``make path-groups``)
     - +27.4, the merge table's entry gates
     - +9.9
   * - Flat timing, functional mode
     - +24.7
     - +9.9
   * - Top's outer-port report, lookup inputs
     - +55.5
     - +24.8
   * - Top's outer-port report, ``scan_in``
     - +60.9
     - +24.3

``make slice-window`` on this pair shows no offset above zero on any outer group (lookup inputs -0.5 ps at SS and -3.4 ps at FF, the others lower), so the slice's own check covers the top.
The worst groups of the top at SS are the merge table's entry clock gates (+27.4 ps), ``cp_ins_valid`` to the install port's write pointer (+29.2 ps) and ``cp_ins_data`` to ``ready_q`` (+38.4 ps).
The sign-off of this pair in both grades is run make-signoff-3.

The global route's busiest spot is 111% at (192.7, 356.9) um in the merge table's cluster, with 0.0% of the die above 100%, against 110% in run top-strip-6 (``make congestion-map-top MAP_RUN=top-833-6``).

.. figure:: ../doc/images/gongga_mcl_congestion.png
   :width: 60%

   Usage of each gcell of the global route of run top-833-6, estimated from the guides.

Worst groups at SS, 833 ps (``make path-groups``, sign-off's slow corner alone, the flow's extraction)::

  from                      to                    worst ps  endpoints within 60 ps
  u_merge_table             u_merge_table             27.4   18
  port cp_ins_valid         u_ingress                 29.2    2
  port cp_ins_data          u_ingress                 38.4    2
  u_ingress                 port cp_req_data          41.1   16
  port scan_in_sp           u_reg_port                42.0    3

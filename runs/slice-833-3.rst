slice-833-3: the final window
=============================

The window measured on the top with the spine's branch on the slices' arrival (run top-833-5) asked 25 ps more on the lookup inputs and 22 ps more on ``scan_in`` than 391 ps, 27 ps and 39 ps less on the outputs than 470 and 495 ps, and gave the inputs 12 to 23 ps more hold than their minimum input delays.
The slice took 421 ps on both outer inputs (355, 31 ps of port buffer, 30 ps of offset and 5 ps between layouts), 448 ps on the lookup outputs, 461 ps on ``scan_out``, and -30 ps as the minimum on both inputs.

.. list-table:: Routed slice at 833 ps, flow's final report and worst groups at sign-off's corners one at a time
   :header-rows: 1

   * - Figure
     - slice-833-2
     - slice-833-3
   * - Worst setup at SS
     - +28.6 ps (``u_node0`` to ``u_root``)
     - +41.0 ps (``lkp_req_handle`` to ``u_input.stage_key``)
   * - Worst hold at FF, flow
     - +14.9 ps
     - +12.1 ps
   * - Lookup inputs, setup
     - +37.7 ps at 391 ps
     - +41.0 ps at 421 ps

The lookup inputs gained setup although their budget grew by 30 ps, because the higher minimum input delay left them about 40 ps less hold padding.
The final pair's window shows no offset above zero (run top-833-6).

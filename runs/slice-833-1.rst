slice-833-1: the slice at 833 ps with the first window
======================================================

The slice flow was run at 833 ps for the first time, with the outer-edge window of run top-833-1: lookup inputs and ``scan_in`` at 391 ps, lookup outputs at 470 ps, ``scan_out`` at 495 ps, and ``scan_in``'s minimum input delay at -52 ps.
Synthesis, placement, clock tree, routing and the views took 2 minutes 15 seconds.

.. list-table:: Sign-off slack (``--only timing``), routed slice
   :header-rows: 1

   * - Configuration
     - Setup at SS
     - Hold at FF
   * - ``mcl_slice_1200`` (833 ps)
     - +11.2 ps
     - +13.8 ps
   * - ``mcl_slice`` (889 ps)
     - +67.2 ps
     - +13.8 ps
   * - release 1.0 at 833 ps (run grade-baseline)
     - -9.5 ps
     - +12.6 ps

The flow's repairs at 833 ps closed the ``mrsp_id`` paths that the released layout missed, without a change of the slice's RTL or its inner-edge budgets.
The ``scan_in`` minimum of -52 ps padded the scan inputs by about 60 ps, which the timing view shows as setup time at ``scan_in``, and the top missed those pins by 57 ps at global route (run top-833-2).
In run slice-833-2 ``scan_in`` went back to -37 ps and the lookup inputs took -47 ps; its sign-off slack at 833 ps passed again (42 of 42 items).
The window was measured again on the final pair of layouts (run top-833-5), and the slice was rebuilt with it in run slice-833-3.

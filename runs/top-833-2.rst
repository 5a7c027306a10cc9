top-833-2: the slice's first window and the request port
========================================================

The slice was rebuilt with the window of run top-833-1 (run slice-833-1), and the top rebuilt on it with the request port as two slots read through a multiplexer.

A first slice took a ``scan_in`` minimum input delay of -52 ps, from the 9 ps less hold that the top had shown there.
The slice's hold repair then padded ``scan_in`` by about 60 ps, and since its timing view is written with ``scan_en`` free, the padding showed as setup time at the pin in the functional mode.
The top missed ``scan_in_s1[10]`` by 57.3 ps at global route.
``scan_in`` went back to -37 ps, which the slice's 25 ps hold margin covers, and the lookup inputs took -47 ps, since the top gives them 6 ps more hold than the slice does (run slice-833-2).

.. list-table:: Routed top on the slice of run slice-833-2, 833 ps, sign-off's corner alone with the flow's extraction
   :header-rows: 1

   * - Group
     - Setup at SS (ps)
   * - ``cp_ins_valid`` to the install port's count
     - -24.9
   * - ``cp_req_ready`` to the request port
     - +6.3 (was -53.2)
   * - lookup inputs
     - +31.5
   * - worst hold at FF
     - +5.6

The request port's worst path now ends at its valid flags, and ``cp_req_ready`` no longer reaches a data register.
``cp_ins_valid`` passed through a ``NAND3``, an ``OAI33``, an ``OAI32``, the synchronous reset's ``AND2`` and a hold buffer on its way to the count; the count became a full flag per entry (run top-833-3).
The window measured again on this pair is in the physical design notes: the outputs have 14 and 26 ps to spare, and the lookup inputs show 10 ps that the slice's check does not cover and the top's does.

slice-strip-2: a lookup input without its port buffer
=====================================================

The slice of run slice-strip-2 (frozen outline, hold margin 25 ps) met its new outer-edge budgets in the flow and in sign-off's slack check (+49.2 ps setup at SS, +16.0 ps hold at FF, ``signoff run --only slack,electrical,parasitics,goals,size,placement``).
The electrical check failed on one item::

  FAIL  electrical   12 of 13 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: lkp_req_addr[20]

The placement buffers every port, but a later setup repair rebuilt the logic behind ``lkp_req_addr[20]`` and folded its input buffer into a NAND2, which then hung on the pin with 16.7 fF of wire.
At the top the strip's buffer drove that load in 51 ps instead of 31 ps.

Fix
---

After the repairs at the global route, every input whose net meets more than one cell, or a cell that is not a buffer, gets a ``BUFx2`` at its pin again, as the top already does for its south inputs.
Run slice-strip-3 restored three inputs this way.

.. list-table:: Slice outer-edge ports after the rebuild, routed slice of run slice-strip-2 (``make port-paths-slice``)
   :header-rows: 1

   * - Group
     - Budget (ps)
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - lookup inputs
     - 386, ``-min`` -52
     - +67.4
     - +15.1
   * - lookup outputs
     - 437
     - +86.2
     - +61.2
   * - ``scan_in``
     - 386, ``-min`` -37
     - +103.5
     - +23.3
   * - ``scan_out``
     - 443
     - +99.6
     - +64.7

.. list-table:: Sign-off's slack and electrical checks, ``--only``
   :header-rows: 1

   * - Run
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Electrical
   * - slice-strip-2
     - +49.2
     - +16.0
     - FAIL, ``lkp_req_addr[20]`` has no port buffer
   * - slice-strip-3
     - +46.5
     - +12.6
     - PASS

The whole sign-off of the slice ran only as part of ``make signoff`` (runs/make-signoff-2.rst).

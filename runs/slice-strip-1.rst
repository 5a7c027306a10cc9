slice-strip-1: outer-edge budgets with the top's port buffer
============================================================

The top now buffers each outer-edge port in a strip beside the slice, so the slice takes the pipe's budgets plus that buffer's delay (Gongga-MCL physical design, section Slice port budgets).
Before the rebuild the outer-edge port groups of the routed slice of run slice-route-4 were listed at the old budgets (``make port-paths-slice``), and every one had more slack than the share it was to give up.

.. list-table:: Worst slack at 355/400 ps, run slice-route-4, functional mode
   :header-rows: 1

   * - Group
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Share to give up (ps)
   * - lookup inputs
     - +87.7
     - +20.2
     - 31
   * - lookup outputs
     - +121.4
     - +55.8
     - 37
   * - ``scan_in``
     - +110.3
     - +24.3
     - 31
   * - ``scan_out``
     - +133.2
     - +67.3
     - 43

No path had to be fixed first, and the slice was rebuilt from synthesis, which reads the functional constraints.

What failed
-----------

* The floorplan sized the core from the synthesized area, which moved with the new constraints, and the die came out at 169.99 x 159.84 um instead of the outline frozen at RTL freeze. The top's die would then have left the die-area goal (379.57 um wide).
* Detailed routing took 11.7 ps off the hold slack of the global routes. The flow ended at +3.3 ps at FF on ``scan_in[15]``, against +15.0 ps on the global routes and +10.9 ps at the end of run slice-route-4.

Fix
---

* The floorplan now lays out the frozen outline (169.938 x 159.84 um) and stops unless the netlist fills the core to within half a point of 53%. It fills it to 53.01%.
* The hold margin of the repairs rose from 15 to 25 ps.

.. list-table:: Flow's own figures at the end, SS setup and FF hold
   :header-rows: 1

   * - Run
     - Outline
     - Setup (ps)
     - Hold (ps)
   * - slice-route-4
     - frozen
     - +23.4
     - +10.9
   * - slice-strip-1
     - derived, 169.99 um wide
     - +62.9
     - +3.3
   * - slice-strip-1, margin 25 ps
     - derived, 169.99 um wide
     - +72.5
     - +10.6
   * - slice-strip-2, margin 25 ps
     - frozen
     - +44.8
     - +15.1

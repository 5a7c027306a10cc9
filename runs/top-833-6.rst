top-833-6: the final pair at 833 ps
===================================

The slice of run slice-833-3 (421 ps on its outer inputs, 448 and 461 ps on its outputs, -30 ps minimum on its inputs) and the top with the ``BUFx12f`` ahead of the spine's branch, the reset chain and the chain ends of run top-833-5.
The south capture branch took three layouts to settle, each signed off or checked in turn.

.. list-table:: Cells on the south capture branch
   :header-rows: 1

   * - Cells
     - Commit
     - Branch before the spine's mean at SS
     - Skew, SS and FF
     - What failed
   * - 3
     - 1687ba1
     - about 75 ps
     - 125.4 and 99.6 ps
     - ``make check-clock-tree`` (skew limit 100 ps); everything else closed at 833 ps (top's worst group +27.4 ps, flat +24.7 ps)
   * - 5
     - 20e35c0
     - 53.3 ps (sign-off's port-register check)
     - 71.6 and 69.0 ps
     - sign-off's ``clocks`` check at both levels of the top: 289 of 442 port registers over the window of 5% of the period
   * - 6
     - 789990e
     - about 20 ps
     - 44.5 and 51.3 ps
     - see run make-signoff-3

With three cells the signed-off run was stopped before the top's sign-off, and with five the top's sign-off ran to its end in both grades and failed only the port-register window (run make-signoff-3, section First top run).
The slice is the same in all three.

.. list-table:: Final top (commit 789990e), SS setup and FF hold, flow's extraction
   :header-rows: 1

   * - Check
     - Figure
   * - Top, worst groups at sign-off's corners one at a time (``make path-groups``), 833 ps
     - -18.4 ps (``cp_ins_valid`` to ``write_ptr``), -13.6 ps (``cp_ins_data[140]`` to ``ready_q``), then +10.2 ps; hold +8.4 ps
   * - Top's outer-port report, lookup inputs and ``scan_in``
     - +41.7 and +47.1 ps setup, +23.9 and +23.5 ps hold
   * - Clock tree, insertion and skew
     - 480.3 ps and 44.5 ps at SS, 318.5 ps and 51.3 ps at FF
   * - Global route
     - 111% at the busiest spot, 0.0% of the die above 100%

The south end's logic captures keep a window of only about 13 ps between setup and hold at 833 ps, and the one that misses moves from layout to layout: ``cp_req_ready`` into ``out_valid`` with five cells, ``cp_ins_valid`` into ``write_ptr`` and ``cp_ins_data`` into ``ready_q`` with six.
On each, the flow's hold repair, which reads both corners in one session and takes one reference pin for both, pads more than sign-off needs at FF alone: with five cells ``cp_req_ready``'s path into ``out_valid`` carried 184 ps of hold buffers at SS and kept +32.9 ps of hold at FF, 23 ps more than the margin.
An ECO round on the routed top (``make eco-top``, ``flow/gongga_mcl/eco.tcl``) that took the ``HB1`` at that flag's data pin off (``eco/request_valid_hold.tcl``) brought that path from -15.0 to +0.9 ps with the hold unchanged, on the five-cell layout.
The round writes a stage of its own and is not yet part of ``make signoff``; on the final layout the same kind of edit is due on ``write_ptr`` and ``ready_q``.

.. figure:: ../doc/images/gongga_mcl_congestion.png
   :width: 60%

   Usage of each gcell of the global route of the final layout, estimated from the guides (``make congestion-map-top MAP_RUN=top-833-6``).

The window measured on the five-cell pair is in the physical design notes (section Slice outer-edge window); the slice and the spine's registers are the same in the final layout.

top-833-1: the south capture branch
===================================

The top was rebuilt at 833 ps on the slice views of release 1.0, to settle the south end before the slice's window was measured.
The install port's two entries (288 registers behind two clock gates) and ``fence_hold`` take the control-plane pins straight in, and on the spine's branch they land late against the mean at FF, which padded ``cp_ins_data[134]`` with four hold buffers in run make-signoff-2.
They were moved to a branch of their own, built by the tree builder as a clock of its own, and the tap was chosen from the arrivals (``scripts/path_groups.tcl`` and the flow's latency report, estimated parasitics after the clock tree).

.. list-table:: Arrival of the entries' clock, latest rising (ps), and hold on their inputs at FF
   :header-rows: 1

   * - Tap
     - FF
     - SS
     - ``cp_ins_data`` to the entries, hold at FF
     - Hold buffers of the tree stage
   * - Spine branch (release 1.0)
     - 278 to 284
     - 445 to 452
     - padded
     - 1,738 in the routed top
   * - Midpoint, own tree
     - 262 to 266
     - 405 to 409
     - -4.7 ps, 89 endpoints missed
     - 579
   * - ``clock_trunk_2``, own tree
     - 188 to 192
     - 295 to 298
     - +55.9 ps
     - 818
   * - ``clock_trunk_2`` and three ``BUFx4``
     - 235 to 239
     - 375 to 378
     - +9.2 ps
     - 591

The midpoint tap still left the inputs short at FF.
The bare ``clock_trunk_2`` tap was early enough that the entries' own outputs into the south station took 818 hold buffers.
Three ``BUFx4`` cells after it place the entries about 40 ps before the spine's mean at FF, and that tap was kept.

The layout was then routed (the detailed-route gate bypassed by hand, for this measurement only).
With extracted parasitics its only setup miss was ``cp_req_ready`` into the request output register, -53.2 ps.
That path ran through an ``OR2`` with 39 loads, an ``HB1xp67`` hold buffer per bit and an ``OAI32xp33`` per bit whose 15 um wire to its register gave 166 ps of slew and 60 ps of setup time.
The gates stood at the edge of the south end's placement region while their registers sat inside it.
Two fixes followed: the gates that drive the south end's registers join that region, and the request port was rewritten as two slots read through a multiplexer (run top-833-2).

The same layout gave the first measurement of the slice's outer-edge window (physical design notes, section Slice outer-edge window): the lookup outputs needed 28 ps and ``scan_out`` 47 ps more, and the inputs nothing.

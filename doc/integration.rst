Gongga-MCL integration notes
============================

Gongga-MCL is delivered as one hard block, ``gongga_mcl``, of 379.89 x 669.33 um in ASAP7.
Eight lookup slices stand in four mirrored pairs along a central spine, and each slice faces its packet pipe across the west or east edge of the block.
The clocks, resets, test ports, control-plane streams and register port enter at the south end of the spine.
These notes give what the chip team needs to place the block, wire it and close timing, supply and test around it.
What the ports and registers do is given in the interface document (Gongga-MCL interface), and how the block is built in the specification and the slice physical design.

Each slice stands 1.296 um in from the die edge, and the port strip between the slice and the edge holds one buffer of the top for every lookup and slice scan port.
The layout figures below come from run top-strip-6 of the top and run slice-strip-3 of the slice that it is built on, and every table names its run.
Run make-signoff-2 (``make signoff`` at commit 8f3fe2d) rebuilt both levels into layouts identical byte for byte to those two and took them through the whole sign-off, which both levels passed (section Sign-off).
Its figures therefore hold for the layouts of runs top-strip-6 and slice-strip-3.
The die and the slice outline are frozen and did not change with the strips.

Outline
-------

The slice outline was frozen at the RTL freeze for 53% utilization of its cells, taps and SRAMs at the floorplan, and every size of the top follows from it (Gongga-MCL specification, section RTL freeze).
The floorplan script derives the die from the slice's abstract.

.. list-table:: Outline of the top, run top-strip-6
   :header-rows: 1

   * - Item
     - Rule
     - Value (um)
   * - Slice
     - frozen at the RTL freeze
     - 169.94 x 159.84
   * - Port strip
     - 24 sites, a tap and three port buffers in each row
     - 1.296
   * - Spine
     - the 40.01 um spine of the frozen die less both port strips
     - 37.42
   * - Channel between stacked pairs
     - at most 10 um, less what keeps the pair pitch on the 48 nm M4 track pitch
     - 9.984
   * - Pair pitch
     - slice height and channel
     - 169.824
   * - Die width
     - two strips, two slices and the spine
     - 379.89
   * - Die height
     - three pair pitches and a slice, up to whole rows of 0.27 um
     - 669.33
   * - Die area
     - 1.76 : 1
     - 254,272 um2

West slices (0, 2, 4 and 6) stand as drawn (R0) at x = 1.296 um and east slices (1, 3, 5 and 7) mirrored (MY) at x = 208.656 um, with pair 0 at the south end.
Only the spine and the port strips have standard-cell rows, and the channels between stacked pairs stay empty.

Routing layers and blockages
----------------------------

The block uses every metal layer over its whole area, so no chip-level wire can cross it.

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Supply layers
     - Over the level below
   * - Slice
     - M2 to M6
     - M1 and M2 rails, M5 and M6 straps, supply pins on M6
     -
   * - Top
     - M2 to M7
     - M1 and M2 rails in the rows, M5 to M7 straps, M8 and M9 mesh, supply pins on M9
     - the slice's abstract blocks M1 to M6 over the whole slice, and M7 over each slice carries only the supply straps

Over each slice the gaps between the M7 straps are routing blockages, less twice the M7 spacing on each side of a strap, which leaves too little room for a wire.
No signal of the top therefore crosses a slice, and every wire between the spine and a slice ends on the slice's inner edge.
M8 and M9 carry only the mesh, and the sign-off configuration of the top takes M7 as its top routing layer and M9 as its top supply layer.
The clock trunk runs on M7 at twice the width and spacing.

.. list-table:: M7 blockages over the slices
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - M7 blockages between the straps over the eight slices
     - 268
     - top-strip-6

Pins
----

Lookup and slice scan ports stand on the die edge beside their slice, on M4, at the height of the slice pin that each of them serves.
A port buffer (``BUFx4_ASAP7_75t_L``) in the strip joins each port to its slice pin, driving the slice pin on an input and the port on an output.
The buffers are fixed in the floorplan, so neither placement nor repair moves or resizes them.
All other ports, ``core_clk`` among them, enter at the south end of the spine on M3 and M5, with the clock on M5 at the middle of the die.
The slice's pin placer orders the pins of each edge by their wires, so the bits of a bus are not in sequence along the edge, and the pin placer of the top does the same at the south end.
Each scan chain's input and output pins stand side by side.
The slice's own signal pins are on M4 as well, the lookup and scan pins on its outer edge and those towards the spine on its inner edge, with ``core_clk`` at the middle.
Its supply pins are M6 straps across the whole slice.
Exact places are in the top's DEF and the slice's abstract.

.. BEGIN PIN TABLES, written by scripts/pin_tables.py (make pin-tables). Edit the script, not the tables.

The tables below are generated from the top's DEF (``build/gongga_mcl/2_floorplan.def``) and the slice's abstract (``build/mcl_slice/views/mcl_slice.lef``) of run top-strip-6.
The die is 379.89 x 669.33 um, and the slice 169.94 x 159.84 um.

.. list-table:: Slices and their outer edges (um)
   :header-rows: 1

   * - Pipe
     - Slice
     - Edge
     - Orientation
     - Slice x
     - Slice y
     - Port x (centre)
     - Port y, lowest to highest
   * - 0
     - ``u_slice0``
     - west
     - R0
     - 1.296
     - 0.000
     - 0.042
     - 52.428 to 120.108
   * - 1
     - ``u_slice1``
     - east
     - MY
     - 208.656
     - 0.000
     - 379.848
     - 52.428 to 120.108
   * - 2
     - ``u_slice2``
     - west
     - R0
     - 1.296
     - 169.824
     - 0.042
     - 222.252 to 289.932
   * - 3
     - ``u_slice3``
     - east
     - MY
     - 208.656
     - 169.824
     - 379.848
     - 222.252 to 289.932
   * - 4
     - ``u_slice4``
     - west
     - R0
     - 1.296
     - 339.648
     - 0.042
     - 392.076 to 459.756
   * - 5
     - ``u_slice5``
     - east
     - MY
     - 208.656
     - 339.648
     - 379.848
     - 392.076 to 459.756
   * - 6
     - ``u_slice6``
     - west
     - R0
     - 1.296
     - 509.472
     - 0.042
     - 561.900 to 629.580
   * - 7
     - ``u_slice7``
     - east
     - MY
     - 208.656
     - 509.472
     - 379.848
     - 561.900 to 629.580

All 1,896 outer-edge ports are on M4, 237 for each pipe.
Each pipe's ports stand at the same heights above its slice's south edge, given below for every pipe (``{p}`` is the pipe).
The least gap between neighbouring pins on one edge is 0.096 um.
The DEF holds 1,896 port buffers ``BUFx4_ASAP7_75t_L`` in the strips between the slices and the die edges.

.. list-table:: Outer-edge ports of each pipe, heights above the slice's south edge (um), south to north
   :header-rows: 1
   :widths: 30 8 8 8 26 20

   * - Port
     - Dir
     - Bits
     - Layer
     - Height
     - Bit order
   * - ``lkp{p}_rsp_record``
     - out
     - 128
     - M4
     - 52.428 to 103.788
     - mixed
   * - ``lkp{p}_rsp_status``
     - out
     - 2
     - M4
     - 70.476 to 85.164
     - bit 0 highest, in order
   * - ``scan_in_s{p}``
     - in
     - 16
     - M4
     - 85.932 to 88.908
     - mixed
   * - ``scan_out_s{p}``
     - out
     - 16
     - M4
     - 86.028 to 88.812
     - mixed
   * - ``lkp{p}_rsp_handle``
     - out
     - 16
     - M4
     - 89.004 to 98.796
     - mixed
   * - ``lkp{p}_rsp_valid``
     - out
     - 1
     - M4
     - 90.732
     - single
   * - ``lkp{p}_req_addr``
     - in
     - 32
     - M4
     - 104.364 to 120.108
     - mixed
   * - ``lkp{p}_req_net``
     - in
     - 8
     - M4
     - 108.396 to 114.732
     - mixed
   * - ``lkp{p}_req_ready``
     - out
     - 1
     - M4
     - 112.044
     - single
   * - ``lkp{p}_req_valid``
     - in
     - 1
     - M4
     - 113.580
     - single
   * - ``lkp{p}_req_handle``
     - in
     - 16
     - M4
     - 113.868 to 115.596
     - mixed

The scan chains' pin pairs stand from south to north in the order 15, 12, 11, 1, 6, 4, 2, 3, 5, 10, 0, 7, 8, 9, 13, 14.

.. list-table:: South-end ports, west to east (um)
   :header-rows: 1
   :widths: 30 10 10 20 30

   * - Port
     - Dir
     - Bits
     - Layer
     - x
   * - ``rp_wdata``
     - in
     - 32
     - M3 18, M5 14
     - 172.305 to 199.020
   * - ``scan_in_sp``
     - in
     - 16
     - M3 9, M5 7
     - 172.620 to 207.084
   * - ``scan_out_sp``
     - out
     - 16
     - M3 9, M5 7
     - 172.809 to 206.028
   * - ``cp_ins_data``
     - in
     - 144
     - M3 88, M5 56
     - 173.196 to 194.841
   * - ``cp_req_data``
     - out
     - 64
     - M3 36, M5 28
     - 182.673 to 193.113
   * - ``core_clk``
     - in
     - 1
     - M5
     - 189.948
   * - ``core_rst_n``
     - in
     - 1
     - M5
     - 190.188
   * - ``cp_ins_valid``
     - in
     - 1
     - M3
     - 190.377
   * - ``cp_ins_ready``
     - out
     - 1
     - M3
     - 190.593
   * - ``cp_req_valid``
     - out
     - 1
     - M3
     - 192.249
   * - ``cp_req_ready``
     - in
     - 1
     - M3
     - 192.897
   * - ``scan_en``
     - in
     - 1
     - M3
     - 194.121
   * - ``test_mode``
     - in
     - 1
     - M5
     - 194.892
   * - ``rp_rdata``
     - out
     - 32
     - M3 20, M5 12
     - 195.417 to 201.033
   * - ``rp_addr``
     - in
     - 8
     - M3 6, M5 2
     - 195.921 to 197.505
   * - ``rp_write``
     - in
     - 1
     - M3
     - 199.953
   * - ``reg_clk``
     - in
     - 1
     - M5
     - 201.708
   * - ``rp_ack``
     - out
     - 1
     - M3
     - 202.473
   * - ``reg_rst_n``
     - in
     - 1
     - M5
     - 202.476
   * - ``rp_req``
     - in
     - 1
     - M3
     - 202.545

The 325 south-end ports lie between x = 172.305 and 207.084 um, with least gaps of 0.072 um on M3 and 0.048 um on M5.

.. END PIN TABLES

Clock
-----

``core_clk`` (889 ps) enters at the middle of the south edge.
A trunk of ``BUFx12f_ASAP7_75t_L`` buffers climbs the middle of the spine on M7 to its midpoint, splits into a balanced tree of 170 um to the middle of each half of the spine and 85 um on to each pair's row, and a tap at each row drives the clock pins of the pair's two slices, which sit at the middle of their inner edges.
Each slice builds its own tree behind its clock pin.
The spine's registers hang on a branch that leaves the trunk at the midpoint.
``reg_clk`` (4.0 ns) also enters at the south end, has its own small tree, and is asynchronous to ``core_clk``.

The arrivals below include the ``BUFx4_ASAP7_75t_L`` that the constraints put in front of the clock pin and the 5% late derate (``make check-clock-tree``, over every flop and SRAM clock pin on ``core_clk``).

.. list-table:: Clock arrival from the ``core_clk`` pin, run make-signoff-2
   :header-rows: 1

   * - Sinks
     - Count
     - SS, earliest to latest (ps)
     - FF, earliest to latest (ps)
   * - Spine registers
     - 4,289
     - 431.8 to 454.6
     - 263.8 to 284.1
   * - Slices 0 and 1 (pair 0)
     - 9,722
     - 445.3 to 491.0
     - 290.4 to 329.9
   * - Slices 2 and 3 (pair 1)
     - 9,722
     - 449.1 to 494.8
     - 293.7 to 333.2
   * - Slices 4 and 5 (pair 2)
     - 9,722
     - 441.4 to 487.1
     - 287.6 to 327.2
   * - Slices 6 and 7 (pair 3)
     - 9,722
     - 442.0 to 487.6
     - 288.0 to 327.5
   * - Insertion delay, all 43,177 sinks (limit 595 ps)
     -
     - 494.8
     - 333.2
   * - Skew, all sinks (limit 100 ps)
     -
     - 63.1
     - 69.4

The figures are those of run top-strip-6 on the same layout.

The port budgets count from the mean clock arrival at the block's registers, which the sign-off measures on the registers of the spine.
The hand-off constraints count them from the register clock pin nearest that mean instead (section Views and corners).

.. list-table:: Mean clock arrival at the registers, clocks check of the sign-off, run make-signoff-2
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - 433.6
     - 329.2
     - 270.4
   * - ``reg_clk``
     - 63.1
     - 47.2
     - 38.0

The chip's clock root also drives the eight packet pipes that face the lookup ports, so the pipes' registers must be clocked at the block's mean arrival above for the budgets to hold as signed off.
A pipe whose registers are clocked earlier than that by some delay loses that delay in setup on the block's outputs and in hold on the block's inputs, and a pipe clocked later loses it in setup on the inputs and in hold on the outputs.
In run make-signoff-2 the slices' own registers are clocked up to 61 ps later than the mean at SS (494.8 ps against 433.6 ps), about 40 ps past the spine's latest register, and each slice closes the hold of its lookup and scan inputs inside itself against that offset (Gongga-MCL slice physical design, section Slice input hold).
The top adds nothing there beyond its port buffer, which the slice's minimum input delays already count, because the strip buffers are held as placed and no repair pads them.
A pipe clocked earlier than the mean arrival therefore takes the difference straight off that hold margin.

Resets
------

Both resets are active low, asserted asynchronously and released through two-stage synchronizers.
Each slice and the spine synchronize ``core_rst_n`` themselves, so the raw reset is the only reset net that crosses the top.
``test_mode`` bypasses every synchronizer, and must be low in functional operation.
What each reset does at the ports is given in the interface document (Gongga-MCL interface, section Resets), and the table below sums it up for the chip.

.. list-table::
   :header-rows: 1

   * - Seen at
     - ``core_rst_n``
     - ``reg_rst_n``
   * - Lookup ports
     - Lookups in flight and parked packets are dropped. ``lkp{p}_req_ready`` is low during the reset and for the level 0 clear after it (about 260 cycles).
     - No effect
   * - Install and request streams
     - Queued request words and install words not yet written are dropped. ``cp_ins_ready`` is low during the reset and for 272 cycles after it, and ``cp_req_valid`` is low during the reset.
     - No effect
   * - Register port
     - Registers return to their reset values and ``TIME`` to zero. ``rp_ack`` stays low until the core is out of reset.
     - The port returns to idle with ``rp_ack`` low, and the registers keep their values
   * - Map memories
     - Kept, except that every slice clears all 256 level 0 words, so every lookup misses until the control plane builds the map again
     - No effect
   * - Merge table
     - Every entry is freed. Releases of requests issued before the reset are dropped and counted in ``STALE_RELEASES``.
     - No effect
   * - Timing from the pin
     - Within one core period (889 ps) of every synchronizer, slice pins included, with no hold check. In the shift mode 10 ns, and 20 ns to ``cp_ins_ready``, ``cp_req_valid`` and ``lkp{p}_req_ready``.
     - Within one register port period (4.0 ns), 10 ns in the shift mode, with no hold check

Port budgets
------------

The block is signed off against the budgets below, in the functional mode at 889 ps and with the same delays in the shift mode at 10 ns.
Every delay counts from the mean clock arrival of its clock at the block's registers (section Clock), and every minimum delay is 0 ps.
Every input is driven by a ``BUFx4_ASAP7_75t_L``, lookup outputs carry 4 fF and all other outputs 8 fF.
The clocks carry 27 ps of setup and 8 ps of hold uncertainty, cells and wires a derate of 5% each way, and the SRAMs inside the slices 10%.

.. list-table:: Port budgets of ``gongga_mcl``
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input delay, max (ps)
     - Output delay, max (ps)
     - Load (fF)
   * - ``lkp{p}_req_valid``, ``lkp{p}_req_net``, ``lkp{p}_req_addr``, ``lkp{p}_req_handle``
     - west and east
     - ``core_clk``
     - 355
     -
     -
   * - ``lkp{p}_req_ready``, ``lkp{p}_rsp_*``
     - west and east
     - ``core_clk``
     -
     - 400
     - 4
   * - ``scan_in_s{p}``, ``scan_out_s{p}``
     - west and east
     - ``core_clk``
     - 355
     - 400
     - 8
   * - ``cp_ins_valid``, ``cp_ins_data``, ``cp_req_ready``, and ``cp_ins_ready``, ``cp_req_valid``, ``cp_req_data``
     - south
     - ``core_clk``
     - 480
     - 480
     - 8
   * - ``scan_in_sp[14:0]``, ``scan_out_sp[14:0]``
     - south
     - ``core_clk``
     - 480
     - 480
     - 8
   * - ``scan_in_sp[15]``, ``scan_out_sp[15]``
     - south
     - ``reg_clk``
     - 480
     - 480
     - 8
   * - ``rp_req``, ``rp_write``, ``rp_addr``, ``rp_wdata``, and ``rp_ack``, ``rp_rdata``
     - south
     - ``reg_clk``
     - 1,800
     - 1,800
     - 8
   * - ``scan_en``, ``test_mode``
     - south
     - ``core_clk``
     - 100, static in both modes
     -
     -
   * - ``core_rst_n``, ``reg_rst_n``
     - south
     -
     - bounds of section Resets
     -
     -

Paths between ``reg_clk`` and ``core_clk`` inside the block are bounded by one core period and have no hold check.
``rp_wdata[31:24]`` is not read, since no register is wider than 24 bits.

The worst setup and hold are those of the sign-off's slack check in run make-signoff-2, and equal those of its earlier run on top-strip-6 together with the parasitics and electrical checks (``signoff run signoff/gongga_mcl.toml --only parasitics,electrical,slack``).
The output paths are taken from that earlier run, and the flat figure is that of ``make check-flat-timing`` on both routed levels.

.. list-table:: Worst slack against these budgets, both modes
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Where
     - Run
   * - Setup, SS
     - +36.5
     - ``cp_req_ready`` into the ingress's request output register
     - make-signoff-2
   * - Output setup, SS
     - +116.4
     - ``cp_req_data[17]``
     - top-strip-6
   * - Hold, FF
     - +6.1
     - ``cp_ins_data[140]`` into the ingress (``fence_hold``)
     - make-signoff-2
   * - Output hold, FF
     - +59.6
     - ``rp_ack``
     - top-strip-6
   * - Flat timing of both levels, setup SS and hold FF
     - +20.9 and +7.9
     -
     - top-strip-6, slice-strip-3

Inside the block the port buffer of the strip takes its share of the pipe's budget.
The slice's own outer budgets therefore grow by the buffer's delay at the slow corner with the late derate, and its minimum input delays by the buffer's delay at the fast corner with the early derate (Gongga-MCL slice physical design, section Slice port budgets).
Before the strips the slice's pins lay on the die edge, and the slice of run slice-route-4 took the pipe's budgets as they are.

.. list-table:: Outer-edge budgets of the slice itself (ps)
   :header-rows: 1

   * - Ports
     - Before the strips (slice-route-4)
     - With the port strip (slice-strip-1 on)
     - Port buffer's share
   * - Lookup inputs, max and min
     - 355 and -65
     - 386 and -52
     - 31 and 13
   * - Lookup outputs, max
     - 400
     - 437
     - 37
   * - ``scan_in``, max and min
     - 355 and -50
     - 386 and -37
     - 31 and 13
   * - ``scan_out``, max
     - 400
     - 443
     - 43 (8 fF)
   * - Inner edge, inputs and outputs
     - 300
     - 300
     -

The slice meets these budgets in its whole sign-off of run make-signoff-2, with +46.5 ps of setup at SS and +12.6 ps of hold at FF, as in the earlier partial sign-off of run slice-strip-3 (``--only``).

Supply
------

The block is fed from bumps on M9, 50 um apart on each rail and centred on the die, with the VSS array offset from the VDD array by half a pitch both ways.
Each bump is a 16 um pad that lands on two M9 straps of its rail.
The array follows from the die alone and does not change with the port strips.

.. list-table:: Bump array (um)
   :header-rows: 1

   * - Rail
     - Bumps
     - Columns, x
     - Rows, y
   * - VDD
     - 112
     - 8, from 14.945 to 364.945
     - 14, from 9.665 to 659.665
   * - VSS
     - 91
     - 7, from 39.945 to 339.945
     - 13, from 34.665 to 634.665

``scripts/bump_sources.py`` writes the feed points under every pad from the routed top's M9 straps (``make bumps``), and the sign-off configuration reads them.

.. list-table:: Power grid
   :header-rows: 1

   * - Level
     - Layer
     - Shapes
   * - Slice
     - M1, M2
     - rails under every row (0.018 um)
   * - Slice
     - M5, M6
     - straps of 0.12 um (M5) and 0.288 um (M6), in pairs every 4.32 um, M5 landing on the SRAMs' M4 supply stripes
   * - Slice
     - M6
     - supply pins, 37 straps a rail across the slice
   * - Top
     - M1, M2
     - rails under the rows of the spine and of the port strips
   * - Top
     - M5, M6
     - straps of 0.12 um and 0.288 um in pairs every 5.4 um in the spine and the channels, and one M5 pair over each port strip
   * - Top
     - M7
     - straps of 0.544 um in pairs every 10.8 um, dropping from M8 onto the slices' M6 pins, and one 0.288 um pair over each port strip
   * - Top
     - M8, M9
     - mesh of 2.0 um straps in pairs on a 10 um pitch over the whole die, with a VDD strap of M9 up the middle

The drop limit of 3% on each rail is shared out as 1.0% inside a slice and 2.0% from the bumps to the slice pins.
Both are static analyses at the workload of the testbench, at the typical corner.

.. list-table:: Static drop
   :header-rows: 1

   * - Level
     - Limit
     - VDD
     - VSS
     - Run
   * - Slice, from its M6 pins
     - 1.0%
     - at most 0.59% (4.16 mV)
     - at most 0.59% (4.16 mV)
     - make-signoff-2
   * - Top, from the bumps to the slice pins
     - 2.0%
     - 1.84% (12.9 mV, at ``u_slice1``)
     - 1.25% (8.74 mV, at ``u_slice0``)
     - make-signoff-2
   * - Both levels
     - 3.0%
     - at most 2.44%
     - at most 1.84%
     - make-signoff-2

The slice's figure is that of its worse rail, and the sum over both levels adds it to each rail of the top.
The drop analysis counts each SRAM at the larger of its typical view's power and the figure of the requirements, 2.0 mW for each 256x64 or 256x32 and 3.5 mW for each 256x128 (Gongga-MCL slice physical design, section SRAM power).
The top counts each slice with the power of the slice's own sign-off.

.. list-table:: Power at the workload, TT
   :header-rows: 1

   * - Item
     - Count
     - Power (mW)
     - Run
   * - ``fakeram_256x64``, node levels, at the view's figure
     - 8 a slice
     - 3.157 to 3.171 each
     - make-signoff-2
   * - ``fakeram7_256x32``, lists, at the view's figure
     - 1 a slice
     - 3.156
     - make-signoff-2
   * - ``fakeram_256x128``, record banks, at the view's figure and 0.35 mW
     - 4 a slice
     - 3.155 to 3.212 each, and 0.35
     - make-signoff-2
   * - SRAMs of one slice
     - 13
     - 42.57
     - make-signoff-2
   * - One slice
     -
     - 49.29
     - make-signoff-2
   * - Block, eight slices and the spine
     -
     - 398.5, 394.3 of it in the slices
     - make-signoff-2

Scan
----

The block has 144 scan chains, none longer than 400 flops.

.. list-table:: Scan chains, ``make check-scan``
   :header-rows: 1

   * - Ports
     - Edge
     - Chains
     - Clock
     - Flops per chain
     - Run
   * - ``scan_in_s{p}[15:0]``, ``scan_out_s{p}[15:0]``
     - west and east, beside slice p
     - 16 a slice, 128 in all
     - ``core_clk``
     - 301 to 303 (4,846 a slice)
     - make-signoff-2
   * - ``scan_in_sp[14:0]``, ``scan_out_sp[14:0]``
     - south
     - 15
     - ``core_clk``
     - 280 to 286
     - make-signoff-2
   * - ``scan_in_sp[15]``, ``scan_out_sp[15]``
     - south
     - 1
     - ``reg_clk``
     - 73
     - make-signoff-2

In that run ``make check-scan`` shifted through every chain of the slice and of the spine without a mismatch.
A chain holds flops of one clock only, so no chain needs a lockup latch.
Chain 15 of the spine holds the register port's front end, and the constraints time its ports on ``reg_clk``.
The first stages of the synchronizers, and the two reset synchronizer flops of each slice, whose asynchronous reset has no scan flop in the kit, stay out of the chains.

In the shift mode ``scan_en`` and ``test_mode`` are high and both clocks run at 10 ns.
``scan_en`` selects the scan input of every flop and opens every clock gate through its test enable.
``test_mode`` bypasses the reset synchronizers, so the tester drives both resets straight and holds them still while the chains shift.
Both ports are static in either mode and must be low in functional operation.

The kit's scan flop has only an inverted output, so every second flop of a chain holds the complement of the bit shifted in.
A chain of odd length ends in an inverter and one of even length in a buffer, so ``scan_out[k]`` repeats ``scan_in[k]`` after as many shift cycles as the chain has flops.
The flow lists every chain's flops in order, with the polarity that each holds, in ``build/mcl_slice/scan_chains.tsv`` and ``build/gongga_mcl/scan_chains.tsv``.
Only the shift has been simulated (Gongga-MCL verification, section Scan shift), and no capture patterns have been generated.

Views and corners
-----------------

``make handoff`` writes the views of both levels.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``build/gongga_mcl/views/gongga_mcl.gds``
     - layout of the top with the eight slices merged in, SRAMs as empty cells
   * - ``build/gongga_mcl/views/gongga_mcl.v``
     - netlist of the top without taps and fillers, slices as instances
   * - ``build/gongga_mcl/views/gongga_mcl.spef``
     - parasitics of the top's own nets, which end at the slice pins
   * - ``build/gongga_mcl/views/gongga_mcl.func.sdc``, ``gongga_mcl.shift.sdc``
     - the top's hand-off constraints of the functional and shift modes
   * - ``build/mcl_slice/views/mcl_slice.lef``
     - abstract of the slice, every layer in use blocked over it
   * - ``build/mcl_slice/views/mcl_slice_slow.lib``, ``mcl_slice_typical.lib``, ``mcl_slice_fast.lib``
     - timing models of the slice at SS, TT and FF, with its extracted parasitics and ``scan_en`` free
   * - ``build/mcl_slice/views/mcl_slice.gds``, ``mcl_slice.v``, ``mcl_slice.spef``
     - layout, netlist and parasitics of the slice
   * - ``build/mcl_slice/views/mcl_slice.func.sdc``, ``mcl_slice.shift.sdc``
     - the slice's hand-off constraints of both modes, without the driving cells

Each hand-off SDC is the project's constraints of its mode for the routed layout, and it reads with the kit and the views alone.
The project's own constraints count every port budget from the mean clock arrival through a helper that the sign-off provides, and the hand-off must read without it.
In the hand-off SDC each of these budgets is written out with ``-reference_pin`` on the register clock pin nearest that mean at SS and FF together, on the routed layout with its parasitics.
A comment above the budgets names the pin, the mean arrivals it stands for, and the pin that each corner alone would pick.
The pins change with every layout, so the SDCs must be taken from the same run as the netlists and parasitics.

``make check-handoff`` reads the views of both levels together in clean sessions: the top with the slice's abstract and the Liberty view of each corner, the top with the slice's netlist and its parasitics in every instance, and the slice alone, each with both of its hand-off SDCs.
It fails on a missing view, an SDC that sources a file, or a name that matches nothing, and it times nothing.
It passes on the views of runs top-strip-6 and slice-strip-3.

The hand-off has no abstract and no timing model of ``gongga_mcl`` itself.
The chip takes the outline, pins and blockages from the top's final DEF, and times the block flat from the two netlists and parasitics, as ``make check-flat-timing`` does, or with the slices by their Liberty views, as the sign-off does.

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Conditions
     - Used for
   * - SS
     - 0.63 V, 100 C
     - setup, insertion delay
   * - FF
     - 0.77 V, 0 C
     - hold, insertion delay
   * - TT
     - typical
     - power and static drop

One set of RC rules serves every corner.
The SRAMs have a typical Liberty view only, which the constraints use at every corner with a derate of 10% each way, so every timing, power and drop figure of the block is an estimate.
The SRAMs have no layout in the kit either, and stay empty cells in the GDS.

Sign-off
--------

Both levels went through the whole sign-off in run make-signoff-2 and passed, the slice on 28 checks and the top on 29.
DRC, LVS, drop, power and the other checks that had last run before the strips (runs top-route-3 and slice-route-4) now pass on the strip layouts.
The project's own checks passed in the same run.
``signoff/pending`` is empty, because the parasitics and port buffer items that run top-route-3 left open pass since run top-strip-6, where every outer-edge port has a buffer and wires of the top's own.

.. list-table:: Figures of run make-signoff-2
   :header-rows: 1

   * - Check
     - Top
     - Slice
   * - Verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 28 checks
   * - DRC markers beyond the stock rules
     - 0 in 510 of the die's 2,546 windows
     - pass
   * - LVS
     - pass
     - pass
   * - Mutants caught
     - 90.0%
     - 93.3%
   * - Line and branch coverage
     - 99.6% and 99.2%
     - 99.1% and 98.4%
   * - Spine bus plan, least setup slack at SS
     - +82.3 ps, ``request_queue`` into the ``cp_req`` port
     -
   * - Spine bus plan, least hold slack at FF
     - +10.3 ps, ``install_pair0`` into pair tap 0
     -

The same run regenerated the spine's bus plan from the flat timing of both levels (Gongga-MCL spine bus plan).

Known limitations
-----------------

The layout of the top leaves these points:

* The inputs of the south port registers need about 55 ps more hold at FF than their own paths give, because of the derate and the ingress's clock wire back south from the trunk's midpoint. The repair pads them, with four hold buffers on ``cp_ins_data[134]``, which then sets the worst flat setup path (+20.9 ps at SS, run top-strip-6). A clock branch of their own is not built (Gongga-MCL slice physical design, section Clock trunk).
* The DRC deck checks a sample of the die's windows (510 of 2,546), and the rest is held only to the router's rules.
* The top's own hold at FF fell to +6.1 ps on ``cp_ins_data[140]`` into the ingress (run top-strip-6), from +8.5 ps before the strips (run top-route-3).

The verification leaves these points (Gongga-MCL verification, sections Results, Known misses and Not checked):

* The equivalence proof of the placed slice lets an unknown of the RTL stand for any value, so reads past the 15th row of the per-id tables are not covered.
* The saturation of ``STALE_RELEASES`` at 65535 is never reached, and the testbench stops at 8,200 releases.
* The testbench does not check the scan outputs, since the chains differ between RTL and netlist.
* The drain rate and the delay from a release to the first repeated lookup are checked only against the two-edge rule.
* Within a pair and around a release the table order of misses is known only within windows, so a wrong merge decision there shows only through the packets' answers.
* A release that overtakes its own request word is sent only in the run ``queue_expiry``.
* The second and third counterexamples of the protocol models are reached only by the sweeps of ``release_sweep`` and ``core_reset``.
* One mutant of the slice that a run could reach is not caught (a constant bit of the search for the highest free list slot).
* The four-state simulator and seeds 1 to 5 have not been run again since the last additions to the testbench.
* The bus lengths of the bus plan are distances between register centres, not routed lengths.
* The scan run of the top leaves out the slices' own chains, which the slice's run covers.
* The SRAMs have a typical view only, so every figure on a path through them is an estimate.
* Where the interface document leaves a point open, the testbench takes the readings listed in Gongga-MCL verification, section Readings of the interface.

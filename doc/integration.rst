Gongga-MCL integration notes
============================

Gongga-MCL is delivered as one hard block, ``gongga_mcl``, of 379.89 x 669.33 um in ASAP7.
Eight lookup slices stand in four mirrored pairs along a central spine, and each slice faces its packet pipe across the west or east edge of the block.
The clocks, resets, test ports, control-plane streams and register port enter at the south end of the spine.
These notes give what the chip team needs to place the block, wire it and close timing, supply and test around it.
What the ports and registers do is given in the interface document (Gongga-MCL interface), and how the block is built in the specification and the slice physical design.

One layout serves two speed grades, 1.125 GHz with a core period of 889 ps and 1.2 GHz with 833 ps.
Both are signed off at SS (0.63 V, 100 C) with 5% OCV and for hold at FF, and every other target is the same in both: the port budgets in ps, the clock insertion delay and skew, the SLVT share and the channels.
The flow builds both levels at 833 ps, and the same GDS of each level is signed off once per grade.
Where a figure depends on the period, its table gives a column for each grade.

Each slice stands 1.296 um in from the die edge, and the port strip between the slice and the edge holds one buffer of the top for every lookup and slice scan port.
These notes describe revision D, release 1.4, which carries revision C's ``CONTROL.freeze`` and three mends at the ports in its RTL (section Revisions).
Run rev-d-1 laid both levels out again with release 1.2's flow, spare cells and revision cells, and one more step in the top's ECO stage.
The die, the slice outline, the floorplan and every pin are those of release 1.2, which kept release 1.1's pins.
Run make-signoff-7 rebuilt both levels in a clean clone of commit 49fec18 and signs them off in both grades, the slice before the top (section Sign-off).
Every table below names the run that made it.
Where a table compares releases, the figures of release 1.2 (run make-signoff-6, commit 39ea0a9) stand beside those of revision D.
The figures of release 1.0 (run make-signoff-2, commit 8f3fe2d, 889 ps only) and release 1.1 (run make-signoff-4, commit a52ffa1) are history and appear only where a table compares with them.
The die and the slice outline are frozen and did not change with the speed grades.

Outline
-------

The slice outline was frozen at the RTL freeze for 53% utilization of its cells, taps and SRAMs at the floorplan, and every size of the top follows from it (Gongga-MCL specification, section RTL freeze).
The floorplan script derives the die from the slice's abstract.

.. list-table:: Outline of the top, run make-signoff-7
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
M8 and M9 carry only the mesh, and the sign-off configurations of the top take M7 as their top routing layer and M9 as their top supply layer.
The clock trunk runs on M7 at twice the width and spacing.

.. list-table:: M7 blockages over the slices
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - M7 blockages between the straps over the eight slices
     - 268
     - make-signoff-3

Pins
----

Lookup and slice scan ports stand on the die edge beside their slice, on M4, at the height of the slice pin that each of them serves.
A port buffer (``BUFx4_ASAP7_75t_L``) in the strip joins each port to its slice pin, driving the slice pin on an input and the port on an output.
The buffers are fixed in the floorplan, so neither placement nor repair moves or resizes them.
All other ports, ``core_clk`` among them, enter at the south end of the spine on M3 and M5, with the clock on M5 at the middle of the die.
The slice's pin placer orders the pins of each edge by their wires, so the bits of a bus are not in sequence along the edge, and the pin placer of the top does the same at the south end.
The input and output pins of each slice scan chain stand side by side, while those of the spine's chains are spread along the south end.
The slice's own signal pins are on M4 as well, the lookup and scan pins on its outer edge and those towards the spine on its inner edge, with ``core_clk`` at the middle.
Its supply pins are M6 straps across the whole slice.
Exact places are in the top's DEF and the slice's abstract.

.. BEGIN PIN TABLES, written by scripts/pin_tables.py (make pin-tables). Edit the script, not the tables.

The tables below are generated from the top's DEF (``build/gongga_mcl/2_floorplan.def``) and the slice's abstract (``build/mcl_slice/views/mcl_slice.lef``) of run make-signoff-7.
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
     - 45.228 to 117.036
   * - 1
     - ``u_slice1``
     - east
     - MY
     - 208.656
     - 0.000
     - 379.848
     - 45.228 to 117.036
   * - 2
     - ``u_slice2``
     - west
     - R0
     - 1.296
     - 169.824
     - 0.042
     - 215.052 to 286.860
   * - 3
     - ``u_slice3``
     - east
     - MY
     - 208.656
     - 169.824
     - 379.848
     - 215.052 to 286.860
   * - 4
     - ``u_slice4``
     - west
     - R0
     - 1.296
     - 339.648
     - 0.042
     - 384.876 to 456.684
   * - 5
     - ``u_slice5``
     - east
     - MY
     - 208.656
     - 339.648
     - 379.848
     - 384.876 to 456.684
   * - 6
     - ``u_slice6``
     - west
     - R0
     - 1.296
     - 509.472
     - 0.042
     - 554.700 to 626.508
   * - 7
     - ``u_slice7``
     - east
     - MY
     - 208.656
     - 509.472
     - 379.848
     - 554.700 to 626.508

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
     - 45.228 to 97.260
     - mixed
   * - ``lkp{p}_rsp_status``
     - out
     - 2
     - M4
     - 56.076 to 79.212
     - bit 0 lowest, in order
   * - ``scan_in_s{p}``
     - in
     - 16
     - M4
     - 73.836 to 76.812
     - mixed
   * - ``scan_out_s{p}``
     - out
     - 16
     - M4
     - 73.932 to 76.716
     - mixed
   * - ``lkp{p}_rsp_handle``
     - out
     - 16
     - M4
     - 87.372 to 96.876
     - mixed
   * - ``lkp{p}_rsp_valid``
     - out
     - 1
     - M4
     - 93.516
     - single
   * - ``lkp{p}_req_addr``
     - in
     - 32
     - M4
     - 103.308 to 117.036
     - mixed
   * - ``lkp{p}_req_net``
     - in
     - 8
     - M4
     - 109.164 to 115.212
     - mixed
   * - ``lkp{p}_req_handle``
     - in
     - 16
     - M4
     - 112.140 to 113.676
     - mixed
   * - ``lkp{p}_req_ready``
     - out
     - 1
     - M4
     - 113.868
     - single
   * - ``lkp{p}_req_valid``
     - in
     - 1
     - M4
     - 114.540
     - single

The scan chains' pin pairs stand from south to north in the order 15, 14, 13, 12, 9, 2, 1, 5, 3, 7, 8, 6, 11, 0, 10, 4.

.. list-table:: South-end ports, west to east (um)
   :header-rows: 1
   :widths: 30 10 10 20 30

   * - Port
     - Dir
     - Bits
     - Layer
     - x
   * - ``scan_out_sp``
     - out
     - 16
     - M3 7, M5 9
     - 172.236 to 205.137
   * - ``rp_wdata``
     - in
     - 32
     - M3 17, M5 15
     - 172.377 to 206.433
   * - ``cp_ins_data``
     - in
     - 144
     - M3 100, M5 44
     - 172.593 to 206.001
   * - ``reg_clk``
     - in
     - 1
     - M3
     - 176.553
   * - ``reg_rst_n``
     - in
     - 1
     - M5
     - 176.940
   * - ``rp_req``
     - in
     - 1
     - M5
     - 177.036
   * - ``rp_ack``
     - out
     - 1
     - M3
     - 177.057
   * - ``rp_addr``
     - in
     - 8
     - M3 5, M5 3
     - 178.281 to 181.809
   * - ``rp_rdata``
     - out
     - 32
     - M3 21, M5 11
     - 179.217 to 185.100
   * - ``rp_write``
     - in
     - 1
     - M3
     - 179.865
   * - ``cp_ins_valid``
     - in
     - 1
     - M5
     - 181.932
   * - ``cp_ins_ready``
     - out
     - 1
     - M3
     - 183.249
   * - ``cp_req_valid``
     - out
     - 1
     - M3
     - 184.257
   * - ``test_mode``
     - in
     - 1
     - M3
     - 184.329
   * - ``cp_req_ready``
     - in
     - 1
     - M5
     - 184.332
   * - ``scan_en``
     - in
     - 1
     - M5
     - 186.252
   * - ``cp_req_data``
     - out
     - 64
     - M3 37, M5 27
     - 187.497 to 199.500
   * - ``core_rst_n``
     - in
     - 1
     - M5
     - 188.076
   * - ``core_clk``
     - in
     - 1
     - M5
     - 189.948
   * - ``scan_in_sp``
     - in
     - 16
     - M3 9, M5 7
     - 206.505 to 207.084

The 325 south-end ports lie between x = 172.236 and 207.084 um, with least gaps of 0.072 um on M3 and 0.096 um on M5.

.. END PIN TABLES

Clock
-----

``core_clk`` enters at the middle of the south edge, at 889 ps in the 1.125 GHz grade and 833 ps in the 1.2 GHz grade.
A trunk of ``BUFx12f_ASAP7_75t_L`` buffers climbs the middle of the spine on M7 to its midpoint, splits into a balanced tree of 170 um to the middle of each half of the spine and 85 um on to each pair's row, and a tap at each row drives the clock pins of the pair's two slices, which sit at the middle of their inner edges.
Each slice builds its own tree behind its clock pin.
The spine's registers hang on a branch that leaves the trunk at the midpoint through one more ``BUFx12f_ASAP7_75t_L``, which brings them onto the arrival of the slices' registers, so that the top alone and the block timed flat count the port budgets from the same time.
The registers that take the control-plane pins straight in, the install port's two entries and ``fence_hold`` (289 registers), hang on a south capture branch of their own.
It leaves the trunk at ``clock_trunk_2``, 224 um up the spine, through seven ``BUFx4_ASAP7_75t_L``.
With sign-off's derates it lands before the budgets' reference at SS but after it at FF, so the install port's data inputs still carry hold cells, which the layout's ECO stage trades to faster masters as far as setup allows (Gongga-MCL slice physical design, sections South capture branch and ECO stage).
With three cells the branch stood 125 ps before the slices' latest registers at SS, over the skew limit, and with five it took the clock 53.3 ps before the mean at SS, over sign-off's port-register window of 5% of the period (run top-833-6). Six cells served release 1.2, but revision D's station registers moved the spine's mean later and left the entries 50.2 ps before it at SS, so revision D takes seven (runs make-signoff-7 and rev-d-1).
``reg_clk`` (4.0 ns in both grades) also enters at the south end, has its own small tree, and is asynchronous to ``core_clk``.

The arrivals below include the ``BUFx4_ASAP7_75t_L`` that the constraints put in front of the clock pin and the 5% late derate (``make check-clock-tree``, over every flop and SRAM clock pin on ``core_clk``, spare flops included, one corner a session).
They do not depend on the period, and the check gives the same figures at 889 ps and 833 ps.

.. list-table:: Clock arrival from the ``core_clk`` pin, ``make check-clock-tree``, run make-signoff-7
   :header-rows: 1

   * - Sinks
     - Count
     - SS, earliest to latest (ps)
     - FF, earliest to latest (ps)
   * - Spine registers
     - 5,104
     - 459.9 to 491.6
     - 280.2 to 304.6
   * - Slices 0 and 1 (pair 0)
     - 9,788
     - 432.5 to 463.7
     - 281.7 to 308.6
   * - Slices 2 and 3 (pair 1)
     - 9,788
     - 432.7 to 464.0
     - 281.9 to 308.9
   * - Slices 4 and 5 (pair 2)
     - 9,788
     - 427.1 to 458.6
     - 277.3 to 304.5
   * - Slices 6 and 7 (pair 3)
     - 9,788
     - 427.9 to 459.1
     - 278.1 to 305.1
   * - Insertion delay, all 44,256 sinks with the 104 SRAMs (limit 595 ps)
     -
     - 491.6
     - 308.9
   * - Skew, all sinks (limit 100 ps)
     -
     - 64.5
     - 31.6

The 672 station registers of revision D moved the spine's latest register from 475.4 to 491.6 ps at SS, and the skew is 64.5 ps at SS and 31.6 ps at FF against 54.0 and 27.6 ps in release 1.2 (run make-signoff-6).
In release 1.1 the insertion delay was 480.3 ps at SS and 318.5 ps at FF, with skew 44.5 and 51.3 ps (run make-signoff-4).
The mean arrival of ``reg_clk`` in the table below stands 19.7 ps earlier at SS than in release 1.2 (104.6 ps, run make-signoff-6) and 22.0 ps later than in release 1.1 (62.9 ps, run make-signoff-3). The tree builder sets it from the register port's flop places (Gongga-MCL slice physical design, section Register port clock).

The port budgets count from the mean clock arrival at the block's registers, which the sign-off measures on the registers of the spine.
The hand-off constraints count them from the register clock pin nearest that mean instead (section Views and corners).

.. list-table:: Mean clock arrival at the registers, hand-off constraints of run make-signoff-7
   :header-rows: 1

   * - Clock
     - SS (ps)
     - FF (ps)
     - Reference pin of the hand-off
   * - ``core_clk``
     - 443.0
     - 272.5
     - ``u_station3.slice_ins_word[134]$_DFF_P_/CLK``
   * - ``reg_clk``
     - 84.9
     - 50.2
     - ``u_reg_port.u_core_live_sync.data_out$_SDFF_PP0_/CLK``

The chip's clock root also drives the eight packet pipes that face the lookup ports, so the pipes' registers must be clocked at the block's mean arrival above for the budgets to hold as signed off.
A pipe whose registers are clocked earlier than that by some delay loses that delay in setup on the block's outputs and in hold on the block's inputs, and a pipe clocked later loses it in setup on the inputs and in hold on the outputs.
On revision D's layout the slices' own registers are clocked up to 21 ps later than that mean at SS (464.0 ps against 443.0 ps), and the spine's latest register 49 ps later (491.6 ps) (run make-signoff-7). In release 1.2 the offsets were 19 and 45 ps (run make-signoff-6).
Each slice closes the hold of its lookup and scan inputs inside itself against that offset (Gongga-MCL slice physical design, sections Slice input hold and Slice outer-edge window).
The top adds nothing there beyond its port buffer, which the slice's minimum input delays already count, because the strip buffers are held as placed and no repair pads them.
A pipe clocked earlier than the mean arrival therefore takes the difference straight off that hold margin.

Resets
------

Both resets are active low, asserted asynchronously and released through two-stage synchronizers.
Each slice and the spine synchronize ``core_rst_n`` themselves, so the raw reset is the only reset net that crosses the top.
It climbs the spine beside the clock trunk through one ``BUFx4_ASAP7_75t_L`` a pair (``core_rst_pair0`` to ``core_rst_pair3``, driving the nets ``core_rst_n_pair0`` to ``core_rst_n_pair3``), which is built before the first placement and kept from the repairs.
Timed flat at 833 ps, the raw reset reaches slice 7's synchronizer, the farthest, with 66.8 ps to spare at SS (``make check-flat-timing``, run make-signoff-7), against 107.0 ps in release 1.2 (run make-signoff-6).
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
     - Registers return to their reset values and ``TIME`` to zero. ``rp_ack`` is held low from the first ``reg_clk`` edge after the reset begins until the core is out of reset.
     - The port returns to idle with ``rp_ack`` low, and the registers keep their values
   * - Map memories
     - Kept, except that every slice clears all 256 level 0 words, so every lookup misses until the control plane builds the map again
     - No effect
   * - Merge table
     - Every entry is freed. Releases of requests issued before the reset are dropped and counted in ``STALE_RELEASES``.
     - No effect
   * - Timing from the pin
     - Within one core period (889 ps or 833 ps by grade) of every synchronizer, slice pins included, with no hold check. In the shift mode 10 ns, and 20 ns to ``cp_ins_ready``, ``cp_req_valid`` and ``lkp{p}_req_ready``.
     - Within one register port period (4.0 ns), 10 ns in the shift mode, with no hold check

The cycle counts above are the same in both grades.

Port budgets
------------

The block is signed off against the budgets below in the functional mode at 889 ps (1.125 GHz) and at 833 ps (1.2 GHz), and with the same delays in the shift mode at 10 ns.
The budgets are in ps and the same in both grades.
Every delay counts from the mean clock arrival of its clock at the block's registers (section Clock), and every minimum delay is 0 ps.
Every input is driven by a ``BUFx4_ASAP7_75t_L``, lookup outputs carry 4 fF and all other outputs 8 fF.
The clocks carry 27 ps of setup and 8 ps of hold uncertainty, cells and wires a derate of 5% each way, and the SRAMs inside the slices 10%.

.. list-table:: Port budgets of ``gongga_mcl``, both grades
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

Paths between ``reg_clk`` and ``core_clk`` inside the block are bounded by one core period of the grade and have no hold check.
``rp_wdata[31:24]`` is not read, since no register is wider than 24 bits.

The worst setup and hold are those of the sign-off's slack check in each grade, and the flat figures those of ``make check-flat-timing`` on both routed levels.

.. list-table:: Worst setup slack of the top at SS against these budgets, functional mode
   :header-rows: 1

   * - Layout and check
     - 1.125 GHz (889 ps)
     - 1.2 GHz (833 ps)
     - Run
   * - Revision D, sign-off's slack check
     - +74.4 ps, ``scan_in_s5[15]`` into ``u_slice5/scan_in[15]``; hold +5.1 ps at FF, ``cp_ins_data[89]`` into ``u_ingress.entry0[89]``
     - +18.4 ps on the same path, hold +5.1 ps (``--only`` run, rev-d-1)
     - make-signoff-7
   * - Revision D, flat timing of both levels (``make check-flat-timing``)
     - +68.6 ps; hold +9.2 ps at SS and +5.5 ps at FF
     - +12.6 ps; hold +9.2 ps at SS and +5.5 ps at FF
     - make-signoff-7
   * - Release 1.2, sign-off's slack check
     - +79.1 ps, ``u_merge_table.entry_live[5]`` into the enable of entry 12's clock gate; hold +3.0 ps at FF, ``scan_in_sp[11]`` into ``spare_05_flop_1``
     - +23.1 ps on the same path; hold +3.0 ps at FF on the same path
     - make-signoff-6
   * - Release 1.2, flat timing of both levels (``make check-flat-timing``)
     - +74.2 ps; hold +7.0 ps at SS and +8.2 ps at FF
     - +18.2 ps; hold +7.0 ps at SS and +8.2 ps at FF
     - make-signoff-6
   * - Release 1.1 with the ECO stage, sign-off's slack check
     - +67.4 ps, ``cp_ins_data[35]`` into ``u_ingress.entry0[35]``; hold +8.0 ps at FF
     - +11.4 ps on the same path; hold +8.0 ps at FF
     - make-signoff-4
   * - Release 1.1 before the ECO stage, sign-off's slack check
     - passes, 45 of 45 items
     - -5.0 ps, ``cp_ins_valid`` into ``u_ingress.write_ptr``, 1 of 10,876 endpoints
     - make-signoff-3
   * - Release 1.1, top alone at sign-off's corners one at a time (``make path-groups``)
     -
     - -18.4 ps, ``cp_ins_valid`` into ``write_ptr``, and -13.6 ps, ``cp_ins_data[140]`` into ``ready_q``; hold +8.4 ps at FF
     - top-833-6
   * - Five-cell layout, sign-off's slack check
     - passes, 45 of 45 items
     - passes, 45 of 45 items
     - make-signoff-3
   * - Release 1.1 with the ECO stage, flat timing of both levels (``make check-flat-timing``)
     - +69.7 ps; hold +8.4 ps at FF
     - +13.7 ps; hold +8.4 ps at FF
     - make-signoff-4

In release 1.2 the top's hold at FF is +3.0 ps in both grades, from the spine's scan input ``scan_in_sp[11]`` into the scan input of the spare flop ``spare_05_flop_1``.
The south end's logic captures keep a window of only about 13 ps between setup and hold at 833 ps, and the one that misses moves from layout to layout, because the flow's hold repair, which reads both corners in one session, pads these inputs more than sign-off needs at FF alone (run top-833-6).

Inside the block the port buffer of the strip takes its share of the pipe's budget.
The slice's own outer budgets therefore grow by the buffer's delay at the slow corner with the late derate, and its minimum input delays by the buffer's delay at the fast corner with the early derate (Gongga-MCL slice physical design, section Slice port budgets).
At 833 ps they also move by the offset between the top's mean arrival and the slice's clock pin, measured on the routed top, with 5 ps more on the inputs for the difference between rebuilt layouts (Gongga-MCL slice physical design, section Slice outer-edge window).
The slice takes the same budgets in both grades.

.. list-table:: Outer-edge budgets of the slice itself (ps)
   :header-rows: 1

   * - Ports
     - Release 1.0 (slice-strip-3)
     - Release 1.1 (slice-833-3)
     - Releases 1.2 and 1.4, both grades (spare-4, rev-d-1)
     - Port buffer's share
   * - Lookup inputs, max and min
     - 386 and -52
     - 421 and -30
     - 424 and -30
     - 31 and 13
   * - Lookup outputs, max
     - 437
     - 448
     - 448
     - 37
   * - ``scan_in``, max and min
     - 386 and -37
     - 421 and -30
     - 424 and -30
     - 31 and 13
   * - ``scan_out``, max
     - 443
     - 461
     - 461
     - 43 (8 fF)
   * - Inner edge, inputs and outputs, max and min
     - 300 and 0
     - 300 and 0
     - 300 and 0
     -

On the five-cell layout of run top-833-6, whose slices and spine registers are those of the final layout, ``make slice-window`` finds up to 2.9 ps less setup slack through the outer inputs at the top than in the slice alone, so the slice's own check did not quite cover the top there, while the outputs and every hold had slack to spare (Gongga-MCL slice physical design, section Slice outer-edge window).
Release 1.2 takes those 2.9 ps into the outer inputs' window, rounded up to 3 ps.
On revision D's final layout the flow's outer-port report gives those inputs +46.2 ps (lookup) and +21.1 ps (``scan_in``) of setup and at least +31.4 ps of hold at 833 ps (run make-signoff-7, the same as run rev-d-1).

The slice meets these budgets in its sign-off of both grades (section Sign-off).

Supply
------

The block is fed from bumps on M9, 50 um apart on each rail and centred on the die, with the VSS array offset from the VDD array by half a pitch both ways.
Each bump is a 16 um pad that lands on two M9 straps of its rail.
The array follows from the die alone and is the same in both grades.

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

``scripts/bump_sources.py`` writes the feed points under every pad from the routed top's M9 straps (``make bumps``), and the sign-off configurations of both grades read them.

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

The drop limit of 3% on each rail is shared out between a slice, from its M6 pins, and the top, from the bumps to the slice pins.
The 1.125 GHz grade gives 1.0% to the slice and 2.0% to the top, and the 1.2 GHz grade 0.8% and 2.2%.
Both are static analyses at the workload of the testbench run at the grade's period, at the typical corner, so the drop grows with the clock.

.. list-table:: Static drop at the workload on VDD and VSS, sign-off of release 1.2 (run make-signoff-6) and revision D (run make-signoff-7)
   :header-rows: 1

   * - Level
     - Grade
     - Limit
     - Release 1.2
     - Revision D
   * - Slice, from its M6 pins
     - 1.125 GHz
     - 1.0%
     - 0.630% and 0.503%
     - 0.671% (4.70 mV) and 0.638% (4.47 mV)
   * - Slice, from its M6 pins
     - 1.2 GHz
     - 0.8%
     - 0.670% and 0.536%
     - 0.715% (5.01 mV) and 0.681% (4.76 mV)
   * - Top, from the bumps to the slice pins
     - 1.125 GHz
     - 2.0%
     - 1.85% and 1.26%
     - 1.85% (13.0 mV) and 1.26% (8.79 mV)
   * - Top, from the bumps to the slice pins
     - 1.2 GHz
     - 2.2%
     - 1.93% and 1.31%
     - 1.93% (13.5 mV) and 1.31% (9.14 mV)
   * - Both levels added
     - 1.125 GHz
     - 3%
     - 2.48% and 1.76%
     - 2.52% and 1.89%
   * - Both levels added
     - 1.2 GHz
     - 3%
     - 2.60% and 1.84%
     - 2.64% and 1.99%

In release 1.1 the slice's drop was 0.792% on VDD at 1.2 GHz and the top's 1.92%, 2.72% added (run make-signoff-4).
The spare cells add no switching at the workload, only their leakage and the clock power of the spare flops.

The drop analysis counts each SRAM at the larger of its typical view's power and the figure of the requirements, 2.0 mW for each 256x64 or 256x32 and 3.5 mW for each 256x128 (Gongga-MCL slice physical design, section SRAM power).
The top counts each slice with the power of the slice's own sign-off in the same grade.

.. list-table:: Power at the workload, TT, sign-off of release 1.2 (run make-signoff-6) and revision D (run make-signoff-7), mW
   :header-rows: 1

   * - Item
     - Release 1.2, 1.125 GHz
     - Release 1.2, 1.2 GHz
     - Revision D, 1.125 GHz
     - Revision D, 1.2 GHz
   * - SRAMs of one slice (13)
     - 42.59
     - 44.24
     - 42.54
     - 44.19
   * - One slice
     - 49.60
     - 51.58
     - 49.53
     - 51.51
   * - The top's own cells
     - 4.75
     - 5.05
     - 4.86
     - 5.19
   * - Whole block, eight slices and the top
     - 401.5
     - 417.7
     - 401.1
     - 417.3

In release 1.1 the whole block took 400.3 mW at 889 ps and 416.5 mW at 833 ps (run make-signoff-4).

Scan
----

The block has 144 scan chains, none longer than 400 flops.
The shift mode runs at 10 ns in both grades, so scan does not depend on the grade.

.. list-table:: Scan chains with the spare flops, ``make check-scan``, run make-signoff-7
   :header-rows: 1

   * - Ports
     - Edge
     - Chains
     - Clock
     - Flops per chain
   * - ``scan_in_s{p}[15:0]``, ``scan_out_s{p}[15:0]``
     - west and east, beside slice p
     - 16 a slice, 128 in all
     - ``core_clk``
     - 304 to 305 (4,879 a slice)
   * - ``scan_in_sp[14:0]``, ``scan_out_sp[14:0]``
     - south
     - 15
     - ``core_clk``
     - 338 to 340
   * - ``scan_in_sp[15]``, ``scan_out_sp[15]``
     - south
     - 1
     - ``reg_clk``
     - 76

In that run ``make check-scan`` shifted through every chain of the slice and of the spine without a mismatch.
Release 1.2 had 303 to 305 flops in each slice chain, 285 to 294 in the spine's ``core_clk`` chains and 75 in its ``reg_clk`` chain (run make-signoff-6).
The spine's ``core_clk`` chains grew with the 672 station registers, and the ``reg_clk`` chain with the register port's ``ack_q``.
A chain holds flops of one clock only, so no chain needs a lockup latch.
No register of the south capture branch starts or ends a spine chain, because its early clock would take the advance off the chain's input setup or its output hold at the port.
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

Spare cells and revision
------------------------

From release 1.2 the block is a base for metal-only fixes.
Both levels carry spare groups on fixed sites, each with logic gates, a ``BUFx8``, hold cells of two delays and two scan flops, their inputs on the group's own tie cells and their outputs open (Gongga-MCL slice physical design, section Spare cells and revision cells).
Every spare cell is named ``spare_<group>_<kind>_<n>``, and the equivalence, scan and frozen checks of a later fix can name them.

.. list-table:: Spare groups
   :header-rows: 1

   * - Level
     - Groups
     - Where
     - Each group holds
   * - ``mcl_slice``, every instance
     - 16 of 18 cells, 288 in all
     - over the slice's logic, in the central band, the SRAM pin channels and the inner strip
     - 2 INV, 1 OAI22, 2 NAND2, 2 NOR2, 1 OAI21, 1 AOI21, 1 AOI22, 1 XOR2, 1 BUFx8, 1 HB1, 1 HB3, 2 scan flops, TIEHI and TIELO
   * - ``gongga_mcl``, spine
     - 20 of 18 cells, and a pair of scan flops on ``reg_clk`` at the register port
     - between the slices' inner edges, 3 over the merge table, 2 over the install engine, 2 over the register port, 1 over the ingress and 12 along the spine; none in the port strips or the channels
     - 2 INV, 2 OAI22, 2 NAND2, 2 NOR2, 1 OAI221, 1 AOI22, 1 XOR2, 1 BUFx8, 1 HB1, 1 HB3, 2 scan flops, TIEHI and TIELO

The spare flops are on the scan chains with D tied low, so the chains are longer than in release 1.1 (section Scan), and they hang on ungated leaves of ``core_clk`` (the spine's branch at the top, never the south capture branch), the register port's pair on ``reg_clk``.
``build/<level>/reports/spare_cells.txt`` lists every group's place and cells and every spare flop's clock source and chain.
In revision D's layout 97.0% of the slice's logic cells lie within 25 um of a group in a straight line, the farthest at 38.0 um, and 91.8% of the spine's, the farthest at 36.5 um (``make check-spares``, run rev-d-1).
Release 1.2's layout gave 98.5% and 89.4%, the farthest at 47.6 and 39.7 um (run make-signoff-6).

Bits 7:0 of the ``ID`` register come from eight pairs of tie cells beside the register file, so that a change of M1 or M2 alone can switch a bit.
Revision D reads 0x4D434C04, with bit 2 driven from its pair's tie-high cell.
``base/`` holds the digests of revision D's base and metal layers, written from the build of run rev-d-1, which a metal-only fix on revision D must match (``make check-base``).

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Revision
     - Release
     - ``ID``
     - ``CONTROL`` bits
     - How built
     - Commit
   * - B
     - 1.2
     - 0x4D434C02
     - 0 ``scan``
     - laid out with spare cells (run spare-4), signed off by run make-signoff-6
     - 39ea0a9
   * - C
     - not released
     - 0x4D434C03
     - 0 ``scan``, 1 ``freeze``
     - metal-only ECO on release 1.2, not signed off
     - 75a880c
   * - D
     - 1.4
     - 0x4D434C04
     - 0 ``scan``, 1 ``freeze``
     - RTL with ``freeze`` and three mends, both levels laid out again (run rev-d-1)
     - 49fec18

``CONTROL.freeze`` stops ``FULL_REPLIES``, ``FULL_CYCLES`` and ``MERGE_PEAK`` at one core clock edge, so that the host reads one snapshot (Gongga-MCL interface, section Freeze).
Revision D keeps every port, width and budget of release 1.2, but the chip must allow for four changes of behaviour at the ports.
``rp_ack`` now leaves a ``reg_clk`` register and falls at a ``reg_clk`` edge after a core reset begins, never asynchronously with it (section Resets).
A request word counts as gone one cycle after the control plane takes it at the ``cp_req_*`` port, not when it enters the port's two slots, so its merge entry is freed only then, and ``MERGE_STATUS`` follows a transfer by one core cycle.
A slice alone now sends a miss every cycle, so a burst of misses keeps the merge latency of 6 cycles, with 7 for the later of two misses of one pair at one edge, and for a miss of slice 0 or 1 that leaves the pipeline at the edge after a scan slot and each later miss of that slice until an edge at which none of its misses leaves the pipeline (Gongga-MCL interface, section Miss handling).

Views and corners
-----------------

``make handoff`` writes the views of both levels.
There is one set of layout, netlist, parasitics and timing models, and a set of hand-off constraints for each grade.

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
     - the top's hand-off constraints of the functional and shift modes at 889 ps (1.125 GHz)
   * - ``build/gongga_mcl/views/gongga_mcl_1200.func.sdc``, ``gongga_mcl_1200.shift.sdc``
     - the same at 833 ps (1.2 GHz)
   * - ``build/mcl_slice/views/mcl_slice.lef``
     - abstract of the slice, every layer in use blocked over it
   * - ``build/mcl_slice/views/mcl_slice_slow.lib``, ``mcl_slice_typical.lib``, ``mcl_slice_fast.lib``
     - timing models of the slice at SS, TT and FF, with its extracted parasitics and ``scan_en`` free, for both grades
   * - ``build/mcl_slice/views/mcl_slice.gds``, ``mcl_slice.v``, ``mcl_slice.spef``
     - layout, netlist and parasitics of the slice
   * - ``build/mcl_slice/views/mcl_slice.func.sdc``, ``mcl_slice.shift.sdc``
     - the slice's hand-off constraints of both modes at 889 ps, without the driving cells
   * - ``build/mcl_slice/views/mcl_slice_1200.func.sdc``, ``mcl_slice_1200.shift.sdc``
     - the same at 833 ps

Each hand-off SDC is the project's constraints of its mode and grade for the routed layout, with the core period written in as a number, and it reads with the kit and the views alone.
The shift constraints run at 10 ns, and those of the two grades differ only in their first comment.
The project's own constraints count every port budget from the mean clock arrival through a helper that the sign-off provides, and the hand-off must read without it.
In the hand-off SDC each of these budgets is written out with ``-reference_pin`` on the register clock pin nearest that mean at SS and FF together, on the routed layout with its parasitics.
A comment above the budgets names the pin, the mean arrivals it stands for, and the pin that each corner alone would pick.
The pins change with every layout, so the SDCs must be taken from the same run as the netlists and parasitics.

``make check-handoff`` reads the views of both levels together in clean sessions, in both grades: the top with the slice's abstract and the Liberty view of each corner, the top with the slice's netlist and its parasitics in every instance, and the slice alone, each with both of its hand-off SDCs.
It fails on a missing view, an SDC that sources a file or reads the environment, a core period other than the grade's, or a name that matches nothing, and it times nothing.
In run make-signoff-7 all twenty sessions, ten in each grade, read the views of revision D's layouts with every name matched.
On the first top of run make-signoff-6, whose reset buffers and the nets they drive shared their names, every session of the top failed, because the parasitics' node names of those nets read as pins of the buffers.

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

The sign-off command runs four configurations on the one GDS of each level: ``mcl_slice`` and ``gongga_mcl`` at 889 ps, and ``mcl_slice_1200`` and ``gongga_mcl_1200`` at 833 ps.
They differ only in the core period and in the share of the drop limit.
The top's configuration of each grade reads the slice's views and the slice's own sign-off report of the same grade, so ``make signoff`` signs the slice off before the top in each grade.
Revision D was signed off by run make-signoff-7, ``make signoff`` from a clean clone of commit 49fec18 with ``SIGNOFF_ARGS=--record``.
That option writes each configuration's main figures to ``runs/signoff.csv`` instead of comparing them, so the record check does not apply, and the run is not held to the release bars.
Later commits change only documents, a comment of the register port bench and the patch of its failing copy, none of which changes what the sign-off runs.
Release 1.4 is commit 382dc0d, which adds that record: run make-signoff-8, ``make signoff`` from a clean clone of it with ``SIGNOFF_ARGS=--release``, ended SIGNOFF PASS in all four configurations under the release bars, 28 checks at the slice and 29 at the top, with the record check at 22 of 22 figures in each, and every own check passed.
Every figure in the tables below came out of that run again within the record check's 2%.

.. list-table:: Sign-off of revision D, run make-signoff-7
   :header-rows: 1

   * - Figure
     - ``mcl_slice`` (889 ps)
     - ``mcl_slice_1200`` (833 ps)
   * - Verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 27 checks
   * - Setup at SS, every mode
     - +70.2 ps
     - +14.2 ps
   * - Hold at FF, every mode
     - +13.7 ps
     - +13.7 ps
   * - DRC markers beyond the stock rules
     - 0 in 55 of the die's 272 windows
     - the same
   * - LVS (metal and vias traced to the cells' pins)
     - pass
     - pass
   * - Mutants caught (control logic)
     - 96.7%, 29 of 30 (100%)
     - the same
   * - Line and branch coverage
     - 99.1% and 98.4%
     - the same
   * - Cells, buffers and ties aside (planned)
     - 13,930 (28,000)
     - the same

Not applicable in the slice's runs: ``lock``, ``frozen``, ``antenna`` (the kit has no antenna rules), ``rebuilt``, ``levels``, ``faults`` and ``record``.
In both grades the slice's worst setup at SS runs from ``u_node2.u_ram/rd_out[9]`` into a level 2 node word, and its worst hold at FF from ``lkp_req_handle[14]`` into ``u_input.stage_key[14]``.
At 833 ps the setup slack fell from +39.8 ps in release 1.2 to +14.2 ps, on a path through an SRAM whose timing view is typical only.

The top's first sign-off at 889 ps failed the port-register skew of the install entries (50.2 ps against 44.45 ps) and one reset bound that matched no path.
After a seventh cell on the south capture branch and the bound's removal (run rev-d-1), the top of commit c4efc21 ended SIGNOFF PASS on 28 checks in both grades, ``gongga_mcl`` within run make-signoff-7 and ``gongga_mcl_1200`` in a run of its own on the same build, with ``--record`` too, once run make-signoff-7 had stopped.

.. list-table:: Sign-off of revision D's top, run make-signoff-7
   :header-rows: 1

   * - Figure
     - ``gongga_mcl`` (889 ps)
     - ``gongga_mcl_1200`` (833 ps)
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - Setup at SS, every mode
     - +74.4 ps (``scan_in_s5[15]`` into slice 5)
     - +18.4 ps on the same path
   * - Hold at FF, every mode
     - +5.1 ps (``cp_ins_data[89]`` into ``u_ingress.entry0[89]``)
     - the same
   * - Port-register skew at SS, ``core_clk``
     - 13.7 ps (at most 44.45 ps)
     - 13.7 ps (at most 41.65 ps)
   * - DRC markers beyond the stock rules
     - 0 in 510 of the die's 2,546 windows
     - the same
   * - LVS (metal and vias traced to the cells' pins)
     - pass
     - pass
   * - Mutants caught (control logic)
     - 93.3%, 28 of 30 (95%)
     - the same
   * - Line and branch coverage
     - 99.3% and 98.8%
     - the same
   * - Cells, buffers and ties aside (planned), slices not counted
     - 20,756 (32,000)
     - the same

Not applicable in the top's runs: ``lock``, ``frozen``, ``antenna``, ``rebuilt``, ``faults`` and ``record``.
``make handoff``, ``make check-handoff`` and ``make check-bumps`` passed, and so did every own check on the same build.

Release 1.2 was signed off by run make-signoff-6, ``make signoff`` from a clean clone of commit 39ea0a9 with every sign-off under the release bars, after the record of the main figures had been renewed on the same build.

.. list-table:: Sign-off under the release bars, run make-signoff-6
   :header-rows: 1

   * - Figure
     - ``mcl_slice`` (889 ps)
     - ``mcl_slice_1200`` (833 ps)
     - ``gongga_mcl`` (889 ps)
     - ``gongga_mcl_1200`` (833 ps)
   * - Verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - Record, main figures within 2% of ``runs/signoff.csv``
     - 22 of 22
     - 22 of 22
     - 22 of 22
     - 22 of 22
   * - Setup at SS, every mode
     - +95.8 ps
     - +39.8 ps
     - +79.1 ps
     - +23.1 ps
   * - Hold at FF, every mode
     - +3.6 ps
     - +3.6 ps
     - +3.0 ps
     - +3.0 ps
   * - DRC markers beyond the stock rules
     - 0 in 55 of the die's 272 windows
     - the same
     - 0 in 510 of the die's 2,546 windows
     - the same
   * - LVS (metal and vias traced to the cells' pins)
     - pass
     - pass
     - pass
     - pass
   * - Mutants caught (control logic)
     - 96.7%, 29 of 30 (100%)
     - the same
     - 93.3%, 28 of 30 (95%)
     - the same
   * - Line and branch coverage
     - 99.1% and 98.4%
     - the same
     - 99.3% and 98.8%
     - the same
   * - Cells, buffers and ties aside (planned)
     - 13,883 (28,000)
     - the same
     - 16,960 (32,000), slices not counted
     - the same

The drop and power of each level are in section Supply.
In release 1.1 (run make-signoff-4) all four configurations also ended SIGNOFF PASS under the release bars, ``gongga_mcl_1200`` with setup +11.4 ps at SS and hold +8.0 ps at FF.

``make check-bus-plan`` checks the spine's bus plan against the flat timing of both levels at both periods (Gongga-MCL spine bus plan).
On revision D's layout its least setup slack is +91.2 ps at 889 ps and +35.2 ps at 833 ps, on the request queue into the ``cp_req`` port, and its least hold slack +10.5 ps, on the install trunk into the install engine (run make-signoff-7).
Release 1.2 gave +86.2 ps and +30.2 ps on the same path, and +9.7 ps of hold on the replies of pair 1 into station 1 (run make-signoff-6).

Known limitations
-----------------

The layout of the top leaves these points:

* The top's 1.2 GHz setup rests on the ECO stage, which trades the hold cells of the install port's data inputs into faster masters and puts one hold cell at each endpoint left under 8 ps of hold after the detailed route. The south capture branch still lands after the port budgets' reference at FF, so these inputs need hold cells (Gongga-MCL slice physical design, sections South capture branch and ECO stage).
* Flat timing counts the install port's budgets from the mean arrival of both levels' registers, about 26 ps earlier at SS than the spine's own, so hold at SS on the south captures is closed by the ECO stage in the top's own timing with 31 ps of margin (one hold cell on revision D's first layout, at ``u_ingress.fence_hold``, and none once the branch took its seventh cell).
* The flow's extraction is scaled to sign-off's total capacitance, but reads the spine's clock trunk lighter than sign-off does, so the flow's setup on the south end's paths can be up to 15 ps better than sign-off's (section Extraction against sign-off of the physical design).
* The spare groups leave 3.0% of the slice's logic cells and 8.2% of the spine's over 25 um from a group in a straight line (section Spare cells and revision). No metal-only fix has been made from revision D's spares.
* Hold is thin. The slice signs off with +13.7 ps at FF in both grades, on ``lkp_req_handle[14]`` (run make-signoff-7), flat timing gives the block +9.2 ps at SS and +5.5 ps at FF (run make-signoff-7), and release 1.2's top signed off with +3.0 ps at FF, on ``scan_in_sp[11]`` into a spare flop (run make-signoff-6).
* The DRC deck checks a sample of each die's windows (55 of the slice's 272 in run make-signoff-7, and 510 of the top's 2,546 in run make-signoff-6), and the rest is held only to the router's rules.
* The east slices take no supply halo, and the spine's straps keep clear of them by their own pattern, which no check holds to a distance (Gongga-MCL slice physical design, section Port strips).
* The hand-off constraints name one reference pin for each budget that counts from the mean arrival, while sign-off resolves each corner alone (section Views and corners).
* ``cp_req_valid``, ``cp_ins_ready`` and ``lkp{p}_req_ready`` still fall asynchronously with the core reset. A receiver that takes one of them into several flip-flops could see it on different edges in each. The engine is unaffected, and the interface drops the words offered then (Gongga-MCL interface, section Resets).

The verification leaves these points (Gongga-MCL verification, sections Results, Known misses and Not checked):

* The floorplan scripts replace the reset synchronizers' bypass gate with one of the same function but without the term that kept the reset with ``test_mode`` unknown, so a netlist simulation must drive ``test_mode``.
* The slice mutant in the search for the highest free list slot (``group_highest``) is caught by the testbench's ``list_walk`` on the revision B base. The merge table counters' saturation at 2^32 - 1 is checked only on the RTL with a forced preset, never on a netlist.
* The saturation of ``STALE_RELEASES`` at 65535 is never reached, and the testbench stops at 8,200 releases.
* The sign-off's bench runs seed 1 only. In the four-state simulator the new tests and the reset runs also passed with seeds 2 to 9 (run rev-d-1).
* The slice's sign-off runs release 1.2's twelve bench runs, because its design description does not list ``miss_burst``, ``queue_hold`` or the freeze tests. Only the top's sign-off runs them.
* The register port bench makes only the splits of the flip-flops that sample the core reset at the two edges it names, and of ``core_live``'s first stage, not of every flip-flop.
* The bench's allocation check takes the latest table edge over all candidate misses of an address, so it can miss a premature reuse while several misses of one address are pending. It also allows up to 40 edges between the port transfer and the freeing of a held entry, and does not pin the exact delay.
* The testbench does not check the scan outputs, since the chains differ between RTL and netlist.
* The drain rate and the delay from a release to the first repeated lookup are checked only against the two-edge rule.
* Within a pair and around a release the table order of misses is known only within windows, so a wrong merge decision there shows only through the packets' answers.
* A release that overtakes its own request word is sent only in the run ``queue_expiry``.
* The second and third counterexamples of the protocol models are reached only by the sweeps of ``release_sweep`` and ``core_reset``.
* The bus lengths of the bus plan are distances between register centres, not routed lengths.
* The scan run of the top leaves out the slices' own chains, which the slice's run covers.
* The SRAMs have a typical view only, so every figure on a path through them is an estimate.
* Where the interface document leaves a point open, the testbench takes the readings listed in Gongga-MCL verification, section Readings of the interface.

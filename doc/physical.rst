Gongga-MCL slice physical design
================================

The lookup slice is hardened once and placed eight times, so its floorplan, pins and budgets are fixed here for all eight copies.
The west instances use it as drawn (R0) and the east ones mirrored (MY).
The outer edge faces the slice's packet pipe, and the inner edge faces the spine.
``make place-slice`` builds the slice from RTL through detailed placement, and the tools behind each step are listed in ``tools/README.rst``.

Flow
----

Each stage reads the database of the one before and writes its own under ``build/mcl_slice/``.
A stage runs again when the contents of its inputs change, not their dates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Result
   * - Synthesis
     - ``tools/synth.tcl``
     - ``1_synth.v``
   * - Floorplan, SRAMs, taps, pins
     - ``flow/mcl_slice/floorplan.tcl``
     - ``2_1_floorplan.odb``
   * - Power grid
     - ``flow/mcl_slice/pdn.tcl``
     - ``2_2_pdn.odb``
   * - Scan flops
     - ``flow/mcl_slice/scan.tcl``
     - ``2_floorplan.def``
   * - Placement, scan chains, repair
     - ``flow/mcl_slice/place.tcl``
     - ``3_place.def``, ``3_place.v``
   * - Clock tree
     - ``flow/mcl_slice/clock.tcl``
     - ``4_cts.def``

``make check-floorplan`` holds the floorplan and the placed layout to the targets below (utilization, halos, orientations, pin edges, layers, SLVT share and scan chains), and ``make check-floorplan-bad`` shows it failing on a small layout that breaks them.
``make eqcheck-slice`` proves the placed netlist equal to the RTL, and ``make early-slice`` runs the sign-off command's early checks on the placed layout.

Outline
-------

We size the core for 53% utilization at the floorplan, counting standard cells, taps and SRAMs over the core area.
Flops count at the area of their scan twins, because the flow swaps them right after the floorplan.
The taps depend on how the SRAMs cut the rows, so the floorplan script lays the core out once, measures the taps and lays it out again.
The aspect ratio (height over width) is 0.94, from the 160 by 170 um slice of the top-level plan.

.. list-table:: Area at the floorplan, run slice-place-1
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - ``fakeram_256x64`` (16.72 x 42 um)
     - 8
     - 5,618
   * - ``fakeram_256x128`` (16.72 x 84 um)
     - 4
     - 5,618
   * - ``fakeram7_256x32`` (8.36 x 42 um)
     - 1
     - 351
   * - Standard cells, flops as scan flops
     - 13,983
     - 2,492
   * - Taps and end caps
     - 5,473
     - 160
   * - Core
     -
     - 26,868

That gives a core of 169.24 x 158.76 um and a die of 170.32 x 159.84 um, with two rows (0.54 um) between the core and the die edge.
The SRAMs are 43% of the core on their own, so the outline follows them closely and grows by about 1.9 um2 of core for each um2 of logic.

SRAM rows
---------

The SRAMs stand in two rows of six, flush with the north and south edges of the core.
Each has all its signal pins on one vertical edge, so neighbours pair up with their pin edges facing across a 10 um channel, and the backs of neighbouring pairs abut.
The lookup walks east along the north row and comes back west along the south row, so consecutive trie levels share a channel, and level 3 sits above level 4 at the east end.

.. list-table:: Row order from west to east
   :header-rows: 1

   * - Row
     - Slot 1
     - Slot 2
     - Slot 3
     - Slot 4
     - Slot 5
     - Slot 6
     - Slot 7
   * - North
     - ``u_rec0`` R180
     - ``u_rec1`` MX
     - ``u_node0`` R180
     - ``u_node1`` MX
     - ``u_node2`` R180
     - ``u_node3`` MX
     - ``u_list`` R180
   * - South
     - ``u_node7`` MY
     - ``u_node6`` R0
     - ``u_rec3`` MY
     - ``u_rec2`` R0
     - ``u_node5`` MY
     - ``u_node4`` R0
     -

The north row is flipped top to bottom (MX and R180), so that the address and control pins of both rows, which sit at the top of an unflipped macro, face the central band.
Only the four orientations that keep the SRAMs' M4 supply stripes horizontal are used.
Every row has one 84 um record bank above or below every 42 um node memory, so each column is 126 um tall and leaves a central band of 33 um for the lookup pipeline.
A row is 130 um long with its three channels. A 10 um strip of rows between the outer edge and the SRAMs holds the port registers and gives the 237 outer pins room along the whole edge.
The list memory stands back to back with level 3, with its pins towards the install and miss logic, which takes the 21 um strip by the inner edge.

The SRAMs are placed so that their M4 pins lie on the M4 tracks.
Every macro keeps a 1 um halo free of rows, and the rows left in a channel (8 um) have a tap at each end.
A channel carries no placement blockage, because the global placer ignored a partial blockage there and legalization then moved its cells by up to 70 um (run slice-place-0, setup slack -887 ps).

Pins
----

Lookup and scan ports are on the outer (west) edge, and all other ports on the inner (east) edge, on M4.
The clock pin sits at the middle of the inner edge, so the west and east copies of the slice take the clock at the same height.
Each scan chain's input and output pins stand next to each other.
No net joins two ports, so the slice carries no feedthrough.

Power grid
----------

The grid has M1 rails under the rows, M5 straps (0.12 um wide) and M6 straps (0.288 um wide), both in pairs at a 4.32 um pitch.
The supply pins are the M6 straps.
The SRAMs' M4 supply stripes run east to west under the M5 straps, which land on them with vias, so three to four strap pairs reach every 16.72 um macro and two reach the list memory.
Signal routing uses M2 to M6.

Scan
----

Synthesis keeps every register, and the flow replaces each DFFHQN flop with the SDFH flop of the same drive after the floorplan.
The two reset synchronizer flops have an asynchronous reset, for which ASAP7 has no scan flop, so they stay plain and out of the chains.
After the first global placement the scan flops are cut into 16 bands of equal count from south to north, and each chain runs east along the upper half of its band and back west along the lower half, so that both ends lie by the outer edge.

SDFH has only an inverted output, which feeds the next flop's scan input, so every second flop of a chain holds the complement of the bit shifted in.
A chain of odd length ends in an inverter and one of even length in a buffer, so ``scan_out[k]`` repeats ``scan_in[k]`` after the chain's length in shift cycles.
``build/mcl_slice/scan_chains.tsv`` lists each chain's flops in order with the polarity of the bit that each holds.
The ``scan_en`` tree is left to the placement repair, which built it of 294 nets with at most 33 loads.

.. list-table:: Scan chains, run slice-place-1
   :header-rows: 1

   * - Chains
     - Flops
     - Longest
     - Shortest
     - Limit
   * - 16
     - 4,901
     - 307
     - 296
     - 400

Slice port budgets
------------------

Port budgets count from the mean clock arrival at the slice's registers.
Every input is driven by a ``BUFx4_ASAP7_75t_L``, and every output carries 4 fF on the lookup port and 8 fF elsewhere.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Input delay (ps)
     - Output delay (ps)
     - Load (fF)
   * - ``lkp_req_*``, ``lkp_rsp_*``
     - outer
     - 355
     - 400
     - 4
   * - ``scan_in``, ``scan_out``
     - outer
     - 355
     - 400
     - 8
   * - spine ports, ``slice_id``, ``scan_en``, ``test_mode``
     - inner
     - 300
     - 300
     - 8
   * - ``core_rst_n``
     - inner
     - bound of one period
     -
     -

The lookup port of pipe p lands on slice p's outer edge, which is the die edge, so the top adds no wire and the slice takes the top's lookup budgets as they are.
The scan ports share that edge and its budgets.

On the inner edge the spine drives and captures every port from a register one station away.
A station stands in the 40 um spine beside its pair, halfway up the pair's row, so its farthest slice pin is 20 um across and 80 um along the edge, 100 um of wire.
At the slow corner, with the 5% derate and the platform's wire values (32 ohm and 0.17 fF per um), the spine's share of a slice input is:

.. list-table::
   :header-rows: 1

   * - Part
     - Delay (ps)
   * - Station flop, clock to output (DFFHQNx2, LVT)
     - 66
   * - ``BUFx4`` into 100 um of wire
     - 62
   * - Wire (17 fF, 3.2 kohm)
     - 31
   * - 5% late derate
     - 8
   * - Port register window (5% of the period)
     - 44
   * - Total
     - 211

An input delay of 300 ps therefore leaves the spine 89 ps of margin, and the slice 562 ps (889 less 27 ps of uncertainty and 300 ps) to reach a register inside its inner edge, where its first register sits.
For an output the spine needs the same wire and its flop's setup time (about 15 ps) after the pin, 157 ps with the derate and the window, so an output delay of 300 ps leaves it 143 ps.
The slice spends about 110 ps of its 562 ps between its output register and the pin.
The top must hold its stations to these numbers, and flat timing across both levels confirms them.

``core_rst_n`` is asserted without a clock and released through the slice's synchronizer.
It is bounded by one period (889 ps, 10 ns in shift) from the pin and has no hold check.

Modes
-----

The functional mode holds ``scan_en`` and ``test_mode`` at 0.
The shift mode runs ``core_clk`` at 10 ns with ``scan_en`` at 1 and ``test_mode`` free.
The flow itself reads the functional constraints with ``scan_en`` left free, so that its repairs also see the shift paths.

Results
-------

.. list-table:: Run slice-place-1, slow corner (SS, 0.63 V, 100 C), wires estimated from the placement
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Worst setup slack (ps)
     - TNS (ps)
   * - Synthesis
     - 13,983 (4,903 registers) and 13 SRAMs
     -
     - 4 (estimate)
     -
   * - Floorplan with scan flops
     - 13,983 and 5,473 taps
     - 53.0%
     -
     -
   * - Detailed placement
     - 16,041 and 5,473 taps
     - 53.6%
     - 46
     - 0
   * - Clock tree, propagated clocks
     - 16,825 and 5,473 taps
     -
     - 30
     - 0

SLVT cells are 5.4% of the netlist after synthesis, 7.8% after placement and 6.5% after the clock tree, against the limit of 32%.
The placed netlist is proved equal to the RTL with ``scan_en`` at 0.
``signoff run --early`` passes on the placed layout (lock, placement taps, exceptions, constrained, sdc).

A first clock tree (``make cts-slice``) gave a worst setup slack of 30 ps with propagated clocks, 6 hold buffers and an insertion delay of 97 to 219 ps, derates included.
The latest sink is the clock pin of the level 7 SRAM, 19 ps over the slice's share of 200 ps, so the SRAM clocks still need their own branch.

A trial route of the clock-tree database (global routing, then the detailed routing of ``flow/mcl_slice/eco.tcl`` with one resized buffer) ended with no violations and 199,566 um of wire on M2 to M6, so the channels and the central band route at this size.
The round then stopped at the flow's own check, because ``mrsp_id[4]`` and ``mrsp_status[0]`` are inputs that nothing reads, which the timer lists as unconstrained endpoints once the tree is built.

All timing figures are estimates, because the SRAMs have a typical view only, which carries a 10% derate at both corners.
Routing is not yet a stage of the flow, and extraction, the fast corner at sign-off and a whole sign-off run have not run.

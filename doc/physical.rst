Gongga-MCL slice physical design
================================

The lookup slice is hardened once and placed eight times, so its floorplan, pins and budgets are fixed here for all eight copies.
The west instances use it as drawn (R0) and the east ones mirrored (MY).
The outer edge faces the slice's packet pipe, and the inner edge faces the spine.
``make slice`` builds the slice from RTL to its GDS and hand-off views, and the tools behind each step are listed in ``tools/README.rst``.

Speed grades
------------

One layout serves two speed grades: 1.125 GHz (889 ps) and 1.2 GHz (833 ps) at SS, with every other target alike.
The flow builds both levels at 833 ps, the functional constraints take the core period from ``CORE_PERIOD``, which the Makefile sets to 833 and every stage's stamp reads, and the same GDS is signed off at each level by ``mcl_slice`` and ``gongga_mcl`` at 889 ps and by ``mcl_slice_1200`` and ``gongga_mcl_1200`` at 833 ps.
The 1.2 GHz grade splits the 3% drop as 0.8% in a slice and 2.2% at the top, against 1.0% and 2.0% at 1.125 GHz.
The own checks that time the design (flat timing, the clock tree and the bus plan) run at both periods, and the hand-off writes constraints for each grade.

The released layout of 1.0 missed 833 ps by 9.5 ps in the slice, 19.5 ps at the top and 35.1 ps in flat timing (run grade-baseline).
The margin came from the south end (section South capture branch), the slice's outer-edge window (section Slice outer-edge window), and a spine branch brought onto the slices' arrival, without a pipeline stage.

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
   * - Clock tree, timing repair
     - ``flow/mcl_slice/clock.tcl``
     - ``4_cts.def``
   * - Global route, timing repair
     - ``flow/mcl_slice/global_route.tcl``
     - ``5_1_global_route.odb``
   * - Fill, detailed route
     - ``flow/mcl_slice/detail_route.tcl``
     - ``5_2_route.odb``
   * - Final database, netlist, extraction
     - ``flow/mcl_slice/final.tcl``
     - ``6_final.odb``, ``6_final.def``, ``6_final.v``, ``6_final.spef``
   * - GDS
     - ``flow/mcl_slice/stream_gds.py``
     - ``6_final.gds``
   * - Hand-off views
     - ``flow/mcl_slice/views.tcl``
     - ``views/``

Each stage has its own make target (``cts-slice``, ``global-route-slice``, ``route-slice``, ``final-slice``, ``gds-slice``, ``views-slice``), so a change reruns the flow from the stage that it touches.
Every stage from the clock tree on writes its setup, hold and clock reports to ``build/mcl_slice/reports/``.
``make image-slice`` draws ``doc/images/mcl_slice.png`` from the final DEF, and ``make signoff-slice`` runs the whole sign-off.

``make check-floorplan`` holds the floorplan and the placed layout to the targets below (utilization, halos, orientations, pin edges, layers, SLVT share and scan chains), and ``make check-floorplan-bad`` shows it failing on a small layout that breaks them.
``make equivalence-slice`` proves the placed netlist equal to the RTL, and ``make early-slice`` runs the sign-off command's early checks on the placed layout.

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
With ``MERGE_ENTRIES`` at 15, the cells take 2,462 um2 at the floorplan, and run slice-route-2 has a core of 168.86 x 158.76 um and a die of 169.94 x 159.84 um.
That die is the outline frozen at RTL freeze, and the floorplan now lays it out as it stands (169.938 x 159.84 um) rather than from the synthesized area.
The netlist must fill the core to within half a point of 53%, or the floorplan stops: the outer-edge budgets of run slice-strip-1 changed synthesis enough to move a derived die to 169.99 um, which the die-area goals of both levels would have failed.
The slice of run slice-strip-3 fills it to 53.01%.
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

From release 1.2 on the pins of both levels stand where release 1.1 put them, because a base revision keeps its pins.
The placer had ordered them by the netlist's wires, and the revision B netlist moved them by up to 13 um (run make-signoff-5).
``scripts/frozen_pins.py`` wrote each port's layer, centre and size from release 1.1's floorplan DEFs into ``flow/mcl_slice/pins.tsv`` (486 ports) and ``flow/gongga_mcl/pins.tsv`` (the 325 ports of the top's south end; its outer ports follow the slice pins), and both floorplans place the ports from them, stopping if a port is missing or extra.
The pin tables of the integration notes drawn from the rebuild equal release 1.1's (run spare-4).

Power grid
----------

The grid has M1 and M2 rails under the rows, M5 straps (0.12 um wide) and M6 straps (0.288 um wide), both in pairs at a 4.32 um pitch.
The supply pins are the M6 straps.
The M2 rails give every via down to M1 its M2 end cap.
Without them, the via stacks from M5 ended on bare V1 cuts, and the router put signal vias within 30 nm of their corners, which the KLayout deck flags as V1.S.3 and the router does not know (run slice-route-1).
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
The placement repair passes over ``test_mode``, which is under case analysis, so the placement script buffers it by hand.

Synthesis builds the reset synchronizer's bypass (``test_mode ? core_rst_n : stage2``) as an OAI222 whose third term repeats the reset where both arms agree, so that a simulation with ``test_mode`` unknown keeps the reset.
That term also joins the raw reset to the synchronized one with ``test_mode`` at 0, and the sign-off crossing check then traced ``core_rst_n`` to 474 registers and clock gates in the functional mode (run slice-route-1).
The floorplan script therefore replaces the gate with the OAI22 of the same function, ``u_reset_sync_bypass``, and stops if it finds no such gate.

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
     - Input delay, max (ps)
     - Input delay, min (ps)
     - Output delay (ps)
     - Load (fF)
   * - ``lkp_req_*``, ``lkp_rsp_*``
     - outer
     - 421
     - -30
     - 448
     - 4
   * - ``scan_in``, ``scan_out``
     - outer
     - 421
     - -30
     - 461
     - 8
   * - spine ports, ``slice_id``, ``scan_en``, ``test_mode``
     - inner
     - 300
     - 0
     - 300
     - 8
   * - ``core_rst_n``
     - inner
     - bound of one period
     -
     -
     -

The lookup port of pipe p lands on slice p's outer edge, and the top passes each of its bits through one buffer of its own in the port strip between the slice and the die edge (section Port strips).
The slice's outer-edge budgets are the pipe's 355 and 400 ps plus the top's share, which is the delay of that buffer and its two short wires.
We take the share from the SS Liberty with the 5% late derate and the real loads, and the hold credit from the FF Liberty with the 5% early derate (``make port-budget``, ``scripts/port_strip_budget.tcl``).
The input buffer is driven like any top input (``BUFx4_ASAP7_75t_L``) and drives the largest lookup pin of the slice's view (0.68 fF) and 2 um of wire.
The output buffer is driven by the slice's weakest output cell (``HB1xp67``) and drives the 4 fF lookup load or the 8 fF scan load.

.. list-table:: The top's port buffer (``BUFx4_ASAP7_75t_L``), ``make port-budget``
   :header-rows: 1

   * - Arc
     - SS, late (ps)
     - FF, early (ps)
   * - Input buffer into the slice pin
     - 31.0
     - 13.6
   * - Output buffer into 4 fF
     - 37.1
     - 16.5
   * - Output buffer into 8 fF (scan)
     - 42.7
     - 19.2
   * - Slice output cell into the buffer
     - 30.9
     - 11.8

The share alone gives 386 ps on the outer inputs, 437 ps on the lookup outputs and 443 ps on ``scan_out``, which release 1.0 took, and the section Slice outer-edge window adds the offset that the top shows at 833 ps.
The slice's output cell gains a little from its lighter load at the top (it drives the buffer, not 4 fF), which we leave as margin: the slice keeps its 4 fF and 8 fF loads.
An input whose slice pin carries more than the 0.68 fF (``lkp_req_addr[20]`` had 16.7 fF behind a folded port buffer in run slice-strip-2) takes longer in the top's buffer, but the slice's own driving cell is the same ``BUFx4`` into the same load, so its constraints already count that part.

The top launches the lookup and scan inputs from its own mean arrival, which comes up to 42 ps earlier at the slice's clock pin than the slice's mean arrival (section Slice input hold), and the port buffer now gives back at least 13 ps of that at FF.
Their minimum input delay is therefore -52 ps on the lookup port, which keeps the 23 ps beyond the bound that the lookup inputs had before the strip, and -37 ps on ``scan_in``, likewise 13 ps less than its -50 ps.
The slice's hold repair pads them.

Before the slice was rebuilt on these budgets, its outer-edge port groups were listed at the old ones, and each had more slack than the share that it was to give up (run slice-strip-1).
``make port-paths-slice`` lists them on the routed slice.

.. list-table:: Worst slack of the outer-edge port groups, functional mode, routed slice
   :header-rows: 1

   * - Group
     - slice-route-4, 355/400 ps, setup SS (ps)
     - slice-route-4, hold FF (ps)
     - slice-strip-2, 386/437 ps, setup SS (ps)
     - slice-strip-2, hold FF (ps)
   * - lookup inputs
     - +87.7
     - +20.2
     - +67.4
     - +15.1
   * - lookup outputs
     - +121.4
     - +55.8
     - +86.2
     - +61.2
   * - ``scan_in``
     - +110.3
     - +24.3
     - +103.5
     - +23.3
   * - ``scan_out``
     - +133.2
     - +67.3
     - +99.6
     - +64.7

Output minimum delays are 0.

On the inner edge the spine drives and captures every port from a register one station away.
A station stands in the spine beside its pair, halfway up the pair's row, so its farthest slice pin is about 19 um across and 80 um along the edge, 100 um of wire at most.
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

Slice outer-edge window
~~~~~~~~~~~~~~~~~~~~~~~

The budgets above count the pipe's time and the port buffer, but not where the top's mean arrival falls against the slice's clock pin, and the strip's buffers and nets are kept from repair, so the top cannot close what the slice leaves.
At 889 ps the top found +37.0 ps on the lookup inputs (run top-strip-6) where the slice's own check of the same inputs found +67.4 ps (run slice-strip-2), which at 833 ps leaves the top short.
For every lookup, scan and spine pin of every slice, ``make slice-window`` (``scripts/slice_window.tcl``) compares the slack that the routed top finds through the pin, with the slice's timing view, with the slack that the routed slice finds alone, setup at SS and hold at FF, one corner a session.
Their difference is the offset by which the slice's window must move so that its own check covers the top.
Beside it the script gives the arrival offset, the part of that difference that comes from when the data arrives or is required, counted from the clock edge at the slice's clock pin.
The rest is the timing view's own difference from the slice's check, which came to about 20 ps on the lookup inputs.

.. list-table:: Offsets on the routed top at 833 ps in ps (positive: the top finds less slack than the slice alone)
   :header-rows: 1

   * - Group
     - top-833-1, setup
     - top-833-1, hold
     - top-833-5, setup
     - top-833-5, hold
     - top-833-6, setup
     - top-833-6, hold
   * - lookup inputs
     - -0.7
     - -5.6
     - +24.6
     - -22.6
     - +2.9
     - -7.9
   * - ``scan_in``
     - -2.5
     - +9.4
     - +22.4
     - -12.3
     - +2.9
     - -8.0
   * - lookup outputs
     - +27.7
     - -27.4
     - -27.0
     - -11.9
     - -17.9
     - -8.4
   * - ``scan_out``
     - +46.7
     - -18.6
     - -39.1
     - -3.9
     - -21.3
     - -0.3

Run top-833-1 is the top at 833 ps with the south end settled, on the slice of release 1.0 (386, -52, 437 and 443 ps).
From it the slice took 391 ps on its inputs, 470 ps on the lookup outputs and 495 ps on ``scan_out``, each with 5 ps for the difference between rebuilt layouts, and -47 ps on the lookup inputs (run slice-833-2).
``scan_in`` kept -37 ps, which the slice's 25 ps hold margin covers; a first try at -52 ps put 60 ps of padding into the view's setup time at ``scan_in``, and the top then missed it by 57 ps at global route (run top-833-2).

Run top-833-5 is the top once the spine's branch was brought onto the slices' arrival (section South capture branch), which launches the lookup inputs about 25 ps later against the slices' clock pins.
From it the slice took the final window: 416 ps of inputs plus 5 ps, 421 ps in all; 448 ps on the lookup outputs and 461 ps on ``scan_out``; and -30 ps as the minimum on both inputs, where the top gave 12 to 23 ps more hold than the slice (run slice-833-3).
On run top-833-6, the pair of release 1.1, the top finds up to 2.9 ps less setup slack than the slice alone on the outer inputs, so the slice's own check left them that much short of the top's, while the top's own check gives them +45.3 ps (lookup) and +50.7 ps (``scan_in``). The outputs and every hold have slack to spare.
For release 1.2 the inputs take that offset too, rounded up to 3 ps: 424 ps on the lookup and scan inputs.
The spine pins are timed at the top by the spine's own registers, so their offsets say nothing about the inner budgets, which stay at 300 ps.

Clock tree
----------

The slice's share of the insertion delay is 200 ps at the slow corner, counting the 5% late derate and the BUFx4 that drives the clock pin, because the top keeps 250 ps for its own tree and both must stay under 595 ps.
The tree is built of SLVT buffers (BUFx12f to BUFx24) from a BUFx24 root, and its trunk, the nets above the last buffers, is routed on M5 and M6.
BUFx8 is left out, because with it the tree builder made every branch five levels deep and the latest clock pin gained only 3 ps over the LVT tree (run slice-route-3).
The clock gates are LVT: synthesis chose ICGx2, and the tree builder may size and copy them within LVT only.
Repairs after the tree may not touch its cells, so none of them changes threshold.

The tree builder copies each clock gate into the clusters of its registers.
Several gates drive registers across half the slice (the install word gate reaches 140 registers over 92 by 80 um), and without copies these needed two buffer levels behind the gate, on which the whole tree was then balanced.
With copies, a gate drives its registers directly.
A leaf drives at most 32 pins, because with the default of 64 the tree builder added a fifth level on some placements (run slice-route-2).
The tree of run slice-route-3 has 506 cells, with four levels on most branches and five on a few.

The SRAM clock pins leave the clock net before the tree is built, because the tree builder would otherwise balance them as a tree of their own.
Afterwards each SRAM gets an SLVT BUFx12f at its clock pin, driven from the net of the ungated leaf buffer nearest that pin, so that it takes the clock at the depth of the registers.
The SRAM clock pin has 25 fF, so the long wire runs before that buffer, and the registers of the leaf do not carry it.

.. list-table:: Clock arrivals after extraction, run slice-route-3, with the late derate at SS and the early derate at FF
   :header-rows: 1

   * - Corner
     - Earliest (ps)
     - Median (ps)
     - Latest (ps)
     - SRAM clock pins (ps)
   * - Slow (SS)
     - 161
     - 175
     - 193
     - 170 to 187
   * - Fast (FF)
     - 83
     - 93
     - 106
     - 92 to 107

Every clock pin arrives within the 200 ps share at the slow corner, so the latency leaves the top 402 ps under the 595 ps limit.
The LVT tree of run slice-route-2 came to 210 ps at the latest register and 212 ps at the latest SRAM.
It was five cells deep from the pin (BUFx4 driver, root, two levels of buffers, then a leaf buffer or a gate), and each LVT stage cost 40 to 50 ps at the slow corner.
On the placement's wire estimates, gate copies and larger buffers had taken the latest register from 227 to 216 ps, and neither a tree of our own above the gates, other slew limits and cluster sizes nor larger cells in the upper levels took it further (run slice-cts-1).
The SLVT buffers took 19 ps off the mean register arrival at SS and 7 ps at FF (sign-off figures), and the trunk already ran on M5 and M6.

Routing
-------

Global routing runs on M2 to M6 with the clock trunk on M5 and M6, repairs setup and hold on its wires, and routes the changed nets again.
Fillers and decaps are placed before the detailed route, because decaps placed afterwards can break the spacing to wires.
The detailed route then runs only on a global route without overflow.
Both global routes of run slice-route-3 ended without overflow, at 10.8% of the tracks, with 1.3% of the die above what the detailed router can fill (the busiest spot is the central band at 119%).
The detailed route ended with no violations and 199,886 um of wire.

The repairs of every stage leave the clock inverters (CKINVDC) to the clock.
A repair once put a CKINVDCx20 into a scan chain, which works but which the floorplan check, following chains through buffers and inverters only, could not trace (run slice-route-2).

Hold is repaired at both corners with a margin of 15 ps.
The first sign-off found an input path 0.6 ps short of hold at the fast corner with a margin of 10 ps, because its extraction reads the clock tree a few ps differently from the flow's (run slice-route-1).
Detailed routing takes more from the padded lookup inputs: the margin of 15 ps at global route left 4.9 ps in the flow's final extraction and 1.2 ps in sign-off's, on ``lkp_req_addr[23]`` (run slice-route-3).

The inner-edge inputs' hold is read later in the flow than in sign-off, because the flow has both corners in one session and takes one reference pin for the mean arrival, while sign-off resolves it at FF alone.
With the repair margin of 25 ps, ``ins_word[2]`` into ``u_install.target_data[2]`` kept +8.6 ps in the flow's final extraction and -2.4 ps in sign-off, and four other install inputs missed by up to 2.2 ps (run spare-4, first build).
The global route therefore pads every endpoint of an inner-edge input that is under 35 ps of hold at FF with one hold cell, the smallest that reaches the margin and keeps setup (219 cells), and sign-off then finds +3.6 ps of hold on the slice and +39.8 ps of setup at 833 ps.

Hand-off views
--------------

``make views-slice`` writes the views that the top reads to ``build/mcl_slice/views/``.
Each Liberty view comes from a session in which only its own corner is loaded, because with several corners loaded every view takes the slow clock-to-output.
They are written from a copy of the functional constraints without ``set_driving_cell``, kept in ``build/mcl_slice``, since a driving cell on the ports would be counted into every arc and the top drives the pins with its own cells.
``scan_en`` is left free in the views, as in the flow.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``mcl_slice.lef``
     - abstract, with every layer in use blocked over the die
   * - ``mcl_slice_slow.lib``, ``mcl_slice_fast.lib``, ``mcl_slice_typical.lib``
     - timing models at SS, FF and TT, with the extracted parasitics
   * - ``mcl_slice.gds``
     - layout, a copy of ``6_final.gds``
   * - ``mcl_slice.v``
     - netlist without taps and fillers
   * - ``mcl_slice.spef``
     - parasitics of the final layout (one set of rules serves every corner)
   * - ``mcl_slice.func.sdc``, ``mcl_slice.shift.sdc``
     - hand-off constraints of both modes, without the driving cells, with every budget that counts from the mean clock arrival written out as the register clock pin that it resolves to on the routed slice (``flow/common/handoff_sdc.tcl``), so that they read without the sign-off command's helper

The GDS merges the final DEF with the cells' layouts in KLayout, with the platform's layer map.
The pin shapes are also drawn on their metal (datatype 0 beside the pin datatype 251), so that the top's wires join them.
The SRAMs have no layout in the kit and stay empty cells, which sign-off takes as their LEF pins.

Checks
------

The slice does not read ``mrsp_id[4]``, because merge ids stay below ``MERGE_ENTRIES`` (15), which must not exceed 16, nor ``mrsp_status[0]``, because NEW and MERGED differ only in that bit and are handled alike.
The timer lists the two inputs as unconstrained endpoints once the tree is built.
The flow's check (``check_slice`` in ``flow/mcl_slice/checks.tcl``) lets these two stand and stops on any other, and the sign-off configuration allows them as unread inputs with the same reasons.

Modes
-----

The functional mode holds ``scan_en`` and ``test_mode`` at 0.
The shift mode runs ``core_clk`` at 10 ns with ``scan_en`` at 1 and ``test_mode`` free.
The flow itself reads the functional constraints with ``scan_en`` left free, so that its repairs also see the shift paths.

Results
-------

.. list-table:: Run slice-route-4, slow corner (SS, 0.63 V, 100 C), hold at the fast corner (FF, 0.77 V, 0 C)
   :header-rows: 1

   * - Stage
     - Wires
     - Cells
     - Utilization
     - Setup slack (ps)
     - Hold slack (ps)
   * - Synthesis
     - estimate
     - 13,762 (4,848 registers) and 13 SRAMs
     -
     -
     -
   * - Floorplan with scan flops
     -
     - 13,762 and 5,473 taps
     - 53.0%
     -
     -
   * - Detailed placement
     - placement
     -
     - 54%
     - 66
     -
   * - Clock tree and repair
     - placement
     -
     - 55%
     - 15
     - 15
   * - Global route and repair
     - global routes
     -
     - 55%
     - 18
     - 15
   * - Detailed route
     - extracted
     - 18,792, 5,473 taps and 52,024 fillers
     - 55%
     - 23
     - 11

Synthesis and placement repair no hold, so the minimum input delays of -65 and -50 ps first act at the clock tree.
Setup TNS is 0 at every stage, and both global routes end without overflow.
The detailed route ends with no violations, and the sign-off DRC deck finds no marker beyond the rules that stock blocks break.
The placed netlist is proved equal to the RTL with ``scan_en`` at 0, where an x of the RTL (a read past the 15th row of a list table) may stand for any value, and ``signoff run --early`` passes on the placed layout.

The whole sign-off of this layout ends SIGNOFF PASS (run slice-route-4).
It finds +29.6 ps of setup slack at SS, +10.0 ps of hold slack at FF, no DRC marker beyond those of stock blocks in 55 of the die's 272 windows, 0.48% static drop against 1.0%, and 49.2 mW at the workload, 42.6 mW of it in the SRAMs.
Its mean register clock arrival is 168 ps at SS and 108 ps at FF, without derates.
All timing and power figures are estimates, because the SRAMs have a typical view only, which carries a 10% derate at both corners.

SRAM power
~~~~~~~~~~

The specification counts at least 2.0 mW for each 256x64 or 256x32 and 3.5 mW for each 256x128 in the drop analysis.
The SRAMs' typical view charges each macro about 3 mW for its clock pin at 1.125 GHz, whatever the traffic.

.. list-table:: SRAM power at the workload, sign-off of run slice-route-4 (TT)
   :header-rows: 1

   * - Macro
     - Count
     - Typical view (mW)
     - Specification (mW)
     - Counted in the drop analysis (mW)
   * - ``fakeram_256x64``, node levels
     - 8
     - 3.157 to 3.170
     - 2.0
     - the view's figure
   * - ``fakeram7_256x32``, lists
     - 1
     - 3.156
     - 2.0
     - the view's figure
   * - ``fakeram_256x128``, record banks
     - 4
     - 3.155 to 3.197
     - 3.5
     - the view's figure and 0.35

The sign-off configuration adds 0.35 mW to each record bank (``power.macro_mw``), so every bank counts at least 3.5 mW and the slice's SRAMs 42.6 mW in all.

Top floorplan and buses
-----------------------

The top places the eight slices as blocks in four mirrored pairs and keeps the spine's logic flat in the 37.42 um spine between them.
``make place-top`` builds it through detailed placement and ``make cts-top`` adds the clock tree, both from the slice's abstract and timing views in ``build/mcl_slice/views`` (``SLICE_VIEWS`` names another folder).
``make route-top``, ``final-top``, ``gds-top`` and ``image-top`` go on to the routed database, the final DEF, netlist and parasitics, the GDS and the picture.
Every stage of the top runs on four threads, whatever ``THREADS`` the caller gives.
A rebuild from an empty folder gave placed and clock-tree DEFs equal byte for byte to those before it (run top-cts-2).

The top and its sign-off read the slice's views where the slice flow writes them, and the top's sign-off also reads the slice's own whole sign-off report of the same GDS.
A change to the slice therefore rebuilds the top, and ``make signoff`` signs the slice off before the top.

Outline
~~~~~~~

The floorplan script derives the die from the slice's abstract.
The pair pitch is kept on the 48 nm M4 track pitch, so that the edge pins of every slice fall on the top's M4 tracks, and the channel gives up what that costs.

.. list-table:: Outline, run top-strip-6
   :header-rows: 1

   * - Item
     - Rule
     - Value (um)
   * - Slice
     - its abstract
     - 169.94 x 159.84
   * - Port strip, die edge to each slice
     - a tap and three port buffers a row, and one site (section Port strips)
     - 1.296
   * - Spine
     - the 40.01 um of the frozen die less both strips
     - 37.42
   * - Channel between pairs
     - at most 10 um, less the track rounding
     - 9.98
   * - Pair pitch
     - slice height and channel, on the M4 pitch
     - 169.82
   * - Die
     - two slices, two strips and the spine, by three pair pitches and a slice
     - 379.89 x 669.33

West slices stand at x = 1.296 um and east slices at x = 208.656 um, one port strip in from the die edge, and the die is the one frozen at RTL freeze.
The taps' halo of half a channel above and below every slice removes the channel rows, and only the spine and the strips keep rows.

Port strips
~~~~~~~~~~~

Each slice's 237 lookup and scan pins lie on its outer edge on M4 between 48.8 and 117.6 um up the slice, at the 0.096 um M4 pitch in busy groups, and up to three of them fall in one 0.27 um row.
A strip row therefore holds a tap against the die edge (0.108 um) and three slots of a ``BUFx4_ASAP7_75t_L`` (0.378 um each), 23 sites in all.
The rows end one site short of the slice, because the followpin rails run slightly past a row's end and touched the slice's M1 and M2 blockages in run top-strip-3, so the strip is 24 sites, 1.296 um.
The strip rows run from 2 um below a slice's lowest outer pin to 2 um above its highest, 267 rows a slice, each with the orientation of the spine's row at its height.

The floorplan script finds each outer-edge port of pipe p and its slice pin by their names (``lkp{p}_*`` to ``lkp_*`` and ``scan_{in,out}_s{p}`` to ``scan_{in,out}``), places the port on the die edge at the pin's height and on its layer, and puts one buffer between the two.
The buffers fill the slots of the pin's row from the slice side, and a buffer whose row is full takes the nearest row with a free slot.
The port keeps its net, the slice pin gets a new one from the buffer, and both nets and the buffer are kept from the repairs, which would otherwise have to place their cells in the spine.
``test_mode`` and ``scan_en`` keep their own buffering.

The strips lie beyond the spine's straps, so each has an M5 and an M7 pair of its own over its rows (0.12 um and 0.288 um wide, 0.65 um apart), joined from the rails up to the M8 mesh like the spine's.
The spine's M5 pattern starts at 2.2 um instead of 0.3 um so that none of its straps falls in a strip.
The slices keep their halo against the spine's straps, except on the outer edge.
The grid generator checks a mirrored slice's halo against the rows in die coordinates, but keeps its straps out of the halo in the slice's own coordinates, so the east slices take no halo on either side, and their strips lost their straps until they did.
The spine's straps stay clear of the east slices all the same, since the spine's rows end a halo short and its M5 pattern ends 1.26 um short.

The flow reports the outer-edge ports at the global route and at the end (``reports/*_outer_ports.txt``): the worst setup at SS and hold at FF of each group, the delay from port to slice pin at both corners, the worst slew on the two nets, and any cell in a strip other than its taps, port buffers and fill, which stops the flow.

Pins and power
~~~~~~~~~~~~~~

Each lookup and scan port of pipe p lies on the die edge with the layer and shape of the matching pin of slice p, and reaches it through its port buffer in the strip.
The other ports enter at the south end of the spine, between x = 172.3 and 207.1 um, on M3 and M5, with ``core_clk`` in the middle.

An M8 and M9 mesh of 2.0 um straps in pairs on a 10 um pitch covers the die, and M7 straps (0.544 um, in pairs every 10.8 um) drop from M8 to the slices' M6 supply pins.
In the spine the grid also has M1 and M2 rails and M5 and M6 straps.
The M5 straps, in pairs every 5.4 um from 2.2 um, run down to the south edge with the via stacks from the rails under them, so the south pins keep 0.2 um off each pair.
The first route of run top-route-1 left 12 violations where pins lay on a pair, each a short or a spacing fault to VSS.
Over the slices M7 carries only the straps, and the gaps between them are routing blockages.

The drop analysis feeds each rail at its bumps, 50 um apart on each rail, centred on the die, with the VSS grid offset from the VDD grid by half a pitch both ways: 112 VDD and 91 VSS bumps on this die.
Each bump is a 16 um pad on M9, and it feeds every strap of its rail under the pad along the pad's whole width, which the analysis takes as a point every micron.
The M9 pitch is a fifth of the bump pitch and a VDD strap runs up the middle of the die, so every bump lies midway between two straps of its own rail and lands on both.
With the earlier 10.8 um pitch a pad covered one or two straps by its place, the pads of the east half landed on fewer, and the worst drop sat in the east slices (run top-route-2).
``scripts/bump_sources.py`` writes the feed points from the routed top's M9 straps into ``signoff/gongga_mcl.bumps.toml``, which the sign-off configuration includes, and ``make check-bumps`` fails when the committed points no longer match the layout.
The slices count with the power of their own sign-off run.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

Synthesis of the top keeps ``mcl_reset_sync`` a module of its own, with the ports of its text, so that its bypass (``test_mode ? rst_in_n : stage2``) stays one gate ahead of the reset tree.
Built flat, synthesis folded that mux into the reset logic of the registers behind it, and the crossing check traced ``core_rst_n`` to 392 registers and clock-gate enables and ``reg_rst_n`` to the front end of the register port as if they were first synchronizer stages.

Synthesis still builds the bypass with a third term that repeats the reset where both arms agree, which carries the raw reset past the synchronizer with ``test_mode`` at 0.
The floorplan script replaces each of the four such gates by the two-term gate of the same function and stops unless it finds exactly four.
With that, the crossing check passes on the placed layout.

The timer does not follow the synchronizers' clears, so with ``test_mode`` low no timed path leads from ``core_rst_n`` to ``cp_ins_ready``, ``cp_req_valid``, ``lkp{p}_req_ready`` or ``rp_ack``.
Their bounds therefore stand in the shift constraints only, where ``test_mode`` is free.

Spine units
~~~~~~~~~~~

The control-plane ingress and the core reset synchronizer are held in the lowest 30 um of the spine, where their pins are.
The synchronizer stands there because its output also gates ``cp_ins_ready`` and ``cp_req_valid``.
Left free, the placer drew the ingress about 200 um north towards the install engine, and ``cp_req_data`` then missed its output budget by 26 ps (run top-place-3).
The other units are left to the timing-driven placer.
A placement with every unit held where the plan draws it left the merge table's logic no room around its registers (run top-place-2).

.. list-table:: Register centres along the spine, run top-place-4
   :header-rows: 1

   * - Unit
     - Centre y (um)
     - Row centre of its pair (um)
   * - Control-plane ingress (held)
     - 25
     -
   * - Register port, register file, TTL scanner
     - 37 to 48
     -
   * - South station
     - 76
     -
   * - Install engine
     - 137
     -
   * - Request queue
     - 215
     -
   * - Merge table
     - 282
     -
   * - Station 0
     - 144
     - 80
   * - Station 1
     - 276
     - 250
   * - Station 2
     - 430
     - 419
   * - Station 3
     - 527
     - 589

Three places in the spine's RTL were changed, with every port and station keeping its cycles:

* The ingress port registers took ``cp_ins_valid`` into the enables of their clock gates. A gate is clocked before the registers behind it, and the port's budget counts from the registers' mean arrival, so after the first clock tree the enables were 64 ps late (run top-cts-1). The entry under the write pointer now takes the pins in every cycle that shows ready, and the valid bit only moves the pointer. Ready is shown only while that entry is free.
* ``cp_req_ready`` reached the clock gate of the output register in the same way. It now selects that register's data, and the skid register loads every word that arrives.
* The pair station selected the table's miss from its two buffers through the round-robin grant, and the grant's select fanned out to 42 bits before the 250 um to the table. The station now forms the next cycle's grant from the next state of its buffers and registers the selected word, so the miss leaves for the table from registers.

.. list-table:: Worst setup slack of each bus stage, run top-place-4, SS, ideal clocks (ps)
   :header-rows: 1

   * - Stage
     - Pair 0
     - Pair 1
     - Pair 2
     - Pair 3
   * - Install engine to pair tap (E+2 to E+3)
     - 483
     - 323
     - 191
     - 191
   * - Pair tap to slice install register (E+3 to E+4)
     - 237
     - 312
     - 232
     - 192
   * - Slice miss register to station buffer (P+1 to P+2)
     - 162
     - 183
     - 205
     - 201
   * - Station buffer to table compare (P+2 to P+3)
     - 94
     - 101
     - 77
     - 92
   * - Table to station reply register (P+4 to P+5)
     - 418
     - 543
     - 463
     - 294
   * - Station reply register to slice (P+5 to P+6)
     - 97
     - 214
     - 204
     - 145

The station to table stage had 18 to 69 ps before the registered grant (run top-place-3).
The install word crosses from the ingress to the south station with 128 ps to spare and on to the engine with 158 ps.
The release leaves the engine for the table with 123 ps, and the request word leaves the queue for the ingress with 266 ps.

Scan
~~~~

The spine's scan flops are stitched after the first global placement.
The core_clk flops are cut into 15 bands of equal count across the spine, and each chain runs north along the west half of its band and back south along the east half, so that both of its ends lie by the south ports.
The 73 flops of the register port's front end, on ``reg_clk``, form chain 15, which needs no lockup latch, and the constraints time ``scan_in_sp[15]`` and ``scan_out_sp[15]`` on ``reg_clk``.
The first stages of the synchronizers stay plain flops outside the chains, so no chain starts or ends on one.

.. list-table:: Spine chains, run top-place-4
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Ends, distance from the south edge (um)
   * - 0 to 14
     - ``core_clk``
     - 280 to 286
     - 4 to 31
   * - 15
     - ``reg_clk``
     - 73
     - 32 to 33

The earlier chains took bands along the spine's length, so the chains of the northern bands returned 600 um to the south pins, and their scan outputs missed by up to 61 ps in the functional mode (run top-place-3).

Clock trunk
~~~~~~~~~~~

The clock climbs the middle of the spine on M7, with twice the width and spacing, from the south pin to the midpoint.
There it splits into a balanced tree for the slices, with 170 um to the middle of each half of the spine and 85 um on to each pair's row, where a tap drives the clock pins of the pair's two slices.
The spine's registers hang on a branch that leaves the trunk at the midpoint, so that their mix of wire and cell delay follows the slices'.

.. list-table:: Clock, run top-cts-2, SS, late derate
   :header-rows: 1

   * - Sinks
     - Latest rising arrival (ps)
   * - Slice clock pins
     - 273 (all eight within 1 ps)
   * - Spine registers
     - 440 to 461

The mean arrival at the spine's registers, midway between early and late as the port budgets count it, is 431 ps at SS and 268 ps at FF.

The south port registers hang on that branch as well, so their clock is at the spine's mean already: as the flow's timer gives the latest rising arrival with the late derate, the ingress's 434 registers arrive between 449 and 464 ps at SS, against 445 to 473 ps for all 4,289 of the spine and a mean of 459 ps (run top-strip-6).
Two things still set its input paths apart, and neither is a branch that starts too early.

* The budgets count from the register pin nearest the mean, launched late at SS and early at FF, and each register captures early at SS and late at FF, so 5% of the insertion delay at each end comes off the input's setup at SS and its hold at FF. On ``cp_ins_data[134]`` into ``u_ingress.entry1[134]`` that is 59 ps at SS between the launch (455 ps) and the capture (396 ps).
* The ingress's clock returns 330 um south from the midpoint on the branch's wires, which scale less between corners than cells. Against the reference pin, a station register near the north end, it arrives 20 ps earlier at SS and 20 ps later at FF.

The hold at FF of such an input therefore needs about 55 ps more than its own path, and the repair padded ``cp_ins_data[134]`` with four hold buffers (111 ps at FF, 275 ps at SS), which leaves +56 ps of hold and sets the worst flat setup path (+20.9 ps at SS, run top-strip-6).
South capture branch
^^^^^^^^^^^^^^^^^^^^

At 833 ps the four hold buffers on those inputs set the worst flat setup path, so the registers that take the control-plane pins straight in, the install port's two entries (288 registers behind two clock gates) and ``fence_hold``, hang on a branch of their own.
Its arrival is set on purpose against the spine's mean, early enough at FF that their input hold closes without a hold buffer.
At FF an input reaches such a register at least at the reference pin's early arrival plus the port's driver, input buffer and wire (about 28 ps), and must come 8 ps of uncertainty, the flop's hold time (about 1 ps) and the flow's hold margin of 10 ps after the register's late arrival.
The register must therefore take its clock at FF no later than about 9 ps after the reference pin's early arrival, which was 236 ps at FF (run grade-baseline), so about 245 ps late at FF, against 263 to 278 ps on the spine branch.
At SS the same branch lands about 75 ps before the mean, and the input setup, whose only logic is the input buffer, would keep over 100 ps at 833 ps without hold cells.

The branch leaves the trunk at ``clock_trunk_2``, 224 um up the spine, through a chain of ``BUFx4`` cells, and the tree builder builds it as a clock of its own.
From the midpoint instead, the entries landed at 262 to 266 ps at FF, and still needed padding; straight from ``clock_trunk_2`` at 188 to 192 ps, early enough that the entries' own outputs into the south station needed 818 hold buffers (run top-833-1).
With three cells they landed at 235 to 239 ps at FF and 375 to 378 ps at SS (late), and their inputs closed hold at FF with no hold buffer (run top-833-1).
Once the spine branch took its own cell (section Spine branch against the slices), the spine's mean moved about 20 ps later, and the branch's registers stood 125 ps before the slices' latest at SS, over the 100 ps skew limit.
With five cells the skew was 71.6 ps, but sign-off's port-register check found them 53.3 ps before the mean at SS, over its window of 5% of the period (41.65 ps at 833 ps, 44.45 ps at 889 ps).
With six cells they land at 269 to 274 ps at FF and 437 to 443 ps at SS, about 10 and 20 ps before the spine's mean in the flow's extraction, and the skew is 44.5 ps at SS and 51.3 ps at FF (run top-833-6). Run top-833-6 read +25 ps of hold with no hold cell on ``cp_ins_data[65]``, but most data inputs did take hold cells (below).
The derivation above gives the late bound, which moves with the reference: against the final layout's reference pin (about 254 ps early at FF) it is about 263 ps, and the early bound is sign-off's port-register window.
Six cells put the branch beyond the late bound, not between the two, and the derivation left out the derates, which sign-off applies to the whole of both clock paths, since a port's reference pin and its capture register share no credit for their common path.
On the layout of release 1.1 sign-off's reference pin arrives at 261.7 ps early at FF and ``u_ingress.entry0[35]`` at 277.7 ps late, 16 ps after it, while at SS the reference arrives at 478.0 ps late and the entry at 389.5 ps early, 88.5 ps before it (run extraction-cal-1).
The data inputs therefore need about 20 ps of padding at FF, and the repairs, which work on estimates with a margin of 10 ps, gave them far more: of the 144 data inputs, 67 had no hold cell, one had one, 7 had two, 56 had three, 10 had four and 3 had five.
``cp_ins_data[35]`` had an ``HB4xp67`` and two ``HB1xp67`` (185 ps at SS, 75 ps at FF), which left +11.4 ps of setup at 833 ps in sign-off and +62.9 ps of hold at FF, and set the top's worst path in run make-signoff-4.

We moved the repair of these inputs from the clock tree's stage to the global route, where the clock nets are routed, and the repairs then gave 119 of them three hold cells and the top 1,230 hold cells more (run top-833-8), so that change was dropped.
The ECO stage instead trades the hold cells of the install port's data inputs into faster masters up to 100 ps of setup at SS, on the south capture branch's registers only, while the hold through each stays at the floor of 13 ps at FF (section ECO stage).
On the revision B RTL without spare cells it took 367 cells to faster masters, and sign-off's slack check then gave +18.6 ps of setup and +5.6 ps of hold at 833 ps, with the worst path at ``cp_req_ready`` into ``req_ready`` on the spine's branch, and the install port's inputs into the entries at +22.5 ps and above (median +95.4 ps) with sign-off's parasitics (run top-833-8).
The branch itself still lands late at FF. An earlier tap that keeps the port-register window at SS was not tried.
In revision D the 672 station registers on the spine branch moved the spine's mean later, sign-off found the entries 50.2 ps before it at SS (run make-signoff-7), and the branch takes a seventh cell (run rev-d-1, section Seven cells on the south capture branch).
Flat timing counts the install port's budgets from the mean arrival of both levels' registers, about 26 ps earlier at SS than the mean that the top takes alone, so the ECO stage gives each south capture of the install port under 31 ps of hold at SS in the top's own timing one hold cell (section Revision D layout).
The outputs of these registers into the south station and along the scan chains launch earlier and are repaired for hold where they moved.
A register on this branch neither starts nor ends a scan chain, because its early clock would take the advance off the chain's input setup or its output hold at the port.

The registers that capture behind logic, ``cp_req_ready`` into the request port and ``cp_ins_valid`` into the install port's state, stay on the spine's branch, because an earlier clock takes its advance straight off their setup.
They are closed by their logic.
The request port was an output register with a skid register behind it, and ``cp_req_ready`` reached all 64 data registers through an enable and a weak complex gate per bit.
It is now two slots written in arrival order and read through a multiplexer, so that ``cp_req_ready`` reaches only the valid flags and the read pointer.
The install port's two-bit count became a full flag per entry, which ``cp_ins_valid`` reaches through one set term.
Neither change adds a cycle, and the testbench passes unchanged.
The gates that drive the south end's registers are placed with them in the south end's region, because the placer left them at the region's edge and the request port's multiplexers then drove 15 um wires.

Spine branch against the slices
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The top alone counts its port budgets from the mean arrival of the spine's 4,291 registers, and flat timing from the mean of all registers, which the slices' 38,784 set.
At 833 ps the slices' registers landed about 20 ps after the spine's at both corners, so the input paths into the south end's registers, which keep a window of only about 13 ps between setup and hold, passed the top alone and missed flat timing by up to 17 ps (run top-833-5).
A ``BUFx12f`` ahead of the spine branch's root brings the spine's registers onto the slices'.
It moves the lookup inputs about 25 ps later against the slices' clock pins, which the slice's window took (section Slice outer-edge window).
The south capture branch does not pass that cell, which is one reason it takes more ``BUFx4`` than the three first derived.

.. list-table:: Latest rising arrival with the late derate, final layout (run top-833-6, flow's extraction, one corner a session)
   :header-rows: 1

   * - Sinks
     - SS (ps)
     - FF (ps)
   * - Slice clock pins
     - 290.3 to 294.1
     - 190.8 to 193.5
   * - Spine registers, mean
     - 459.5
     - 280.8
   * - Spine registers, range
     - 437.1 to 472.4
     - 267.1 to 289.6
   * - South capture branch (289 registers)
     - 437.1 to 443.0
     - 267.1 to 273.5


Slice input hold
~~~~~~~~~~~~~~~~

The lookup and scan inputs of every slice are wired straight from the die edge to the slice pin, so the top cannot pad them, and the slice must close their hold on its own.
At the top they are launched from the mean arrival with a ``-min`` input delay of 0 and reach the slice pin after the port's driver.
The slice's own constraints launch them from the slice's mean arrival, counted from its clock port.
The slice's check covers the top when its inputs reach the pin no later, after its clock pin, than they do at the top.

.. list-table:: Lookup input at the slice pin, counted from the clock edge at the slice's clock pin (ps)
   :header-rows: 1

   * - Corner
     - At the top (run top-cts-2)
     - In the slice's own constraints, ``-min`` 0 (routed slice of run slice-route-2)
     - Largest ``-min`` input delay that covers the top
   * - FF
     - 50
     - 92
     - -42
   * - SS
     - 105
     - 147
     - -43

The slice's ``-min`` input delay on ``lkp_req_*`` and ``scan_in`` must therefore be at most -43 ps against its mean arrival.
We ask for -50 ps, because hold inside a block reads a few picoseconds worse in flat timing than alone.
With the views of run slice-route-2 the top found these inputs short of hold by up to 39 ps at FF and 22 ps at SS, and nothing else in the top missed hold after the repair (run top-cts-2).
The slice now takes -50 ps.
With the views of run slice-route-3 the routed top of run top-route-1 gives these inputs at least 10.4 ps at FF on the global routes and 7.5 ps after the flow's extraction, but sign-off finds -0.003 ps on ``lkp3_req_addr[23]`` and under 2 ps on the same bit of three other slices.

The lookup inputs therefore took -65 ps from run slice-route-4, 23 ps beyond the bound, while ``scan_in`` kept -50 ps.
Since the port strips, each input passes a buffer of the top before the slice pin, which adds at least 13 ps at FF (section Slice port budgets), and the slice takes -52 ps on the lookup inputs and -37 ps on ``scan_in``.
The slice's timing view is written with ``scan_en`` free, so hold buffers on ``scan_in`` appear there as setup time at the pin, which the top times in the functional mode as well.
With -65 ps on ``scan_in`` too, the top's functional setup from ``scan_in_s4[6]`` missed by 41.9 ps on the global routes.

Routing
~~~~~~~

Signals route on M2 to M7, and M8 and M9 carry only the mesh.
The slice's abstract blocks M1 to M6 over the whole slice, and the top blocks M7 between the straps over each slice, so no signal crosses a slice.
Global routing first buffers ``test_mode``, which stays under case analysis in the functional mode, so that neither the port buffers nor the repairs touch it.
It gets a buffer at the south end and a chain of one buffer a pair, each at its pair's row, since one wire from the pin to all eight slices gave up to 1.09 ns of slew at SS against a limit of 0.32 ns (run top-route-1).
The repairs then aim at 10 ps of setup slack with ``scan_en`` low, for the few picoseconds that extraction takes off the global routes, and repair hold with ``scan_en`` and ``test_mode`` free, as after the clock tree.
``test_mode`` reaches the clears of the reset synchronizers through their bypass in the shift mode, a removal check that the functional case analysis hides, and it missed by 1.05 ps while the hold repair held it low (run top-route-1).
The hold buffers leave a few nets over their slew or capacitance limit, so ``repair_design`` follows, still with ``test_mode`` free, and a second setup repair gives back what it costs.
``repair_design`` resizes and buffers far more than the failing nets (777 cells resized and 638 buffers added in run top-route-2), and took the functional setup slack to -103 ps on the global routes, which the second setup repair took to +12.6 ps without giving up hold.
Last, every south input whose net meets more than one cell, or a cell other than a buffer, gets a buffer at its pin again, because the placement's setup repair can take an input buffer into its own rebuffering (``reg_rst_n`` in run top-route-2).
Only the changed nets are routed again.
Fillers and decaps are placed before the detailed route, which runs only on a global route without overflow and with the functional setup slack no worse than -2% of the period.

The narrower spine (37.42 um against 40.01 um) loses about 7% of its vertical tracks, and M7 over the slices stays blocked between the supply stacks, so any relief has to come from inside the spine.
The global routes put the busiest spot in the merge table's cluster between the pairs of slices 2 and 3 (runs top-strip-1 to top-strip-5), and the congestion map of the guides (``make congestion-map-top``) shows the load there and almost nowhere else.
A lower target density for the whole spine moved the spot without lowering it and cost the lookup inputs 12 ps of setup through a later mean clock arrival (run top-strip-2).
The placement therefore caps the density over the merge table's cluster alone at 40%, over the span that its cells take in the first placement, and removes the cap before legalization.
The busiest spot is then 110% of what the detailed router can fill, with 0.1% of the die above 100%, against 113% and 0.1% on the wider spine (run top-strip-6).

ECO stage
~~~~~~~~~

The repairs pad hold on the global routes' estimates, and hold buffers come in steps, so a few paths leave the detailed route with far more hold slack at FF than the margin while they miss setup at SS.
At 833 ps the south end's logic captures, ``cp_ins_valid`` into ``u_ingress.write_ptr`` and ``full0`` and ``cp_req_ready`` into ``ready_q``, kept about 30 ps of hold at FF with three hold buffers each (up to 147 ps at SS), and ``write_ptr`` missed setup by 5.0 ps in sign-off (run make-signoff-3).
The stage ``5_3_eco`` (``flow/gongga_mcl/eco.tcl`` with ``flow/gongga_mcl/hold_trade.tcl``) takes the routed database, extracts its wires, and for each endpoint under 5 ps of setup at SS tries every hold buffer on the worst path in each other ``HB`` master, measured in place.
It keeps the master that gains the most setup while the worst hold through the buffer stays at 20 ps or more at FF, with ``scan_en`` and ``test_mode`` free as in the hold repair, so that shift paths keep their hold as well.
The setup target and the hold floor, 5 and 20 ps in this run, are now 20 and 13 ps, derived in section Extraction against sign-off.
The swaps change no net, only the cells' masters, so the session's parasitics hold while the stage measures; the nets of the changed cells are routed again after the fillers are placed.
The stage writes its table to ``reports/5_3_eco_trade.txt``.

.. list-table:: Swaps of the ECO stage at 833 ps (run top-833-7, flow's extraction; setup at SS and hold at FF through the buffer, ps)
   :header-rows: 1

   * - Endpoint
     - Buffer
     - Master
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``write_ptr``
     - ``hold10760``
     - ``HB3xp67`` R to SL
     - -20.0
     - +13.2
     - +46.0
     - +38.9
   * - ``ready_q``
     - ``hold10788``
     - ``HB1xp67`` R to SL
     - -15.2
     - +1.6
     - +35.5
     - +31.8
   * - ``ready_q``
     - ``hold7061``
     - ``HB2xp67`` R to ``HB3xp67`` SL
     - +1.6
     - +10.1
     - +31.3
     - +32.1
   * - ``full0``
     - ``hold10765``
     - ``HB1xp67`` R to SL
     - -9.6
     - +9.2
     - +27.2
     - +23.7

After the stage the top's functional setup at SS is +2.0 ps in the flow's own extraction, and hold at FF is unchanged at +8.4 ps.
Sign-off's slack check, run alone on this layout, gives +11.4 ps of setup and +8.0 ps of hold at 833 ps, and +67.4 ps of setup at 889 ps (run top-833-7).

The flow's extraction and sign-off's differ.
In this run the flow read the south end's logic captures about 10 ps worse for setup and about 8 ps better for hold than sign-off (``write_ptr`` before the stage: -15.2 against -5.1 ps at SS, +39.3 against +31.5 ps at FF).
The flow's extraction has since been calibrated against sign-off's parasitics, and its residual sets the stage's target and floor (section Extraction against sign-off).
The figures that count are sign-off's.

The final stage writes the database and DEF before extraction, then the netlist without taps and fillers and the parasitics of the top's own nets, which end at the slice pins.
The GDS merges the final DEF with the cells' layouts and the slice's GDS in KLayout, with the platform's layer map.
The slice's GDS is copied into its cell, whose eight instances the DEF places (R0 in the west, MY in the east), with its kit cells mapped onto those of the top and its SRAMs left as empty cells.
A via of the slice that differed from the top's via of the same name would be renamed, and none did.
The pin shapes of the top are drawn on their metal as well, as in the slice's GDS.

.. figure:: images/gongga_mcl.png
   :width: 40%

   The routed top of run spare-4, the build of commit 775b40c: the slices with their SRAMs (the dark band marks each SRAM's pin edge), the spine's cells coloured by unit and the spare groups ringed in yellow, drawn by ``scripts/layout_picture.py``.

Results
~~~~~~~

.. list-table:: Runs top-place-3 and top-cts-1 (before) and top-place-4 and top-cts-2 (after), SS, ``scan_en`` low
   :header-rows: 1

   * - Stage
     - Spine cells before
     - Worst setup slack before (ps)
     - TNS before (ps)
     - Spine cells after
     - Worst setup slack after (ps)
     - TNS after (ps)
   * - Synthesis, ``MERGE_ENTRIES`` 15
     - 16,197 (4,192 registers)
     - -46 (estimate)
     -
     - 16,508 (4,368 registers)
     -
     -
   * - Detailed placement, ideal clocks
     - 20,347
     - -61
     - -280
     - 20,422
     - +48
     - 0
   * - Clock tree and repair
     - 21,597
     - -64
     - -277
     - 21,660
     - +13
     - 0

Slack is given with ``scan_en`` held low, as sign-off times the functional mode, and the placement now repairs setup in that view.
The flow's own reports lead with the view in which ``scan_en`` is free, where the enable's paths into the far slices miss by up to 194 ps, and no mode times those paths.
The tightest paths after the clock tree run from ``cp_req_ready`` to the 64 data bits of the request output register (+13 ps) and from ``cp_ins_valid`` to the ingress count (+14 ps), both with a hold buffer on the input.
SLVT cells are 3.4% of the synthesized netlist, 4.3% of the placed one and 3.3% after the clock tree.
``signoff run --early`` passes on the synthesized netlist and on the placed layout, and the crossing check passes on the placed layout.

The slice views behind these figures come from the routed slice, but the SRAMs inside it have a typical view only and the top is timed on estimated wires, so all timing figures here are estimates.

Run top-route-1 rebuilt the top from its floorplan with the views of run slice-route-3 and routed it.
Its synthesized netlist is the one written with the views of run slice-route-2, whose abstract is the same.

.. list-table:: Run top-route-1, SS with ``scan_en`` low, hold at FF
   :header-rows: 1

   * - Stage
     - Wires
     - Spine cells
     - Worst setup slack (ps)
     - Hold slack (ps)
   * - Detailed placement
     - placement
     - 20,737 and 6,198 taps
     - +41
     -
   * - Clock tree and repair
     - placement
     - 21,648
     - +6
     -
   * - Global route and repair
     - global routes, no overflow
     -
     - +14
     - +10.4
   * - Detailed route and final
     - extracted
     - 22,901 and 92,627 fillers
     - +15
     - +7.5

Setup TNS is 0 from the placement on.
The global route used 8.5% of the tracks, with 0.1% of the die above what the detailed router can fill (113% at the busiest spot, in the middle of the spine).
The detailed route ended with no violations and 349,354 um of wire on M2 to M7 (M5 114,811 um, M3 94,766 um, M7 50,786 um).
The worst hold slack at FF (+7.5 ps) is on a slice's edge input, and the worst elsewhere is +9.3 ps.
SLVT cells are 6.4% of the final netlist.

The whole sign-off of this layout finds +28.4 ps of setup slack at SS and passes placement, grid, routing, macros, LVS, equivalence, crossings, clocks, constraints and exceptions.
It was stopped in the DRC deck, which had covered 39 of the 510 windows that it checks on this die in 14 minutes, so levels, goals and mutants have not run on the top.
It leaves these open, each in ``signoff/pending``:

* Hold into the slices' lookup inputs is -0.003 ps at FF on ``lkp3_req_addr[23]``, where only the slice can add delay. Every other end has at least +9.0 ps.
* The clears of the register port's reset synchronizers miss removal from ``test_mode`` by 1.05 ps at FF in the shift mode, since the flow repairs hold with ``test_mode`` held low.
* The 1,896 nets of the outer edges have no wire and so no parasitics, and their ports no buffer of the top's own. The slice buffers them inside.
* The deck found 35 markers beyond the stock rules in the spine (V1.M2.EN.2, M4.W.5, M3.A.1, M2.A.1, ACTIVE.AUX.1), which the router's rules do not hold.
* The bench did not build, so coverage, gate-level simulation, power and drop did not run.

Runs top-route-2 and top-route-3 rebuilt the top from synthesis on the slice of run slice-route-4.
The hold repairs now run with ``test_mode`` free, ``repair_design`` and a second setup repair follow the hold repair at global route, and the south inputs get their port buffers back, which closed hold, removal, slew and capacitance (run top-route-2).
Run top-route-3 then widened M8 and M9 to 2.0 um on a 10 um pitch aligned to the bumps.

.. list-table:: Whole sign-off of the top, SS with 5% OCV, hold at FF
   :header-rows: 1

   * - Figure
     - top-route-2 (``make signoff``)
     - top-route-3
   * - Setup slack
     - +15.3 ps
     - +25.2 ps
   * - Hold slack
     - +4.7 ps
     - +8.5 ps
   * - Static drop, VDD and VSS (limit 2.0%)
     - 2.37%, 2.30%
     - 1.78%, 1.44%
   * - DRC markers beyond the stock rules, 510 windows
     - 0
     - 0
   * - Verdict
     - SIGNOFF FAIL (drop, a stale DRC row)
     - SIGNOFF OPEN (two ``tool:`` rows)

The top of run top-route-3 passed every check but parasitics and port buffers, which stayed open because the 1,896 outer-edge nets had no wire of the top's own before the port strips (section Port strips).

With the port strips, ``make signoff`` at commit 8f3fe2d (run make-signoff-2) signed both levels off.

.. list-table:: Whole sign-off, run make-signoff-2, against run top-route-3 before the strips
   :header-rows: 1

   * - Figure
     - top-route-3
     - make-signoff-2
   * - Top verdict
     - SIGNOFF OPEN (parasitics, port buffers)
     - SIGNOFF PASS, 29 checks
   * - Top setup at SS, hold at FF
     - +25.2 ps, +8.5 ps
     - +36.5 ps, +6.1 ps
   * - Top drop, VDD and VSS
     - 1.78%, 1.44%
     - 1.84%, 1.25%
   * - Block power
     - 397.0 mW
     - 398.5 mW
   * - Slice setup at SS, hold at FF (slice-route-4 before)
     - +29.6 ps, +10.0 ps
     - +46.5 ps, +12.6 ps
   * - Slice drop, power (slice-route-4 before)
     - 0.48%, 49.15 mW
     - 0.59%, 49.29 mW

The drop of both levels together is at most 2.43% on VDD, against 3%.
The spine's cells take 3,324 um2 against 3,183 um2 before the strips, 1,896 port buffers among them.
Every figure rests on the SRAMs' typical-only views and is an estimate.

Extraction against sign-off
---------------------------

The flow times its routed layouts with the router's own extraction, and sign-off with the open extractor, both from the kit's rules.
On the same layout they differ, so the flow's extraction is calibrated against sign-off's parasitics on the layout of release 1.1 (run extraction-cal-1).
That layout was rebuilt from commit a52ffa1's design and flow, and sign-off's slack check gave it the figures of run make-signoff-4 exactly (setup +11.4 ps and hold +8.0 ps for ``gongga_mcl_1200``, +50.8 and +11.9 ps for ``mcl_slice_1200``), so it is the released layout.
``make extraction-fit`` pairs the nets of the two SPEF files by the pins they join.

.. list-table:: Extraction of the released layout, summed over every net (run extraction-cal-1, SS)
   :header-rows: 1

   * - Level
     - Nets
     - Capacitance, flow / sign-off
     - To ground
     - Coupling
     - Resistance
   * - ``mcl_slice``
     - 22,783
     - 34.32 / 32.00 pF (1.073)
     - 1.492
     - 0.718
     - 0.985
   * - ``gongga_mcl``
     - 27,047
     - 61.24 / 57.74 pF (1.061)
     - 1.390
     - 0.801
     - 0.988

The router's extraction grounds much of what sign-off keeps as coupling, and reads about 7% more capacitance in all.
Its result scales linearly with the rules' capacitance (a copy with every value times 0.9 gave exactly 0.9 of the total), so make writes a copy of the kit's rules into each level's build folder with every coupling and ground value times the level's factor, and the flow extracts with that copy (``scripts/extraction_rules.py``).
The factors bring each level's total to sign-off's: 0.9324 for the slice and 0.9429 for the top.
With them, the ratio of a net's capacitance to sign-off's has its 10th and 90th percentiles at 0.946 and 1.086 in the slice and 0.964 and 1.073 in the top, over the nets of 1 fF or more.
Separate factors for ground and coupling were fitted as well, and moved the timing figures below by less than 3 ps (mean +6.3 to +7.2 ps, range -11.9 to +13.7 ps for setup), so one factor per level is kept.
Resistance is within 1.5% and is left as it is.

``make extraction-residual`` times the top's 100 worst endpoints at 833 ps under the flow's extraction and again under sign-off's SPEF of the same layout.

.. list-table:: Flow's slack minus sign-off's on the released top's 100 worst endpoints at 833 ps (run extraction-cal-1, ps)
   :header-rows: 1

   * - Rules
     - Setup at SS, mean
     - Setup at SS, range
     - Hold at FF, mean
     - Hold at FF, range
   * - Kit's
     - +3.1
     - -13.9 to +9.6
     - +0.2
     - -2.2 to +2.5
   * - Scaled, 0.9429
     - +8.5
     - -10.7 to +15.2
     - +0.1
     - -2.7 to +2.6

Hold agrees within 3 ps either way.
The setup spread comes from the clock, not from the data nets.
The 100 worst setup endpoints are all at the south end, and the flow reads the wide-spaced trunk and spine tree nets with 5 to 25% less capacitance than sign-off after the factor (``clock_middle`` 45.0 against 50.2 fF, the spine tree's root 23.1 against 29.1 fF).
It therefore puts the spine's mean arrival, the reference of the port budgets, 26 ps earlier at SS than sign-off does, and the south capture branch, which leaves the trunk below the midpoint, only 13 ps earlier.
The install port's data inputs then read up to 15 ps better in the flow than in sign-off, and the logic captures on the spine's branch up to 11 ps worse.

The margins follow from this residual.

* The ECO stage's setup target is 20 ps, the 5 ps it had plus the 15 ps by which the flow can read a south end path better than sign-off.
* Its hold floor is 13 ps, the hold margin of 10 ps plus the 3 ps residual at FF. It was 20 ps while the flow's extraction was uncalibrated.
* The hold margin of the repairs stays at 10 ps, because they run on estimates before the detailed route, whose spread against the extraction is larger than 3 ps (section Routing).
* The setup margin at global route stays at 25 ps, which covers the 17 ps that internal paths lost from the global routes to extraction (run top-833-5). The internal paths among the 100 read 3.8 ps worse in the flow than in sign-off, so the residual asks for no more.

Base digest
-----------

Later fixes to the block will be metal-only changes on the released database, so their masks must fit the release's layers below M1 exactly.
A rebuild can differ from the released base, for example under another tool version or thread count, so each release commits a digest of each level's base and metal to ``base/`` (``mcl_slice.digest.gz``, ``gongga_mcl.digest.gz``), and ``make check-base`` compares the current build with it.

``scripts/base_digest.py`` writes a level's digest from its final DEF and GDS as sorted lines:

* the design name, the DEF units, the die area and the GDS database unit,
* every component with its master, orientation and place, taps, fill and decaps included,
* for each base layer present in the GDS, its shape count over the hierarchy and a SHA-256 checksum (``layer`` lines),
* the same for each metal and via layer from M1 to M9 and V1 to V9, with every datatype that the GDS holds on it (``metal`` lines).

The flow's final DEF holds the taps and the fill, so both are taken from it.
The script fails when the DEF has no tap or no fill cell, when a COMPONENTS statement does not parse or a cell is unplaced, and when the GDS's top cell does not place as many cells of the DEF's masters as the DEF lists.
Placement status and source are left out, since neither reaches a mask.

The base layers are taken by name from the platform's layer properties (``KLayout/asap7.lyp`` under ``$FLOW_HOME/platforms/asap7``), read at run time: well, P_SUB, fin, Active, Gate, Dummy, GCut, Nselect, Pselect, SLVT, LVT, SRAMVT, SDT, LIG, LISD and V0.
We count V0 in the base because it joins the local interconnect to M1 inside the cells, the router never draws it, and a metal-only change works from M1 up.
The metal and via layers are taken by name in the same way.
The kit's technology LEF has a Pad layer above V9, but its layer map gives it no GDS number, so a shape on it would be listed with the other layers.
The cell boundary, the die area and the region layer that the DEF reader adds to the top (31/0, not in the layer map) are left out, and both make targets print them with their shape counts.

A layer's checksum is built per cell, bottom up, and the die is never flattened.
A cell's sum covers its own shapes on the layer in sorted order, then its instances of cells that have shapes on the layer, each given as that cell's sum and the instance's transform, also sorted.
Instances with nothing on the layer are left out, so that vias and cells of metal alone added by a change leave a base layer's sum as it was.
The top's GDS is read once, and the slice's cell is summed once for its eight instances.

The digests are compressed with gzip, without a name or time in the header as ``gzip -n`` writes them, because the top's listing is 7.5 MB of text against 0.85 MB compressed.
The check compares the contents, never the bytes, so another zlib cannot make a difference.

``make check-base`` writes the current build's digests to ``build/checks/base`` and fails on any difference, naming the cells moved, added, removed, given another master or turned (the first 20 of each kind, with the count) and every base or metal layer whose sum differs, each under its kind.
A match prints the counts of cells, base layers and metal layers matched.
A missing digest or build output fails, so the check fails until the release's digests are committed.
``make base-digest`` writes them from the current build (``BASE_DIR`` names another folder, ``BASE_BUILD`` another build).
``make check-base-bad`` moves one logic cell of the slice a site east in copies of its DEF and GDS and one M7 signal wire of the top 0.08 um across in a copy of its GDS, and requires the check to name the cell, the layers that the cell changes, and M7 as the top's only change.

.. list-table:: Run base-digest-1, a build of release 1.1's commit without spare cells whose top was synthesized without the slice's timing views, one thread
   :header-rows: 1

   * - Level
     - Cells
     - Taps
     - Fill and decaps
     - Base layers
     - Text
     - Compressed
     - DEF read
     - GDS summed
   * - ``mcl_slice``
     - 79,794
     - 5,473
     - 52,937
     - 15
     - 4.59 MB
     - 0.55 MB
     - 0.4 s
     - 2.4 s
   * - ``gongga_mcl``
     - 125,669
     - 8,446
     - 91,878
     - 15
     - 7.42 MB
     - 0.82 MB
     - 0.6 s
     - 5.0 s

``make base-digest`` took 9.8 s for both levels and ``make check-base`` 12.1 s, in 0.54 GB.
Checked against digests of the same build written to ``build/``, ``make check-base`` passed, and against ``base/`` it failed on the missing digests.
No digest of this build is committed, since the release's own build will give them.
Release 1.2's digests were written from run spare-4 (80,129 cells in the slice and 127,171 in the top), run make-signoff-6 rebuilt them exactly from a clean clone of commit 39ea0a9, and they are the digests of ``base/`` at commit 75a880c.
The committed digests are now revision D's, written by ``make base-digest`` from the build of run rev-d-1 with seven cells on the south capture branch (80,079 cells in the slice and 131,511 in the top).
Run make-signoff-7's rebuild of commit c4efc21 matched them in every cell, base layer and metal layer (``make check-base`` on that build).
The SRAMs have no layout in the kit, so their base is covered by their DEF lines alone.

The metal lines were added in run base-digest-2, from the build of run make-signoff-6, and the cell and base-layer lines came out exactly as committed before.

.. list-table:: Run base-digest-2, the build of run make-signoff-6 (commit 39ea0a9) and a second build of the same commit, one thread
   :header-rows: 1

   * - Level
     - Base layers
     - Metal and via layers
     - Compressed
     - GDS summed
     - Second build
   * - ``mcl_slice``
     - 15
     - 17
     - 0.55 MB
     - 7.5 s
     - every cell and layer equal
   * - ``gongga_mcl``
     - 15
     - 33
     - 0.85 MB
     - 14.7 s
     - every cell and layer equal

``make base-digest`` took 26 s for both levels and ``make check-base`` 31 s, in 0.82 GB.
The top's digest alone took 19 s, against 9.4 s and 0.55 GB with the base layers alone.
The second build repeated the routing exactly, in every metal and via layer of both levels.

Mask changes
~~~~~~~~~~~~

``scripts/mask_changes.py`` compares two GDS files of a level, release 1.2's and a revision's, on every layer and datatype present in either, using the digest's checksums.
It lists each layer as unchanged or changed with its shape counts before and after, and the shapes removed and added, which it finds by following changed placements down to the cells that differ.
It fails when a held layer changes.
``make check-masks`` writes the tables to ``build/checks/masks``.
Its make file is included at commit 75a880c, where revision C builds, and left out from revision D on.

.. list-table:: Comparisons of ``make check-masks``
   :header-rows: 1

   * - Table
     - Release 1.2
     - Revision
     - Held layers
   * - ``gongga_mcl``
     - ``build/gongga_mcl/6_final.gds`` (``MASK_BASE``)
     - ``build/rev_c/6_final.gds`` (``MASK_NEW``)
     - V6, M7, V7, M8, V8, M9 and every base layer
   * - ``mcl_slice``
     - ``build/mcl_slice/6_final.gds`` (``MASK_SLICE_BASE``)
     - ``build/mcl_slice/views/mcl_slice.gds`` (``MASK_SLICE_NEW``)
     - all
   * - ``mcl_slice_in_top``
     - ``build/mcl_slice/6_final.gds``
     - the ``mcl_slice`` cell of ``MASK_NEW``
     - all

The third table is needed because the top's own listing allows M1 to M6, and would pass a change inside the slice on those layers.
In run base-digest-2 the two builds of commit 39ea0a9 gave no changed layer in any of the three tables (51, 34 and 51 layers, 90 s).
``make check-masks-bad`` moves one M3 and one M7 signal wire of the top cell, and one M3 wire inside the slice cell, in copies of the release top: the M3 copy passes with M3 listed (1 removed, 1 added), the M7 copy fails on M7, and the slice copy passes at the top (8 removed, 8 added) and fails in ``mcl_slice_in_top``.

Spare cells and revision cells
------------------------------

A functional fix after tape-out must be made in metal alone, so it can only rewire cells that already stand in the rows.
Such a fix cannot resize a cell or change its threshold, so the spare groups hold strong buffers and hold-delay cells as well as logic, and a few scan flops for a fix that needs state.
Both levels get spare groups from the revision B base on, and the spine's register file takes the revision byte of the block ID from tie cells that a metal change can swap.

Spare groups
~~~~~~~~~~~~

Each group holds the kinds that the placed netlist of its level uses most (counted on the placed DEFs of the release layout: INV, OAI22, BUF, NOR2, HB1, NAND2, OAI21 and AOI21 lead in the slice, and BUF, INV, OAI22, OAI221, HB1, OAI21, NAND2 and NOR2 in the spine), plus an XOR2, a BUFx8 for a long wire and two HB cells of different delay for a hold fix.
Every cell is LVT or RVT, never SLVT.
The logic inputs of a group are tied to the group's own TIEHI or TIELO, and their outputs stay open.

.. list-table:: Contents of a spare group
   :header-rows: 1

   * - Kind
     - Master
     - Slice group
     - Spine group
     - Inputs on
   * - ``inv``
     - ``INVx2_ASAP7_75t_R``
     - 2
     - 2
     - TIELO
   * - ``oai22``
     - ``OAI22xp5_ASAP7_75t_R``
     - 1
     - 2
     - TIELO
   * - ``nand2``
     - ``NAND2xp5_ASAP7_75t_R``
     - 2
     - 2
     - TIEHI
   * - ``nor2``
     - ``NOR2xp33_ASAP7_75t_R``
     - 2
     - 2
     - TIELO
   * - ``oai21``, ``aoi21``
     - ``OAI21xp5``, ``AOI21xp5`` (RVT)
     - 1 each
     -
     - TIELO
   * - ``oai221``
     - ``OAI221xp5_ASAP7_75t_R``
     -
     - 1
     - TIELO
   * - ``aoi22``
     - ``AOI22xp5_ASAP7_75t_R``
     - 1
     - 1
     - TIELO
   * - ``xor2``
     - ``XOR2xp5_ASAP7_75t_R``
     - 1
     - 1
     - TIELO
   * - ``buf``
     - ``BUFx8_ASAP7_75t_R``
     - 1
     - 1
     - TIEHI
   * - ``hb1``, ``hb3``
     - ``HB1xp67``, ``HB3xp67`` (RVT)
     - 1 each
     - 1 each
     - TIEHI
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - 2
     - 2
     - D on TIELO
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1``, ``TIELOx1`` (RVT)
     - 1 each
     - 1 each
     -
   * - Cells
     -
     - 18
     - 18
     -

Every cell is named ``spare_<group>_<kind>_<n>`` (``spare_07_nand2_1``), and its tie nets ``spare_<group>_tie_high`` and ``spare_<group>_tie_low``.
The groups come to about 2% of each level's synthesized cells, counted as sign-off's size check counts them, and for the top with its port buffers.

.. list-table:: Spare cells against the synthesized cells
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Cells counted, run spare-1
     - Share
     - Cells counted, run spare-2
     - Share
   * - Slice
     - 16 of 18 cells (12 of 23 in runs spare-1 and spare-2)
     - 288 (276)
     - 13,905
     - 1.98%
     - 13,935
     - 1.98%
   * - Top
     - 20 of 18 cells, and the register port's pair of flops with its TIELO
     - 363
     - 16,529 and 1,896 port buffers
     - 1.97%
     - 17,013 and 1,896 port buffers
     - 1.92%

From commit af05815 the slice has sixteen groups of 18 cells, 288 spare cells and 32 spare flops, 2.07% of the 13,935 cells of run spare-2, because twelve groups left the far ends of the record banks' channels over 50 um from a group (section Reach).

``flow/common/spares.tcl`` inserts the groups right after the first global placement, and each level's ``setup.tcl`` sets their kinds and where they go (``spare_groups``, ``spare_kinds``).
The script chooses the centres from the cells as that placement leaves them.
Each new centre starts at the cell farthest from every centre chosen so far, and then moves, ten rounds, to the middle of the cells nearest to it, which in Manhattan distance is the middle of their extent along both diagonals.
In the slice all sixteen groups spread over all the logic, so they land in the central band, in the SRAM channels and along the inner strip.
In the top the cells are taken between the slices' inner edges alone, so no group stands in a port strip, and the channels between the slices have no rows.
The merge table, the install engine, the register port and the ingress first get groups over their own registers (3, 2, 2 and 1), and twelve more spread along the whole spine.
Two more scan flops on ``reg_clk`` stand at the centroid of the register port's front end.

The cells of a group take the free sites nearest its centre in two rows of about equal width, and are marked FIRM, which the incremental placement, the legalizer and the fillers leave in place.
Once the chains are stitched the cells and the tie nets are kept from every repair (``set_dont_touch``).
The flops are freed again for the clock tree, because the tree builder must move their clock pins onto its leaves.
They stay free from there on, because the hold repair passes over a net whose driver is kept: with the flops kept, the scan paths that they launch stayed at -3.9 ps of hold at FF on the global routes of the slice.
The spare report stops the flow if a repair has changed the master of any spare cell.
A repair also may not buffer the scan chain's nets named after a spare flop, so only the tie nets are kept.

Spare flops
~~~~~~~~~~~

The spare flops are the scan flop of the flow's swap (``SDFHx1_ASAP7_75t_R``), with D on the group's TIELO and SE on ``scan_en``.
They are inserted before the chains are stitched, so each joins the chain of the band where it stands, which is its nearest chain, and the chains keep every rule of section Scan.
In the slice their clock pin goes on the ungated ``core_clk`` net, never behind a clock gate, and the tree builder hangs them on its leaves as sinks of the insertion-delay and skew checks.
In the top the core_clk flops go onto the spine branch with the other registers, never onto the south capture branch, and the register port's pair goes onto ``reg_clk`` and its chain 15.
``build/<level>/reports/spare_cells.txt`` lists every group with its centre and cells, and every spare flop with its clock net, the clock cells up to the port and its chain and position.
It is written at placement, after the clock tree and at global route, and the flow stops there if a spare flop has no chain, hangs behind a clock gate, or, in the top, behind a cell of the south capture branch.

.. list-table:: Chains with the spare flops, run spare-2 (``make check-scan``)
   :header-rows: 1

   * - Level
     - Spare flops
     - Chains
     - Longest
     - Limit
   * - Slice
     - 24
     - 16
     - 305
     - 400
   * - Top
     - 40 on ``core_clk``, 2 on ``reg_clk``
     - 15 on ``core_clk``, chain 15 on ``reg_clk``
     - 294 and 75
     - 400

Revision cells
~~~~~~~~~~~~~~

The register file reads the low byte of its ID from eight pairs of ``TIEHIx1_ASAP7_75t_L`` and ``TIELOx1_ASAP7_75t_L`` (``u_reg_file.u_revision.g_bit[i].u_tie_high`` and ``u_tie_low``), one of which drives the bit while the other stays open.
The top's placement finds the sixteen cells by master and by the name pattern ``*u_revision*``, stops unless all sixteen are there, and places each pair side by side on the free sites nearest the centroid of the register file's cells, fixed and kept.
The scan stitching removes tie cells that drive nothing, and now passes over kept cells, so the open cell of each pair stays.
In run spare-2 the pairs stand in five rows around (195.4, 53.6) um, each TIEHI abutting its TIELO, so a change of M1 or M2 alone moves a bit's net from one output to the other.

``doc/images/mcl_slice.png`` (``make image-slice``) frames each of the slice's groups on M7, and ``doc/images/gongga_mcl.png`` (``make image-top``) rings the spine's groups, both drawn from the routed layouts of run spare-4 (commit 775b40c).

Reach
~~~~~

The tables below come from ``scripts/spare_distances.py`` (``make check-spares``) on the placed DEFs of run spare-3, the build of commit 8e6a6db with sixteen groups in the slice.
The units are the instance-name prefixes, so they count the registers and the few named cells, and the centre is their mean.
The slice's SRAM pin channels are found from the SRAMs by master, as the gaps between facing macros, and measured over a grid of points in each channel.
In the top ``spare_20`` is the register port's pair of flops.

.. list-table:: Slice regions against their nearest spare group, run spare-3 (placed slice, Manhattan distances in um, ``make check-spares``)
   :header-rows: 1

   * - Unit
     - Named cells
     - Centre x, y (um)
     - Nearest group
     - Distance from the centre (um)
     - Farthest named cell, or point of a channel, from its nearest group (um)
   * - ``g_level[6]``
     - 200
     - 74.4, 54.6
     - ``spare_06``
     - 3.9
     - 27.5
   * - ``g_level[5]``
     - 200
     - 105.0, 56.2
     - ``spare_13``
     - 23.4
     - 23.6
   * - ``u_leaf``
     - 176
     - 75.6, 61.3
     - ``spare_06``
     - 11.8
     - 26.5
   * - ``g_level[4]``
     - 200
     - 104.9, 67.8
     - ``spare_13``
     - 17.0
     - 28.2
   * - ``u_record``
     - 598
     - 53.1, 82.4
     - ``spare_09``
     - 12.4
     - 30.0
   * - ``u_scan``
     - 30
     - 97.8, 84.4
     - ``spare_00``
     - 12.9
     - 26.3
   * - ``u_miss``
     - 974
     - 128.9, 84.5
     - ``spare_07``
     - 26.9
     - 27.8
   * - ``u_reset_sync``
     - 3
     - 79.4, 87.9
     - ``spare_09``
     - 19.3
     - 19.9
   * - ``u_input``
     - 345
     - 94.4, 95.2
     - ``spare_00``
     - 14.5
     - 23.4
   * - ``u_install``
     - 162
     - 137.1, 95.7
     - ``spare_10``
     - 20.5
     - 28.8
   * - ``u_clear``
     - 9
     - 79.0, 102.4
     - ``spare_08``
     - 14.1
     - 19.1
   * - ``u_list_control``
     - 1,281
     - 138.4, 105.4
     - ``spare_10``
     - 9.6
     - 33.1
   * - ``g_level[3]``
     - 200
     - 103.8, 110.2
     - ``spare_08``
     - 18.5
     - 28.6
   * - ``u_root``
     - 176
     - 82.7, 112.8
     - ``spare_08``
     - 6.8
     - 23.4
   * - ``g_level[2]``
     - 200
     - 99.3, 113.0
     - ``spare_08``
     - 16.7
     - 28.6
   * - ``g_level[1]``
     - 200
     - 82.8, 115.1
     - ``spare_08``
     - 8.9
     - 26.1
   * - channel u_node0 to u_node1
     - channel
     - 75.7, 138.3
     - ``spare_12``
     - 4.9
     - 25.8
   * - channel u_node2 to u_node3
     - channel
     - 119.1, 138.3
     - ``spare_11``
     - 4.5
     - 30.5
   * - channel u_node5 to u_node4
     - channel
     - 119.1, 21.6
     - ``spare_05``
     - 7.6
     - 29.6
   * - channel u_node7 to u_node6
     - channel
     - 32.3, 21.6
     - ``spare_01``
     - 5.3
     - 31.3
   * - channel u_rec0 to u_rec1
     - channel
     - 32.3, 117.3
     - ``spare_02``
     - 11.9
     - 38.2
   * - channel u_rec3 to u_rec2
     - channel
     - 75.7, 42.6
     - ``spare_06``
     - 11.6
     - 29.2

The sixteen groups leave 89.7% of the slice's 15,853 logic cells within 25 um of a group's centre in Manhattan distance and 98.7% in a straight line.
The farthest cell is 47.9 um away (35.6 um in a straight line), and the 99th percentile 34.2 um.
With twelve groups of 23 cells (run spare-2) these were 75.0% and 90.8%, the farthest 58.3 um (45.4 um in a straight line), the far cells being the input buffers along the outer edge and the die-edge ends of the record banks' 84 um channels.
The plan's reach of about 25 um therefore holds in a straight line for all but 1.3% of the cells, and not in Manhattan distance.

.. list-table:: Spine units against their nearest spare group, run spare-3 (placed top, Manhattan distances in um, ``make check-spares``)
   :header-rows: 1

   * - Unit
     - Named cells
     - Centre x, y (um)
     - Nearest group
     - Distance from the centre (um)
     - Farthest named cell, or point of a channel, from its nearest group (um)
   * - ``u_ingress``
     - 457
     - 187.6, 22.7
     - ``spare_07``
     - 4.7
     - 23.6
   * - ``u_core_reset_sync``
     - 12
     - 189.3, 33.5
     - ``spare_06``
     - 4.0
     - 15.1
   * - ``u_reg_port``
     - 174
     - 186.6, 35.5
     - ``spare_20``
     - 1.9
     - 13.8
   * - ``u_ttl_scanner``
     - 62
     - 194.3, 46.5
     - ``spare_03``
     - 14.1
     - 21.5
   * - ``u_reg_file``
     - 141
     - 187.5, 52.8
     - ``spare_03``
     - 1.1
     - 18.2
   * - ``u_install_engine``
     - 526
     - 185.4, 73.5
     - ``spare_03``
     - 21.8
     - 29.3
   * - ``u_station0``
     - 439
     - 188.4, 113.9
     - ``spare_02``
     - 17.1
     - 37.2
   * - ``u_station1``
     - 439
     - 191.2, 268.1
     - ``spare_04``
     - 14.2
     - 37.2
   * - ``u_merge_table``
     - 1,448
     - 189.1, 324.5
     - ``spare_00``
     - 15.3
     - 37.8
   * - ``u_station2``
     - 439
     - 189.5, 434.8
     - ``spare_09``
     - 20.1
     - 38.2
   * - ``u_station3``
     - 439
     - 189.3, 572.6
     - ``spare_14``
     - 18.9
     - 33.3

In the spine 85.0% of the 21,272 logic cells lie within 25 um of a group in Manhattan distance and 99.2% in a straight line, the farthest at 41.0 um (29.8 um in a straight line).

Results
~~~~~~~

Run spare-1 rebuilt both levels of the release base with the spares (commits 75a54ca and 2f94e66).
Run spare-2 rebuilt them with the revision B RTL, the spares and the revision cells (commit 8fc3ee8), and is the build behind the tables and pictures of this section.
The figures are the flow's own at 833 ps after global route, with the layout built before the spares (commit 0dd9ae3) as the reference.
The slice's setup is given with ``scan_en`` free, as its reports give it, and the top's with ``scan_en`` low.

.. list-table:: After global route at 833 ps, setup at SS, hold at FF
   :header-rows: 1

   * - Figure
     - Before the spares
     - spare-1
     - spare-2
   * - Slice setup
     - +3.6 ps
     - -4.7 ps (``scan_en`` into a clock gate's enable)
     - -1.6 ps (``scan_en`` into a clock gate's enable)
   * - Slice hold
     - +24.9 ps
     - +24.2 ps
     - +24.8 ps
   * - Slice overflow after repair, track usage
     - 3 tracks, 11.28%
     - 2 tracks, 10.91%
     - 1 track, 11.07%
   * - Slice busiest spot
     - 118%, 0.9% of the die above 100%
     - 119%, 0.9%
     - 118%, 1.0%
   * - Slice utilization, placed (``utilization.py``)
     - 53.67%
     - 53.79%
     -
   * - Slice cell area (flow)
     - 14,868 um2
     - 14,878 um2
     - 14,850 um2
   * - Top setup, ``scan_en`` low
     - -21.7 ps
     - +8.3 ps
     - +24.0 ps
   * - Top hold
     - -0.6 ps
     - +9.5 ps
     - +10.1 ps
   * - Top overflow after repair, track usage
     - 0, 9.01%
     - 0, 8.89%
     - 0, 9.31%
   * - Top busiest spot
     - 113%
     - 115%
     - 112%
   * - Top cell area (flow, 87% utilization)
     - 220,910 um2
     - 220,960 um2
     - 221,114 um2

The spares add 31.5 um2 of cells to the slice (0.12 points of its core) and about 50 um2 to the top.
The slice's only setup misses at global route are ``scan_en`` paths into the enables of clock gates, which the functional mode holds low, and the final slice of run spare-2 has +33.5 ps of setup and +15.2 ps of hold in the flow's extraction.
The spares change the incremental placement of every cell around them, so the differences between the runs mix their own cost with that of a new placement, and no rebuild without spares was made to part the two.

Sign-off's checks, run alone on run spare-2:

* Slice, 1.125 GHz configuration: structure and equivalence pass, with no entry for the spares; the spare flops compare as scan insertions with ``scan_en`` at 0.
* Slice, 1.2 GHz configuration: slack (+37.3 ps of setup at SS, +13.4 ps of hold at FF), placement, clocks, electrical, power (51.3 mW) and drop pass, with a static drop of 0.549% against the 0.792% of the release layout (run make-signoff-4) and the 0.8% share.
* Top, 1.2 GHz configuration: slack (+16.3 ps of setup, +5.3 ps of hold, against +11.4 and +8.0 ps on the release layout of run make-signoff-4), structure, placement, electrical and equivalence pass, with the open revision cells and spare outputs, and no entry for them.

The project's checks on run spare-2 pass: ``check-scan`` (both levels, 0 mismatches), ``check-clock-tree`` (43,486 sinks with the spare flops, at most 483.3 ps at SS and skew 55.8 ps at FF), ``check-utilization`` (53.04% at the floorplan, 55.39% final), ``check-floorplan``, ``check-slvt`` (5.2% and 18.4%), ``check-revision`` and ``check-spares``, and ``check-spares-bad`` fails as it must.
Sign-off's routing, DRC, LVS and the top's drop were not run on these layouts.

Notes on revision B's record and clocks
---------------------------------------

Revision B changed no constraint, yet it raised the record's excepted endpoints and moved the mean arrival of ``reg_clk``.
Both were read on the release 1.2 build of run make-signoff-6 and on a rebuild of release 1.1 whose sign-off slack at 889 ps equals run make-signoff-4's (run revision-b-notes).

Excepted endpoints
~~~~~~~~~~~~~~~~~~

Sign-off's figure sums, over every exception of both modes, the endpoints that the exception covers.
Most bounds on a reset or a crossing (``set_max_delay``) have a ``set_false_path -hold`` with the same ends beside them, so an endpoint under both counts twice.
Every new endpoint of revision B is in the shift mode and behind ``core_rst_n``, which with ``test_mode`` free passes the reset synchronizer's bypass.

.. list-table:: Endpoints under the shift mode's ``core_rst_n`` bound and hold false path, each counted once (run revision-b-notes)
   :header-rows: 1

   * - Level
     - Lines of the shift constraints
     - Release 1.1
     - Release 1.2
     - New endpoints
   * - ``gongga_mcl``
     - 116 and 118
     - 398
     - 473
     - the D pins of ``u_reg_file.full_replies[31:0]``, ``full_cycles[31:0]``, ``merge_peak[5:0]``, ``full_reply[3:0]`` and ``full_cycle``
   * - ``mcl_slice``
     - 70 and 72
     - 479
     - 480
     - the enable of ``clone_12_u_list_control_u_slots_u_map_gate_u_icg``

Every other exception covers the same endpoints in both releases, and the totals come to the recorded 1,195 and 1,345 at the top and 964 and 966 in the slice.
The top's 150 are therefore the 75 counter registers of revision B, each counted twice, and no spare flop, revision cell or flop of the register port's spare pair is among them.
The slice's two are one clock gate enable counted twice.
The tree builder copies the list control's map gate into the clusters of its 256 registers, 11 copies in release 1.1 and 12 in release 1.2, and the synchronized reset reaches every copy's enable.
That count follows the placement, so a new placement of the slice can move the figure with no change of design or constraints, while a metal-only change keeps it.

Register port clock
~~~~~~~~~~~~~~~~~~~

The mean arrival of ``reg_clk`` at the register port's flops went from 62.9 to 104.6 ps at SS and from 37.1 to 61.4 ps at FF, because the tree builder built a deeper tree for flops that stand in the same patch of about 18 x 5 um.

.. list-table:: The ``reg_clk`` tree, flow's extraction, SS with the late derate (run revision-b-notes)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Sinks
     - 79 (14 ungated, 32 behind the read data gate, 33 behind the hold gate)
     - 81 (the spare pair among 16 ungated)
   * - Clock buffers
     - 2
     - 9
   * - Cells from the pin to a flop
     - 2
     - 4 (ungated and read data), 5 (hold)
   * - Hold gate
     - ``ICGx8DC`` driving its 33 flops
     - ``ICGx5p33DC`` driving a ``BUFx12f``, which drives them
   * - Routed clock wire
     - 120 um
     - 133 um
   * - Latest arrival at the flops
     - 67.6 to 72.2 ps
     - 111.8 to 114.0 ps
   * - Mean arrival at SS and FF (hand-off constraints)
     - 62.9 and 37.1 ps
     - 104.6 and 61.4 ps

Each added stage costs 15 to 32 ps at SS, and wire adds little.
We repeated the top's clock stage up to the tree builder on release 1.2's placed database with some sinks changed.
Without the spare pair the tree still has a buffer behind the hold gate and four levels, and moving the gates, the ungated flops or the read data flops to their release 1.1 places leaves it four or five levels deep.
With the 33 hold flops alone at their release 1.1 places it has two levels and no buffer behind the gate, as in release 1.1.
The hold flops' placement sets the tree, and the spare pair's two sinks do not.
In release 1.2 every hold flop stands off its release 1.1 place (2.3 um on average, 5.1 um at most), among the fixed cells of the spare groups ``spare_05``, ``spare_06`` and ``spare_20``, which most likely pushed them.
The top was not placed again without those groups, so that last step is not shown.

The tree stays balanced (the flops' latest arrivals lie within 2.2 ps), so the register port's own paths see no change.
Its budgets count from the mean, so the chip sees them 41.7 ps later at SS against the ``reg_clk`` pin, which budgets of 1,800 ps in a period of 4.0 ns absorb, and the crossings into ``core_clk`` are bounded without clock latency and do not move.
It is part of the base, so every metal-only revision keeps it.

Revision D layout
-----------------

Revision D's RTL adds one bit to the slice's miss credit count (four credits instead of two) and, in the spine, four places per slice in each pair station, ``freeze``, the ingress's register of the taken request word and two flip-flops of the register port.
Both levels were therefore laid out again by release 1.2's flow, with the floorplan, pins, spare groups and revision cells placed as before (run rev-d-1).

Synthesis of the spine alone gives 20,247 cells with 5,144 registers, against 16,991 and 4,445 at commit 75a880c.
The station places account for 672 of the 699 new registers, 84 in the buffer of each of the eight slices.
The slice synthesizes to 13,961 cells with 4,849 registers.

The first layout met the flow's setup at 833 ps at both levels but missed hold at SS in flat timing by 2.2 ps, from ``cp_ins_data[142]`` into ``u_ingress.fence_hold`` through the FENCE decode, three SLVT cells with no hold cell.
The top alone gave that path +23.5 ps, because its budgets count from the mean arrival of the spine's registers, while flat timing takes the mean over the registers of both levels, which lies about 26 ps earlier at SS.
The ECO stage (``flow/gongga_mcl/hold_trade.tcl``) now gives every south capture of the install port with less than 31 ps of hold at SS in the top's own timing one hold cell at its pin, the smallest that reaches 31 ps while keeping the setup target.
It placed one cell:

::

   eco: u_ingress.fence_hold$_SDFF_PP0_/D hold 23.5 to 49.3 ps at SS, setup 40.9 ps at SS, HB1xp67_ASAP7_75t_R
   eco: 1 hold cells put in at south captures under 31.0 ps of hold at SS

The top's sign-off then found the install entries 50.2 ps before the mean of the port registers at SS, over its window of 44.45 ps at 889 ps, because the station registers on the spine branch moved the mean later (section South capture branch).
With a seventh cell on the south capture branch the entries land about 13 ps later at SS, sign-off's clock check passes in both grades, and the pass above places no cell, since ``fence_hold`` then has more than 31 ps of hold at SS.
The table gives the first layout's figures, and run rev-d-1 those of both.

.. list-table:: Revision D's first layout (run rev-d-1, flow and own checks) against release 1.2 (run make-signoff-6)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Revision D
   * - Flat setup at SS, 833 / 889 ps
     - +18.2 / +74.2 ps
     - +12.6 / +68.6 ps
   * - Flat hold at SS / FF
     - +7.0 / +8.2 ps
     - +6.5 / +8.6 ps
   * - Insertion delay at SS / FF
     - 475.4 / 300.2 ps
     - 491.7 / 309.4 ps
   * - Skew at SS / FF
     - 54.0 / 27.6 ps
     - 62.2 / 47.6 ps
   * - Longest scan chain, slice / top
     - 305 / 294
     - 305 / 340
   * - Logic cells within 25 um of a spare group in a straight line, slice / spine
     - 98.5% / 89.4%
     - 97.0% / 91.8%

The station registers account for the spine's later arrival and the larger skew, both within their limits of 595 ps and 100 ps.
The spine's sixteenth chain is the ``reg_clk`` chain, with the register port's 74 flops and its spare pair.
The slice's utilization stays 53.04% at the floorplan and is 55.53% in the final layout.
The timing figures rest on the SRAMs' typical-only views and are estimates.

Run make-signoff-7 rebuilt both levels from a clean clone of commit 49fec18, and its top build printed the same ECO lines and the same outer-port report as run rev-d-1.
Both slice configurations ended SIGNOFF PASS with 27 checks, with +70.2 ps of setup at SS at 889 ps and +14.2 ps at 833 ps, +13.7 ps of hold at FF, and a static drop on VDD of 0.671% and 0.715% against shares of 1.0% and 0.8%.
At 833 ps the slice's setup fell from +39.8 ps in release 1.2, on the read of a level 2 node SRAM (``u_node2.u_ram/rd_out[9]``) into its node word.
The top with seven cells on the south capture branch (commit c4efc21) ended SIGNOFF PASS on 28 checks at 889 ps and at 833 ps, with +74.4 and +18.4 ps of setup, +5.1 ps of hold and a static drop on VDD of 1.85% and 1.93% against 2.0% and 2.2%, and every own check passed (Gongga-MCL integration notes, section Sign-off).

Metal-only ECO
--------------

Revision C was built this way on release 1.2 at commit 75a880c and was not signed off. Revision D carries its change in the RTL, and the method below stays for later metal-only fixes.

Revision C was made on release 1.2's top as a fix after tape-out would be: every base layer, cell place and pin stays, the slice does not change at all, and the function, the revision byte and the timing repair come from the spare cells and from metal alone.
At commit 75a880c ``make rev-c`` builds it in ``build/rev_c`` and takes the steps below in order.

Stage
~~~~~

* Release 1.2's slice and top are rebuilt from the checkout, and the stage stops unless ``make check-base`` finds both equal to the committed digests in every cell, base layer and metal layer (``build/rev_c/base_check.txt``).
* The patched RTL (``eco/rev_c/rtl.patch`` on a copy) is synthesized as the base top is.
* ``scripts/eco/cones.py`` compares the two syntheses and lists the register inputs whose logic differs.
  Registers keep their names, gate and net names do not, so each cone is simulated from the same register, port and tie values, 16,384 random vectors in ten bands of one-probability from 1/128 to 127/128 so that long carries and wide compares are reached.
  The list must equal ``eco/rev_c/endpoints.txt``: the next states of ``FULL_REPLIES`` and ``FULL_CYCLES`` (64), ``MERGE_PEAK`` bits 0 to 3, ``read_hold[0]`` and ``read_hold[1]`` of the register port, and the new ``freeze``.
  ``MERGE_PEAK`` bits 4 and 5 do not differ, because the live count has no bits 4 and 5.
  The random simulation finds differences, it proves nothing, and sign-off's equivalence check proves the patched layout against the patched RTL's synthesis.
* ``eco/rev_c/freeze.tcl`` makes the change on release 1.2's routed top (``flow/gongga_mcl/rev_c_patch.tcl``, with the spare procs of ``flow/common/metal_eco.tcl``).
  It finds every net from registers that keep their names, checks each cell on the way by its master, and stops on any other layout.
  It takes the nearest free spare of each kind and moves pins between nets, and it adds, removes, moves, resizes and re-thresholds no cell.
* The same comparison then runs between release 1.2's layout netlist and the patched one, with the two spare flops taken as ``freeze``, and must find the same list and nothing else.
* Every net whose pins changed loses its wires.
  The stage stops if one of them has wires on M7, M8 or M9, and lists those on M5 and M6.
* The touched nets are routed in a scratch session (``flow/gongga_mcl/rev_c_route.tcl``) and their wires spliced into the patched DEF (``scripts/eco/splice_nets.py``), and a last session writes the database, DEF, netlist and the flow's parasitics (``flow/gongga_mcl/rev_c_final.tcl``).

The router's incremental mode moves neighbouring wires and clock trunks, and a routed database cannot lower its top layer, so the scratch session reads the patched DEF alone, turns every other net into special wiring shape for shape, and routes only the touched nets, on M2 to M4.
Nothing else can move in that session, and the splice takes back only the touched nets' wires, after checking that each has the same pins in both files.

Change
~~~~~~

.. list-table:: The change on release 1.2's netlist
   :header-rows: 1

   * - Function
     - Made from
   * - ``freeze`` register
     - ``spare_05_flop_2``, the spine branch's spare flop nearest ``scan_enable``, on chain 11 as before
   * - Copy of ``freeze`` by the FULL reply adders, 80 um up the spine
     - ``spare_02_flop_2``, with the same next state, on its chain as before
   * - Next state: reset ? 0 : (``CONTROL`` write ? ``wdata[1]`` : freeze)
     - OAI221 with the core reset, active low, as its C input, two inverters for the write decode and ``wdata[1]``, an inverter for the result and a BUFx8 up to the copy
   * - FULL reply flags 0 to 2 and the full-cycle flag
     - on each inverted flag into the adders, counted_n = ~(flag & freeze_n): an inverter and a NAND2
   * - FULL reply flag 3
     - its net comes down the spine on M5 to M7 and keeps its pins. It makes ~(s ^ flag) in an OAI21 from (s | flag) and nand(s, flag), with s the sum of flags 0 to 2, which the gates above hold at 0. The OAI21's nand input is forced to 0 while frozen (a NAND2 and an inverter), and the carry nand(s, flag) is 1 then already
   * - ``MERGE_PEAK`` load
     - the compare's inputs from the live count arrive late. The live count has no bit 4, so the compare is false whenever peak bit 4 is set, and freeze clears the inverted bit 4 that goes into the compare's second term (a NAND2 and an inverter, on the peak's early side)
   * - ``CONTROL`` read of bit 1
     - a NOR2 makes the CONTROL decode from the terms of bit 0's read, and a NAND2, an inverter and a NAND2 join decode & freeze to the second term of ``read_hold[1]``'s OR5, the earliest of its terms on M1 to M3
   * - ``ID`` revision bit 0
     - its loads move from the TIELO of the pair to the TIEHI beside it
   * - Drive of freeze_n
     - one BUFx8 beside each flop

``eco/rev_c/tables`` holds the stage's tables (``make rev-c-tables``): every pin that changed net with its old and new net, the spares taken with group, kind, instance, function and distance, the spares left in each group, and the nets routed again with the layers of their wires in release 1.2.
The change takes 26 spare cells from groups 02, 04, 05 and 06 (10, 7, 7 and 2), moves 82 pins and routes 47 nets again, 24 of them new, with 646 um of new wire on M2 to M4 and the router's pin access on M1 (run rev-c-eco-1).

Where a gate of some kind runs short in a group, an inverter is made from a NAND2 or NOR2 with both inputs on one net, a NAND2 from an OAI22 with each pair of inputs on one net, and a NOR2 from an AOI22 so tied.
Those forms are slower, so they count 10 um farther than a cell of the kind when the nearest spare is chosen.
The group by the adders holds two inverters and two NAND2 of its own, which go to the latest flags: every inverter is taken before any NAND2, flag 1 first.

Masks
~~~~~

The mask listing (``make check-masks``, Base digest, section Mask changes) compares release 1.2's top GDS with revision C's layer by layer.
Revision C changes M1 to M4 and V1 to V3 only (run rev-c-eco-1).
V4 to V8, M5 to M9, every base layer and every layer of the slice, inside the top too, are release 1.2's, so every mask from V4 up is reused.
The first patch held none of this: it moved loads off flag 3's net, the core reset's net and an ID read net, all with wires up to M7, and the mask listing found M7 and V6 changed.
The patch was rewritten so that no net with wires on M5 or above changes its pins, and the stage now stops when a net with wires on M7 to M9 would.

Timing
~~~~~~

Each round was judged with sign-off's slack run alone in both grades, on sign-off's own parasitics, and with the flow's extraction at 833 ps (run rev-c-eco-1).
The counters' paths now start at a freeze flop and run through the flags' adders and the 32-bit increment, so the freeze flops stand where those paths begin: the copy by the adders drives the flag gates, and the register by the register file drives the full-cycle gate, the peak's gate and the read.
No hold buffer was needed: the change adds no short path, and the least hold at FF stayed within 1 ps of release 1.2's.

Gongga-MCL specification
========================

Gongga-MCL is the overlay map-cache lookup engine of the fabric border switch.
It serves eight packet pipes with one lookup per pipe per cycle at 1.125 GHz in ASAP7.
Each pipe owns a lookup slice, a hardened partition placed eight times in four mirrored pairs along a central spine.
Every slice holds a full copy of the map cache in 13 SRAMs, so lookups never leave their slice.
Only misses, installs and control travel on the spine.

What the ports and registers do is given in the interface document (Gongga-MCL interface).
This document describes how the design does it: the levels, the slice and its pipeline, the spine units, the clocks and the floorplan.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Routing layers
   * - Partition
     - ``mcl_slice``
     - ``u_slice0`` to ``u_slice7``
     - M1 to M6, supply pins on M6
   * - Top
     - ``gongga_mcl``, spine logic flat and slices as blocks
     - 1
     - M1 to M7, M8 and M9 for power

Slices 0, 2, 4 and 6 are the west instances (orientation R0) and 1, 3, 5 and 7 the east ones (MY).
Pair p holds slices 2p and 2p+1, and pair 0 sits at the south end.
Sizes shared by both levels are in the package ``mcl_pkg``, which the slice reads, so every placement of the slice is the same netlist.
The number of merge entries, ``MERGE_ENTRIES``, sets the spine's size and the number of outstanding resolutions.
A first synthesis of the spine gave 15,582 cells at 14 entries, 16,209 at 15 and 16,628 at 16, so the design uses 15, the count nearest the estimate of 16,000.
``MERGE_ENTRIES`` does not size the slice.
Its first synthesis gave 13,983 cells with every unit and memory at full size, so the slice's planned size is 14,000 cells, which replaces the requirements' estimate of 22,000; the slice's cell limit of 28,000 is twice that.
Neither level is padded or cut to meet an estimate.

RTL freeze
----------

The RTL was frozen as of commit ef9f912 for releases 1.0 and 1.1.
The floorplan at 53% slice utilization fixes the die outline with it.

.. list-table:: Die outline
   :header-rows: 1

   * - Item
     - Value
   * - Width
     - 379.89 um
   * - Height
     - 669.33 um
   * - Area
     - 254,272 um2 (0.254 mm2)
   * - Aspect ratio
     - 1.76 : 1
   * - Slice
     - 169.94 x 159.84 um, 53.00% utilization at the floorplan

Any later change to the RTL needs a reason from a report, a review or a failing test, and is recorded with that reason in the change's commit and in this document.
Both outlines stand as goals of the sign-off (``die_area_um2``: 27,100 to 27,200 um2 for the slice, 254,200 to 254,300 um2 for the die).
The port strips, a later change of the floorplan, move each slice 1.296 um in from the die edge and narrow the spine by the same amount on each side, inside this outline.

Revision B base
~~~~~~~~~~~~~~~

Release 1.2 reopens the RTL for the base of revision B with three changes (commits f714d63 and 12eb466).

* The register file counts FULL replies, cycles with no merge entry free, and the peak of entries live or draining (``FULL_REPLIES``, ``FULL_CYCLES`` and ``MERGE_PEAK``).
  ``MERGE_STATUS`` shows only the live count as it stands, so a host cannot tell from it how often the table ran out.
  With the counters, a derivative's ``MERGE_ENTRIES`` can be chosen from field data.
* ``ID`` bits 7:0 are read from pairs of tie cells, so that a metal-only revision can mark itself by a change of M1 or M2 alone.
  This revision reads 0x02.
* A read of the slice's list tables past their last row (id 15 with 15 entries) is defined as zero.
  It was unknown in the RTL, and the slice's equivalence proof had to take that unknown as free to be any value.
  The proof now holds with every unknown of the RTL taken strictly.

No latency changes (hit 20, install 5, merge 6 cycles).
The spine grows by 462 cells in synthesis (16,500 to 16,962 in the cell mix of ``make synth-top`` without the slice's views, against 16,483 in run make-signoff-4 with them).
The slice grows by 30 cells (13,892 to 13,922, with the same 4,848 registers), and its placement at 833 ps (``make place-slice``) still meets setup at the slow corner.
The die outline above is unchanged. The layout was rebuilt with these changes and the spare cells (run spare-3, commit 8e6a6db), and its whole sign-off in both grades is still to run.

Revision C
~~~~~~~~~~

Revision C is the first fix on the revision B base.
The control plane sizes a derivative from the ratio ``FULL_REPLIES`` / ``FULL_CYCLES`` and from ``MERGE_PEAK``, and it reads them one register access at a time.
On a busy switch the table fills and drains between those accesses, so the three values come from different instants and their ratio means little.
Revision C adds ``CONTROL.freeze``, which stops all three counters at one core clock edge, so that the host reads one snapshot and then clears the counters and the bit to start the next stretch (Gongga-MCL interface, section Freeze).
``ID`` reads 0x4D434C03.
No latency changes (hit 20, install 5, merge 6 cycles), and the slice does not change at all.

In the register file the bit gates the counters' registered event flags (the four FULL flags and the flag for a full table) and the load of ``MERGE_PEAK``.
The FULL flags and the peak's compare reach the counters in the same cycle, so one gate edge stops and starts all three together.
A counter written while frozen takes the gated increment, which is zero, and ``MERGE_PEAK`` still loads the live count.
The bit sits in the register file beside ``scan`` and is reset by the core reset only.

Revision C was built as a metal-only ECO on release 1.2, from its spare cells and in the metal layers alone, with its RTL and testbench changes as patches in ``eco/rev_c`` and sign-off configurations of its own (``gongga_mcl_rev_c`` and ``gongga_mcl_rev_c_1200``).
It builds at commit 75a880c and was not signed off (Gongga-MCL slice physical design, section Metal-only ECO).
Revision D carries its RTL in ``rtl/``.

Revision D
~~~~~~~~~~

Revision D (release 1.4) lays both levels out again with revision C's ``CONTROL.freeze`` in the RTL and three faults at the ports mended.
``ID`` reads 0x4D434C04.
No latency changes (hit 20, install 5, merge 6 cycles), and the die, the slice's outline and every pin stay where release 1.2 put them.

* A slice alone could send only two misses every four cycles, because its two credits did not cover the four-cycle credit loop (section Miss channel).
  A burst of misses from one slice then came back late by two edges for every second pair of misses, and its pending queue filled, so packets that should have been parked were answered unparked.
  The slice now holds four credits and the pair station four places per slice.
* A request word counted as taken, and its entry could be freed or its notice forgotten by the scanner, when it moved into the two slots at the ``cp_req_*`` port, not when the control plane took it.
  With ``cp_req_ready`` low, a merge id could then be queued twice, more than ``MERGE_ENTRIES`` + 1 words could wait, and the scan issued slots while a notice waited.
  The ingress now registers the port transfer with the word's kind and merge id, and the table, the queue's count and the scanner act on that one cycle later.
* The register port decided on the core reset, whose assertion is asynchronous, in more than one flip-flop: ``request_done`` and ``ack_toggle`` on ``core_clk``, and the host's own flop and ``shown`` through a combinational ``rp_ack``.
  A reset beginning at the one edge could split them, and the port then hung or answered an access with the data of the one before.
  The port's core side now decides on one synchronized view of the core reset (``core_run``), and ``rp_ack`` leaves a ``reg_clk`` register that ``shown`` follows (section Clocks and resets).

The spine grows by the station places (672 registers in the eight slices' buffers) and the port's few registers, and the slice by one credit bit.

Slice
-----

Ports
~~~~~

The lookup and scan ports face the slice's pipe on the outer edge.
Everything from the spine enters on the inner edge, with the clock pin at its middle.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - Clock and raw core reset, synchronized inside the slice
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, out
     - 1, 1, 16, 16
     - Test
   * - ``slice_id``
     - in
     - 3
     - Strap, tied at the top. Slice 0 answers scan slots.
   * - ``lkp_req_*``, ``lkp_rsp_*``
     -
     -
     - Lookup port, as ``lkp{p}_*`` at the top
   * - ``ins_valid``, ``ins_word``
     - in
     - 1, 144
     - Install bus
   * - ``ins_tick``
     - in
     - 1
     - Time advance strobe
   * - ``mreq_valid``, ``mreq_kind``, ``mreq_net``, ``mreq_addr``
     - out
     - 1, 2, 8, 32
     - Miss channel
   * - ``mreq_credit``
     - in
     - 1
     - Returns one miss channel credit
   * - ``mrsp_valid``, ``mrsp_status``, ``mrsp_id``
     - in
     - 1, 2, 5
     - Merge reply
   * - ``mrel_valid``, ``mrel_id``, ``mrel_net``, ``mrel_prefix``
     - in
     - 1, 5, 8, 24
     - Release
   * - ``mdone_valid``, ``mdone_id``
     - out
     - 1, 5
     - Drained report

Every output of the slice comes from a register, and every input is registered before it reaches any logic other than the input register's own enable.

Install bus
~~~~~~~~~~~

The install bus carries the 144-bit word format of the install stream.
The slice takes two opcodes from it:

* WRITE (1) writes the selected memory, at the edge after the slice registers the word.
* SCAN (9) reads the selected record bank at that edge. Slice 0 compares the record's stamp with its time stamp and answers on its miss channel. The other slices discard the word read.

Both hold the pipeline at that edge.
``ins_tick`` advances the slice's time stamp by one.
Every slice sees the bus and the strobe at the same edge, because the spine gives every slice the same number of stations.

Miss channel
~~~~~~~~~~~~

The slice sends one word per cycle at most, and only while it holds a credit.
It starts with ``MISS_CREDITS`` (4) after reset, spends one per word and gets one back with each ``mreq_credit`` pulse.
The pair station buffers four words per slice, one for each credit, so no word waits on a combinational grant across the partition edge.
A word sent at edge T is in the station's buffer after T+1 and granted in that cycle, the credit pulse is registered at T+2 and the slice registers it at T+3, so it can send on that credit at T+4.
Four credits cover this loop, so a slice whose pair partner is idle sends a miss in every cycle, and its merge latency stays 6 through any burst that no scan result enters.
When both slices of a pair miss in every cycle, each gets every other grant, the later of two misses of one edge takes 7, and a slice's waiting misses grow by one every two cycles.

.. list-table::
   :header-rows: 1

   * - ``mreq_kind``
     - Word
     - ``mreq_net``
     - ``mreq_addr``
   * - 0 miss
     - A lookup that missed
     - Network
     - Full address
   * - 1 expired
     - Scan result, record valid and expired
     - Zero
     - Bits 25:16 record index, bits 15:0 stamp
   * - 2 live
     - Scan result, record invalid or in force
     - Zero
     - As for kind 1

A scan result has priority over waiting misses.

Merge reply, release and drained report
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``mrsp_*`` answers the slice's misses in order, with status 0 NEW, 1 MERGED or 2 FULL.
Scan results get no reply.
``mrel_*`` is the same for both slices of a pair and for every pair.
A reply and a release can arrive in the same cycle, and the reply is handled first.
``mdone_*`` reports one drained merge id per cycle at most.
The slice keeps accepted releases in a queue of ``MERGE_ENTRIES`` words and drains them in order.
The queue cannot overflow, because the table reuses a merge id only after every slice has reported it.

Pipeline
~~~~~~~~

The lookup pipeline has 21 register stages, from the input register (stage 0) to the response register (stage 20).

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - Input register: a request from the pipe, a released packet, or an unparked token
   * - 1 + 2k (k = 0 to 7)
     - Node memory of level k reads the address formed from stage 2k
   * - 2 + 2k
     - The level k word is registered. The best match so far and the next address are formed from it.
   * - 17
     - Record index register
   * - 18
     - Record bank read
   * - 19
     - Record registered
   * - 20
     - Expiry check and response register, or the miss leaves for the miss path

The level 0 address is the network index.
A lookup whose walk has ended keeps flowing with its reads suppressed, and an unparked token reads no memory at all.
Pipeline stages are clock-gated on their valid bits and on the hold.

Hold
~~~~

A WRITE or SCAN registered by the slice at edge h-1 makes edge h a hold edge.
``lkp_req_ready`` is driven low for the cycle that ends at h from the same register.
At h:

* no pipeline register changes, and the input register takes nothing;
* the target memory is written (or read for a SCAN), and every other memory reads the same address as at the next edge;
* each memory's output word, which belongs to the lookup read at h-1, is saved in a side register, and the output register keeps its word.

At the next advancing edge each output register loads the saved word from its side register, and the memories read again with the addresses of the held lookups.
The lookup whose read of the target memory fell on h therefore reads it one edge later and sees the new word.
Two hold edges in a row work the same way, because the side register is loaded only at the first.
A SCAN's record is taken by slice 0 from the target bank's output after h.
It never enters the output register, so no lookup sees it.

Miss path
~~~~~~~~~

A lookup that misses at stage 20 takes a place in the pending queue (handle and low address byte, ``PENDING_DEPTH`` 16 places) and in the send queue (network and address).
With the pending queue full, the miss is answered unparked at once in its own stage 20 place.
Replies pop the pending queue in order.

Lists and drain
~~~~~~~~~~~~~~~

Parked packets live in the 256x32 list memory.
A word holds the handle (bits 31:16), the low address byte (bits 15:8) and the next pointer (bits 7:0).
Each merge id has a head pointer, a tail pointer and a flag for a list that exists.
The tail points at an empty slot that is already allocated, so a park is one write: the packet goes into the tail slot, with a newly allocated slot as its next pointer and as the new tail.
The first park of an id takes two slots, one for the packet and one for the tail.
Ids are 4 bits wide and the tables have ``MERGE_ENTRIES`` (15) rows, so rows past the last one read as zero, and assertions check that no such id arrives with a reply or a release or reaches the drain.
Free slots are tracked in a 256-bit map.

A drain reads the list from its head, one word per read, and injects each packet at stage 0 with the key rebuilt from the release.
Each slot read is freed.
The drain ends when the head reaches the tail, whose slot is freed too, and the slice then reports the merge id as drained.
Parks have priority over drain reads at the list memory.
An unparked token has priority over a drained packet at stage 0.

Level 0 clear
~~~~~~~~~~~~~

After its reset ends, each slice writes zero into level 0 words 0 to 255, one per cycle, with ``lkp_req_ready`` low.
The spine holds ``cp_ins_ready`` low for 272 cycles after its own reset ends, which covers the clear and a cycle of difference between the synchronizers.

Spine
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Place
     - Job
   * - Control-plane ingress
     - ``mcl_ingress``
     - South end
     - ``cp_ins_*`` port register and skid buffer, ``cp_req_*`` output register
   * - Register port
     - ``mcl_reg_port``, ``mcl_reg_file``, ``mcl_revision``
     - South end
     - Four-phase front end on ``reg_clk``, toggle handshake into ``core_clk``, registers, merge table counters, revision cells
   * - Install engine
     - ``mcl_install_engine``
     - Midpoint
     - Decodes install words, merges scan slots, applies fences, sends releases to the table, drives the broadcast
   * - Merge table
     - ``mcl_merge_table``
     - Midpoint
     - ``MERGE_ENTRIES`` entries, two-cycle compare, allocation, release, drained reports, request queue
   * - Pair stations
     - ``mcl_pair_station``
     - Beside each pair
     - Miss buffers and arbitration, reply and release registers, install tap, drained reports
   * - TTL scanner
     - ``mcl_ttl_scanner``
     - Midpoint
     - Time base, tick strobe, scan pointer and slots

Install broadcast
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - E
     - Ingress port register (the word is accepted)
   * - E+1
     - South station
   * - E+2
     - Install engine
   * - E+3
     - Pair tap, one for each pair
   * - E+4
     - Slice install register
   * - E+5
     - Memory write in every slice

``ins_tick`` travels with the broadcast through the same stations.
A RELEASE leaves the engine for the table one cycle later than a write would leave it for the taps, so that it reaches the slices no earlier than two cycles after every earlier write has been written.
A FENCE stops the engine for ``FENCE_CYCLES`` (22) cycles, in which it issues neither words nor scan slots.

Miss round trip
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - P
     - The miss leaves stage 20 of the slice
   * - P+1
     - Slice miss channel register
   * - P+2
     - Pair station buffer
   * - P+3
     - Merge table compare, first cycle
   * - P+4
     - Merge table compare and allocation
   * - P+5
     - Pair station reply register
   * - P+6
     - Slice reply register

The reply paths of all four pairs have the same stations, so a release reaches all eight slices at the same edge.

Merge table
~~~~~~~~~~~

The table keeps for each entry its state (free, live or draining), its key (network and address bits 31:8), a flag set until the control plane has taken its request word (the port registers the transfer, and the flag clears one cycle after it), and a mask of the slices that have reported it drained.
The first compare cycle registers the requests of the cycle and compares them with the table.
The second resolves them in table order (release, then pairs 0 to 3).
It corrects each first-cycle compare, the release's included, with the changes made since, in table order: the release and allocations of the previous cycle, then the release of the same cycle and the allocations of the pairs ahead.
So a release whose entry was released in the previous cycle is dropped, and one whose entry was allocated in the previous cycle under its key is accepted.
A miss that matches no live entry takes the lowest entry that is free in the second cycle and not taken by a pair ahead.
The second cycle then issues replies, releases and request words.
The result equals that of handling the requests one at a time in table order.

Register file
~~~~~~~~~~~~~

The registers, their access and their reset values are given in the interface document (Gongga-MCL interface, section Register port).
The register file sits at the south end in the core clock domain and is reset by the spine's core reset.

The merge table counters read the table's registered outputs: the four reply valid flags with their status, and the count of entries live or draining.
The status register of a pair loads in every cycle and reads FULL for a pair with no miss, so a FULL reply is taken only with its valid flag.
The four FULL flags and the flag for a full table are registered first, and the counters add them one cycle later.
The counters therefore hang off the table's outputs, away from the compare, and change no latency.
Each count is 32 bits wide and adds its increment (up to four FULL replies) in one step, held at 2^32 - 1 by the carry of the add.
``MERGE_PEAK`` compares the live count with the value held in every cycle.

The revision byte comes from ``mcl_revision`` (instance ``u_revision`` of the register file).
Each bit has a tie-high and a tie-low cell placed side by side (``g_bit[i].u_tie_high`` and ``g_bit[i].u_tie_low``, ``TIEHIx1_ASAP7_75t_L`` and ``TIELOx1_ASAP7_75t_L``).
The revision parameter selects which one drives the bit into the read multiplexer, and the other cell's output stays open.
A metal-only revision moves the connection to the other cell on M1 or M2.
Synthesis keeps all 16 cells and their output nets, and ``make check-revision`` shows in the synthesized top that every cell stands, the unused outputs are open and every used output reaches the read data register of the register port.

Protocol models
---------------

The miss, fold, request, install, release and repeated-lookup protocol is model-checked in two small models, a message model and a cycle-by-cycle model of the merge table's compare.
They were written alongside the merge table's RTL rather than before it.
The models and their findings are described in the model document (Gongga-MCL protocol models), and ``make model`` runs them.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Use
   * - ``core_clk``
     - ``core_clk``
     - 889 ps (func), 10 ns (shift)
     - Slices and spine
   * - ``reg_clk``
     - ``reg_clk``
     - 4.0 ns (func), 10 ns (shift)
     - Register port front end

The two clocks are asynchronous.
The register port crosses between them with a request toggle and an acknowledge toggle, each through a two-stage synchronizer, and with data held stable in a register while the toggle travels.
Each slice and the spine synchronize ``core_rst_n`` themselves, so the raw reset is the only reset net that crosses the top.
Every register other than the synchronizers' own is reset synchronously from the synchronized reset, because no scan flop of the kit has an asynchronous reset.
``test_mode`` bypasses the reset synchronizers.

Logic that one reset does not clear never decides on another reset's assertion in more than one flip-flop, since that assertion is asynchronous to its clock and two flip-flops can take the same edge differently.
In the register port, which the core reset does not clear, the core side reads the core reset through its own synchronizer (``core_run``, reset by the port reset), and on ``reg_clk`` only the acknowledge register ``ack_q`` samples ``core_ready``, while the front end's other decisions read ``core_live``.
``rp_ack`` is ``ack_q``, so it falls at the first ``reg_clk`` edge after a core reset begins and the front end's ``shown`` always agrees with what the host sampled.

Power
-----

The static drop analysis counts each SRAM at the larger of its typical view's power and the figures of the requirements, 2.0 mW for each 256x64 or 256x32 and 3.5 mW for each 256x128.
The typical view charges about 3.16 mW a macro at 1.125 GHz, mostly for its clock pin, so the 256x64 and 256x32 memories keep the view's figure and each 256x128 record bank gets 0.35 mW on top of it (Gongga-MCL slice physical design, section SRAM power).
The drop limit of 3% per rail is shared out as 1.0% inside a slice and 2.0% from the bumps to the slice pins, and the top is fed at bumps on a 50 um pitch on each rail.

Test
----

Full scan, with chains of at most 400 flops: 16 chains in each slice, on its outer edge, and 16 in the spine, at the south end.
Clock gates take ``scan_en`` on their test enable.

Gongga-MCL interface
====================

Gongga-MCL answers map-cache lookups for the eight packet pipes of the border switch.
Each pipe has its own lookup port and gets one lookup per cycle.
The control plane fills the map cache through the install stream, receives resolution requests and expiry notices on the request stream, and programs the engine through the register port.
This document gives everything that is seen at the ports and registers, which is what the testbench checks.

Conventions
-----------

* Every signal is sampled on the rising edge of its clock.
  A transfer happens at an edge where both ``valid`` and ``ready`` (or ``req`` and ``ack``) are high.
* A latency is counted in ``core_clk`` edges, from the edge that accepts a transfer to the edge that loads the register driving the result.
  An output loaded at edge N is sampled by the receiver at edge N+1.
* A hold edge is an edge at which a slice's lookup pipeline does not advance (see `Holds`_).
* Unused fields of words that enter the engine are ignored.
  Unused fields of words that leave it are zero.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Main clock, 1.125 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 250 MHz, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``lkp{p}_req_valid``
     - in
     - 1
     - core
     - Lookup request of pipe p (p = 0 to 7)
   * - ``lkp{p}_req_ready``
     - out
     - 1
     - core
     - Pipe p may present a request
   * - ``lkp{p}_req_net``
     - in
     - 8
     - core
     - Network index
   * - ``lkp{p}_req_addr``
     - in
     - 32
     - core
     - Endpoint address
   * - ``lkp{p}_req_handle``
     - in
     - 16
     - core
     - Packet handle, returned with the response
   * - ``lkp{p}_rsp_valid``
     - out
     - 1
     - core
     - Response of pipe p, no backpressure
   * - ``lkp{p}_rsp_handle``
     - out
     - 16
     - core
     - Handle of the request
   * - ``lkp{p}_rsp_status``
     - out
     - 2
     - core
     - 0 hit, 1 negative hit, 2 unparked
   * - ``lkp{p}_rsp_record``
     - out
     - 128
     - core
     - Mapping record (zero when unparked)
   * - ``cp_ins_valid``
     - in
     - 1
     - core
     - Install word offered
   * - ``cp_ins_ready``
     - out
     - 1
     - core
     - Install word accepted
   * - ``cp_ins_data``
     - in
     - 144
     - core
     - Install word
   * - ``cp_req_valid``
     - out
     - 1
     - core
     - Request word offered
   * - ``cp_req_ready``
     - in
     - 1
     - core
     - Request word taken
   * - ``cp_req_data``
     - out
     - 64
     - core
     - Request word
   * - ``rp_req``
     - in
     - 1
     - reg
     - Register access request, four-phase
   * - ``rp_ack``
     - out
     - 1
     - reg
     - Register access done
   * - ``rp_write``
     - in
     - 1
     - reg
     - 1 write, 0 read
   * - ``rp_addr``
     - in
     - 8
     - reg
     - Byte address of a 32-bit register
   * - ``rp_wdata``
     - in
     - 32
     - reg
     - Write data
   * - ``rp_rdata``
     - out
     - 32
     - reg
     - Read data, valid while ``rp_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - Bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in_s{p}``, ``scan_out_s{p}``
     - in, out
     - 16
     - core
     - Scan chains of slice p
   * - ``scan_in_sp``, ``scan_out_sp``
     - in, out
     - 16
     - core
     - Scan chains of the spine

Lookup port
-----------

A pipe presents a request with ``lkp{p}_req_valid`` high and may change it only after the request is accepted.
``lkp{p}_req_ready`` comes from a register and does not depend on ``lkp{p}_req_valid``.
It is low in a cycle that ends at a hold edge, in a cycle in which the slice injects a released or unparked packet of its own, during a core reset and for the level 0 clear that follows it.
Otherwise it is high, so a pipe with no install traffic and no misses gets one lookup per cycle.

Every accepted request gets exactly one response, on the same pipe.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
     - Record
   * - 0 hit
     - The longest matching prefix has a valid record that has not expired, and its negative flag is clear
     - As stored
   * - 1 negative hit
     - As a hit, with the negative flag set
     - As stored
   * - 2 unparked
     - The lookup missed and could not be parked (see `Miss handling`_)
     - Zero

A lookup that misses and is parked gives no response at once.
Its response comes from the lookup that the slice repeats after the release of its resolution (see `Releases`_).
That repeated lookup can hit, miss and be parked again, or be unparked.
Responses of one pipe therefore leave in the order of acceptance only among lookups that hit at their first attempt.

Timing
~~~~~~

A hit accepted at edge A is launched at edge A+20, plus one edge for every hold edge in between.
The hit latency is the same in every slice.
A lookup reads the node memory of level k at edge A+1+2k and its record at edge A+18, each postponed by one edge for every earlier hold edge.
A lookup whose walk ends before level 7 keeps its place in the pipeline, so its latency does not depend on the prefix length.

Map format
----------

Each slice holds a full copy of the map cache: eight node memories (levels 0 to 7) of 256 words of 64 bits, and four record banks of 256 words of 128 bits.
The control plane writes every copy at once with install words.

The map is a tree bitmap trie of stride 4 over the 32-bit address.
Nibble k of an address is bits 31-4k down to 28-4k.
The level 0 node of network n is word n of level 0, so each network has its own root.
A node at level k holds the prefixes of lengths 4k to 4k+3 (4k to 4k+4 at level 7) that extend the path to it.

Node word, levels 0 to 6:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - External bitmap. Bit i is set when a child exists for nibble i.
   * - 30:16
     - Internal bitmap (15 bits)
   * - 38:31
     - Child base, the address of the first child in the next level
   * - 48:39
     - Result base, the record index of the first prefix of this node
   * - 63:49
     - Reserved

Leaf word, level 7:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 30:0
     - Internal bitmap (31 bits)
   * - 40:31
     - Result base
   * - 63:41
     - Reserved

The internal bitmap has one bit for each prefix of length l inside the node (l from 0 to 3, or 0 to 4 at level 7).
The prefix of length l whose bits are the top l bits v of the nibble has bit position 2^l - 1 + v.

Record index and record word:

* A record index has 10 bits. Bits 9:8 select the record bank and bits 7:0 the word.
* Record bits 47:0 are locator 0 (address 47:16, priority 15:8, weight 7:0) and bits 95:48 locator 1 in the same layout.
* Bits 111:96 are the expiry stamp, bit 126 the negative flag and bit 127 the valid flag. Bits 125:112 are reserved.

Walk
~~~~

The walk starts at word ``net`` of level 0 and keeps a best record index, empty at the start.
At each level, with nibble x of the address and node word N:

#. The longest l for which the internal bit at position p = 2^l - 1 + (x >> (4 - l)) is set gives a match.
   The best index becomes the result base plus the number of set internal bits below position p, modulo 1024.
#. At levels 0 to 6, when external bit x is set, the walk goes on at the child address: the child base plus the number of set external bits below x, modulo 256.
   Otherwise the walk ends.

When the walk ends with an empty best index, the lookup misses.
Otherwise the record at the best index is read.
The lookup hits when the record's valid flag is set and it has not expired.
Otherwise it misses.

Expiry
~~~~~~

The engine keeps a 16-bit time stamp, which starts at zero after a core reset and advances by one every ``TICK_DIV`` cycles.
A valid record with stamp s has expired when (now - s) modulo 65536 lies between 1 and 32767, so the stamp is the last tick at which the record is in force.
The time stamp that a lookup compares with follows the ``TIME`` register by at most eight cycles.
A negative record expires in the same way.

Install stream
--------------

The control plane offers a word with ``cp_ins_valid`` and keeps it until ``cp_ins_ready`` accepts it.
``cp_ins_ready`` comes from a register.
It is low during a core reset and for ``READY_DELAY`` (272) cycles after it ends, from the cycle after a FENCE is accepted until the fence has ended, and when the engine's input buffer is full.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 143:140
     - Opcode
   * - 139:136
     - Memory select: 0 to 7 node levels, 8 to 11 record banks 0 to 3
   * - 135:128
     - Word address
   * - 127:0
     - Data. A node word uses bits 63:0.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Action
   * - 1
     - WRITE
     - Writes the data into the selected memory at the address, in all eight slices at the same edge. A select of 12 to 15 writes nothing and makes no hold edge.
   * - 2
     - RELEASE
     - Ends the resolution of merge id ``address[4:0]`` for the key of network ``data[31:24]`` and prefix ``data[23:0]`` (address bits 31:8)
   * - 3
     - FENCE
     - Keeps later words back until every lookup in flight has finished
   * - others
     -
     - Accepted and dropped

A WRITE accepted at edge E is written at edge E+5 in all eight slices.
The write edge is a hold edge in every slice.
A lookup sees the new word when its read of that memory comes at an edge after the write edge.
The lookup whose read falls on the write edge is held for one edge and reads the new word.

Rules for the writer
~~~~~~~~~~~~~~~~~~~~

The engine keeps no lock on the map, so the control plane must order its writes so that every lookup in flight finds either the old path or the new one.

* A new node or record is written before the word that links it.
* A node or record that is unlinked is reused for other contents only after a FENCE that follows the unlinking word.
  The FENCE holds every later word back until 22 cycles with no hold edge have passed since the last word before it was written, so every lookup that may have read the old link has left the pipeline.
* Every request word is answered by a RELEASE with its merge id and key, even when the key was installed earlier.
  Lookups that read the old path while the writes land can request the key again.
* After a core reset the level 0 words hold no prefix and no child, and the control plane must build the map again.

Request stream
--------------

The engine offers a request word with ``cp_req_valid`` and keeps it until ``cp_req_ready`` takes it.
Words leave in the order in which the merge table issued them.
The queue holds ``MERGE_ENTRIES`` + 1 words, so it never overflows while ``cp_req_ready`` stays low.

.. list-table::
   :header-rows: 1

   * - Bits
     - Resolution request (kind 1)
     - Expiry notice (kind 2)
   * - 63:62
     - Kind
     - Kind
   * - 52:48
     - Merge id
     - Zero
   * - 47:40
     - Network
     - Zero
   * - 41:32
     -
     - Record index
   * - 31:0
     - Full address of the miss that allocated the entry
     - Bits 15:0 the expiry stamp of the record

Miss handling
-------------

A lookup that misses leaves the pipeline at the edge at which a hit would have been launched.
Its slice keeps the handle and the low address byte, and sends the key (network and address) to the merge table.
The table folds misses by resolution key, which is the network and address bits 31:8.

The table has ``MERGE_ENTRIES`` entries (15, readable in ``PARAMS``).
An entry is free, live or draining.
It takes up to four misses per cycle, one from each pair of slices, and one release.
Their outcome is that of the following order: the requests of earlier cycles first, and within a cycle the release, then the misses of pairs 0 to 3 (in a pair, the slice whose turn it is).

#. A miss whose key equals that of a live entry is merged into it (reply MERGED with its id).
#. Otherwise, when an entry is free, the lowest free entry is allocated for the key, and a resolution request with the miss's full address is queued (reply NEW).
#. Otherwise the reply is FULL.

The reply returns to the slice that sent the miss, in the order of its misses.
On NEW or MERGED the slice parks the packet on the list of that merge id.
Packets of one merge id are kept in arrival order.

A miss is answered with an unparked response when:

* it leaves the pipeline while 16 misses of its slice await a reply (the unparked response is then launched in the miss's own place, 20 edges after acceptance);
* its reply is FULL;
* the slice's list memory lacks the slots that the park needs (one, or two for the first packet of a list).

The last two cases launch the unparked response 21 edges after the slice registers the reply, plus holds and other injected packets.
When a slot is freed in the same cycle as a park needs it, either outcome may occur.

The merge latency, from the edge at which a miss leaves the pipeline to the edge at which its slice registers the reply, is 6 in every slice without contention.
A scan slot's result leaves slice 0 on its miss channel ahead of its waiting misses and passes pair 0's station, so a miss of slice 0 or 1 that leaves the pipeline at the edge after a scan slot can take 7, and so can each later miss of that slice until an edge at which none of its misses leaves the pipeline.
Without holds or other injected packets, the unparked response of a FULL reply is therefore launched 47 edges after the lookup was accepted.

Releases
~~~~~~~~

A RELEASE is accepted by the table only when its merge id names a live entry whose key equals the release's key.
The entry then becomes draining, no miss folds into it from that point on, and a later miss on the same key allocates another entry.
A release that names a free or draining entry, or an entry with another key, is dropped and counted in ``STALE_RELEASES``.
A release whose merge id is ``MERGE_ENTRIES`` or more names no entry and is dropped and counted likewise.
This covers a release that repeats an earlier one and one that was sent before a core reset.
A repeated or old RELEASE whose merge id has since been allocated again under the same key is accepted for that entry, even before the control plane has taken its request word, and ends that resolution early.
The later RELEASE of that request is then dropped and counted.

An accepted release goes to every slice, behind every reply that the table issued before it.
Each slice then repeats the lookups of the packets on that merge id's list, in arrival order, with the key rebuilt from the release and the stored low address byte.
The repeated lookups enter the slice's pipeline ahead of new requests, and none starts before two cycles after every install word accepted before the RELEASE has been written.
When a slice has repeated the whole list (at once when it holds none), it reports the merge id as drained.
The entry becomes free when all eight slices have reported it and the control plane has taken its request word, so a merge id is never reused while any slice still holds packets from its previous use, and the queue cannot overflow even when a release overtakes its request word.
A FULL reply carries merge id 0.

Expiry scan
~~~~~~~~~~~

While ``CONTROL.scan`` is set, the engine reads one record per scan slot, in index order from 0 to 1023 and round again.
A scan slot is a hold edge in every slice, like a write.
Only one slot is outstanding at a time.
The next is issued no earlier than ``SCAN_INTERVAL`` cycles after the last, after the last slot's result has returned, while no expiry notice waits to be taken by the control plane, and in a cycle with no install word to pass on.
When the record read is valid and has expired, an expiry notice with its index and stamp is queued.
A record that has expired is reported on every pass of the scan until the control plane rewrites it.
Clearing ``CONTROL.scan`` stops the slots and keeps ``SCAN_POINTER``, and the scan goes on from there when the bit is set again.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``.
The host raises ``rp_req`` with ``rp_write``, ``rp_addr`` and ``rp_wdata`` stable, the engine raises ``rp_ack`` once the access is done (with ``rp_rdata`` valid after a read), the host lowers ``rp_req``, and the engine lowers ``rp_ack``.
The host keeps the request fields stable until ``rp_ack`` is high.
An access takes a few cycles of each clock, because it crosses into ``core_clk`` and back.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x4D434C04
     - Block identifier. Bits 7:0 are the revision, read from the revision cells
   * - 0x04
     - ``CONTROL``
     - RW
     - 0
     - Bit 0 ``scan``: enables the expiry scan. Bit 1 ``freeze``: the merge table counters take no increment (section Freeze)
   * - 0x08
     - ``TICK_DIV``
     - RW
     - 1024
     - Bits 23:0, cycles per time tick. A value below 16 is stored as 16. The first tick comes ``TICK_DIV`` cycles after a core reset ends. A written value applies to the period under way, so the next tick comes when the cycles since the last tick reach it, within two cycles if they already have.
   * - 0x0C
     - ``SCAN_INTERVAL``
     - RW
     - 64
     - Bits 7:0, least cycles between scan slots. A value below 16 is stored as 16. The wait after a slot is the value in force when that slot was issued.
   * - 0x10
     - ``TIME``
     - RO
     - 0
     - Bits 15:0, the current time stamp
   * - 0x14
     - ``STALE_RELEASES``
     - RO, write clears
     - 0
     - Bits 15:0, releases dropped by the table, saturating at 65535
   * - 0x18
     - ``MERGE_STATUS``
     - RO
     - 0
     - Bits 5:0 entries live or draining, bits 13:8 request words issued and not yet taken by the control plane
   * - 0x1C
     - ``SCAN_POINTER``
     - RO
     - 0
     - Bits 9:0, the record index of the next scan slot
   * - 0x20
     - ``PARAMS``
     - RO
     -
     - Bits 5:0 ``MERGE_ENTRIES``
   * - 0x24
     - ``FULL_REPLIES``
     - RO, write clears
     - 0
     - Bits 31:0, misses answered FULL, saturating at 2^32 - 1
   * - 0x28
     - ``FULL_CYCLES``
     - RO, write clears
     - 0
     - Bits 31:0, cycles in which no merge entry was free, saturating at 2^32 - 1
   * - 0x2C
     - ``MERGE_PEAK``
     - RO, write loads the current count
     - 0
     - Bits 5:0, the most entries live or draining at once since the last write or core reset

Other addresses read as zero and ignore writes.
Bits of a register above those listed read as zero.
The limits on ``TICK_DIV`` and ``SCAN_INTERVAL`` keep a full scan of the 1,024 records within 16,320 ticks, half of the 32,768 ticks in which a stamp compares correctly.

Merge table counters
~~~~~~~~~~~~~~~~~~~~

The three counters let the control plane see how often and how long the merge table ran out of entries, which ``MERGE_STATUS`` shows only as it stands.

* A FULL reply is a merge reply to a slice with its valid flag set and status FULL.
  Every miss that the table answers FULL counts once, whatever the slice then does with the packet.
  Replies NEW and MERGED, expiry notices, releases and idle cycles count nothing.
* Up to four FULL replies come in one cycle, one from each pair of slices, and they are added in one step.
  An add that would pass 2^32 - 1 leaves the count at 2^32 - 1.
* ``FULL_CYCLES`` adds one for every core clock cycle in which the count of entries live or draining (``MERGE_STATUS`` bits 5:0) equals ``MERGE_ENTRIES``, and stops at 2^32 - 1.
* ``MERGE_PEAK`` takes the count of entries live or draining whenever it exceeds the value held.
  Since an entry can be taken only when one is free, it never exceeds ``MERGE_ENTRIES``.
* A write to ``FULL_REPLIES`` or ``FULL_CYCLES`` clears it, and the increment of the same cycle still counts, so the register holds that increment (0 to 4 for ``FULL_REPLIES``) after the write.
  A write to ``MERGE_PEAK`` loads the count of entries live or draining in that cycle.
  The written data is ignored in all three.
* A count follows its event by a few core clock cycles, and a read returns the value of the cycle in which the access reaches the core.
  A read while the table is busy can therefore lag the events of the last few cycles.

A core reset clears all three.
A register port reset leaves them counting.

Freeze
~~~~~~

``CONTROL.freeze`` lets the host read the three counters as one snapshot although it reads them one access at a time.

* While ``freeze`` is set, ``FULL_REPLIES``, ``FULL_CYCLES`` and ``MERGE_PEAK`` take no increment. FULL replies and full cycles are not counted, and ``MERGE_PEAK`` does not follow the live count.
* A write to a counter while ``freeze`` is set still clears it or loads it, with an increment of zero. ``FULL_REPLIES`` and ``FULL_CYCLES`` then read 0, and ``MERGE_PEAK`` the count of entries live or draining in the cycle of the write.
* All three counters stop at one core clock edge, and start again at one edge. No increment counted by one of them before that edge is left out by another, and none after it is taken.
* A core reset clears ``freeze``. A register port reset leaves it as it was.
* A write to ``CONTROL`` sets both bits, ``scan`` from bit 0 and ``freeze`` from bit 1, and a read returns both. The expiry scan runs while ``scan`` is set, whatever ``freeze`` is.

Seen at the ports, the edge at which the counters stop (the first edge that adds nothing) lies after the rise of ``rp_req`` and no later than the last core clock edge before the rise of ``rp_ack`` of the write that sets ``freeze``.
The edge at which they start again lies in the same window of the write that clears it.
Where in its window the edge falls is not defined, and a host must not rely on it.
A read of any of the three counters between the ``rp_ack`` of the freeze and the next write of ``CONTROL`` returns the value that it held at the stop edge, unless the host has written it since.
So a host that writes all three while frozen and then clears ``freeze`` reads, after the next freeze, the counts of one stretch of core clock cycles, from the start edge to the cycle before the stop edge.

Revision
~~~~~~~~

``ID`` bits 7:0 give the revision of the metal layers.
Each bit is driven by one of a pair of tie cells placed side by side, so that a change of the lowest metal layers alone can switch it.
This design is revision D and reads 0x04.
Revision B (release 1.2) read 0x02 and had no ``CONTROL.freeze``, and revision C, a metal-only change of revision B that added it, read 0x03.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asserted asynchronously and released through two-stage synchronizers.
No port accepts a transfer while the logic behind it is in reset.

A core reset alone:

* drops every lookup in the pipelines, every parked packet, every merge entry, every queued request word and every install word not yet written;
* holds ``lkp{p}_req_ready``, ``cp_ins_ready`` and ``cp_req_valid`` low;
* returns the registers to their reset values, ``TIME`` to zero and the merge table counters to zero;
* leaves the node and record memories as they were, except that every slice then writes zero into all 256 level 0 words, so that every lookup misses until the map is built again. ``lkp{p}_req_ready`` stays low during this clear (about 260 cycles), and ``cp_ins_ready`` for 272 cycles after the reset ends;
* holds ``rp_ack`` low from the first ``reg_clk`` edge after the core reset begins until the core is out of reset. A register access whose ``rp_ack`` has not risen when the core reset begins is carried out after the reset ends, on the registers' reset values, and in a narrow window it takes effect twice, which changes nothing for any register here. An access whose ``rp_ack`` the host sampled before the reset began is complete, and the reset returns its register to the reset value. One whose ``rp_ack`` rose before the reset but was sampled only after it may end either way.

A write that a core reset cuts off may land in some slices and not in others, or not at all.
Since the level 0 clear follows, no lookup can reach such a word before the control plane writes the map again.
Releases that the control plane sends for requests issued before the reset are dropped as stale, unless a new entry happens to hold the same merge id and key, in which case the release serves that entry as well as any.

A register port reset alone returns the port to idle with ``rp_ack`` low, and leaves lookups, installs, the scan and the registers running as they were.
An access cut off by it may or may not have taken effect.

Holds
-----

The memories are single-ported, so each WRITE with a select of 0 to 11 and each scan slot holds every slice's lookup pipeline for exactly one edge.
No pipeline register changes at a hold edge, and ``lkp{p}_req_ready`` is low in the cycle that ends at it.
A held lookup's latency grows by one edge.

Meeting points
--------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A WRITE and a lookup on the same memory word
     - The lookup sees the new word if its read comes after the write edge, and the old word otherwise (see `Install stream`_)
   * - Two WRITEs to one word
     - The later one wins
   * - Misses on one resolution key from several pairs in one cycle
     - The first in table order allocates (NEW), the others merge (MERGED) into the same id
   * - A miss on a key whose entry is being allocated in the previous cycle
     - Merged into that entry
   * - A release and a miss on its key in the same cycle or later
     - The release comes first, so the miss allocates a new entry
   * - A miss merged before its entry's release
     - Parked before the slice drains, and repeated by that drain
   * - A repeated or stale release
     - Dropped and counted, unless its merge id has since been allocated again under its key (see `Releases`_)
   * - Two RELEASEs of one merge id and key in consecutive cycles
     - The first is accepted, the second is dropped and counted
   * - A RELEASE whose entry was allocated under its key in the previous cycle
     - Accepted
   * - A merge reply and a release reach one slice in the same cycle
     - The reply is parked first, then the list is drained
   * - Two lookups of one pipe, the first parked
     - The second may respond first
   * - Released packets and new requests at one slice
     - Released and unparked packets enter first, and ``lkp{p}_req_ready`` is low in that cycle
   * - A full request queue and a miss or a scan result
     - Cannot happen: the queue has room for every live entry and one notice
   * - A core reset during a register access
     - ``rp_ack`` rises only after the core is out of reset

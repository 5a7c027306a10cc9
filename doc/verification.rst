Gongga-MCL verification
=======================

The top-level testbench ``gongga_mcl_tb`` drives every port of ``gongga_mcl`` and checks every output at every edge at which the interface document (Gongga-MCL interface) defines it.
Its expectations come from a reference model, the package ``mcl_ref_model``, which we wrote from the interface and specification documents alone.
The bench sees the design only at its ports, writes no files and overrides no parameter, so the same runs can serve the RTL and the netlists.

Testbench
---------

The bench drives its inputs between rising edges of ``core_clk`` and reads the outputs there, so the values it reads were loaded at the last edge.
``core_clk`` takes its period from ``+period_ns`` (0.889 ns by default) and ``reg_clk`` runs at 4.0 ns from an odd offset, so the two drift.
The sign-off runs the bench at the core period of its configuration, 0.889 ns for the 1.125 GHz grade and 0.833 ns for the 1.2 GHz grade.
Both resets are asserted at time zero and released one at a time, active low.

The model follows each slice edge by edge:

* Every accepted WRITE is expected at its slice edge, five edges after acceptance, as a hold edge in every slice.
  Behind a FENCE the edge is not known in advance. It is taken from the first hold seen in a slice that has nothing to inject, and must come at least 23 edges after the last write ahead of the FENCE.
  Because the engine takes the FENCE two edges after acceptance and then issues nothing for 22 cycles, no write or scan slot may hold the slices from 5 to 26 edges after the FENCE was accepted.
* A scan slot is a hold that no write explains while the scan may be on.
  Once a slot has come, the next must follow within ``SCAN_INTERVAL`` plus 60 edges of the latest of that slot, the last install word and the last notice taken, unless a notice is still due. A slot whose answer never returns therefore fails the run.
* At an edge that is not a hold, ``lkp{p}_req_ready`` low means that the slice injects a released or unparked packet, and the bench requires that the slice has such a packet.
* Every flight through the pipeline reads level k at its (1+2k)-th advancing edge and its record at its 18th, and is launched at its 20th.
  The map image keeps every version of every word with its write edge, so the walk is evaluated at launch against the words that those reads returned.
* A hit must carry the handle, status and record of the model's walk, at its launch edge exactly.
  A miss must give no response then, unless the slice may hold 16 misses awaiting a reply, and an unparked response must carry a zero record.
* A repeated lookup must answer its own packet with its own key's record, may not start before two edges after the writes ahead of its release, and needs an accepted release of its key that reached the table after its miss did.
* Expiry is judged over the range of time stamps that the lookup may see (the TIME register and up to eight cycles behind it). Near a tick both answers pass.

The merge table is seen only through request words and the releases sent to it, and its edges are known within windows: a miss reaches the first compare 3 edges after it leaves the pipeline, later when the other slice of its pair holds it back, and a release 4 edges after acceptance.
The bench flags what no order inside those windows allows:

* a request word for a key that a live entry held, for an entry still busy, or past a lower entry that was never used or had certainly been freed;
* an entry given to a new key before a slice had repeated the packets of its last use;
* an unparked response when the table could not have been full and the slice's list memory could not have been short;
* a release that changes anything for a key other than its own, and a ``STALE_RELEASES`` count other than the releases that name no live entry of their key.

The bench reads ``CONTROL`` back with both bits and models freeze (class ``freeze_model`` of ``mcl_ref_model``):

* The window of a ``CONTROL`` write runs from the first core edge after ``rp_req`` rose to the last core edge before ``rp_ack`` rose. The stop edge of a freeze (the first edge that adds nothing) and the start edge of a clear must lie in their write's window.
* A FULL reply of the freeze tests counts 6 edges after its miss left the pipeline, when its pair took no other miss at that edge and its slice none at the edge before; otherwise it may count up to the latest table edge of its miss plus 3. An entry taken by a miss enters the live count 5 edges after the miss. ``MERGE_PEAK`` compares that count at the next edge, and ``FULL_CYCLES`` counts the registered full flag one edge later still.
* A counter written while frozen must read its written value (0, or the live count for ``MERGE_PEAK``) until freeze is cleared. After a clear and a new freeze, a read of the three counters must be explained by one start edge in the clear's window and one stop edge in the freeze's window for all three at once. Otherwise the bench prints ``freeze boundary: ... fit no common start edge ... and stop edge ...`` with the values and both windows.
* A test can stretch one low phase of ``reg_clk``: after at least 1 ns the clock waits for a rise of ``core_clk`` and rises a chosen time (1 ps or more) later. This steps the phase of the register port against the core clock, and lets the bench count the core edges to a request ahead of it.

A control-plane model answers resolution requests. It rewrites the record of the longest route, or adds a /24 (or, in the ``hosts`` run, a /32) and lays the network out again in fresh blocks, writing records and deeper levels before the root. It then sends the RELEASE, and a FENCE before any retired block is reused.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Output
     - Checked at every edge
   * - ``lkp{p}_req_ready``
     - Low during a core reset, for at least 256 edges of level 0 clear and high within 12 more, low at every hold edge in every slice, high whenever the slice has nothing to inject
   * - ``lkp{p}_rsp_*``
     - Valid exactly at the model's launch edges, once per accepted request, with handle, status and record
   * - ``cp_ins_ready``
     - Low during a core reset and for 272 edges after it, high within 8 more, low for 20 edges after a FENCE is accepted, high otherwise except behind a FENCE
   * - ``cp_req_valid``, ``cp_req_data``
     - Held until taken, unused fields zero, each resolution request matched to a miss, each expiry notice to a scan slot that read an expired record, in order
   * - ``rp_ack``, ``rp_rdata``
     - Four-phase order, low in a register port reset, no rise launched while the core is in reset, a fall while ``rp_req`` is still high only after a core reset began, read data stable and equal to the register's value

Runs
----

Every run ends with ``BENCH PASS`` as its last line, or prints ``BENCH FAIL`` with the reason.
A watchdog ends a run after 200,000 edges.
The sign-off's bench check takes twelve runs at most, so later tests share runs with earlier ones.
A run names its tests joined by ``+`` (``+test=table_full+counter_full+freeze_phase``), and each test after the first starts from a core reset with the bench's defaults, once the one before it has passed its end checks.
The design description gives these twelve runs, in this order:

* ``workload``
* ``latency+miss_burst``
* ``hold+revision+freeze_control``
* ``table_full+counter_full+freeze_phase``
* ``release_sweep+counter_write+freeze_peak``
* ``core_reset+counter_zero+freeze_reset``
* ``overwrite+counter_saturation``
* ``queue_expiry+freeze_write+queue_hold``
* ``hosts``
* ``reg_reset``
* ``drain_reuse``
* ``fence+list_walk``

The slice's sign-off runs the same bench with ``u_slice0`` as the design. Its design descriptions keep the twelve runs of release 1.2, which are those above without the freeze tests, ``miss_burst`` and ``queue_hold``.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - Stimulus and checks
     - Covers
   * - ``workload``
     - Six networks with routes of every length from 0 to 32. Seven pipes look up random routes, pipe 7 routes that never change, and the control plane answers with positive and negative records while records are invalidated or aged. A window of 600 edges with every port busy and no install word or scan slot gives the throughput and hit latency. Unused fields of install words carry noise.
     - Walk, expiry, lookup port timing, miss handling, lookups per cycle, hit latency and spread
   * - ``latency``
     - Lookups every cycle through a path whose word in each of the 12 lookup memories is then rewritten. The first lookup that sees the new word gives the write edge in each slice. With the table full, a miss in each slice alone and then in both slices of each pair gives the merge latency from its unparked response.
     - Install latency and skew, merge latency
   * - ``hold``
     - Lookups every cycle on all pipes while each lookup memory is written at gaps of 1 to 23 edges, back to back and with a second memory on the next edge, with scan slots every 16 edges. Then words the engine drops, and WRITEs with select 12 to 15.
     - R1, S1, meeting point of a WRITE and a lookup, two WRITEs to one word
   * - ``table_full``
     - ``cp_req_ready`` low, 15 entries filled, a further key missed on every pipe, one slice missing on a live key until its list memory runs out, then one entry answered and its id given to the waiting key.
     - R2, FULL and list-memory tokens, pending queue full, ``MERGE_STATUS``
   * - ``release_sweep``
     - A release without an install, moved from four edges before to four after misses of its key from every pair, with another key taking the freed entry 12 edges later.
     - R3, meeting points of a release and a miss
   * - ``core_reset``
     - Traffic and 15 outstanding requests, install words in flight and a register read across a core reset. Lookups and install words offered from the first edge after it, the map built again, the late releases and one repeated release counted as stale.
     - R4, S5, level 0 clear, reset values, ``STALE_RELEASES``
   * - ``overwrite``
     - Records with stamps at both ends of the expiry window, each looked up on every pipe. A record, a node and a list slot overwritten with fewer ones than before, with a write to select 12 between.
     - R5, expiry rule
   * - ``queue_expiry``
     - ``cp_req_ready`` low and 15 allocations, then the scan finds an expired record. Slice 0 keeps missing while it answers scan slots. All 16 words leave in order when ready rises, and the scan goes on one slot at a time. After a core reset, the first counterexample of the protocol models: key A misses on a record that has expired, and its entry is released and taken again by A's next miss while ``cp_req_ready`` is low. The same RELEASE is sent three more times, 100 cycles apart, while pipe 0 keeps missing A, fourteen other keys hold the other entries and the scan queues a notice. The bench is told of A's second allocation before its request word is read.
     - R6, S3, ``MERGE_STATUS``, ``SCAN_POINTER``, a repeated RELEASE ahead of its entry's request word
   * - ``hosts``
     - A control plane that answers with /32 records. Four hosts of one /24 must be answered within four resolutions, and seven within seven.
     - R7
   * - ``reg_reset``
     - Reset value, write, read and clamp of every register. A register port reset during a write while lookups, installs and the scan run, then an access in the first cycle after it. A record that expires under traffic at ``TICK_DIV`` 32. Core resets at eight offsets, from the request to the acknowledge, across register reads and writes. Last, 8,200 RELEASEs that name no live entry, one per cycle, then a clear and three more.
     - Register port, resets, TIME, clamps, ``STALE_RELEASES`` past 8,192
   * - ``drain_reuse``
     - Slice 0 holds 40 (then 80) packets on one id and one on another, both released, and a third key asks for an entry while slice 0 still drains. Then every slice parks packets on every merge id, on keys spread over the address space, and parks more after half the ids were answered. Then, twenty times, misses of all four pairs in one cycle must take the lowest free entries in pair order, with the free entries scattered at random and, in some rounds, hundreds of packets parked around them. Last, twelve such bursts over chosen sets of free entries. The sets were picked with a model of the table's prefix count of free entries, so that in each some of its product terms decide which entries the misses take. The first has one free entry among 3 to 6, two among 7 to 10 and entry 11 free.
     - S2, lists of every merge id in every slice, allocation order, count of free entries, list memory reuse
   * - ``fence``
     - Network 11 moves to new blocks, a FENCE follows, and its old record and nodes go to network 12 while every pipe looks up both networks. A word long after each FENCE must be written on time. Then FENCEs while the scan runs with nothing behind them.
     - S4, FENCE timing
   * - ``counter_zero`` (run ``core_reset+counter_zero+freeze_reset``)
     - The three merge table counters read after a core reset, after 400 idle cycles, after NEW and MERGED replies from every pipe on three keys, while the scan reports an expired record and after the releases. Then the table is filled and two FULL replies are counted, a register port reset keeps the counts, and a core reset clears all three, read at once, during the level 0 clear and after it.
     - Counters at zero, both resets
   * - ``counter_full`` (run ``table_full+counter_full+freeze_phase``)
     - With the table full and its request words held, misses from one to four pairs accepted at one edge, eight times, each answered FULL in one table cycle. ``FULL_REPLIES`` must equal the sum after each add, and ``FULL_CYCLES`` change between two reads by the cycles between them. ``MERGE_PEAK`` reads 15, is loaded with 15 and then with 12 after three entries are answered, and follows the next allocation to 13. Writes clear both counts when nothing is added.
     - FULL replies, FULL_CYCLES, MERGE_PEAK
   * - ``counter_write`` (run ``release_sweep+counter_write+freeze_peak``)
     - With the table full, sixteen writes of ``FULL_REPLIES`` against an add of one to four, the add moved over 30 edges against the write. Each read must give zero or exactly the add, never the count from before the write plus the add, and the trials must reach both sides of the write. Then a write of ``FULL_CYCLES`` with the table full.
     - A write meeting an increment
   * - ``counter_saturation`` (run ``overwrite+counter_saturation``)
     - With a preset (``make counter-preset``), ``FULL_REPLIES`` from 2^32 - 1 - k (k from 0 to 4) with adds of one to four, and ``FULL_CYCLES`` from 2^32 - 401 and 2^32 - 2 with the table full, must stop at 2^32 - 1. Without a preset, the run prints a ``NOTE`` that 2^32 - 1 is not reached and checks adds of one to four from zero.
     - Saturation (with the preset only)
   * - ``revision`` (run ``hold+revision+freeze_control``)
     - ``ID`` reads 0x4D434C04 with revision byte 0x04, ignores a write, and keeps its value through a core reset and a register port reset.
     - ID and revision
   * - ``list_walk`` (run ``fence+list_walk``)
     - Slice 0 keeps one list open for 250 rounds. In each round a key of a network of its own misses twice and the open list's key once, so the new list's first park takes both spare slots and the refill reads the highest free slot, the second park takes the lowest, and the open list's park takes the highest as its new tail. The new key is then given a /0 route and released, and its list drains. The highest free slot so steps down from 255 through the list memory, and a slot handed out twice loses a parked packet.
     - The list memory's search for the highest free slot
   * - ``miss_burst`` (run ``latency+miss_burst``)
     - With the table full and its request words held, one pipe in each pair (4, 1, 6 and 3) presents new keys at eight consecutive edges while the other slice of its pair is idle. Each of the eight unparked responses must come 47 edges after its acceptance. Then one key is made live and pipe 4 presents 40 lookups on it at consecutive edges, and none may be answered unparked at acceptance + 20.
     - Merge latency of a slice missing in every cycle, misses awaiting a reply
   * - ``queue_hold`` (run ``queue_expiry+freeze_write+queue_hold``)
     - ``cp_req_ready`` low. Key A misses on an expired record, and entry 0 is released while its request word waits at the port. The repeated miss must take entry 1, fourteen other keys fill the table (the last is answered FULL) and the scan queues a notice, with ``MERGE_STATUS`` at 0x0202, 0x0F0F and 0x100F. When ready rises exactly 16 words leave, merge ids 0 to 14 and then the notice. After a core reset, records 0 to 23 expired and the scan on for 1,500 cycles must give one notice and no further slot (0x0100), fifteen new keys then 0x100F, and the words leave as the notice and ids 0 to 14.
     - An entry held until its word is taken, one notice at a time, at most 16 words, no merge id queued twice
   * - ``freeze_phase`` (run ``table_full+counter_full+freeze_phase``)
     - The table filled and its request words held, freeze set and the three counters written while frozen. Then sixteen times, with the phase of ``reg_clk`` against ``core_clk`` stepped by one sixteenth of the core period, a train of 120 edges of FULL misses (four a cycle, one from each pair with the two slices of a pair taking turns, and a fixed pattern of pairs left out on every third edge) runs across a clear and a new freeze, both written at that phase. The three counters are read and judged together, and written again while frozen.
     - One stop and one start edge for all three counters at every phase, counter writes while frozen
   * - ``freeze_peak`` (run ``release_sweep+counter_write+freeze_peak``)
     - The table full and frozen. 24 trials at four phases of ``reg_clk``: one entry is freed, the counters are written while frozen (``MERGE_PEAK`` loads 14), freeze is cleared, and the next freeze write meets a burst of four new keys, one from each pair, placed so that its three FULL replies and the rise of the live count to 15 reach the counters 4 to 9 edges after the request. A FULL train follows one edge later. The key that took the entry is freed for the next trial.
     - The peak's rise and the FULL replies at the stop edge itself, one stop edge for all three counters
   * - ``freeze_write`` (run ``queue_expiry+freeze_write+queue_hold``)
     - With the table full and frozen, the counters written while FULL replies arrive, then read after 300 full cycles. One entry answered and ``MERGE_PEAK`` written with 14 live, then a new key fills the table while frozen. Last, a clear and a freeze 150 cycles apart.
     - Writes while frozen (clear and load, increment zero), no counting while frozen, one counted stretch
   * - ``freeze_control`` (run ``hold+revision+freeze_control``)
     - ``CONTROL`` written with each of its four values and noise in the upper bits, and read back. With scan and freeze set the scan must report an expired record and ``SCAN_POINTER`` must move; with scan clear and freeze set it must stand; with scan set and freeze clear it must move.
     - ``CONTROL`` read of both bits, the scan from bit 0 whatever freeze is
   * - ``freeze_reset`` (run ``core_reset+counter_zero+freeze_reset``)
     - With the table full and freeze set, a register port reset, after which ``CONTROL`` reads 2 and the counters written before it still stand after 200 cycles. Then a core reset, after which ``CONTROL`` reads 0, the table is filled again and ``FULL_CYCLES`` counts.
     - Register port reset keeps freeze, core reset clears it

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
     - Run
   * - ``lookups_per_cycle``
     - 8.00
     - 8.0
     - ``workload``
   * - ``hit_latency_cycles``
     - 20
     - 22
     - ``workload``
   * - ``hit_latency_spread_cycles``
     - 0
     - 0
     - ``workload``
   * - ``install_latency_cycles``
     - 5
     - 6
     - ``latency``
   * - ``install_skew_cycles``
     - 0
     - 0
     - ``latency``
   * - ``merge_latency_cycles``
     - 6
     - 7
     - ``latency``

The figures are the same at both periods (run make-signoff-3), and the slice's sign-off gave them again in both grades on revision D (run make-signoff-7).
The merge latency is 6 in every slice alone, through a burst of misses in every cycle too (``miss_burst``, with the scan off), and 7 for the later of two misses of one pair at one edge.
The hit latency is taken in the window without holds, and every other hit is checked against its launch edge with the holds counted.

Results
-------

Revision D (release 1.4) is the current design, and its results are those of runs rev-d-1 and make-signoff-7.
The subsections Revision C and Release 1.2 and earlier keep the results of earlier runs under their names, and they describe those revisions only.

In the four-state simulator all twelve runs passed at 0.889 ns and at 0.833 ns with seed 1 (run rev-d-1).
The three tests written for revision D's faults were run at 0.889 ns with seed 1 on the RTL of release 1.2 with revision C's freeze (commit ef6e46b) and on revision D:

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Test
     - Release 1.2 with the freeze
     - Revision D
   * - ``miss_burst``
     - ``BENCH FAIL``, 38 errors. On pipe 4 lookups 2 to 7 of the burst came 49, 49, 51, 51, 53 and 53 edges after acceptance instead of 47, and the same on pipes 1, 6 and 3. 7 of the 40 lookups on the live key were answered unparked at acceptance + 20.
     - ``BENCH PASS``
   * - ``queue_hold``
     - ``BENCH FAIL``, 15 errors. Merge id 0 was queued twice, 17 words left the queue with entry 0 held at the port, ``MERGE_STATUS`` read 0x110F where 0x100F was due and later 0x120F, and a scan slot came while a notice waited.
     - ``BENCH PASS``
   * - ``make reg-port-bench``
     - 5 of the 14 cases failed (``make reg-port-bench-bad``). Both splits at the completing core edge hung a read and a write of 0x20, and a split at the host's edge returned the data of 0x20 for a read of 0x30.
     - ``REG PORT BENCH PASS``, 14 cases

With the bench's model of the miss channel at one miss per cycle for a slice alone, ``table_full`` and ``drain_reuse`` also failed on that RTL, since in both a slice misses about once a cycle.
``make xcheck`` passed and ``make xcheck-bad`` failed as it must.

Run make-signoff-7 ran ``make signoff`` with ``--record`` from a clean clone of commit 49fec18, whose RTL and bench are those described here, with the wall time of each run under Verilator 5.046 as the sign-off's bench check builds it.
The slice's sign-off ended in SIGNOFF PASS with 27 checks passed at 0.889 ns (``mcl_slice``) and at 0.833 ns (``mcl_slice_1200``).
In both grades its bench passed 15 of 15 items, the slice's twelve runs among them, at 8.00 lookups per cycle, a hit latency of 20 with spread 0, an install latency of 5 with skew 0 and a merge latency of 6.
The lock check found nothing to compare and did not apply.

.. list-table::
   :header-rows: 1

   * - Run
     - Result at 0.889 ns (``mcl_slice``)
     - Seconds
     - Result at 0.833 ns (``mcl_slice_1200``)
     - Seconds
   * - ``workload``
     - pass
     - 0.32
     - pass
     - 0.32
   * - ``latency``
     - pass
     - 0.19
     - pass
     - 0.19
   * - ``hold+revision``
     - pass
     - 0.32
     - pass
     - 0.33
   * - ``table_full+counter_full``
     - pass
     - 0.31
     - pass
     - 0.32
   * - ``release_sweep+counter_write``
     - pass
     - 0.31
     - pass
     - 0.31
   * - ``core_reset+counter_zero``
     - pass
     - 0.44
     - pass
     - 0.41
   * - ``overwrite+counter_saturation``
     - pass
     - 0.13
     - pass
     - 0.13
   * - ``queue_expiry``
     - pass
     - 0.19
     - pass
     - 0.20
   * - ``hosts``
     - pass
     - 0.07
     - pass
     - 0.07
   * - ``reg_reset``
     - pass
     - 0.79
     - pass
     - 0.82
   * - ``drain_reuse``
     - pass
     - 1.20
     - pass
     - 1.20
   * - ``fence+list_walk``
     - pass
     - 1.09
     - pass
     - 1.13

The twelve runs took about 5.3 seconds together at 0.889 ns and 5.4 seconds at 0.833 ns.
In both grades the gate-level bench passed the same twelve runs on the synthesized and on the final netlist, each from random register values with seeds 1 to 3 and from all ones (24 of 24 items).
Coverage reached 99.1% of the slice's lines (457 of 461) and 98.4% of its branches (186 of 189) in both grades, short of the same arms as in release 1.2.
The mutant check caught 29 of 30 (96.7%) and 20 of 20 in control logic in both grades, and the survivor is again bit 4 of the level 0 clear address, inverted.

The top's sign-off in both grades (``gongga_mcl`` at 0.889 ns and ``gongga_mcl_1200`` at 0.833 ns) runs the top's bench over the twelve runs of the design description, with the gate-level bench, coverage and mutants of the whole RTL.
In run make-signoff-7 the top's first sign-off at 0.889 ns failed ``clocks`` (the install entries' port-register skew) and ``exceptions`` (a reset bound that the registered ``rp_ack`` left without a path), and the run was stopped before the function checks had reported. After the fix (run rev-d-1) the run went on from commit c4efc21, and ``gongga_mcl`` ended SIGNOFF PASS on 28 checks; ``gongga_mcl_1200`` ended SIGNOFF PASS on 28 checks in a run of its own on the same build, after ``make signoff`` had stopped. In each grade:

* bench over the twelve runs at the grade's period (0.889 or 0.833 ns), with the goals of 8.00 lookups per cycle, hit latency 20 (spread 0), install 5 (skew 0) and merge 6;
* gate-level bench, 24 of 24 items;
* coverage 99.3% of lines and 98.8% of branches;
* mutants 28 of 30 (93.3%), 19 of 20 in control logic (95%), with the survivors of release 1.2 (see Known misses).

Revision C
~~~~~~~~~~

Revision C's bench ran on revision C's RTL (release 1.2 with the ECO's RTL patch, commit 75a880c) by the sign-off of both revision C configurations (runs tb_rev_c at 0.889 ns and tb_rev_c_1200 at 0.833 ns, ``--only lock,design,bench``), with the wall time of each run under Verilator 5.046 as the sign-off's bench check builds it.
Lock, design and bench passed in both grades, the bench with 16 of 16 items, and the figures stayed at 8.00 lookups per cycle, a hit latency of 20 with spread 0, an install latency of 5 with skew 0 and a merge latency of 6.

.. list-table::
   :header-rows: 1

   * - Run
     - Result at 0.889 ns (tb_rev_c)
     - Seconds
     - Result at 0.833 ns (tb_rev_c_1200)
     - Seconds
   * - ``workload``
     - pass
     - 0.47
     - pass
     - 0.43
   * - ``latency``
     - pass
     - 0.35
     - pass
     - 0.23
   * - ``hold+revision+freeze_control``
     - pass
     - 0.78
     - pass
     - 0.62
   * - ``table_full+counter_full+freeze_phase``
     - pass
     - 1.05
     - pass
     - 1.04
   * - ``release_sweep+counter_write+freeze_peak``
     - pass
     - 1.52
     - pass
     - 1.57
   * - ``core_reset+counter_zero+freeze_reset``
     - pass
     - 0.67
     - pass
     - 0.66
   * - ``overwrite+counter_saturation``
     - pass
     - 0.17
     - pass
     - 0.16
   * - ``queue_expiry+freeze_write``
     - pass
     - 0.44
     - pass
     - 0.44
   * - ``hosts``
     - pass
     - 0.11
     - pass
     - 0.13
   * - ``reg_reset``
     - pass
     - 1.36
     - pass
     - 1.01
   * - ``drain_reuse``
     - pass
     - 1.41
     - pass
     - 1.38
   * - ``fence+list_walk``
     - pass
     - 1.40
     - pass
     - 1.31

The twelve runs took about 9.7 seconds together at 0.889 ns and 9.0 seconds at 0.833 ns, against 8.6 seconds for release 1.2's bench on its RTL (run tb_base), so neither design description's ``seconds`` was raised.
Verilator gave the freeze tests the same edges as the four-state simulator: ``freeze_phase`` found the stop 7 edges after the freeze's request at 11 of the 16 phases and 8 at the other 5 at 0.889 ns (10 and 6 at 0.833 ns), and ``freeze_peak`` left out a burst counted at the last stop edge that fits in 11 of 24 trials at 0.889 ns and 10 of 24 at 0.833 ns, with every request at the edge it was placed for.
The sign-off's bench check took 1,672 seconds in run tb_rev_c and 1,657 in tb_rev_c_1200, nearly all of it compiling the bench's largest C++ file, against 897 seconds for release 1.2's bench in run tb_base (all three compiled side by side).

Release 1.2's bench still passed on its RTL: the top's own configuration ``gongga_mcl`` passed lock, design and bench (16 of 16 items, the same figures, the twelve runs in 8.6 seconds together) from ``design.json`` and ``tb/`` as in commit 39ea0a9 (run tb_base).

The coverage and mutant checks of revision C ran on its RTL and bench at 0.889 ns (run tb_rev_c_cov, ``--only coverage,mutants``).
The coverage check passed with 3 of 3 items, at 99.3% of the lines and 98.8% of the branches, as on release 1.2. The lines and branches left unreached are the five of release 1.2 (``coverage/uncovered.txt``): the saturating arms of ``FULL_REPLIES`` and ``FULL_CYCLES``, the ``test_mode`` arm of the reset synchronizer, the default arm of the list manager's state machine and one arm of a leaf bitmap test in the slice package, so every line and branch that freeze adds is reached.
The mutant check passed with 28 of 30 mutants caught (93.3%) and 19 of 20 in control logic (95.0%), against bars of 26 and 14. The survivors are those of release 1.2 (run make-signoff-6): bit 57 of slice 0's level 0 write data stuck at 0, and the TTL scanner's ``answer_seen`` stuck at 1 and ``outstanding`` stuck at 0, which the ports cannot show (see below). No mutant of this draw fell in the freeze logic.

In the four-state simulator at 0.889 ns, ``freeze_phase`` found the stop 8 edges after the freeze's request at 5 of the 16 phases and 7 at the other 11 (6 and 10 at 0.833 ns), and the start the same number of edges after the clear's request, each the only fit.
``freeze_peak`` alone left out a burst counted at the last stop edge that fits in 11 of its 24 trials.
With each counter's gate made one edge late in a copy of revision C's RTL by hand, and with all three gated 20 edges late, the freeze tests gave the following (four-state simulator, outside the sign-off).

.. list-table::
   :header-rows: 1

   * - Copy of the RTL
     - ``freeze_phase``
     - ``freeze_peak``
     - ``freeze_write``
   * - ``MERGE_PEAK`` gated one edge late (the input of ``make freeze-bad``)
     - pass
     - fail, 4 of 24 trials
     - pass
   * - ``MERGE_PEAK`` not gated
     - pass
     - fail, 11 trials
     - fail
   * - ``FULL_REPLIES`` gated one edge late
     - pass
     - fail, 17 trials
     - pass
   * - ``FULL_CYCLES`` gated one edge late
     - pass
     - fail, 13 trials
     - pass
   * - ``FULL_CYCLES`` not gated
     - fail, 16 phases
     - fail, 24 trials
     - fail
   * - All three gated 20 edges late, outside the window
     - fail, 16 phases
     - fail, 24 trials
     - pass

Every failure was the bench's ``freeze boundary`` message, and where no trial was explained ``freeze_peak`` also reported that no burst met the stop edge.
``freeze_write`` reads the counters only while frozen or after a stretch of 150 cycles with the table full, so a gate off by an edge or by 20 edges at both ends passes it.

Release 1.2 and earlier
~~~~~~~~~~~~~~~~~~~~~~~

The bench of the revision B base was run on the RTL of the revision B base (the register file with the merge table counters and the revision cells) by the top's sign-off at 0.889 ns (run ``tb_top``, ``--only lock,design,bench``), with the wall time of each run under Verilator 5.046 as the sign-off's bench check builds it on the project's machine.
The lock, design and bench checks passed, the bench with 16 of 16 items, and the figures stayed at 8.00 lookups per cycle, a hit latency of 20 with spread 0, an install latency of 5 with skew 0 and a merge latency of 6.
The tests that share a run are listed by the run's name.
The top's coverage and mutant checks on the revision B base ran in the landing check on a clean clone of commit 9f3efca: 99.3% of lines and 98.8% of branches, and 28 of 30 mutants caught (93.3%; 19 of 20 in control logic), the survivors being the TTL scanner's wait (``answer_seen`` stuck at 1, ``outstanding`` stuck at 0) and bit 57 of slice 0's level 0 write data, as before.
None of the 50 mutants drawn fell in the merge table counters.
The slice's equivalence proof of its placed netlist against the RTL (``make equivalence-slice``) holds with every unknown of the RTL taken strictly (EQUIVALENT, exit 0), now that the per-id tables of the list read zero past their last row; before, it needed the RTL's unknown there to stand for any value.

.. list-table::
   :header-rows: 1

   * - Run
     - Result at 0.889 ns (``tb_top``)
     - Seconds
   * - ``workload``
     - pass
     - 0.47
   * - ``latency``
     - pass
     - 0.24
   * - ``hold+revision``
     - pass
     - 0.63
   * - ``table_full+counter_full``
     - pass
     - 0.43
   * - ``release_sweep+counter_write``
     - pass
     - 0.47
   * - ``core_reset+counter_zero``
     - pass
     - 0.56
   * - ``overwrite+counter_saturation``
     - pass
     - 0.17
   * - ``queue_expiry``
     - pass
     - 0.37
   * - ``hosts``
     - pass
     - 0.17
   * - ``reg_reset``
     - pass
     - 2.05
   * - ``drain_reuse``
     - pass
     - 1.44
   * - ``fence+list_walk``
     - pass
     - 1.73

The twelve runs take about 8.7 seconds together.
The slice's sign-off at 0.889 ns (run ``tb_slice``, ``--only lock,design,bench``) passed the same twelve runs with the slice as the design (bench 15 of 15 items, the same figures), in about 6.8 seconds together, the longest being ``drain_reuse`` (1.4 s) and ``fence+list_walk`` (1.4 s), well inside its 40 seconds a run, so neither design description's ``seconds`` was raised.
The top's coverage and mutant checks ran later, in the landing check (below).
``counter_saturation`` printed its ``NOTE`` that no preset was made, as it must in the sign-off.
``make counter-preset`` passed the same test with the presets on the RTL in the four-state simulator, and ``make counter-preset-bad`` failed it on a copy of the RTL whose counters wrap (``FULL_REPLIES`` read 0 after an add of 4 from 2^32 - 4).
``counter_write`` read zero in 4 of its 16 trials and the add in 12.
The runs at 0.833 ns were not repeated with the new tests.

Before the tests of the revision B base, the results on the RTL at both core periods were the following, with the wall time of each run under Verilator 5.046 as the sign-off's bench check builds it on the project's machine, from the slice's sign-off of each grade in run make-signoff-3 (``mcl_slice`` at 0.889 ns, ``mcl_slice_1200`` at 0.833 ns).

.. list-table::
   :header-rows: 1

   * - Run
     - Result at 0.889 ns
     - Seconds
     - Result at 0.833 ns
     - Seconds
   * - ``workload``
     - pass
     - 0.8
     - pass
     - 0.9
   * - ``latency``
     - pass
     - 0.3
     - pass
     - 0.4
   * - ``hold``
     - pass
     - 1.1
     - pass
     - 0.6
   * - ``table_full``
     - pass
     - 0.5
     - pass
     - 0.3
   * - ``release_sweep``
     - pass
     - 0.5
     - pass
     - 0.3
   * - ``core_reset``
     - pass
     - 0.6
     - pass
     - 0.6
   * - ``overwrite``
     - pass
     - 0.2
     - pass
     - 0.2
   * - ``queue_expiry``
     - pass
     - 0.6
     - pass
     - 0.5
   * - ``hosts``
     - pass
     - 0.3
     - pass
     - 0.2
   * - ``reg_reset``
     - pass
     - 1.8
     - pass
     - 1.6
   * - ``drain_reuse``
     - pass
     - 3.0
     - pass
     - 3.4
   * - ``fence``
     - pass
     - 0.2
     - pass
     - 0.2

All twelve runs take about 10 seconds together at 0.889 ns and 9 seconds at 0.833 ns.
The request port's two slots and the install port's full flags (Gongga-MCL slice physical design, section South capture branch) changed no port and no cycle, and the bench passes on them unchanged.
Before the scan check and the additions to ``overwrite``, ``reg_reset``, ``queue_expiry`` and ``drain_reuse``, the four-state simulator gave the same results at 0.889 ns, and so did Verilator with seeds 1 to 5 (``+seed=N``).
Neither has been repeated since, and neither has run at 0.833 ns.

The slice's sign-off reaches 99.1% of the slice's lines and 98.4% of its branches over the twelve runs at both periods (runs make-signoff-3 and make-signoff-6).
The lines left are the ``test_mode`` arm of the reset synchronizer, the default arm of the list manager's state machine, and one arm of a leaf bitmap test in the slice package.
The coverage of the whole RTL, the request port's two slots and the install port's full flags among it, is measured by the top's sign-off: 99.3% of the lines and 98.8% of the branches in both grades on revision D (run make-signoff-7), as on the revision B RTL (run make-signoff-6), against 99.6% and 99.2% in release 1.1 (run make-signoff-4). The lines left in the register file are the counters' saturating arms (see Known misses).
Release 1.0 reached 99.6% of the RTL's lines and 99.2% of its branches (run make-signoff-2).

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - All modules
     - Control logic
   * - Top, release 1.0
     - make-signoff-2
     - 27 of 30 (90.0%)
     - 19 of 20 (95.0%)
   * - Slice, both grades
     - make-signoff-3, make-signoff-4
     - 28 of 30 (93.3%)
     - 20 of 20 (100%)
   * - Top, both grades
     - make-signoff-4
     - 28 of 30 (93.3%)
     - 19 of 20 (95.0%)
   * - Slice, revision B base, 1.125 GHz
     - tb_mut_slice
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
   * - Slice, release 1.2, both grades
     - make-signoff-6
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
   * - Top, release 1.2, both grades
     - make-signoff-6
     - 28 of 30 (93.3%)
     - 19 of 20 (95.0%)

In runs make-signoff-4 and make-signoff-6 the top's survivors were bit 57 of slice 0's level 0 write data stuck at 0, and the TTL scanner's ``answer_seen`` stuck at 1 (all modules) and ``outstanding`` stuck at 0 (control logic), in both grades.
Before the last additions to the bench the top stood at 26 of 30.
Bit 13 of ``STALE_RELEASES`` is now caught by ``reg_reset``, and the product term of the merge table's count of free entries by the chosen patterns of ``drain_reuse``.

The mutants left in the top of release 1.0 and of runs make-signoff-4 and make-signoff-6 and in the slice of runs make-signoff-3, make-signoff-4 and make-signoff-6 cannot be seen at the ports:

* Bit 57 of the level 0 write data, stuck at 0. Bits 63:49 of a node word are reserved, and the slice reads only bits 48:0 of the words it fetches.
* Bit 1 of the south station's count, stuck at 0. The station never holds two words, because the engine stops only for a FENCE, and the ingress takes no word from the cycle after a FENCE until the fence has ended. The sign-off proved this mutant equivalent in an earlier run (``tb_trial``) and left it as a survivor in ``mut_top``.
* The TTL scanner's wait for a slot's answer (``answer_seen`` held high, or ``outstanding`` held low). Counting the stations on its path, slice 0's answer reaches the scanner 8 edges after the slot is taken, and a miss channel without credit delays it by at most 3 more. The next slot waits at least 16 edges, because ``SCAN_INTERVAL`` is clamped at 16, so the wait never decides when a slot goes.
* In the slice, bit 4 of the level 0 clear address, inverted. The clear still writes all 256 words, only in another order, and no lookup or install word reaches level 0 before it ends. With this fault put in by hand, all twelve runs passed.

The slice mutant in the search for the highest free list slot in a group (``group_highest``, bit 0 of the constant of one step inverted) is now caught by ``list_walk``.
It gives a wrong second spare only when that step finds the highest free slot, and the slot it gives instead is then handed out twice, so a parked packet is overwritten and never answered.
In the slice's mutant check on the revision B base (run ``tb_mut_slice``, ``--only mutants`` at 1.125 GHz) the run ``fence+list_walk`` caught it, and the slice stood at 29 of 30 with bit 4 of the level 0 clear address as the only survivor, and 20 of 20 in control logic.
The top's mutant check at 1.125 GHz ran in the landing check (below), and the 1.2 GHz mutant checks, which share the RTL and bench, were not run on the revision B base.

Readings of the interface
-------------------------

Where the interface document leaves a point open, the bench takes the reading below.

* A response is shown for exactly one cycle, also when a hold edge follows its launch. The section Holds says that no pipeline register changes at a hold edge, which taken literally keeps ``lkp{p}_rsp_valid`` high for a second cycle, while the section Lookup port says that every request gets exactly one response.
* Addresses that name no register, unaligned ones included (0x05), read as zero and ignore writes.
* The host samples ``rp_ack`` at the first rising edge of ``reg_clk`` after it rose, so a write near a core reset may end either way only within that one cycle, and the bench judges the rest of the window as the section Resets says.
* A read of a merge table counter returns its value at some core edge between the raising of ``rp_req`` and the sampling of ``rp_ack``. The bench takes ``FULL_REPLIES`` as exact once the FULL replies' unparked responses have left the ports and four more edges have passed, and judges a change of ``FULL_CYCLES`` between two reads against the edges between the two windows.
* An entry whose release reached the table before its request word was taken stays draining at least until the word is taken at the port. The interface gives no delay from the transfer to the free entry, so the bench takes the entry as possibly busy for 40 edges after it.
* ``FULL_CYCLES`` counts while all ``MERGE_ENTRIES`` entries are live or draining, also when no miss arrives, so a table held full by unanswered request words counts every cycle.
* A FULL reply counts at the table, so a packet unparked because its slice's list memory is short counts nothing. The bench's tests produce FULL replies only with the list memory far from short.
* The window in which a freeze may stop the counters ends at the last core edge before ``rp_ack`` rose, not at the host's sample of ``rp_ack``, and a read of the counters is judged only while freeze is set, when they stand still.
* The delays from a miss to the edge that counts its FULL reply (6) and to the edge at which its entry enters the live count (5) are not given by the interface. We read them off the RTL with a probe outside the bench, and they follow the specification's pipeline (a miss reaches the first compare 3 edges after it leaves the pipeline, the table registers its replies and live count, and the counters register their flags). Since the bench takes them from the design, a change that moved both would show only through the other runs' latency checks.

Known misses
------------

* ``table_full`` and ``queue_expiry`` first failed on the RTL, because ``MERGE_STATUS`` left out the two request words held at the south end (13 instead of 15). The RTL now counts them, and both runs pass.
* ``reg_reset`` first failed on a write acknowledged just before a core reset and sampled by the host after it. The interface now lets such a write end either way, and the run passes. The bench requires the write to be carried out again only when the reset began before the acknowledge rose.
* The protocol models' first counterexample (a repeated RELEASE that frees an entry while its request word still waits, with the request queue held) is reached by ``queue_expiry``. The second and third (a RELEASE repeated in the next cycle, and one that meets the allocation of its entry in the previous cycle) are reached only by the sweeps of ``release_sweep`` and ``core_reset``, not by a run aimed at them.
* ``core_reset`` and ``reg_reset`` read ``ID``, and ``reg_reset`` reads ``CONTROL`` back after a write of 0xFFFFFFFE, so the bench serves one revision only. Both runs first failed on the RTL of release 1.2 because the bench still expected 0x4D434C01 (sign-off bench run ``rtl_bench``), and release 1.2's bench failed them and ``hold+revision`` on revision C's RTL, which reads 0x4D434C03 and keeps the freeze bit. The bench in ``tb/`` expects revision D's 0x4D434C04 and both ``CONTROL`` bits.
* ``drain_reuse`` chose its fourth release from an index that ran past the last of the 15 entries from pattern 15 on, where it released nothing. With revision D's timing the draws of pattern 16 released only three entries and the fourth miss met a full table (``only 343 of 344 request words arrived``, run rev-d-1). The index now starts inside the table.
* ``reg_reset`` judged a rise or fall of ``rp_ack`` at the ``reg_clk`` edge that showed it. Since ``rp_ack`` now leaves a register, the monitor takes the core's reset state at the edge that launched it (run rev-d-1).
* At 0.833 ns ``reg_reset`` failed on a core reset that began and ended between two ``reg_clk`` edges (``rp_ack fell while the request was still high``, run rev-d-1). The port's view of the reset outlasts such a pulse, so ``rp_ack`` still falls at the next edge, and the monitor now counts the pulse as a reset at that edge.
* The floorplan scripts of both levels replace the reset synchronizers' bypass gate (an OAI222 from synthesis) with the OAI22 of the same function, to keep the raw reset off the synchronized one. The two agree on every known value, but the third term is what kept the reset with ``test_mode`` unknown, so a netlist simulation must drive ``test_mode``.
* The hand-off SDCs name one register clock pin for each mean-arrival budget, the pin chosen with both corners loaded, while sign-off resolves the budget at each corner alone and there picks other pins. The file notes each corner's own pin and mean arrival. ``make check-handoff`` shows only that the views read together, and times nothing. Its session with both netlists links the hierarchy with a command that OpenROAD still marks as in development.
* The congestion map (``make congestion-map-top``) estimates each gcell's free tracks from the guides and the blockages, and rated the router's busiest spot of run top-strip-6 at 89% where the router gives 110% of what detailed routing can fill. It shows where the load lies, not the router's own figure, and the last map drawn is that of run top-833-6.
* The east slices take no supply halo on either side, since the grid generator reads a mirrored slice's halo in two frames (Gongga-MCL slice physical design, section Port strips). The spine's straps keep clear of them by their own pattern, which no check holds to a distance.
* The slice's static drop at 833 ps was 0.792% on VDD against its share of 0.8% in release 1.1 (run make-signoff-3), a margin of 0.008 points. In release 1.2 it was 0.670% (run make-signoff-6), and on revision D it is 0.715% (run make-signoff-7).
* The merge table counters reach 2^32 - 1 only in ``make counter-preset``, which runs ``counter_saturation`` on the RTL in the four-state simulator with a wrapper that forces the RTL's register file (``u_reg_file.full_replies`` and ``u_reg_file.full_cycles``). The sign-off bench may not reach inside the design, and a netlist has no such registers by name, so in every sign-off run (RTL, netlists and mutants) ``counter_saturation`` prints a ``NOTE`` that no preset was made and checks adds of one to four from zero. The saturating arms of both counters are therefore not covered by the sign-off's coverage, and a mutant drawn there would survive.
* ``counter_write`` cannot tell a write that keeps the increment of its own cycle from one that drops it and lands a cycle earlier, because the register port places the write only within a window of several core cycles. It catches a write lost against an increment (the old count plus the add) and a count that is not cleared, and each of its trials must read zero or exactly the add.
* ``FULL_CYCLES`` is judged against the edges between two read windows, so a count off by less than the width of those windows (about 20 edges) is not seen. ``MERGE_PEAK`` is read only with the table idle, so its tracking of a count that rises and falls between reads is not checked.
* ``list_walk`` moves slice 0's highest free list slot through 251 of the 256 positions (255 down to 5). Each round needs five free slots at or below the highest (the two spares and the three taken by the new list and the open list), so the highest free slot never falls below 5. With the search for the highest free slot in a group made to return the step's position with bit 0 inverted, one group and step at a time, in a copy of the RTL with the RTL's assertions off, the run failed for 250 of the 256 group and step pairs and passed for steps 0 to 5 of group 0.
* The tests of the revision B base, the freeze tests, ``miss_burst`` and ``queue_hold`` share runs with earlier tests, because the sign-off's bench check takes twelve runs at most. A failure in any test fails the whole run, and the run's name is then the only pointer to the test.
* The saturation of ``STALE_RELEASES`` at 65535 is not reached. ``reg_reset`` stops at 8,200, because each release takes an edge and the run would grow by about 57,000 edges.
* The scan outputs are not checked, because the flow stitches the chains and their values then differ between RTL and netlist.
* The drain rate and the delay from a release to the first repeated lookup are not checked beyond the two-edge rule, since the interface gives no figure for them.
* Within a pair, and around a release, the table order of misses is known only within windows, so a wrong merge id or a wrong NEW or MERGED decision inside such a window shows only through the packets' answers.
* Outside ``queue_expiry`` and ``queue_hold``, a release that overtakes its own request word is not sent, because the control-plane model releases only what it has read. In those two the test tells the bench of the allocation, since the bench cannot place it before the word is read.
* The bench places an allocation (``place_allocation``) at the latest table edge over all the candidate misses of its address. When several misses of one address are pending, an entry reused too early can therefore pass.
* The bench does not pin how soon after the transfer at the port a held entry becomes free, since it takes the entry as possibly busy for the whole window given under Readings of the interface.
* The bench reads ``MERGE_STATUS`` only while the request queue stands still, so the lag of bits 13:8 by one core cycle behind a transfer at the port is not checked, and a longer lag would not be seen either.
* ``make reg-port-bench`` makes the split states only of the flip-flops that sample the core reset at its two edges (the core edge that completes an access and the ``reg_clk`` edge at which the host takes ``rp_ack``) and of ``core_live``'s first stage, not those of every flip-flop of the port.
* ``cp_req_valid``, ``cp_ins_ready`` and ``lkp{p}_req_ready`` still fall asynchronously with the core reset. A receiver that samples one of them in several flip-flops could split inside itself. The engine is not affected and the interface drops the words of those ports in a reset, but no bench models such a receiver.
* In the four-state simulator ``miss_burst`` and the freeze tests other than ``freeze_write`` and ``freeze_reset`` ran with seed 1 alone. ``queue_hold`` also ran with seeds 2 to 5 within its run, as did ``reg_reset``, ``core_reset+counter_zero+freeze_reset`` and ``hosts`` (run rev-d-1). The sign-off's runs take the bench's default seed, 1.
* ``freeze_phase`` keeps the table full, so ``FULL_CYCLES`` adds one at every edge and ``MERGE_PEAK`` stands at 15. It pins the stop and start edges through ``FULL_REPLIES`` alone and cannot see a ``FULL_CYCLES`` or ``MERGE_PEAK`` that stops and starts one edge late, nor a ``FULL_REPLIES`` that does so, since the other two then fit the shifted edges. ``freeze_peak`` catches all three: with each counter's gate made one edge late in a copy of revision C's RTL, ``freeze_peak`` failed on the boundary check and ``freeze_phase`` passed (four-state simulator, outside the sign-off).
* ``freeze_peak`` places its burst from the request edge that it counts ahead from the aligned ``reg_clk``, and prints a ``NOTE`` and goes on from the request seen when the count is wrong. Its first version read wall time for this, and under Verilator the request came one edge after the place in most trials, so the first coverage run of revision C failed that run (``bench: freeze request at edge 7318, placed for 7317``). The interesting trials are those whose burst reaches the counters at the stop edge itself. The bench cannot tell them from trials whose burst comes later, because the stop edge is seen only through the counts, so it reports how many trials left out a burst counted at the last stop edge that fits, and fails only when none did.
* A counter whose gate acts one edge early (from the write strobe instead of the registered bit) was not tried.

Own checks
----------

Sign-off leaves a few targets to the project, and we cover them with short scripts in ``scripts/checks``.
Each check prints its figures and exits non-zero on a miss.
It also fails when an input file, a report section or a figure is missing.
The checks read the flow's outputs as they stand in ``build/`` and never rebuild a layout.
Their own outputs go to ``build/checks``.
``make checks`` runs them all.
The checks that read the top take its build folder from ``CHECK_TOP_BUILD`` (``build/gongga_mcl`` by default), so that the same checks can run on another build of the top.
The checks that read the functional constraints (flat timing, the clock tree and the bus plan) run once at each grade's period, 889 ps and 833 ps, set on their own command line, write each grade's output to a folder named after its period, and fail when either grade fails.
The shift mode runs at 10 ns in both grades, so flat timing times it once.

.. list-table::
   :header-rows: 1

   * - Target
     - What is checked
     - Limit
   * - ``check-flat-timing``
     - Worst setup and hold slack of both levels timed flat, in the func mode at each grade's period and in the shift mode, at the slow and fast corners
     - 0 ps
   * - ``check-clock-tree``
     - Insertion delay and skew at every flop and SRAM clock pin on ``core_clk`` in the spine and all eight slices, at both corners and at each grade's period
     - 595 ps, 100 ps
   * - ``check-utilization``
     - Slice standard cells, taps and macros over the core area at the floorplan
     - 53% (within 0.5 points)
   * - ``check-slvt``
     - SLVT share of the standard cells at each level, taps and fill not counted
     - 32%
   * - ``check-channels``
     - Gap between vertically adjacent slices in the top layout
     - 10 um
   * - ``check-scan``
     - Shift through every chain of the slice and of the spine
     - 400 flops per chain, no mismatch
   * - ``check-bus-plan``
     - Slack at every station of the spine buses at each grade's period, written to the bus plan
     - 0 ps
   * - ``check-bumps``
     - The top's bump feed points in the sign-off configuration against those written from the routed top's M9 straps
     - equal
   * - ``check-handoff`` (not in ``make checks``, run by ``make signoff``)
     - The hand-off views of both levels read together in clean sessions from the kit and the two ``views`` folders: the top with the slice's LEF and each corner's Liberty, the top with the slice's netlist and its parasitics in every instance, and the slice alone, each with the hand-off SDC of both modes and both grades. It times nothing.
     - no missing view, no sourced file or environment, the grade's period, every name matched
   * - ``reg-port-bench`` (not in ``make checks``, run by ``make signoff`` and CI)
     - ``mcl_reg_port`` with a stand-in register file in the four-state simulator, a core reset beginning at the core edge that completes an access and at the ``reg_clk`` edge at which the host takes ``rp_ack``. Each state that the flip-flops sampling the reset there can be left in is made by deposits, and the cut-off access must end after the reset with its own data, later accesses must return theirs, and no handshake may hang.
     - 14 cases, no failure
   * - ``freeze-bad`` (run by CI only)
     - The bench's ``freeze_peak`` in the four-state simulator on a copy of the RTL whose ``MERGE_PEAK`` stops and starts one core edge after the other two counters
     - ``freeze_peak`` must fail

Revision C's own checks (``rev-c-checks``, ``check-handoff-rev-c`` and ``check-masks``) and its freeze targets (``rev-c-freeze`` and ``rev-c-freeze-bad``) build only at commit 75a880c.

Flat timing
~~~~~~~~~~~

The flat run reads the slice's and the top's netlists, links ``gongga_mcl`` with the slices as hierarchy, and reads the top SPEF and then the slice SPEF once for each instance (``-path u_slice0`` to ``u_slice7``).
ASAP7 has one RC set, so the same extraction serves both corners.
The constraints are the top's own, read a second time once the clocks propagate, so that the port budgets count from the mean clock arrival.
A driver without parasitics fails the run unless its net has no load, which is the case for the SRAMs' unused read bits.

Until the top is routed, the run takes the clock-tree netlist written from ``4_cts.def`` with parasitics estimated from its placement, and prints that it did.

Clock tree
~~~~~~~~~~

Each corner runs in a session with that corner alone, so the arrival read at each pin belongs to it.
The insertion delay is the latest arrival at any sink, with the 5% late derate and the driving cell of the clock port.
The skew is the spread of those arrivals over every sink of the design, which is stricter than the skew between registers that share a path.
The register port's front end runs on ``reg_clk`` and is not counted.
The check fails if any SRAM clock pin is not reached by ``core_clk``.

Scan shift
~~~~~~~~~~

A testbench is generated from the flow's chain listing (``scan_chains.tsv``) for each level and run in the simulator without timing.
Both clocks run at 100 MHz from one tester clock, with ``scan_en`` and ``test_mode`` high and both resets released.
Random bits go into every chain for twice the length of the longest one.
Every ``scan_out`` must repeat its ``scan_in`` from as many cycles before as the chain has flops.
For 16 cycles, every flop's ``QN`` must also match the bit that its position in the chain puts there.
The ASAP7 scan flop gives only ``QN``, so every second flop of a chain holds the complement, as the listing's ``stored`` column says.

The kit ships RVT cell models only, so the LVT and SLVT cells run on renamed copies in ``build/checks``.
These copies also delay every flop output by one time unit, because the clock tree in the netlist has no delay of its own and a flop would otherwise see its neighbour's new value.
The slices stand as empty blocks in the top's run, so only the spine's chains are checked there.

Bus plan
~~~~~~~~

``check-bus-plan`` times the stages listed in ``scripts/checks/bus_stages.tsv`` in the flat design and writes ``doc/bus_plan.rst``.
For each stage the plan gives the distance between the sending and receiving registers, the layers that carry the wire into the receiving registers, and the worst setup slack (slow corner) and hold slack (fast corner) into the station.
Stages between ``reg_clk`` and ``core_clk`` have no hold check.

Results
~~~~~~~

Revision D's layouts were checked on the working build of run rev-d-1 (commit a1b3d73 onwards). All figures rest on the SRAMs' typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Check
     - Revision D (run rev-d-1)
     - Limit
   * - Flat timing, func
     - Setup at SS +68.6 ps at 889 ps and +12.6 ps at 833 ps, hold +6.5 ps (SS) and +8.6 ps (FF)
     - 0 ps
   * - Insertion delay
     - 491.7 ps (SS), 309.4 ps (FF)
     - 595 ps
   * - Skew
     - 62.2 ps (SS), 47.6 ps (FF)
     - 100 ps
   * - Slice utilization at the floorplan
     - 53.04%
     - 53%
   * - Channels
     - 9.984 um between every stacked pair
     - 10 um
   * - Scan shift
     - Slice 16 chains of 304 to 305 flops, spine 15 chains of 338 to 340 and one of 76, no mismatch
     - 400 flops
   * - Spare reach
     - 97.0% of the slice's logic cells within 25 um of a spare group in a straight line (farthest 38.0 um), 91.8% of the spine's (farthest 36.5 um)
     -

``make check-floorplan``, ``make check-revision`` (revision 0x04 read through the read path), ``make check-spares``, ``make check-bumps`` and ``make check-bus-plan`` also passed there, and ``make base-digest`` wrote revision D's digests to ``base/``.
Run rev-d-1 gives no SLVT share or bus station slacks.
In run make-signoff-7, on a clean build of revision D, ``make check-handoff`` passed with twenty sessions, ten in each grade, every name matched, and ``make check-bumps`` found the committed points equal to those of the routed top. The other own checks of that run did not run, because the run was stopped during the top's sign-off (see Results).

The figures below come from the own checks of run make-signoff-6, ``make signoff`` from a clean clone of commit 39ea0a9, on the layouts of release 1.2 (the revision B base with its spare cells), in which every step passed.
The revision B checks passed in the same run: ``make check-revision`` (16 tie cells, revision 0x02 read through the read path), ``make check-spares`` (16 slice groups and 21 at the top) and ``make check-base`` (80,129 slice cells, 127,171 top cells and 15 base layers of each level equal to the committed digests).
Release 1.1 passed the same checks (run make-signoff-4), with flat setup +13.7 ps at 833 ps and skew 51.3 ps at FF, and release 1.0 at 889 ps alone (run make-signoff-2).

.. list-table::
   :header-rows: 1

   * - Check
     - 1.125 GHz (889 ps)
     - 1.2 GHz (833 ps)
     - Limit
     - Result
   * - Flat timing, func
     - Setup +74.2 ps (SS), +219.1 ps (FF); hold +7.0 ps (SS), +8.2 ps (FF)
     - Setup +18.2 ps (SS), +163.1 ps (FF); hold +7.0 ps (SS), +8.2 ps (FF)
     - 0 ps
     - pass
   * - Flat timing, shift (10 ns, one run)
     - Setup +7115.9 ps (SS), +7546.5 ps (FF); hold +7.0 ps (SS), +8.2 ps (FF)
     - the same
     - 0 ps
     - pass
   * - Insertion delay
     - 475.4 ps (SS), 300.2 ps (FF), over 43,550 sinks with all 104 SRAMs and the spare flops
     - the same
     - 595 ps
     - pass
   * - Skew
     - 54.0 ps (SS), 27.6 ps (FF)
     - the same
     - 100 ps
     - pass
   * - Slice utilization
     - 53.04% at the floorplan, 55.53% routed (fill and decap not counted)
     - the same
     - 53%
     - pass
   * - SLVT share
     - 5.5% (slice), 16.6% (top)
     - the same
     - 32%
     - pass
   * - Channels
     - 9.984 um between every stacked pair, spine 37.422 um
     - the same
     - 10 um
     - pass
   * - Scan shift (10 ns)
     - Slice 16 chains of 303 to 305 flops, spine 15 chains of 285 to 294 and one of 75, no mismatch
     - the same
     - 400 flops
     - pass
   * - Bus stations
     - Least setup +86.2 ps (``request_queue`` into the ``cp_req`` port), least hold +9.7 ps (``reply_pair1`` into station 1)
     - Least setup +30.2 ps, least hold +9.7 ps, at the same stations
     - 0 ps
     - pass
   * - Bump feed points
     - The committed points of ``signoff/gongga_mcl.bumps.toml`` equal those written from the routed top
     - the same points
     - equal
     - pass
   * - Hand-off views
     - Ten clean sessions read the views with ``gongga_mcl`` and ``mcl_slice`` SDCs, every name matched
     - Ten sessions with the ``_1200`` SDCs, every name matched
     - no miss
     - pass

``make xcheck`` (no control output unknown in 519 cycles after reset) and the floorplan targets passed in the same run.
With five cells on the south capture branch the skew was 71.6 ps at SS and 69.0 ps at FF, and with three it was 125.4 ps at SS, over the limit (run top-833-6).

Revision cells
~~~~~~~~~~~~~~

``make check-revision`` reads the synthesized top and passes when all 16 tie cells of ``u_reg_file.u_revision`` stand, the unused outputs drive nothing, and each used output reaches ``u_reg_port.read_hold`` through the read multiplexer.
``make check-revision-bad`` removes one cell from a copy of the netlist and ties one read of a used output to a constant, and passes only when the check reports both.
Both passed on the netlist of ``make synth-top`` for release 1.2, and ``make check-revision`` passed on revision D's with revision 0x04 (run rev-d-1).

Failing inputs
~~~~~~~~~~~~~~

Every check has a ``-bad`` target that runs it on a small wrong input from ``tests/cases/checks`` and passes only when the check fails with the expected message.
Where a check runs in both grades, the wrong input acts in one grade only, so that the check must fail even when the other grade passes.

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Required failure
   * - ``check-flat-timing-bad``
     - The func constraints with 600 ps of setup uncertainty at 833 ps alone (``flat_timing_uncertainty.sdc``)
     - Setup below -100 ps at SS in the 833 ps run
   * - ``check-clock-tree-bad``
     - The func constraints with 400 ps of source latency on ``core_clk`` at 889 ps alone (``clock_source_latency.sdc``)
     - Insertion delay over 595 ps in the 889 ps run
   * - ``check-utilization-bad``
     - A slice outline with two SRAMs and no cells (``make_sparse_floorplan.py``)
     - Utilization at the floorplan off 53% (7.86%)
   * - ``check-slvt-bad``
     - A five-cell netlist with three SLVT cells (``slvt_heavy.v``)
     - SLVT share 60.0%
   * - ``check-channels-bad``
     - Eight slice placements with pairs 2 and 3 moved 5 um north (``wide_channel.def``)
     - Channels of 14.984 um
   * - ``check-scan-bad``
     - The slice's chain listing with positions 100 and 101 of chain 3 swapped (``swap_chain_flops.py``)
     - ``SCAN FAIL`` on chain 3
   * - ``check-bus-plan-bad``
     - Slack tables of both grades, with -12.0 ps at the south station at 833 ps alone (``bus_slack_positive.tsv``, ``bus_slack_negative.tsv``)
     - A miss at the south station at 833 ps and none at 889 ps
   * - ``check-bumps-bad``
     - The bump points written from the routed top with the first point moved to x = 1 um
     - The committed points differ
   * - ``check-handoff-bad``
     - Four copies of the top's views, each with one functional SDC replaced. At 889 ps one has ``rp_req`` renamed ``rp_request`` and one the committed SDC, which sources the sign-off's helper. At 833 ps one has the 889 ps hand-off and one an SDC that reads its period from the environment.
     - ``port 'rp_request' not found``, a sourced file, a core period of 889 ps in the 833 ps grade, and a read of the environment
   * - ``check-base-bad``
     - The slice's final DEF and GDS with one logic cell moved a site east (``move_cell.py``), against a digest of the build itself
     - The cell named as moved, and the layers that it changes (13 of 15 in run base-digest-1)
   * - ``check-spares-bad``
     - The slice's floorplan DEF, before the spares are placed
     - ``FAIL 0 spare groups``, against the 16 planned
   * - ``check-revision-bad``
     - The synthesized top with one revision tie cell removed and one used output folded to a constant
     - Both faults named (``bit 3 ... missing``, ``bit 1 ... reaches no register``)
   * - ``pins-bad``
     - The slice's frozen pin table with its first port left out and a port that the design lacks added, on the slice's floorplan
     - ``leaves out 1 ports (core_clk) and lists 1 others (lkp_req_extra)``
   * - ``counter-preset-bad``
     - The RTL with merge table counters that wrap instead of saturating, preset near 2^32 - 1
     - ``counter_saturation`` fails (``FULL_REPLIES`` reads 0 after an add of 4 from 2^32 - 4)
   * - ``reg-port-bench-bad``
     - ``mcl_reg_port`` with its old reset logic (``reg_port_reset_split.patch``), in which ``start`` and ``complete`` come from the core reset directly and ``rp_ack`` is masked by ``core_ready`` without a register
     - Both hangs at the completing core edge (``split: ack_toggle sees the reset, request_done not: read of 0x20 not acknowledged (hang)`` and the reverse) and the wrong data (``split: host takes rp_ack as before the reset, the port as after: read of 0x30 returned a0000020, the value of 0x20``)
   * - ``freeze-bad``
     - The RTL with ``MERGE_PEAK`` gated by a copy of freeze registered one edge later (``freeze_peak_late.patch``), run with ``freeze_peak``
     - ``BENCH FAIL freeze boundary: ... fit no common start edge``

The ``-bad`` twins are not part of ``make signoff``.
CI runs ``xcheck-bad``, ``check-floorplan-bad``, ``reg-port-bench-bad`` and ``freeze-bad``, and no run of the others on revision D's layouts is recorded.

Not checked
~~~~~~~~~~~

* The bus lengths are distances between register centres, not routed wire lengths.
* The scan run of the top leaves out the slices' own chains, which the slice run covers.
* The SRAMs have a typical view only, so every figure on paths through them is an estimate.
* The base digest covers the SRAMs by their DEF lines only, because the kit has no layout for them.
* The base digest sums shapes as drawn, not merged, so a rebuild that draws the same mask in other pieces (for example from another release of the kit's cell layouts) fails the check.
* A GDS layer that the platform's layer map does not name is taken as not base without failing, and the script only lists it in its log.
* The base digest holds the DEF's cells and the GDS's layers side by side and compares only their counts, so a GDS streamed from another DEF with the same number of cells is not caught.
* ``make check-base`` is part of ``make signoff``, and CI builds no final layout for it.
* The sign-off's ``lock`` check was not applicable in run make-signoff-8, whose clone had no copy of the locked limits beside it. The locked files were compared apart, with the sign-off command's own lock comparison, and matched.
* No mutant check was aimed at the new tests or at the mended logic alone (run rev-d-1).

Running
-------

The bench needs the design's files, the project's SRAM, clock gate and tie cell models in ``models/``, and then ``tb/mcl_ref_model.sv`` and ``tb/gongga_mcl_tb.sv``.
``+test=NAME`` selects a run (``workload`` by default), ``+seed=N`` changes the random stimulus and ``+trace`` prints holds, words, misses and releases as they happen.

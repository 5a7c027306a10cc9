Gongga-MCL protocol models
==========================

The miss path, the merge table, the control plane's answers and the repeated lookups form a protocol with its own ordering and replay rules.
We check it with two small Murphi models at the smallest size at which requests collide.
The message model (``model/messages.m``) holds every message between the slices, the merge table and the control plane, and treats a message that its receiver does not expect as an error.
The compare model (``model/compare.m``) holds the merge table's two-cycle compare cycle by cycle and checks it against the table order of the interface document (Gongga-MCL interface, Miss handling).
Both are run by rumur, the Debian package of that name.

Running the models
------------------

``make model`` runs ``model/run.sh`` outside CI and writes everything under ``build/model/``.
For each model the script generates the verifier with ``rumur --threads 4 --deadlock-detection off``, compiles it with ``cc -std=gnu11 -O2 -mcx16`` and runs it with a limit of 300 s.
A model fails when it finds an error, leaves a cover unreached, or runs past the limit.
The script then takes one fix at a time out of a copy of a model and requires an error trace from it (see `Fixes taken out`_).
It prints one line per run and a closing count, and exits non-zero on any failure, including a missing rumur.
``MODEL_THREADS`` changes the thread count.

Every queue place that holds no word is undefined, and so is every field that a word of its kind does not use.
States therefore differ only in what the design holds.
Note that the verifier runs the body of a ``for`` loop whose range is empty, so the models loop over fixed ranges and test the count inside.

Message model
-------------

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - In the model
   * - Slices
     - Two, each in its own pair. Slice 0 issues two lookups and slice 1 one, each under a key chosen when it is issued.
   * - Keys
     - Two, symmetric
   * - Merge table
     - Two entries, each free, live or draining, with its key, a flag set when the control plane has taken its request word, and the slices that have reported it drained
   * - Pending queue
     - Two places in slice 0, popped in order by merge replies
   * - Miss channel
     - One ordered channel per slice, three words (two misses and a scan result)
   * - Reply and release path
     - One ordered channel per slice, four words (two replies and two releases)
   * - Lists
     - One first-in first-out list per slice and merge id, in three list slots per slice, a first park taking two
   * - Release queue
     - One per slice, two merge ids, drained in order
   * - Request queue
     - Three words (``MERGE_ENTRIES`` + 1)
   * - Control plane
     - Holds up to two request words at once and answers each with a write of its key and then a RELEASE
   * - Map
     - One installed flag per key, set by the control plane's write in every slice at once
   * - TTL scanner
     - One slot outstanding, answered by slice 0 as expired or in force, with no limit on the number of slots
   * - Core reset
     - Empties the slices, the table and the request queue, and clears every installed flag (the level 0 clear)

Normal operation is the following set of rules, any of which may fire when enabled:

* A pipe presents a lookup. It hits when its key is installed, and otherwise takes a pending place and sends a miss.
* The table takes the head of a miss channel. A miss folds into the live entry with its key (MERGED), allocates the lowest free entry and queues a request word (NEW), or gets FULL. An expired scan result queues a notice and gets no reply.
* A slice takes the head of its path. A reply pops the pending queue and parks the packet, or answers it unparked on FULL or a full list memory. A release goes into the release queue.
* A slice repeats the next packet of the merge id at the head of its release queue, under the release's key. When the list is empty it reports the id as drained.
* The control plane takes a request word, writes its key, and sends the RELEASE.

Two disturbances are added, and a run has one or the other but not both:

* The control plane keeps one RELEASE and sends it again at any later time.
* A core reset. The control plane is outside it, so its records survive and their RELEASEs arrive after the reset.

A repeated lookup may also miss once in a run although its key is installed, which stands for a record that has expired or been rewritten since.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Kind
     - Property
     - Checked as
   * - Ownership
     - A parked packet's key equals the key of its merge id, and that id is not free
     - Invariant
   * - Ownership
     - A free merge id has no parked packets and no pending drain in any slice
     - Invariant, and an assertion at each allocation
   * - Ownership
     - No two live entries share a key
     - Invariant
   * - Data
     - Every lookup, new or repeated, runs under its handle's own key
     - Assertion
   * - Data
     - No handle is answered twice
     - Assertion
   * - Order
     - No reply parks a packet on a list that its slice has already been told to drain
     - Assertion
   * - Order
     - Every merge reply finds a miss in the slice's pending queue
     - Assertion
   * - Unexpected message
     - A slice gets no release for an id it still drains, and the table gets no drained report for an entry that is not draining or that the slice has already reported, and no scan result without a slot
     - Assertions
   * - Bounds
     - The request queue, pending queues, miss channels, paths and release queues never overflow
     - Assertions
   * - Deadlock
     - When no word is in any channel or queue, no drain is pending and the control plane holds no word, no packet waits for an answer
     - Invariant

Packets of one merge id drain in arrival order because every list, path and miss channel in the model is first-in first-out.
The model checks that the protocol keeps its promises given that order, not the order itself.

Covers show that the model reaches the cases of interest: a release from before a reset that finds its id live under another key, or under its own key, a repeated release accepted by a later use of its id, a release accepted ahead of its request word, unparked answers on a full table and on a full list memory, two packets on one list, packets of one id in both slices, a queue full with both request words and a notice, and a drain while a reply waits behind the release.

Decisions
~~~~~~~~~

* The table handles one message at a time. The compare model shows that the two-cycle compare gives the same outcome as that order, so the message model does not repeat it.
* A lookup reads the map and leaves the pipeline in one step. A lookup that read the old path is then one that came before the write, and its miss can still reach the table after the RELEASE because the miss channel may hold it. Only repeated lookups take the late miss.
* The control plane's write lands in every slice at once and before its RELEASE reaches the table, as the install broadcast and the two-cycle gap before the RELEASE guarantee.
* A drained report reaches the table at once. A slower report only postpones the free.
* The core reset is one event for every slice and the spine. No port accepts a transfer during it, and the level 0 clear of about 260 cycles outlasts a cycle of difference between the synchronizers.
* A scan result may take any place in slice 0's send queue, because it has priority over waiting misses.
* Deadlock is an invariant on quiet states rather than a liveness property. An earlier, larger version with a liveness property finished its search in about nine minutes and was stopped after eight more in rumur's liveness pass, less than half done. Every run is finite apart from scan slots, because the lookups, the reset, the repeat and the late miss are bounded, so a waiting packet that can never be answered shows up in a quiet state.
* A run has a core reset or a repeated RELEASE, not both. Together they gave 15 million states and about three minutes, against 4.5 million alone. A RELEASE kept across a reset behaves like the RELEASEs of the control plane's surviving records, which the reset already gives.

Left out
~~~~~~~~

* Pipeline timing, holds, unparked tokens at stage 0 and the order of responses on a pipe.
* The trie and the records, which stand as one installed flag per key. FENCE and the writer's rules on reusing nodes and records concern the map's contents, so they are not in this model.
* A full pending queue, because slice 0 never has more misses than places.
* Miss channel credits and the pair arbiter.
* More than one reset, repeated RELEASE or late miss in a run, and more than two words held by the control plane.
* Eight slices, four pairs and 15 entries.

Compare pipeline model
----------------------

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register set
     - Contents
   * - Table
     - Two entries, each free, live or draining, with its key and its request-word flag
   * - First-cycle registers
     - The release (valid, merge id, key, and whether its entry was live under that key) and one miss per pair (valid, key, and which entries were live under that key)
   * - Second-cycle results, kept one cycle
     - The accepted release's merge id, and each pair's allocation with its merge id and key
   * - Reference table
     - Two entries, updated by handling the same requests one at a time in table order

Requests come from two pairs and keys from a set of three, which is symmetric.
At every edge any combination of a miss per pair and one release, with any merge id and key, enters the first cycle and is compared with the table as it stands.
The requests registered at the previous edge resolve in the second cycle, and the reference handles them on its own table at the same time.
Between edges an entry's request word may leave the queue, and a draining entry whose word has left may be freed by the last drained report.
There are no stalls.

The second cycle resolves the release and then the misses in pair order:

* The release is accepted when its first-cycle compare found the entry live under its key, unless the previous cycle released that entry, or when the previous cycle allocated that entry under its key.
* For each miss, the first-cycle match vector is corrected by the changes made since, in table order: the previous cycle's release, the previous cycle's allocations under the miss's key, this cycle's release, and the allocations of the pairs ahead under the miss's key. The lowest entry left live gives MERGED.
* Otherwise the miss takes the lowest entry that is free in the table now and not taken by a pair ahead (NEW), or gets FULL.

Properties
~~~~~~~~~~

* Every release outcome, miss status and merge id equals the reference's.
* After every edge the table equals the reference table.
* No miss folds into an entry that is draining or released in the same cycle.
* No two live entries share a key.

Covers show a release with a miss on its key in one cycle, misses on a key released or allocated in the previous cycle, both pairs missing one new key in one cycle, a release repeated in the next cycle, a release of an entry allocated in the previous cycle, and a full table.

Decisions
~~~~~~~~~

* The free entries are read from the table in the second cycle. An entry freed at the edge between the two cycles is then available as in table order, and the previous cycle's allocations are already in the table.
* The release takes the same corrections as a miss. The specification lists them for misses only (see `Counterexamples`_).
* The corrections must be applied in table order, because two other orders that look natural give counterexamples (see `Counterexamples`_).
* A drained report may free an entry at any edge after its release once its request word has left, because an earlier free is the harder case.

Left out
~~~~~~~~

* The request queue, the reply paths and the drained masks. A NEW outcome stands for the queued word, and the last drained report is one event.
* Pairs 2 and 3, which add more comparisons of the same kind with the pairs ahead.
* Scan results, which take no part in the compare.
* 15 entries.

Results
-------

The figures below are from one ``make model`` run with rumur 2025.02.02 on four threads, on the 15-core development machine while other jobs kept its load between 10 and 20.
The times vary with that load, and the whole run, with the copies below, took 2 min 56 s.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - Message
     - 4,546,893
     - 23,948,050
     - 53 s
     - No error, all 10 covers reached
   * - Compare pipeline
     - 16,257
     - 7,043,964
     - 20 s
     - No error, all 7 covers reached

Fixes taken out
~~~~~~~~~~~~~~~

Each line below is a copy of a model with one fix or rule taken out, which ``make model`` runs and requires to fail.
All ten failed in the same run, each within 9 s.

.. list-table::
   :header-rows: 1

   * - Copy
     - Taken out
     - Model
     - First error
   * - ``release_key``
     - A release is accepted only under its entry's key (R4)
     - Message
     - Lookup under another key
   * - ``free_after_request_word``
     - An entry is freed only after the control plane has taken its request word
     - Message
     - Request queue overflow
   * - ``drained_from_every_slice``
     - An entry is freed only after every slice has reported it drained
     - Message
     - Parked packets match the key of their merge id
   * - ``release_to_every_slice``
     - The release goes down every slice's path
     - Message
     - Nothing waits once every message has been handled
   * - ``miss_same_cycle_release``
     - Same-cycle release correction of a miss (R3)
     - Compare
     - Miss status differs
   * - ``miss_previous_release``
     - Previous-cycle release correction of a miss
     - Compare
     - Miss status differs
   * - ``miss_previous_allocation``
     - Previous-cycle allocation correction of a miss
     - Compare
     - Miss status differs
   * - ``miss_same_cycle_allocation``
     - Same-cycle allocation correction of a miss
     - Compare
     - Miss status differs
   * - ``release_previous_release``
     - Previous-cycle release correction of a release
     - Compare
     - Release outcome differs
   * - ``release_previous_allocation``
     - Previous-cycle allocation correction of a release
     - Compare
     - Release outcome differs

Counterexamples
---------------

Request queue overflow after a repeated release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first message model freed an entry once every slice had reported it drained, with no condition on its request word.
The copy ``free_after_request_word`` does the same, and in the run above it overflowed the request queue in 24 steps (the trace can differ between runs on several threads):

#. Slice 0 misses key A with two packets, and slice 1 misses key B. Slice 0's first miss takes entry 0 and queues its request word, and its packet is parked. A scan slot finds an expired record, and its notice is queued next.
#. The control plane takes entry 0's word, writes A, releases entry 0 and keeps that RELEASE to send again.
#. Slice 0 repeats its packet, which misses again on an expired record. Entry 0 is freed, and slice 0's second miss on A takes it again and queues a second word for it.
#. The control plane sends the kept RELEASE. Entry 0 is live under A, so the RELEASE is accepted although the new word is still queued.
#. After the drain, entry 0 is freed again, and the repeated miss from step 3 takes it a third time. The queue now holds the notice and two words of entry 0, and slice 1's miss on B needs a fourth place.

Every repeated or old RELEASE that is accepted ahead of the word of its entry's next use adds a word, so at full size the queue overflows with ``cp_req_ready`` low.
The specification keeps such an entry draining until the control plane has taken its request word (Gongga-MCL interface, Releases), and the model holds that rule.
The queue then holds at most one word per entry, and the model shows it full with both words and a notice, but never past that.

Test: hold ``cp_req_ready`` low once the first request word has been taken.
Install key A with a record whose stamp has already passed, so that repeated lookups of A miss, and release entry 0 under A.
Then send the same RELEASE three more times, 100 cycles apart, while pipe 0 keeps missing A and other pipes miss 14 other keys, and let the scan find an expired record.
Expect ``MERGE_STATUS`` bits 13:8 never above ``MERGE_ENTRIES`` + 1, no two queued words with one merge id, and every word to leave in order once ``cp_req_ready`` rises.

Repeated release in the next cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the corrections that the specification lists (Gongga-MCL specification, Merge table), the release is resolved from its first-cycle compare alone.
Two RELEASEs of one entry in consecutive cycles both see it live there, and both are accepted.
The reference drops the second, because the entry is draining by then.
Each slice would then get the release twice, drain the list twice and report twice.
The model fixes this by dropping a release whose entry was released in the previous cycle.

Test: slice 0 misses key A and takes entry 0. After the control plane has taken the word and written A, it sends RELEASE of entry 0 under A in two consecutive install words.
Expect ``STALE_RELEASES`` to count one, one repeated lookup per parked packet, and entry 0 to be free once.
Repeat with the two words one, two and three cycles apart.

Release of an entry allocated in the previous cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A RELEASE that reaches the first cycle while its entry is being allocated under its key sees the entry free and is dropped.
In table order the entry is live under that key by then, and the release is accepted.
Such a release is a repeated or old one whose merge id and key come back together, which the interface allows (Gongga-MCL interface, Resets).
The model fixes it by accepting a release whose entry was allocated in the previous cycle under its key.

Test: resolve key A through entry 0 and let entry 0 become free again.
Then have slice 0 miss A at edge P, so that entry 0 is allocated again in the second compare cycle at P+4, and send the earlier RELEASE of entry 0 under A once more.
Sweep it so that it reaches the table's first compare cycle from P+1 to P+7.
Expect it dropped and counted in ``STALE_RELEASES`` up to P+3, and accepted from P+4 on, with slice 0's packet repeated.
Add a miss on A from pair 1 in the same cycle as the RELEASE. It must allocate another entry wherever the RELEASE is accepted.

Corrections applied out of table order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two orders that look natural are wrong, and the model gave a counterexample for each:

* Releases taken off before allocations are added. Entry 0 is allocated under A in one cycle, and in the next a RELEASE of entry 0 under A is accepted while pair 1 misses A. The previous allocation puts entry 0 back into pair 1's match after the release took it off, so the miss folds into the released entry.
* Allocations added before both releases are taken off. Entry 0 is released, freed by the last drained report at the next edge, and allocated under A by pair 0, while pair 1 also misses A. Taking the previous cycle's release off last also removes the new allocation from pair 1's match, so pair 1 does not merge into entry 0.

The test of the previous section, with its same-cycle miss from pair 1, covers the first.
The second needs a drained report one cycle after the release, which the reply path and the drain make impossible, so it has no test. The model keeps the table order so that the result does not rest on that latency.

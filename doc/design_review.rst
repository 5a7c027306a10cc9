Gongga-MCL design review
========================

The plan was reviewed twice against the requirements by reviewers who had no part in it.
The first review worked ordinary operation, limits with errors and mode changes, and budgets through the whole plan (R1 to R10).
The second worked concrete cases through the pipeline hold, the release path, the expiry scan, map updates and resets (S1 to S5).
The port strips, a change of the floorplan after RTL freeze, were reviewed on their own against the budgets and mode changes (P1 and P2); strip capacity, the spine's buses and south-end pin tracks, spine area, drop, clock insertion, hold credit, outline and cell limits were also worked and did not fail.
The 1.2 GHz speed grade on the same layout was reviewed against the requirements, the plan, the locked limits of both grades and the released run records (G1 to G3); the period arithmetic, the inner-edge budgets, the drop split, the insertion cap, the SLVT share and the period-scaled constraints were also worked and did not fail.
The revision B base (spare cells, revision cells, merge table counters and the base digest) was reviewed against the requirements, the plan and the block as released (B1 to B5); the spares' drop, the SLVT share, the chain lengths, the latencies, the read crossing of the new registers and their resets were also worked and did not fail.
The plan of revision C (``CONTROL.freeze`` and revision byte 0x03 as a metal-only ECO on release 1.2) was reviewed against the requirements, the plan and release 1.2 as released (C1 to C4).
After release 1.2, three faults at the ports were shown on legal input against the requirements and the interface (D1 to D3). Revision D mends them in the RTL, with revision C's ``CONTROL.freeze``, and lays both levels out again.
Each finding below has its failing case, severity, the fix now in the specification, and the test or run that covers it.
A covering test named here is a run of the top-level testbench (see the verification document, Gongga-MCL verification) unless it says otherwise.
Where the run has not yet passed on the design, the verification document lists it as a miss.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Memory k is written at edge W while lookup B read level 5 at W-1. If every stage freezes at W, the written memory returns the old word at the install address and B takes it, and the other memories give X. A bubble at the pipeline input instead reaches a record bank 18 cycles later, past the 6-cycle install bound.
     - high
     - A write holds the pipeline for one edge. No pipeline register changes, every other memory reads its held address again, and each output word is kept through the hold (see S1).
     - Run ``hold``: lookups every cycle on all pipes while each of the 12 lookup memories is written at every pipeline phase, against the reference model
   * - R2
     - With every entry live, a miss on network 5, 10.1.2.77 gets FULL and goes on a retry list as {handle, 77, next}. A later release for network 9, 192.168.7/24 repeats it as 192.168.7.77 on network 9.
     - high
     - No retry list. A FULL reply, a full pending queue or a full list memory gives the response status unparked, through a token that leaves the pipeline end.
     - Run ``table_full``: cp_req_ready low, table filled, a 17th key missed on every pipe, one entry released
   * - R3
     - Release R frees entry e (key K) at cycle t while miss M on K, in the first compare cycle at t-1, sees e live and folds into it at t. M is parked after the slice has drained e, and a later use of e for K2 repeats M under K2.
     - high
     - The release enters the two-cycle compare as a fifth request, first in its cycle. No miss folds into its entry from then on, and the release follows earlier replies down every reply path. The slice parks a same-cycle reply before it drains.
     - Compare pipeline model (Gongga-MCL protocol models), run ``release_sweep`` with the release moved from four cycles before to four after same-key misses from every pair
   * - R4
     - Before a core reset entry 0 holds key A and its request was read. After the reset the first miss (key B) takes entry 0 and parks P. The late release for entry 0 and key A frees B's entry and repeats P with key A.
     - high
     - A release is accepted only for a live entry whose key equals its own. Stale or repeated releases are dropped and counted in ``STALE_RELEASES``.
     - Message model, run ``core_reset`` with 16 requests outstanding, new misses and late releases
   * - R5
     - The kit's models of the three SRAMs OR each write into the old word, so a positive record written over a negative one stays negative in simulation. With ``ce_in`` low at an edge they give X.
     - high
     - The project's own models with the macros' pins and the Liberty's function (plain write, old data on a read during a write), used in every simulation and named for sign-off. The RTL never uses an output after an edge with ``ce_in`` low.
     - Run ``overwrite``: a record, a node and a list slot overwritten with fewer ones, on RTL and netlist
   * - R6
     - With cp_req_ready low, 16 misses allocate all entries and fill a 16-word queue. An expired record found by the scan then needs a 17th word. The notice also had no kind bit and took a place in slice 0's pending queue.
     - high
     - The queue holds ``MERGE_ENTRIES`` + 1 words. The scanner issues a slot only while no notice waits, and scan results carry their own kind and get no reply (see S3).
     - Run ``queue_expiry``: all 17 words leave in order, and slice 0's handles stay matched
   * - R7
     - Network 3 holds 10.1.2.7/32 and 10.1.2.9/32. A miss on 10.1.2.9 sent only 10.1.2 up, so the control plane could only resolve 10.1.2.0 and the host missed again forever.
     - medium
     - The miss channel and the request word carry the full address of the allocating miss. Folding stays on the /24.
     - Run ``hosts``: four hosts of one /24 answered within four resolutions
   * - R8
     - Bands of 42 um along the north and south edges plus 84 um record banks need 168 um against a 160 um slice, and eight node memories in one row need 134 um of macros plus channels in 170 um.
     - medium
     - Two rows of six macros, each with two record banks, pin edges facing in pairs across 10 um channels.
     - Slice floorplan script with macro legality and ``check_placement``, then global routing of the channels
   * - R9
     - 300 ps of top tree and 250 ps in the slice leave 45 ps under 595 ps, which the 5% derate and the port's driving cell take. South port registers padded to match the slices at the slow corner arrive 49 ps apart from them at the fast one.
     - medium
     - At most 250 ps in the top and 200 ps in the slice, LVT clock cells, the slice trunk on M5 and M6, and spine registers on branches that leave the trunk at the midpoint.
     - Clock tree synthesis at both levels, then the project's flat clock script at both corners
   * - R10
     - A bus column on M7 over a slice leaves its M6 supply pins there without vias, and the sideways drop along M6 is counted by neither level.
     - medium
     - Spine buses stay inside the spine on M3, M5 and M7, and M7 over the slices carries the supply via stacks. The drop analysis counts each SRAM at the larger of its typical view's power and the specification's figure (Gongga-MCL specification, section Power).
     - Top-level ``check_power_grid`` with every slice M6 pin joined to M8, then static drop at both levels, the top fed at its bumps (runs slice-route-4, top-route-2 and top-route-3)
   * - S1
     - Lookups A and B run back to back and a level 3 write lands at edge h. A's level 3 word is in the output register and B's at the memory output. Level 4 reads A's address again at h, so A's word must stay, but the write replaces B's word at the memory output. Either A or B continues with a wrong node. A scan read has the same conflict and would also hand the scanned record to a lookup.
     - high
     - Each memory's output word is saved in a side register at the first held edge, for writes and scan reads alike, and loaded into the output register at the next advancing edge. The scanned record never enters the output register.
     - Run ``hold``, with back-to-back lookups, back-to-back writes and scan slots at every phase
   * - S2
     - Slice 0 holds 200 packets on id 3 and one on id 5, and both are released. While slice 0 drains id 3, the table reuses id 5 for key K2 of slice 1 and the control plane answers. The second release of id 5 reaches slice 0 before it has drained the first, and K2 replaces K1 for the waiting packet.
     - high
     - Every slice reports each merge id it has drained (at once when it holds no list), and the table frees an entry only after all eight have reported it. Each slice queues up to ``MERGE_ENTRIES`` releases.
     - Message model, run ``drain_reuse``
   * - S3
     - With 16 entries, a 17-word queue, cp_req_ready low and 15 requests queued, a 4-cycle scan interval lets two slots be in flight, and both find expired records. Their notices fill the queue, and the next allocation's request word has no room, so its packets stay parked forever.
     - high
     - Slice 0 answers every scan slot, expired or not, one slot is outstanding at a time, and the next is issued only after the answer has returned and no notice waits in the queue.
     - Run ``queue_expiry``
   * - S4
     - A lookup in network A reads its level 1 node and selects record 40, then is held by the next writes. The control plane unlinks record 40 and reuses it for network B in the next word, in a correct order, and the lookup returns B's locators as a hit for A.
     - high
     - A FENCE opcode keeps later words back until 22 cycles without a hold have passed, and the writer's rules require it between unlinking a node or record and reusing it.
     - Run ``fence``
   * - S5
     - Nothing clears the trie after power-up or a core reset, so random root words can give random hits. A child write accepted just before a reset is lost, and the parent write accepted after it points to an old node.
     - medium
     - After every core reset each slice writes zero into all 256 level 0 words before ``lkp_req_ready`` rises, and ``cp_ins_ready`` stays low for 272 cycles. The control plane must build the map again.
     - Run ``core_reset``
   * - P1
     - The top's share of the outer-edge budgets was put at 15 ps, the buffer's delay at FF. A ``BUFx4`` at SS with the 5% late derate takes about 31 ps into a slice pin and 36 ps into the 4 fF port load, so a slice signed off at 370 and 415 ps would leave a lookup port path with under 16 ps of slack failing at the top.
     - high
     - The share is taken from the SS Liberty with the late derate and the real loads: 31 ps on an input, 37 ps on a lookup output and 43 ps on a scan output. The slice takes 386, 437 and 443 ps, and -52 and -37 ps as minimum input delays with the 13 ps that the buffer gives back at FF (Gongga-MCL physical design, section Slice port budgets).
     - ``make port-budget``; the slice's port paths listed at the old budgets (run slice-strip-1); the slice's whole sign-off on the new budgets and the top's and flat runs' setup and hold on every outer port at SS and FF (runs slice-strip-3, top-strip-6, make-signoff-2)
   * - P2
     - The plan fell back on M7 over the slices for routing relief, which the R10 fix blocks. At 36 um the spine has 2,312 vertical tracks on M3, M5 and M7 against 2,569 at 40 um, and its busiest spot (113%) would rise to about 126% with the same placement.
     - medium
     - No M7 over the slices. The strip is the narrowest that holds the buffers and taps (1.296 um, a spine of 37.42 um), and the placement caps the density over the merge table's cluster, where the busiest spot lies.
     - The top's global route on the narrower spine: 110% at the busiest spot and 0.1% of the die above 100%, against 113% and 0.1%, with the congestion map in the run record (runs top-strip-1, top-strip-6)
   * - G1
     - The top's lookup inputs had +37.0 ps of setup at SS (run top-strip-6) where the slice's own check of the same inputs had +67.4 ps (run slice-strip-2), so at 833 ps the slice could pass while the top missed. The 386 ps budget counted the pipe and the port buffer but not where the top's mean arrival falls against the slice's clock pin, and the strip's buffers are kept from repair. The -52 ps minimum input delay assumed a top clock 42 ps early, so the slice carried hold buffers it did not need.
     - high
     - With the south end settled, ``make slice-window`` compares the slack that the routed top finds through every slice pin with the slack that the slice finds alone, and both edges of the outer-edge window move by that offset (physical design notes, section Slice outer-edge window). The final window is 421 ps on the inputs, 448 and 461 ps on the outputs and -30 ps minimum on the inputs, which took off about 40 ps of hold padding.
     - The final pair shows no offset above zero on any outer group (run top-833-6); the top's outer-port report at 833 ps has +55.5 ps setup and +24.8 ps hold on the lookup inputs and +60.9 and +24.3 ps on ``scan_in``; the slack check of ``gongga_mcl_1200`` (run make-signoff-3)
   * - G2
     - The top's worst setup was ``cp_req_ready`` into the request output register (+36.5 ps at 889 ps, about -19.5 ps at 833 ps), with ``cp_ins_valid`` into the ingress count nearly as tight. An earlier capture clock at the south end would take its advance straight off their setup and cut the hold of the ``cp_*`` outputs.
     - high
     - Only the plain data captures (the install port's entries and ``fence_hold``) take an early clock, from ``clock_trunk_2`` through six ``BUFx4``, derived in the physical design notes (section South capture branch). The logic captures stay on the spine's branch and were closed by their logic: the request port became two slots read through a multiplexer, so ``cp_req_ready`` reaches only the valid flags and the read pointer, and the install port's count became a full flag per entry. The hold buffers that the repairs left on those paths beyond their need are made faster by the ECO stage on the routed top (physical design notes, section ECO stage).
     - The entries' inputs closed hold at FF with no hold buffer on the first layout (run top-833-1), but on the final layout of release 1.1 most of them carried two to five hold cells and set the worst path at +11.4 ps; the ECO stage now trades those cells into faster masters (run top-833-8); ``cp_req_ready`` and ``cp_ins_valid`` pass setup at 833 ps (+15.3 ps on ``write_ptr``) and hold at FF (run top-833-7; whole sign-off in run make-signoff-4); ``make check-clock-tree`` at both corners in both grades (run make-signoff-3)
   * - G3
     - The testbench and its reference model fix the hit response at stage 20, install at 5 cycles, merge at 6 and the fence count at the pipeline depth. Both grades share the RTL, so an added stage would fail the bench in both and the 1.125 GHz grade would lose its sign-off.
     - high
     - RTL changes for the grade keep every stage count: the request port's slots and the install port's full flags change no cycle at the ports.
     - ``signoff run --only lock,design,bench`` on the 1.125 GHz and 1.2 GHz tops after each RTL change, figures at 20, 5 and 6 cycles with spread 0 (runs top-833-2 and top-833-3), and the bench in CI in both grades
   * - B1
     - The merge table's reply status register loads every cycle without an enable, and a pair with no miss resolves to FULL, so a counter of registered FULL replies would add four in every idle cycle and saturate within microseconds.
     - high
     - A FULL reply is one with its valid flag set and status FULL, and the counters take the registered valid flags with the status (Gongga-MCL interface, section Merge table counters).
     - ``counter_zero`` (the counters stay at zero through idle cycles, NEW and MERGED replies, scan results and the cycles after a core reset) and ``counter_full`` (four FULL replies in one cycle), runs tb_top and tb_slice, and the sign-off bench and gate-level simulation of all four configurations in the release run (run make-signoff-6)
   * - B2
     - A metal-only fix cannot resize a cell or change its threshold, since both are base layers, so groups of plain gates and one buffer cannot close the hold or setup of a fix such as a new flop-to-flop path or a change in an SRAM's input cone.
     - high
     - Every spare group holds hold cells of two delays (``HB1xp67``, ``HB3xp67``) and a ``BUFx8`` beside its logic gates and two scan flops. The slice's sixteen groups lie over its logic and beside its SRAM pin channels, the spine's twenty along its length, denser over the merge table, the install engine, the register port and the ingress (Gongga-MCL slice physical design, section Spare cells and revision cells).
     - ``make check-spares`` (reach of every unit to a group) on both levels of the release build (run make-signoff-6); closing a real fix from spares alone is left to the first metal-only revision
   * - B3
     - A spare flop off the chains leaves a fix's state unscanned, and stitching it later changes the chain's cells. The nearest leaf may be gated, the south capture branch, or the wrong clock for a fix at the register port.
     - high
     - Spare flops are the design's scan flop, stitched into the nearest chain with D tied. They take ungated leaves only: the slice's ``core_clk`` leaves and the spine's branch, never the south capture branch. Two more at the register port take ``reg_clk``. The flow stops on a spare flop that is gated, on the south capture branch or off a chain, and its report lists each spare flop's clock source.
     - ``make check-scan`` with the spares on the chains, ``make check-clock-tree`` with them among the sinks, and ``reports/spare_cells.txt`` of both levels (runs spare-2 and make-signoff-6)
   * - B4
     - A later metal-only revision would check its base layers against a rebuild of the base, not against the released masks, so a rebuild that places differently (another tool version or thread count) would pass while the metal masks no longer fit.
     - high
     - ``scripts/base_digest.py`` writes each level's base digest (every cell's name, master, orientation and place, taps and fill included, and a checksum of each layer below M1), committed with the release in ``base/``, and ``make check-base`` compares a rebuild with it.
     - ``make check-base-bad`` fails on one moved cell (run base-digest-1); ``make check-base`` on the rebuilds of ``make signoff`` from clean checkouts, which matched every cell and base layer (runs make-signoff-5 and make-signoff-6, the latter against the digests committed with release 1.2)
   * - B5
     - With 15 entries live and four pairs missing, a 16-bit count of FULL replies saturates in 13.7 us, so a control plane polling every millisecond reads 65535, and ``MERGE_PEAK`` stops at 15 whenever the table fills.
     - medium
     - ``FULL_REPLIES`` is 32 bits, a 32-bit ``FULL_CYCLES`` counts the cycles with no free entry, an add of up to four stops at 2^32 - 1, and a write that meets an increment keeps that cycle's increment.
     - ``counter_saturation`` with the registers preset near the maximum and adds of one to four (``make counter-preset``, on the RTL only, since the sign-off bench cannot preset them), and ``counter_write`` (a write meeting an increment), run tb_top
   * - C1
     - Rerouting the nets that the fix touches on the routed top of release 1.2 moves wires on M7 and the clock trunk, which revision C must keep. Its configurations freeze the clock tree and the layers V6 to M9, so such a route fails the sign-off's frozen check.
     - high
     - The touched nets are routed in a scratch session in which every other net is held as special wiring, on M2 to M4, and their wires are spliced into the patched layout. The patch changes the pins of no net with wires on M5 or above, and the stage stops if a net with wires on M7 to M9 would change (Gongga-MCL slice physical design, section Metal-only ECO).
     - The frozen check of ``gongga_mcl_rev_c_1200`` with the clock tree and V6 to M9 held passed against release 1.2's rebuilt top (13 of 13 items), and ``make check-masks`` found only M1 to M4 and V1 to V3 changed (run rev-c-eco-1). A first patch that moved loads off three nets routed up to M7 changed M7 and V6 in the listing.
   * - C2
     - The base digest holds the cells and the layers below M1 only, but revision C reuses release 1.2's metal masks from V6 to M9, so ``make check-base`` would pass a rebuild whose upper metal no longer matches the masks that revision C keeps.
     - high
     - The base digest gains a checksum of every metal and via layer of both levels, written from the rebuild of commit 39ea0a9 by run make-signoff-6, and ``make check-base``, which gates the ECO stage, compares them too. ``make check-masks`` lists, layer by layer, what differs between release 1.2's GDS and revision C's and fails on a held layer.
     - ``make check-base-bad`` fails on one M7 wire moved in the top (run base-digest-2); ``make check-base`` matched release 1.2's rebuild in 15 base and 17 and 33 metal layers before every round of run rev-c-eco-1; ``make check-masks-bad`` fails on a moved M7 shape
   * - C3
     - The plan changed the released RTL, testbench and configurations in place, where the requirements keep release 1.2 rebuildable from the checkout (``make signoff`` on ``rtl/``, ``tb/`` and the four configurations) and put an ECO in ``eco/`` with a configuration of its own.
     - medium
     - ``rtl/``, ``tb/`` and the four configurations stay as in commit 39ea0a9. Revision C's RTL and bench changes are unified diffs in ``eco/rev_c`` that ``make rev-c-sources`` applies to a copy under ``build/rev_c/src``, and ``scripts/rev_c_design.py`` writes design descriptions that read that copy, with the freeze tests added to five base runs from ``eco/rev_c/tests.txt``. ``gongga_mcl_rev_c`` and ``gongga_mcl_rev_c_1200`` read those descriptions.
     - Lock, design and bench of ``gongga_mcl`` on the released bench and RTL passed (run tb_base), and so did those of both revision C configurations on the patched copy (runs tb_rev_c and tb_rev_c_1200, 12 of 12 runs each); the coverage and mutant checks of the patched RTL passed (run tb_rev_c_cov: 99.3% of lines, 98.8% of branches, 28 of 30 mutants and 19 of 20 in control logic)
   * - C4
     - The core clock edge at which a freeze takes effect cannot be seen at any port, and the three counters are read one access at a time, so a bench that compares each counter with its own window cannot tell a ``MERGE_PEAK`` that stops one edge after the other two from a correct one.
     - medium
     - The interface states the rule at the ports: one stop edge and one start edge for all three counters, each inside the window of its ``CONTROL`` write (Gongga-MCL interface, section Freeze). The reference model keeps the edge at which each FULL reply and each step of the live count reaches the counters, and a read while frozen must be explained by one start and one stop edge in those windows for all three counters at once. ``freeze_peak`` aligns the register clock so that the peak's rise and three FULL replies reach the counters at the stop edge itself.
     - ``freeze_phase`` (16 phases of ``reg_clk``) and ``freeze_peak`` (4 phases, the burst moved over six edges) passed in runs tb_rev_c and tb_rev_c_1200; ``make rev-c-freeze-bad`` fails on a copy whose ``MERGE_PEAK`` stops and starts one edge late, and ``freeze_peak`` also fails on copies with ``FULL_REPLIES`` or ``FULL_CYCLES`` one edge late (Gongga-MCL verification, section Results)
   * - D1
     - With all 15 entries live and their request words taken, pipe 4 presents eight new keys at eight consecutive edges while pipe 5 is idle. The unparked responses come 47, 47, 49, 49, 51, 51, 53 and 53 edges after acceptance instead of 47, because two credits carry a slice through only two misses of its four-cycle credit loop. With one key live, 40 lookups on it from pipe 4 at consecutive edges fill the pending queue, and 7 are answered unparked at acceptance + 20.
     - high
     - The slice holds four credits (``MISS_CREDITS``) and the pair station four places per slice, so a slice alone sends a miss in every cycle (Gongga-MCL specification, section Miss channel).
     - ``miss_burst``, which failed on the RTL of release 1.2 with revision C's freeze and passes on revision D (run rev-d-1)
   * - D2
     - With ``cp_req_ready`` low, entry 0's request word waits at the port when a release of entry 0 is accepted and the repeated packet misses again. The table frees entry 0 and allocates it again, so merge id 0 is queued twice and ``MERGE_STATUS`` shows 17 words. With the scan on, further slots are issued while a notice waits at the port, and 18 words wait.
     - high
     - The ingress registers the transfer at the port with the word's kind and merge id, and the table's queued flag, the queue's count and the scanner's hold clear one cycle after the control plane takes the word, not when the word enters the port's two slots (Gongga-MCL specification, section Merge table).
     - ``queue_hold``, which failed on the RTL of release 1.2 with revision C's freeze and passes on revision D (run rev-d-1)
   * - D3
     - A core reset that begins at the core edge that completes a register access can set ``request_done`` and not ``ack_toggle``, or the reverse, and the port then never acknowledges again. One that begins at the ``reg_clk`` edge at which the host takes ``rp_ack`` can leave the host with the acknowledge and the front end without it, and the next read returns the data of the access before.
     - high
     - The port's core side decides on one synchronized view of the core reset (``core_run``), and ``rp_ack`` leaves a ``reg_clk`` register that ``shown`` follows (Gongga-MCL specification, section Clocks and resets).
     - ``make reg-port-bench``, which sets each state that such a reset can leave (14 cases), and ``make reg-port-bench-bad``, which fails on the old logic with both hangs and the wrong data (run rev-d-1); ``reg_reset`` of the top's bench

rev-d-1: revision D, three port faults mended and both levels laid out again
============================================================================

Revision D takes revision C's ``CONTROL.freeze`` into ``rtl/`` with revision byte 04 and mends three faults that break the requirements or the interface on legal input (Gongga-MCL specification, section Revision D; design review D1 to D3).
The RTL changes the slice by one credit bit and the spine by the station places and a few registers, so this run lays both levels out again from the flow of release 1.2, unchanged but for one step of the top's ECO stage.
Revision C's metal-only ECO builds at commit 75a880c and is left out of the build and CI from here on (eco/rev_c/README.rst).
All timing figures rest on the SRAMs' typical-only views and are estimates.

Faults and mends
----------------

Merge latency of a slice missing in every cycle.
A miss word sent at edge T enters the pair station's buffer after T+1 and is granted in that cycle, the station registers the credit pulse at T+2 and the slice registers it at T+3, so the slice can spend that credit at T+4.
With two credits (``MISS_CREDITS`` in ``rtl/mcl_pkg.sv``) a slice alone sent two misses every four cycles, so in a burst every second pair of misses came back two edges later, and a longer burst filled the 16-place pending queue.
The slice now starts with four credits and the station keeps four places per slice (``rtl/mcl_pair_station.sv``, places as a shift register with the first free place loaded).

Request words gone before the control plane took them.
``rtl/mcl_request_queue.sv`` cleared the table's ``entry_queued``, the scanner's ``notice_queued`` and the word count when a word moved from its head register into the two slots of the ``cp_req_*`` port (``rtl/mcl_ingress.sv``), so up to two words at the port belonged to entries already free or were notices that the scanner no longer saw.
The ingress now registers the transfer at the port (``taken_valid``, from ``out_valid`` and ``cp_req_ready`` through one gate) with the kind and merge id of the word at the port, and the table, the count and the scanner act on it one cycle later.
``MERGE_STATUS`` bits 13:8 are the queue's count, which now covers the port's slots, and follow a transfer by one cycle.

Register port and an asynchronous core reset.
``start`` and ``complete`` were formed from the spine's synchronized core reset, whose assertion is asynchronous, and fed ``access_valid``, ``request_done`` and ``ack_toggle``, which only the port's reset clears.
``rp_ack`` was ``done & core_ready & core_live & reg_reset_n``, so it fell asynchronously with the core reset, and the host's flop and the front end's ``shown`` could take one edge differently.
The core side now reads the core reset through its own synchronizer (``core_run``, an ``mcl_sync`` on ``core_clk`` reset by the port's reset), and ``rp_ack`` is the register ``ack_q``, set at the edge that sets ``done``, cleared at the edge that clears it or at the first ``reg_clk`` edge after a core reset begins, and followed by ``shown``.
The interface now states that ``rp_ack`` is held low from the first ``reg_clk`` edge after the core reset begins.

The same pattern (a flip-flop kept by one reset whose input sees another reset's asynchronous assertion) was searched for in every use of every reset net other than a flip-flop's own reset branch or a synchronizer's input.
The two cases above were the only ones found.
The ready and valid outputs masked by the core reset (``cp_ins_ready``, ``cp_req_valid``, ``lkp{p}_req_ready``) feed no flip-flop inside the block that the core reset leaves, and every flip-flop that records a transfer on them is cleared by that reset.
The slice's level 0 clear and its list slots read the slice's own reset only in logic that the same reset clears or that the clear writes again from address 0.
The sign-off crossing check does not list these paths, so the register port bench below stands for them.

Tests
-----

The three tests were written from the interface and run on the RTL of release 1.2 with revision C's patches (commit ef6e46b) and on revision D, in the four-state simulator at 889 ps, seed 1.

.. list-table::
   :header-rows: 1

   * - Test
     - Before the mend
     - After
   * - ``miss_burst`` (run ``latency+miss_burst``)
     - BENCH FAIL, 38 errors: ``burst on pipe 4: lookup 2 unparked 49 edges after acceptance, not 47``; lookups 2 to 7 at 49, 49, 51, 51, 53 and 53 edges, the same on pipes 1, 6 and 3; ``lookup 26 on the live key answered 2 at acceptance + 20 instead of parked``, for 7 of the 40
     - BENCH PASS
   * - ``queue_hold`` (run ``queue_expiry+freeze_write+queue_hold``)
     - BENCH FAIL, 15 errors: ``MERGE_STATUS reads 0000110f, expected 0000100f``; ``entry held at the port: merge id 0 queued twice``; ``17 words left the queue with entry 0 held at the port, 16 expected``; ``scan slot at edge 9832 while the notice for record 0 waits``; ``MERGE_STATUS reads 0000120f``
     - BENCH PASS
   * - ``make reg-port-bench`` (14 cases)
     - 5 failures (``make reg-port-bench-bad``, the old logic as a patch): both splits at the completing core edge hang a read and a write of 0x20, and ``split: host takes rp_ack as before the reset, the port as after: read of 0x30 returned a0000020, the value of 0x20, not a0000030``
     - REG PORT BENCH PASS, 14 cases

With the bench's model of the miss channel set to one miss per cycle for a slice alone, ``table_full`` and ``drain_reuse`` also failed on the old RTL (``pipe 0 handle ... unparked at once with only N misses awaiting a reply``, N from 4 to 8), since in both a slice misses about once a cycle.

Three faults of the testbench showed up on the way and were mended in it:

* ``drain_reuse`` chose its fourth release from index ``pattern`` of a table of 15 entries, so from pattern 15 on an index past the last entry released nothing. With the RTL's new timing the random draws of pattern 16 released only three entries and the fourth miss met a full table (``only 343 of 344 request words arrived``). The index now starts inside the table.
* ``reg_reset`` judged a rise or fall of ``rp_ack`` at the edge that showed it, which a registered ``rp_ack`` launched an edge earlier. The monitor now takes the core's reset state at the launching edge.
* At 833 ps a core reset that began and ended between two ``reg_clk`` edges still let ``rp_ack`` fall at the next edge, because the port's view of the reset outlasts the pulse (``rp_ack fell while the request was still high``). The monitor now counts such a pulse as a reset at that edge.

All twelve runs of the bench pass in the four-state simulator at 889 ps and at 833 ps (seed 1).
With seeds 2 to 9, ``latency+miss_burst`` and ``queue_expiry+freeze_write+queue_hold`` pass at both periods, ``table_full+counter_full+freeze_phase`` and ``drain_reuse`` at 889 ps and ``reg_reset`` at 833 ps, and with seeds 2 to 5 ``reg_reset``, ``core_reset+counter_zero+freeze_reset`` and ``hosts`` at 889 ps.
``make xcheck`` passes and ``make xcheck-bad`` fails as it must.
The sign-off's bench, coverage and mutant checks ran in run make-signoff-7.

Layout
------

Synthesis of the top alone (``make synth-top TOP_SYNTH_ALONE=1``): 16,991 cells with 4,445 registers at commit 75a880c, 20,247 cells with 5,144 registers on revision D.
The 699 new registers are the station places (84 in each of the eight slices' buffers), ``freeze``, the port's taken word and the register port's two new flip-flops.
The slice synthesizes to 13,961 cells with 4,849 registers.

The first layout met the flow's setup at 833 ps at both levels, but flat timing failed hold at SS by 2.2 ps:

::

   889 ps: func slow hold worst slack -2.2 ps (miss)
   Startpoint: cp_ins_data[142] (input port clocked by core_clk)
   Endpoint: u_ingress.fence_hold$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by core_clk)

The path is the FENCE decode of the opcode into ``fence_hold`` on the south capture branch, three SLVT cells with no hold cell.
The top alone gave it +23.5 ps at SS, because the install port's budgets count from the mean clock arrival of the registers in the session, and flat timing takes that mean over both levels' 43,000 registers, about 26 ps earlier at SS.
The top's ECO stage (``flow/gongga_mcl/hold_trade.tcl``) now gives each south capture of the install port under 31 ps of hold at SS in the top's own timing one hold cell at its pin, with the setup target kept:

::

   eco: u_ingress.fence_hold$_SDFF_PP0_/D hold 23.5 to 49.3 ps at SS, setup 40.9 ps at SS, HB1xp67_ASAP7_75t_R
   eco: 1 hold cells put in at south captures under 31.0 ps of hold at SS

.. list-table:: Flow and own checks of revision D's two top layouts, against release 1.2 (run make-signoff-6)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Six branch cells (commit a1b3d73)
     - Seven branch cells (commit a7fcd88)
   * - Slice, flow setup at SS / hold at FF, 833 ps
     - +39.8 / +3.6 ps (sign-off)
     - +12.6 / +9.9 ps (flow)
     - the same slice
   * - Top, flow setup at SS with ``scan_en`` low / hold at FF, 833 ps
     - +23.1 / +3.0 ps (sign-off)
     - +21.1 / +8.6 ps (flow)
     - +11.9 / +7.2 ps (flow)
   * - Flat setup at SS, 833 / 889 ps
     - +18.2 / +74.2 ps
     - +12.6 / +68.6 ps
     - +12.6 / +68.6 ps
   * - Flat hold at SS / FF
     - +7.0 / +8.2 ps
     - +6.5 / +8.6 ps
     - +9.2 / +5.5 ps
   * - Insertion delay SS / FF
     - 475.4 / 300.2 ps
     - 491.7 / 309.4 ps
     - 491.6 / 308.9 ps
   * - Skew SS / FF
     - 54.0 / 27.6 ps
     - 62.2 / 47.6 ps
     - 64.5 / 31.6 ps
   * - Sign-off's port-register skew at SS, 889 ps (limit 44.45 ps)
     - within
     - 50.2 ps, fail (run make-signoff-7)
     - within (``--only`` run on this build)
   * - Scan chains, longest (slice / top)
     - 305 / 294
     - 305 / 340, no mismatch
     - 
   * - Logic cells within 25 um of a spare group in a straight line, slice / spine
     - 98.5% / 89.4%, the farthest 47.6 / 39.7 um
     - 97.0% / 91.8%, the farthest 38.0 / 36.5 um
     - 

The spine's latest register moved from 475.4 ps to 491.7 ps at SS with the 672 station registers, and the skew at FF grew from 27.6 ps to 47.6 ps, within the 100 ps limit and the 595 ps cap.
The top's sixteenth chain, of 76 flops, is the ``reg_clk`` chain: the register port's 74 flops and its spare pair.
The slice's utilization at the floorplan stays 53.04% and every channel 9.984 um, and ``make check-floorplan``, ``make check-revision`` (revision 0x04 read through the read path), ``make check-spares``, ``make check-bumps`` and ``make check-bus-plan`` passed.
``make base-digest`` wrote the digests of this layout to ``base/``.

Sign-off's ``--only`` run of the physical checks of ``gongga_mcl_1200`` on this build passed placement, structure, crossings, grid, parasitics, electrical, slack (45 of 45), corners and routing before it was stopped to start the whole run from a clean clone (run make-signoff-7).

Seven cells on the south capture branch
---------------------------------------

The top's whole sign-off at 889 ps in run make-signoff-7 then failed two checks:

::

   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/core_clk: 0.050174 ns (at most 0.04445), u_ingress.entry0[128]$_DFF_P_/CLK at 0.417, mean 0.4672; 289 of 443 port registers over
   FAIL  exceptions   2 of 3 items passed
         fail paths: 1 of 23 exceptions match no path in any mode: set_max_delay at constraints/gongga_mcl.shift.sdc:129

The 289 registers are the install port's entries and ``fence_hold`` on the south capture branch.
The branch's six cells were set in release 1.2 against the spine's mean, and the 672 station registers, all on the spine branch, moved that mean later: flat at SS the entries take their clock at 429.5 to 433.8 ps, the station and ingress registers at about 466 to 472 ps and the request port's slots at 484 to 487 ps.
A seventh ``BUFx4`` (``south_capture_delay`` in ``flow/gongga_mcl/setup.tcl``) brings the entries about 13 ps later at SS, and the repairs give the install port's inputs the hold that the later capture costs at FF (36 hold cells at the ECO stage).
The exception bounded ``core_rst_n`` to ``rp_ack`` in shift mode, a path that the registered ``rp_ack`` no longer has, so it was removed.
On the rebuilt top, ``signoff run ... --only parasitics,slack,clocks,exceptions,constrained,sdc,electrical`` passed every item in both grades (setup +74.4 ps at 889 ps and +18.4 ps at 833 ps, hold +5.1 ps), and flat timing and the clock tree passed (table above).

Not done here: a mutant run aimed at the three mends (the sign-off's mutant check draws its own 30 mutants), and other seeds in the sign-off's bench, which runs seed 1.

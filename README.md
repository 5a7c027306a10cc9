# Gongga-MCL

Gongga-MCL is the overlay map-cache lookup engine of a fabric border switch, in ASAP7, in two speed grades on one layout: 1.125 GHz (889 ps) and 1.2 GHz (833 ps).
Eight lookup slices, one hardened partition (`mcl_slice`) placed eight times in four mirrored pairs, stand along a spine that holds the merge table, the install engine, the TTL scanner, the pair stations, the control-plane ingress and the register port (`gongga_mcl`).
Each slice walks a stride-4 tree bitmap trie in its own copy of the map cache (13 SRAMs) and answers one lookup per cycle.
Misses are folded by resolution prefix in the merge table, sent to the control plane, and repeated in their slice when the control plane releases them.

![Routed top of revision D (run make-signoff-7, commit c4efc21): the eight slices with their SRAMs in four mirrored pairs, the spine's cells coloured by unit and its spare groups ringed](doc/images/gongga_mcl.png)

The design is described in `doc/`: the specification (`specification.rst`), the interface seen at the ports and registers (`interface.rst`), the review table (`design_review.rst`), the protocol models (`models.rst`), the verification plan and results (`verification.rst`), the physical plan (`physical.rst`), the bus plan (`bus_plan.rst`, generated) and the notes for placing the block in the chip (`integration.rst`).
Runs that decided something are recorded in `runs/`.

## Status

Main is revision D (release 1.4, section Releases): release 1.2's design with revision C's `CONTROL.freeze` carried in the RTL, `ID` 0x4D434C04, and three faults at the ports mended (Gongga-MCL specification, section Revision D; Gongga-MCL design review, D1 to D3).
Both levels were laid out again with release 1.2's flow and one more step of the top's ECO stage (run rev-d-1), on release 1.2's outlines, pins, floorplan and budgets.
Run make-signoff-7 rebuilt revision D from a clean clone and signed it off with `--record`: SIGNOFF PASS for `mcl_slice` and `mcl_slice_1200` on 27 checks each (commit 49fec18) and for `gongga_mcl` and `gongga_mcl_1200` on 28 each (commit c4efc21, after the top's first sign-off had failed on the south capture branch's clock and one stale reset bound, both mended in run rev-d-1), and all 13 own checks and the hand-off steps passed. `gongga_mcl_1200` was signed off on that run's build in a run of its own, after `make signoff` had stopped.
`runs/signoff.csv` holds revision D's figures of all four configurations from that run, and the Targets table gives them.
Run make-signoff-8 then rebuilt commit 382dc0d, which holds that record, from a clean clone and signed all four configurations off under the release bars (`--release`), each with its record check at 22 of 22 figures, and every own check passed: revision D is release 1.4 (section Releases).
All timing, power and drop figures rest on the SRAMs' typical-only Liberty views and are estimates.

The RTL was frozen as of commit ef9f912 for releases 1.0 and 1.1, with a die of 379.89 x 669.33 um (254,272 um2, 1.76 : 1) and a slice of 169.94 x 159.84 um; both outlines stand as goals of the sign-off.
The flow builds both levels at 833 ps, and the same GDS is signed off at each level in both grades: by `mcl_slice` and `gongga_mcl` at 889 ps and by `mcl_slice_1200` and `gongga_mcl_1200` at 833 ps.

What revision D brought:

* A slice alone now sends a miss in every cycle: four miss channel credits and four pair station places per slice cover the four-cycle credit loop, where two gave two misses every four cycles, so a burst came back late by up to six edges and filled the pending queue (test `miss_burst`).
* A request word counts as gone one cycle after the control plane takes it at `cp_req_*`, not when it enters the port's two slots, so an entry stays draining until then, no merge id is queued twice, at most 16 words wait, and the scan issues no slot while a notice waits at the port (test `queue_hold`). `MERGE_STATUS` bits 13:8 follow a transfer by one cycle.
* The register port decides on one clocked view of the core reset on each side, and `rp_ack` leaves a `reg_clk` register, so a core reset that begins at a handshake edge can no longer hang the port or answer an access with the data of the one before (`make reg-port-bench`, with its failing twin on the old logic). `rp_ack` is held low from the first `reg_clk` edge after a core reset begins.
* `CONTROL.freeze` (bit 1) stops `FULL_REPLIES`, `FULL_CYCLES` and `MERGE_PEAK` at one common core edge (Gongga-MCL interface, section Freeze). Its tests are now part of the bench's twelve runs, and `make freeze-bad` shows `freeze_peak` failing on a `MERGE_PEAK` gated one edge late.
* No latency changed (hit 20, install 5, merge 6 cycles). The spine grows from 16,991 to 20,247 cells in synthesis alone (672 station registers), the slice by one credit bit.
* Flat timing found the FENCE decode into `u_ingress.fence_hold` 2.2 ps short of hold at SS, because flat timing refers the install port's budgets to a mean clock arrival about 26 ps earlier than the top alone. The top's ECO stage now gives each south capture of the install port under 31 ps of hold at SS one hold cell (run rev-d-1).
* The base digests in `base/` are revision D's, for later metal-only fixes.

Still open:

* The slice's setup at 833 ps is +14.2 ps, against +39.8 ps in release 1.2, on a level 2 node SRAM's read into its node word, and hold at FF is thin at both levels (+13.7 ps in the slice and +5.1 ps at the top on `cp_ins_data[89]`, run make-signoff-7).
* The slice's configurations run release 1.2's twelve bench runs (`designs/mcl_slice*.json`), without the freeze tests, `miss_burst` and `queue_hold`, which the top's configurations run on the same RTL. Aligning them changes the slice's design descriptions and needs the slice's sign-off again.
* The spine synthesizes to 20,247 cells alone, 27% over the requirements' estimate of 16,000 (limit 32,000), because of the station places. `MERGE_ENTRIES` stays 15.
* CI took 38 minutes on this machine beside a sign-off run, over the aim of 20 minutes, mostly for the sign-off's bench compile.
* `cp_req_valid`, `cp_ins_ready` and `lkp{p}_req_ready` still fall asynchronously when a core reset begins, so a receiver that samples one of them in several flip-flops can split inside itself. The interface drops the transfers of that cycle, and the engine is not affected.
* The merge table counters reach 2^32 - 1 only in `make counter-preset` (the RTL with a forced preset), not in any sign-off run, so the counters' saturating arms are not covered in sign-off.
* The south capture branch still lands after the port budgets' reference at FF, so the install port's inputs need hold cells, which the ECO stage trades afterwards. An earlier tap was not tried.
* The flow's extraction reads the spine's clock trunk lighter than sign-off does, so the flow's setup on the south end's paths can be up to 15 ps better than sign-off's.

Revision C, a metal-only ECO that added `CONTROL.freeze` to release 1.2 from spare cells (`ID` 0x4D434C03, run rev-c-eco-1), was built but never signed off and is not released. Its patches, scripts and configurations stay in the tree outside the build and CI and build at commit 75a880c (eco/rev_c/README.rst).

Listed weaknesses and what is not checked are in the verification document (Gongga-MCL verification, sections Known misses and Not checked), and the integration notes give a line on each for the chip team.

## Targets

Figures of revision D, run make-signoff-7 (a clean clone, sign-off with `--record`), unless a row names another run. Run make-signoff-8 (the release run) gave every sign-off figure of the table again, within its record check's 2%.
All timing, power and drop figures rest on the SRAMs' typical-only Liberty views and are estimates.

| Target | Limit | 1.125 GHz (889 ps) | 1.2 GHz (833 ps) | Source |
|---|---|---|---|---|
| Lookups per cycle, all eight pipes | 8 | 8.00 | 8.00 | testbench `workload`, sign-off bench goals |
| Hit latency, equal in every slice | 22 cycles, spread 0 | 20, spread 0 | 20, spread 0 | testbench `workload` |
| Install word accepted to written, same cycle everywhere | 6 cycles, skew 0 | 5, skew 0 | 5, skew 0 | testbench `latency` |
| Miss to merge id, farthest pair | 7 cycles | 6, also for a slice missing in every cycle; 7 for the later of two misses of one pair at one edge, and for a miss of slice 0 or 1 that leaves the pipeline at the edge after a scan slot and each later miss of that slice until an edge with none of its misses | the same | testbench `latency`, `miss_burst` |
| Slice setup at SS, 5% OCV | 0 ps | +70.2 ps | +14.2 ps (`u_node2.u_ram/rd_out[9]` into a level 2 node word) | sign-off |
| Slice hold at FF | 0 ps | +13.7 ps | +13.7 ps (`lkp_req_handle[14]` into `u_input.stage_key[14]`) | sign-off |
| Top setup at SS (slices by their Liberty) | 0 ps | +74.4 ps (`scan_in_s5[15]` into `u_slice5/scan_in[15]`) | +18.4 ps on the same path | sign-off |
| Top hold at FF | 0 ps | +5.1 ps (`cp_ins_data[89]` into `u_ingress.entry0[89]`) | +5.1 ps on the same path | sign-off |
| Flat timing, both levels, extracted, func and shift | 0 ps | setup +68.6 ps (SS), hold +9.2 ps (SS), +5.5 ps (FF) | setup +12.6 ps (SS), hold +9.2 ps (SS), +5.5 ps (FF) | `make check-flat-timing` |
| Clock insertion delay, every flop and SRAM, spare flops included | 595 ps | 491.6 ps (SS), 308.9 ps (FF), 44,256 sinks | the same | `make check-clock-tree` |
| Clock skew | 100 ps | 64.5 ps (SS), 31.6 ps (FF) | the same | `make check-clock-tree` |
| Slice utilization at the floorplan | 53% | 53.04% | the same layout | `make check-utilization` |
| Channels between partitions | 10 um | 9.984 um | the same | `make check-channels` |
| SLVT share | 32% | 8.5% (slice), 11.3% (top) | the same | `make check-slvt` |
| Static IR drop, slice | 1.0% (889), 0.8% (833) | 0.671% (VDD), 0.638% (VSS) | 0.715% (VDD), 0.681% (VSS) | sign-off |
| Static IR drop, top, fed at bumps 50 um apart per rail | 2.0% (889), 2.2% (833) | 1.85% (VDD), 1.26% (VSS); 2.52% on VDD with the slice's, against 3% | 1.93% (VDD), 1.31% (VSS); 2.64% on VDD with the slice's, against 3% | sign-off |
| Power at the workload, slice / top | | 49.5 mW / 401.1 mW | 51.5 mW / 417.3 mW | sign-off |
| Least bus-station slack, flat | 0 ps | setup +91.2 ps, hold +10.5 ps | setup +35.2 ps, hold +10.5 ps | `make check-bus-plan` |
| Scan chains | 400 flops | 305 (slice), 340 (spine), 0 mismatches | the same | `make check-scan` |
| Mutants caught | 85% | 96.7% (slice), 93.3% (top, 95% in control logic) | the same | sign-off function checks |
| Slice cells | 14,000 planned (the requirements' estimate of 22,000 replaced, Gongga-MCL specification, section Levels) | 13,930 (limit 28,000) | the same | sign-off size check |
| Spine cells at `MERGE_ENTRIES` = 15 | 16,000 (estimate) | 20,820 synthesized (limit 32,000) | the same | sign-off size check |
| Spare cells | about 2% a level | 288 in the slice (2.1%), 363 in the spine (1.8% of its synthesis) | the same | `make check-spares` |
| Die | about 1.8 : 1, frozen at RTL freeze | 379.89 x 669.33 um (1.76 : 1), slice 169.94 x 159.84 um | the same | sign-off die-area goals |

In release 1.2 (run make-signoff-6) the top's setup was +79.1 ps at 889 ps and +23.1 ps at 833 ps with +3.0 ps of hold, the slice's +95.8 and +39.8 ps with +3.6 ps of hold, and flat timing gave +18.2 ps at 833 ps.

## Releases

Releases are named by their commits.

* Release 1.0 is commit 88c96c0, whose design, constraints and flow are those of commit 8f3fe2d. Run make-signoff-2 rebuilt that commit from a clean checkout and signed both levels off at 1.125 GHz, and the release bars of the sign-off command (`--release`, every check against `runs/signoff.csv`) passed at both levels on that build (runs/make-signoff-2.rst, section Release bars).
* Release 1.1, the 1.2 GHz grade on the same layout, is commit a52ffa1 for its design, constraints, flow and record, with the run record and documents of the commit that names it here. Run make-signoff-4 rebuilt commit a52ffa1 from a clean checkout and signed all four configurations off under the release bars (`--release`): SIGNOFF PASS for `mcl_slice`, `mcl_slice_1200`, `gongga_mcl` and `gongga_mcl_1200`, each with its record check at 22 of 22 figures (runs/make-signoff-4.rst).

### Release 1.2

Release 1.2, the revision B base, is commit 39ea0a9 for its design, constraints, flow, base digests and record, with the run record and documents of the commit that names it here.
Run make-signoff-6 rebuilt commit 39ea0a9 from a clean checkout, matched both levels' base against the committed digests, and signed all four configurations off under the release bars (`--release`): SIGNOFF PASS for `mcl_slice` and `mcl_slice_1200` (29 checks each) and for `gongga_mcl` and `gongga_mcl_1200` (30 checks each), each with its record check at 22 of 22 figures, and every own check of `make signoff` passed (21 passed, 0 failed) (runs/make-signoff-6.rst).
The hand-off views of both levels, with SDCs for each grade and mode, are those that `make handoff` writes from that commit (section Building and testing), and the integration notes' tables come from that run.
A metal-only fix on this release starts from a rebuild of commit 39ea0a9, which `make check-base` at commit 75a880c must find equal to that commit's `base/`.

### Release 1.3 and revision C

Release 1.3 was planned as revision C, a metal-only ECO on release 1.2 (commit 75a880c, run rev-c-eco-1). It was not signed off and is not released, and revision D takes its change into the RTL.

### Release 1.4

Release 1.4, revision D, is commit 382dc0d for its design, constraints, flow, base digests and record, with the run record and documents of the commit that names it here. Its layout is that of commit c4efc21, whose later commits change only documents and the record.
Run make-signoff-8 rebuilt commit 382dc0d from a clean clone and signed all four configurations off under the release bars (`--release`): SIGNOFF PASS for `mcl_slice` and `mcl_slice_1200` (28 checks each) and for `gongga_mcl` and `gongga_mcl_1200` (29 checks each), each with its record check at 22 of 22 figures, and every own check of `make signoff` passed (22 passed, 0 failed) (runs/make-signoff-8.rst).
The sign-off's `lock` check was not applicable in that clone, which had no copy of the locked limits beside it; the locked files were compared apart and matched (runs/make-signoff-8.rst).
The hand-off views of both levels are those that `make handoff` writes from that commit.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at 1.125 GHz and its lock, design and bench checks at 1.2 GHz, checks that the 1.2 GHz design descriptions follow the 1.125 GHz ones (`make design-grades` writes them), the four-state check of the control outputs after reset, the register port bench and the freeze boundary test (each with its failure on a bad input), synthesizes and places the slice, proves the placed netlist equal to the RTL, holds it to the floorplan and scan targets, and runs the sign-off command's early checks on both levels. A clean clone of commit 0618bd9 with an empty HOME passed all 17 steps in 38 minutes, beside a sign-off run on the same machine; the later commits change only documents and the record `runs/signoff.csv`, which CI does not read.

`make signoff` rebuilds the slice and the top from the checkout to GDS, signs off the slice in both grades and then the top in both grades, builds and reads back the hand-off views of both grades and runs the project's own checks in both grades, and ends with the four verdicts (run make-signoff-8 took 4 hours 33 minutes with 15 jobs, each of the four sign-offs 65 to 67 minutes, mostly compiling the gate-level benches; `SIGNOFF_JOBS` sets the sign-off's jobs, and `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`).
Other targets:

* `make slice` builds the slice to GDS and its views, and `make place-top`, `make route-top` and `make gds-top` build the top's stages.
* `make handoff` writes the hand-off views to `build/*/views`: for the slice its GDS, LEF, Liberty at SS, FF and TT (each written in a session of its own corner), netlist, SPEF and hand-off SDCs of both modes in both grades (`mcl_slice.*.sdc` at 889 ps, `mcl_slice_1200.*.sdc` at 833 ps); for the top its assembled GDS, netlist, SPEF and hand-off SDCs likewise. The hand-off SDCs write every budget that counts from the mean clock arrival as its register clock pin, so they read without the sign-off command. `make check-handoff` reads the views of both levels together in clean OpenROAD sessions (outside CI; `make check-handoff-bad` shows it failing).
* `make checks` runs the project's own checks, and each has a `-bad` twin that shows it failing.
* `make port-budget` gives the delay of the top's port buffer that the slice's outer-edge budgets add, `make port-paths-slice` the slack of the slice's outer-edge port groups, and `make slice-window` the offsets of the slice's port windows against the routed top.
* `make path-groups GROUPS_DESIGN=NAME GROUPS_STAGE=STAGE [GRADE_PERIOD=889]` lists a stage's worst endpoints grouped by launching and capturing unit.
* `make congestion-map-top MAP_RUN=NAME` draws the top's global route usage, `make pin-tables PIN_RUN=NAME` writes the pin tables of the integration notes, and `make image-top` and `make image-slice` draw the layouts.
* `make bumps` writes the top's bump feed points, and `make model` runs the protocol models (outside CI, needs the `rumur` package).
* `make base-digest` writes each level's base digest (every cell's place and the checksums of the layers below M1) to `base/`, and `make check-base` compares the current build with it without rebuilding, for the metal-only changes that follow a release (Gongga-MCL slice physical design, section Base digest). The committed digests are revision D's (run rev-d-1).
* `make extraction-fit FIT_DESIGN=NAME FIT_RUN=build/signoff/RUN` compares the flow's extraction of a level with a sign-off run's parasitics of the same layout and gives the factor on the kit's rules, and `make extraction-residual` times the top's 100 worst endpoints under both (section Extraction against sign-off).
* `make check-revision` checks the revision byte's tie cells in the synthesized top, `make check-spares` the reach of the spare groups, and `make pins-bad` shows the floorplan stopping on a wrong frozen pin table.
* `make reg-port-bench` runs the bench of the register port in `tests/reg_port`, which makes each state that a core reset beginning at a handshake edge can leave, and `make reg-port-bench-bad` shows it failing on the port's old reset logic. `make freeze-bad` shows the bench's `freeze_peak` failing on a `MERGE_PEAK` that stops one edge late.
* `make counter-preset` runs the testbench's `counter_saturation` test on the RTL with the merge table counters preset near 2^32 - 1 (outside CI), and `make counter-preset-bad` shows it failing on counters that wrap.

The project needs the sign-off command `signoff`, and the synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` names with their versions and steps.
Only a sign-off run that ends in SIGNOFF PASS signs a level off.

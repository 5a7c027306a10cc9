# Gongga-MCL

Gongga-MCL is the overlay map-cache lookup engine of a fabric border switch, in ASAP7, in two speed grades on one layout: 1.125 GHz (889 ps) and 1.2 GHz (833 ps).
Eight lookup slices, one hardened partition (`mcl_slice`) placed eight times in four mirrored pairs, stand along a spine that holds the merge table, the install engine, the TTL scanner, the pair stations, the control-plane ingress and the register port (`gongga_mcl`).
Each slice walks a stride-4 tree bitmap trie in its own copy of the map cache (13 SRAMs) and answers one lookup per cycle.
Misses are folded by resolution prefix in the merge table, sent to the control plane, and repeated in their slice when the control plane releases them.

![Routed top of release 1.2 (run spare-4, rebuilt exactly by run make-signoff-6): the eight slices with their SRAMs in four mirrored pairs, the spine's cells coloured by unit and its spare groups ringed](doc/images/gongga_mcl.png)

The design is described in `doc/`: the specification (`specification.rst`), the interface seen at the ports and registers (`interface.rst`), the review table (`design_review.rst`), the protocol models (`models.rst`), the verification plan and results (`verification.rst`), the physical plan (`physical.rst`), the bus plan (`bus_plan.rst`, generated) and the notes for placing the block in the chip (`integration.rst`).
Runs that decided something are recorded in `runs/`.

## Status

Main is release 1.2, the revision B base (section Releases): the same outlines, pins, floorplan and budgets as release 1.1, with spare cells in both levels, a revision byte that metal alone can change, three merge table counters, and a base digest for later metal-only fixes (Gongga-MCL specification, section RTL freeze; Gongga-MCL slice physical design, sections Spare cells and revision cells, Extraction against sign-off and Base digest).
Run make-signoff-6 rebuilt commit 39ea0a9 from a clean clone and signed all four configurations off under the release bars: SIGNOFF PASS for `mcl_slice` and `mcl_slice_1200` on 29 checks each and for `gongga_mcl` and `gongga_mcl_1200` on 30 each, every record check at 22 of 22 figures, and all 12 own checks and the hand-off steps passed.
The Targets table gives the figures of that run.
All timing, power and drop figures rest on the SRAMs' typical-only Liberty views and are estimates.

The RTL was frozen as of commit ef9f912 for releases 1.0 and 1.1, with a die of 379.89 x 669.33 um (254,272 um2, 1.76 : 1) and a slice of 169.94 x 159.84 um; both outlines stand as goals of the sign-off.
Release 1.2 changes the RTL only by the counters, the revision byte and the slice's list tables past their last row.
The flow builds both levels at 833 ps, and the same GDS is signed off at each level in both grades: by `mcl_slice` and `gongga_mcl` at 889 ps and by `mcl_slice_1200` and `gongga_mcl_1200` at 833 ps.

What release 1.2 brought:

* RTL and bench: `FULL_REPLIES`, `FULL_CYCLES` and `MERGE_PEAK` at 0x24 to 0x2C and `ID` 0x4D434C02, with no latency changed (hit 20, install 5, merge 6 cycles); the slice's list tables read zero past their last row, so the slice's equivalence proof holds with unknowns taken strictly. The slice mutant `group_highest` is caught by the new `list_walk`.
* Layout: 16 spare groups in the slice (288 cells, 2.1%) and 20 along the spine with a `reg_clk` pair (363 cells, 2.0%), spare flops on the chains and on ungated leaves, revision tie cells in pairs beside the register file, and `base/` with the digest of both levels' base layers, which the release build matched in every cell and layer (`make check-base`). Every pin of both levels stands where release 1.1 put it (a frozen pin table).
* The flow's extraction is scaled to sign-off's total capacitance (0.9324 in the slice, 0.9429 in the top; run extraction-cal-1), and the ECO stage's target and floor follow from its residual.
* The top's worst path of release 1.1 (`cp_ins_data[35]` into `u_ingress.entry0[35]`, +11.4 ps at 833 ps) came from two to five hold cells on most install port inputs; the ECO stage now trades them into faster masters (run top-833-8). The slice's outer inputs take the 2.9 ps that the top still found against them (424 ps).
* The record of the main figures (`runs/signoff.csv`) was renewed on the release build before the release run, for size, placement, routing, slack and exception figures; the bench and power rows kept release 1.1's figures, which the release run met within 2%.

Still open:

* Hold at FF is thin: +3.6 ps in the slice on `lkp_req_handle[0]` and +3.0 ps at the top on a spare flop's scan input, in both grades (run make-signoff-6).
* The merge table counters reach 2^32 - 1 only in `make counter-preset` (the RTL with a forced preset), not in any sign-off run, so the counters' saturating arms are not covered in sign-off.
* The south capture branch still lands after the port budgets' reference at FF, so the install port's inputs need hold cells, which the ECO stage trades afterwards. An earlier tap was not tried.
* The spare groups leave 1.5% of the slice's logic cells and 10.6% of the spine's over 25 um from a group in a straight line (the farthest 47.6 and 39.7 um), and no metal-only fix has yet been made from them.
* The flow's extraction reads the spine's clock trunk lighter than sign-off does, so the flow's setup on the south end's paths can be up to 15 ps better than sign-off's.

Revision C (release 1.3, `CONTROL.freeze` and `ID` 0x4D434C03) is built as a metal-only ECO on release 1.2 (`make rev-c`; Gongga-MCL slice physical design, section Metal-only ECO; eco/rev_c/README.rst) and is not yet signed off.
Its patch takes 26 spare cells and moves 82 pins, no cell is added, removed, moved or resized, and the mask listing finds only M1 to M4 and V1 to V3 changed (run rev-c-eco-1).
Its whole sign-off at 833 ps on a copy of run make-signoff-6's build passed 29 checks, among them slack (setup +15.7 ps, hold +2.2 ps), frozen, equivalence against the patched RTL, gate-level bench, coverage, mutants, drop and DRC, and failed two: `levels`, because the slice's GDS in the views had been written again since its own sign-off judged it, and `record`, because `runs/signoff.csv` has no rows of revision C yet.
Still open for release 1.3: the record rows of revision C, its sign-off at 889 ps, and `make signoff` with `--release` on all six configurations from a clean clone.

Listed weaknesses and what is not checked are in the verification document (Gongga-MCL verification, sections Known misses and Not checked), and the integration notes give a line on each for the chip team.

## Targets

Figures of release 1.2, run make-signoff-6 (a clean clone of commit 39ea0a9, every sign-off under the release bars), unless a row names another run.
All timing, power and drop figures rest on the SRAMs' typical-only Liberty views and are estimates.

| Target | Limit | 1.125 GHz (889 ps) | 1.2 GHz (833 ps) | Source |
|---|---|---|---|---|
| Lookups per cycle, all eight pipes | 8 | 8.00 | 8.00 | testbench `workload`, sign-off bench goals |
| Hit latency, equal in every slice | 22 cycles, spread 0 | 20, spread 0 | 20, spread 0 | testbench `workload` |
| Install word accepted to written, same cycle everywhere | 6 cycles, skew 0 | 5, skew 0 | 5, skew 0 | testbench `latency` |
| Miss to merge id, farthest pair | 7 cycles | 6 (7 for the second slice of a pair when both miss together, and for a miss of slice 0 or 1 that leaves the pipeline at the edge after a scan slot) | the same | testbench `latency` |
| Slice setup at SS, 5% OCV | 0 ps | +95.8 ps | +39.8 ps (`u_node7.u_ram/rd_out[2]` into `u_leaf.word[2]`) | sign-off |
| Slice hold at FF | 0 ps | +3.6 ps | +3.6 ps (`lkp_req_handle[0]` into `u_input.stage_key[0]`) | sign-off |
| Top setup at SS (slices by their Liberty) | 0 ps | +79.1 ps | +23.1 ps (`u_merge_table.entry_live[5]` into entry 12's clock gate enable) | sign-off |
| Top hold at FF | 0 ps | +3.0 ps | +3.0 ps (`scan_in_sp[11]` into `spare_05_flop_1`) | sign-off |
| Flat timing, both levels, extracted, func and shift | 0 ps | setup +74.2 ps (SS), hold +7.0 ps (SS), +8.2 ps (FF) | setup +18.2 ps (SS), hold +7.0 ps (SS), +8.2 ps (FF) | `make check-flat-timing` |
| Clock insertion delay, every flop and SRAM, spare flops included | 595 ps | 475.4 ps (SS), 300.2 ps (FF), 43,550 sinks | the same | `make check-clock-tree` |
| Clock skew | 100 ps | 54.0 ps (SS), 27.6 ps (FF) | the same | `make check-clock-tree` |
| Slice utilization at the floorplan | 53% | 53.04% | the same layout | `make check-utilization` |
| Channels between partitions | 10 um | 9.984 um | the same | `make check-channels` |
| SLVT share | 32% | 5.5% (slice), 16.6% (top) | the same | `make check-slvt` |
| Static IR drop, slice | 1.0% (889), 0.8% (833) | 0.630% (VDD), 0.503% (VSS) | 0.670% (VDD), 0.536% (VSS) | sign-off |
| Static IR drop, top, fed at bumps 50 um apart per rail | 2.0% (889), 2.2% (833) | 1.85% (VDD), 1.26% (VSS); 2.48% on VDD with the slice's, against 3% | 1.93% (VDD), 1.31% (VSS); 2.60% on VDD with the slice's, against 3% | sign-off |
| Power at the workload, slice / top | | 49.6 mW / 401.5 mW | 51.6 mW / 417.7 mW | sign-off |
| Least bus-station slack, flat | 0 ps | setup +86.2 ps, hold +9.7 ps | setup +30.2 ps, hold +9.7 ps | `make check-bus-plan` |
| Scan chains | 400 flops | 305 (slice), 294 (spine), 0 mismatches | the same | `make check-scan` |
| Mutants caught | 85% | 96.7% (slice), 93.3% (top) | the same | sign-off function checks |
| Slice cells | 14,000 planned (the requirements' estimate of 22,000 replaced, Gongga-MCL specification, section Levels) | 13,883 (limit 28,000) | the same | sign-off size check |
| Spine cells at `MERGE_ENTRIES` = 15 | 16,000 (estimate) | 17,018 synthesized (limit 32,000) | the same | sign-off size check |
| Spare cells | about 2% a level | 288 in the slice (2.1%), 363 in the spine (2.0%) | the same | `make check-spares` |
| Die | about 1.8 : 1, frozen at RTL freeze | 379.89 x 669.33 um (1.76 : 1), slice 169.94 x 159.84 um | the same | sign-off die-area goals |

In release 1.1 (run make-signoff-4) the top's setup at 833 ps was +11.4 ps and its hold +8.0 ps, the slice's hold +11.9 ps, and the drop on VDD 2.72% with both levels added.

## Releases

Releases are named by their commits.

* Release 1.0 is commit 88c96c0, whose design, constraints and flow are those of commit 8f3fe2d. Run make-signoff-2 rebuilt that commit from a clean checkout and signed both levels off at 1.125 GHz, and the release bars of the sign-off command (`--release`, every check against `runs/signoff.csv`) passed at both levels on that build (runs/make-signoff-2.rst, section Release bars).
* Release 1.1, the 1.2 GHz grade on the same layout, is commit a52ffa1 for its design, constraints, flow and record, with the run record and documents of the commit that names it here. Run make-signoff-4 rebuilt commit a52ffa1 from a clean checkout and signed all four configurations off under the release bars (`--release`): SIGNOFF PASS for `mcl_slice`, `mcl_slice_1200`, `gongga_mcl` and `gongga_mcl_1200`, each with its record check at 22 of 22 figures (runs/make-signoff-4.rst).

### Release 1.2

Release 1.2, the revision B base, is commit 39ea0a9 for its design, constraints, flow, base digests and record, with the run record and documents of the commit that names it here.
Run make-signoff-6 rebuilt commit 39ea0a9 from a clean checkout, matched both levels' base against the committed digests, and signed all four configurations off under the release bars (`--release`): SIGNOFF PASS for `mcl_slice` and `mcl_slice_1200` (29 checks each) and for `gongga_mcl` and `gongga_mcl_1200` (30 checks each), each with its record check at 22 of 22 figures, and every own check of `make signoff` passed (21 passed, 0 failed) (runs/make-signoff-6.rst).
The hand-off views of both levels, with SDCs for each grade and mode, are those that `make handoff` writes from that commit (section Building and testing), and the integration notes' tables come from that run.
A metal-only fix on this release starts from a rebuild of commit 39ea0a9, which `make check-base` must find equal to `base/`.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at 1.125 GHz and its lock, design and bench checks at 1.2 GHz, checks that the 1.2 GHz design descriptions follow the 1.125 GHz ones (`make design-grades` writes them), the four-state check of the control outputs after reset (and its failure on a bad input), synthesizes and places the slice, proves the placed netlist equal to the RTL, holds it to the floorplan and scan targets, and runs the sign-off command's early checks on both levels. A clean clone of commit 9c0b5b6 with an empty HOME passed 14 of 14 steps; the later commits change only documents and the record `runs/signoff.csv`, which CI does not read.

`make signoff` rebuilds the slice and the top from the checkout to GDS, signs off the slice in both grades and then the top in both grades, builds and reads back the hand-off views of both grades and runs the project's own checks in both grades, and ends with the four verdicts (run make-signoff-6 took about 2 hours 24 minutes with 15 jobs: 28 and 27 minutes for the slice's two grades and 35 and 37 minutes for the top's; `SIGNOFF_JOBS` sets the sign-off's jobs, and `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`).
Other targets:

* `make slice` builds the slice to GDS and its views, and `make place-top`, `make route-top` and `make gds-top` build the top's stages.
* `make handoff` writes the hand-off views to `build/*/views`: for the slice its GDS, LEF, Liberty at SS, FF and TT (each written in a session of its own corner), netlist, SPEF and hand-off SDCs of both modes in both grades (`mcl_slice.*.sdc` at 889 ps, `mcl_slice_1200.*.sdc` at 833 ps); for the top its assembled GDS, netlist, SPEF and hand-off SDCs likewise. The hand-off SDCs write every budget that counts from the mean clock arrival as its register clock pin, so they read without the sign-off command. `make check-handoff` reads the views of both levels together in clean OpenROAD sessions (outside CI; `make check-handoff-bad` shows it failing).
* `make checks` runs the project's own checks, and each has a `-bad` twin that shows it failing.
* `make port-budget` gives the delay of the top's port buffer that the slice's outer-edge budgets add, `make port-paths-slice` the slack of the slice's outer-edge port groups, and `make slice-window` the offsets of the slice's port windows against the routed top.
* `make path-groups GROUPS_DESIGN=NAME GROUPS_STAGE=STAGE [GRADE_PERIOD=889]` lists a stage's worst endpoints grouped by launching and capturing unit.
* `make congestion-map-top MAP_RUN=NAME` draws the top's global route usage, `make pin-tables PIN_RUN=NAME` writes the pin tables of the integration notes, and `make image-top` and `make image-slice` draw the layouts.
* `make bumps` writes the top's bump feed points, and `make model` runs the protocol models (outside CI, needs the `rumur` package).
* `make base-digest` writes each level's base digest (every cell's place and the checksums of the layers below M1) to `base/`, and `make check-base` compares the current build with it without rebuilding, for the metal-only changes that follow a release (Gongga-MCL slice physical design, section Base digest). The committed digests are those of release 1.2 (run spare-4, rebuilt exactly by run make-signoff-6).
* `make extraction-fit FIT_DESIGN=NAME FIT_RUN=build/signoff/RUN` compares the flow's extraction of a level with a sign-off run's parasitics of the same layout and gives the factor on the kit's rules, and `make extraction-residual` times the top's 100 worst endpoints under both (section Extraction against sign-off).
* `make check-revision` checks the revision byte's tie cells in the synthesized top, `make check-spares` the reach of the spare groups, and `make pins-bad` shows the floorplan stopping on a wrong frozen pin table.
* `make counter-preset` runs the testbench's `counter_saturation` test on the RTL with the merge table counters preset near 2^32 - 1 (outside CI), and `make counter-preset-bad` shows it failing on counters that wrap.

The project needs the sign-off command `signoff`, and the synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` names with their versions and steps.
Only a sign-off run that ends in SIGNOFF PASS signs a level off.

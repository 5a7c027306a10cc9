# Gongga-MCL

Gongga-MCL is the overlay map-cache lookup engine of a fabric border switch, in ASAP7, in two speed grades on one layout: 1.125 GHz (889 ps) and 1.2 GHz (833 ps).
Eight lookup slices, one hardened partition (`mcl_slice`) placed eight times in four mirrored pairs, stand along a spine that holds the merge table, the install engine, the TTL scanner, the pair stations, the control-plane ingress and the register port (`gongga_mcl`).
Each slice walks a stride-4 tree bitmap trie in its own copy of the map cache (13 SRAMs) and answers one lookup per cycle.
Misses are folded by resolution prefix in the merge table, sent to the control plane, and repeated in their slice when the control plane releases them.

![Routed top of run spare-4 (the build of commit 775b40c, not yet signed off): the eight slices with their SRAMs in four mirrored pairs, the spine's cells coloured by unit and its spare groups ringed](doc/images/gongga_mcl.png)

The design is described in `doc/`: the specification (`specification.rst`), the interface seen at the ports and registers (`interface.rst`), the review table (`design_review.rst`), the protocol models (`models.rst`), the verification plan and results (`verification.rst`), the physical plan (`physical.rst`), the bus plan (`bus_plan.rst`, generated) and the notes for placing the block in the chip (`integration.rst`).
Runs that decided something are recorded in `runs/`.

## Status

Main is release 1.2 in progress, the revision B base: the same outlines, pins, floorplan and budgets as release 1.1, with spare cells in both levels, a revision byte that metal alone can change, three merge table counters, and a base digest for later metal-only fixes (Gongga-MCL specification, section RTL freeze; Gongga-MCL slice physical design, sections Spare cells and revision cells, Extraction against sign-off and Base digest).
**Main's layout is not yet signed off after the RTL change.**
The Targets table below gives release 1.1's figures (run make-signoff-4, commit a52ffa1), and the figures of main's layout so far come from the build of commit 775b40c (run spare-4): sign-off checks run alone (`--only`) and the project's own checks.
All timing, power and drop figures rest on the SRAMs' typical-only Liberty views and are estimates.

The RTL was frozen as of commit ef9f912 for releases 1.0 and 1.1, with a die of 379.89 x 669.33 um (254,272 um2, 1.76 : 1) and a slice of 169.94 x 159.84 um; both outlines stand as goals of the sign-off.
The flow builds both levels at 833 ps, and the same GDS is signed off at each level in both grades: by `mcl_slice` and `gongga_mcl` at 889 ps and by `mcl_slice_1200` and `gongga_mcl_1200` at 833 ps.

Done on main for release 1.2:

* RTL and bench: `FULL_REPLIES`, `FULL_CYCLES` and `MERGE_PEAK` at 0x24 to 0x2C and `ID` 0x4D434C02, with no latency changed (hit 20, install 5, merge 6 cycles); the slice's list tables read zero past their last row, so the slice's equivalence proof holds with unknowns taken strictly. `signoff run --only lock,design,bench` passes on the RTL (runs tb_top and tb_slice), and the slice mutant `group_highest` is caught by the new `list_walk` (29 of 30 slice mutants).
* Layout: 16 spare groups in the slice (288 cells, 2.1%) and 20 along the spine with a `reg_clk` pair (363 cells, 2.0%), spare flops on the chains and on ungated leaves, revision tie cells in pairs beside the register file, and `base/` with the digest of both levels' base layers (`make check-base`). Every pin of both levels stands where release 1.1 put it (a frozen pin table), and a clean checkout rebuilt the committed base exactly (run make-signoff-5).
* The flow's extraction is scaled to sign-off's total capacitance (0.9324 in the slice, 0.9429 in the top; run extraction-cal-1), and the ECO stage's target and floor follow from its residual.
* The top's worst path of release 1.1 (`cp_ins_data[35]` into `u_ingress.entry0[35]`, +11.4 ps at 833 ps) came from two to five hold cells on most install port inputs; the ECO stage now trades them into faster masters (run top-833-8). The slice's outer inputs take the 2.9 ps that the top still found against them (424 ps).
* Sign-off's slack check run alone on run spare-4 at 833 ps: slice +39.8 ps setup and +3.6 ps hold, top +23.1 ps and +3.0 ps. The slice's whole sign-off at 833 ps on that build passed 28 checks and failed only the record, which still holds release 1.1's figures (wire length 2.2% lower, two more excepted endpoints); its drop is 0.670% against 0.8% and its power 51.6 mW. The top's whole sign-off at 833 ps passed 28 checks and failed only the record (cell area, synthesized cells, wire length and excepted endpoints grown with the spares and the new logic) and, through the slice's report, `levels`; its drop is 1.93% against 2.2% (2.60% with the slice's, against 3%) and its power 417.7 mW (run spare-4). On the layout of run make-signoff-5 (the same design with the placer's pins) both slice configurations signed off whole (SIGNOFF PASS, 28 checks each; drop 0.618% at 833 ps against 0.8%).
* Own checks on run spare-4, all passing in both grades: flat timing +18.2 / +7.0 ps at 833 ps and +74.2 / +7.0 ps at 889 ps (setup at SS / hold); clock insertion at most 475.4 ps (SS) and 300.2 ps (FF) with skew 54.0 / 27.6 ps over 43,550 sinks with the spare flops; utilization 53.04% at the floorplan; SLVT 5.5% (slice) and 16.6% (top); channels within 10 um; scan chains at most 305 flops with 0 mismatches; the bus plan's least station at +30.2 / +9.7 ps at 833 ps; the revision check, the spare check, the floorplan check and `make check-base`.
* The landing check on clean clones of commits 9f3efca and 9c0b5b6 with an empty HOME passed 14 of 14 steps, with the top's coverage at 99.3% of lines and 98.8% of branches and its mutants at 93.3% (28 of 30; control logic 19 of 20) on the revision B base; the two survivors are the TTL scanner's wait and bit 57 of the level 0 write data, listed as unseen at the ports.

Still open:

* The release run: `make signoff` from a clean checkout of the frozen-pin layout with the record renewed, then the release bars on all four configurations, and the integration notes' clock, drop and power tables drawn from that run.
* Hold at FF is thin on both levels' sign-off checks of run spare-4 (+3.6 ps in the slice on `lkp_req_handle[0]`, +3.0 ps at the top on a spare flop's scan input).
* The merge table counters reach 2^32 - 1 only in `make counter-preset` (the RTL with a forced preset), not in any sign-off run, so the counters' saturating arms are not covered in sign-off.
* The south capture branch still lands after the port budgets' reference at FF, so the install port's inputs need hold cells, which the ECO stage trades afterwards.
* The spare groups leave 1.5% of the slice's logic cells and 10.6% of the spine's over 25 um from a group in a straight line (the farthest 47.6 and 39.7 um, run spare-4).

Releases 1.0 and 1.1 stay as they were (section Releases).
Listed weaknesses and what is not checked are in the verification document (Gongga-MCL verification, sections Known misses and Not checked), and the integration notes give a line on each for the chip team.

## Targets

Release 1.1's figures, of run make-signoff-4 (commit a52ffa1), unless a row names another run. They are not figures of main's layout.
All timing, power and drop figures rest on the SRAMs' typical-only Liberty views and are estimates.

| Target | Limit | 1.125 GHz (889 ps) | 1.2 GHz (833 ps) | Source |
|---|---|---|---|---|
| Lookups per cycle, all eight pipes | 8 | 8.00 | 8.00 | testbench `workload`, sign-off bench goals |
| Hit latency, equal in every slice | 22 cycles, spread 0 | 20, spread 0 | 20, spread 0 | testbench `workload` |
| Install word accepted to written, same cycle everywhere | 6 cycles, skew 0 | 5, skew 0 | 5, skew 0 | testbench `latency` |
| Miss to merge id, farthest pair | 7 cycles | 6 (7 for the second slice of a pair when both miss together) | the same | testbench `latency` |
| Slice setup at SS, 5% OCV | 0 ps | +106.8 ps | +50.8 ps | sign-off |
| Slice hold at FF | 0 ps | +11.9 ps | +11.9 ps | sign-off |
| Top setup at SS (slices by their Liberty) | 0 ps | +67.4 ps | +11.4 ps (`cp_ins_data[35]` into `u_ingress.entry0[35]`) | sign-off |
| Top hold at FF | 0 ps | +8.0 ps | +8.0 ps | sign-off |
| Flat timing, both levels, extracted, func and shift | 0 ps | setup +69.7 ps (SS), hold +8.4 ps (FF) | setup +13.7 ps (SS), hold +8.4 ps (FF) | `make check-flat-timing` |
| Clock insertion delay, every flop and SRAM | 595 ps | 480.3 ps (SS), 318.5 ps (FF) | the same | `make check-clock-tree` |
| Clock skew | 100 ps | 44.5 ps (SS), 51.3 ps (FF) | the same | `make check-clock-tree` |
| Slice utilization at the floorplan | 53% | 53.03% | the same layout | `make check-utilization` |
| Channels between partitions | 10 um | 9.984 um | the same | `make check-channels` |
| SLVT share | 32% | 6.3% (slice), 12.9% (top) | the same | `make check-slvt` |
| Static IR drop, slice | 1.0% (889), 0.8% (833) | 0.74% (VDD), 0.66% (VSS) | 0.79% (VDD), 0.71% (VSS) | sign-off |
| Static IR drop, top, fed at bumps 50 um apart per rail | 2.0% (889), 2.2% (833) | 1.85% (VDD), 1.25% (VSS); 2.59% on VDD with the slice's 0.74%, against 3% | 1.92% (VDD), 1.31% (VSS); 2.72% on VDD with the slice's 0.79%, against 3% | sign-off |
| Power at the workload, slice / top | | 49.5 mW / 400.3 mW | 51.5 mW / 416.5 mW | sign-off |
| Least bus-station slack, flat | 0 ps | setup +94.0 ps, hold +9.9 ps | setup +38.0 ps, hold +9.9 ps | `make check-bus-plan` |
| Scan chains | 400 flops | 303 (slice), 286 (spine) | the same | `make check-scan` |
| Mutants caught | 85% | 93.3% (slice), 93.3% (top) | the same | sign-off function checks |
| Slice cells | 14,000 planned (the requirements' estimate of 22,000 replaced, Gongga-MCL specification, section Levels) | 13,874 (limit 28,000) | the same | sign-off size check |
| Spine cells at `MERGE_ENTRIES` = 15 | 16,000 (estimate) | 16,483 synthesized (limit 32,000) | the same | sign-off size check |
| Die | about 1.8 : 1, frozen at RTL freeze | 379.89 x 669.33 um (1.76 : 1), slice 169.94 x 159.84 um | the same | sign-off die-area goals |

## Releases

Releases are named by their commits.

* Release 1.0 is commit 88c96c0, whose design, constraints and flow are those of commit 8f3fe2d. Run make-signoff-2 rebuilt that commit from a clean checkout and signed both levels off at 1.125 GHz, and the release bars of the sign-off command (`--release`, every check against `runs/signoff.csv`) passed at both levels on that build (runs/make-signoff-2.rst, section Release bars).
* Release 1.1, the 1.2 GHz grade on the same layout, is commit a52ffa1 for its design, constraints, flow and record, with the run record and documents of the commit that names it here. Run make-signoff-4 rebuilt commit a52ffa1 from a clean checkout and signed all four configurations off under the release bars (`--release`): SIGNOFF PASS for `mcl_slice`, `mcl_slice_1200`, `gongga_mcl` and `gongga_mcl_1200`, each with its record check at 22 of 22 figures (runs/make-signoff-4.rst).

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at 1.125 GHz and its lock, design and bench checks at 1.2 GHz, checks that the 1.2 GHz design descriptions follow the 1.125 GHz ones (`make design-grades` writes them), the four-state check of the control outputs after reset (and its failure on a bad input), synthesizes and places the slice, proves the placed netlist equal to the RTL, holds it to the floorplan and scan targets, and runs the sign-off command's early checks on both levels. A clean clone of commit 9c0b5b6 with an empty HOME passed 14 of 14 steps; the later commits change only documents.

`make signoff` rebuilds the slice and the top from the checkout to GDS, signs off the slice in both grades and then the top in both grades, builds and reads back the hand-off views of both grades and runs the project's own checks in both grades, and ends with the four verdicts (run make-signoff-4 took about 2 hours 33 minutes with 12 jobs: about 40 minutes for the slice in both grades and 41 to 44 minutes for the top in each grade; `SIGNOFF_JOBS` sets the sign-off's jobs, and `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`).
Other targets:

* `make slice` builds the slice to GDS and its views, and `make place-top`, `make route-top` and `make gds-top` build the top's stages.
* `make handoff` writes the hand-off views to `build/*/views`: for the slice its GDS, LEF, Liberty at SS, FF and TT (each written in a session of its own corner), netlist, SPEF and hand-off SDCs of both modes in both grades (`mcl_slice.*.sdc` at 889 ps, `mcl_slice_1200.*.sdc` at 833 ps); for the top its assembled GDS, netlist, SPEF and hand-off SDCs likewise. The hand-off SDCs write every budget that counts from the mean clock arrival as its register clock pin, so they read without the sign-off command. `make check-handoff` reads the views of both levels together in clean OpenROAD sessions (outside CI; `make check-handoff-bad` shows it failing).
* `make checks` runs the project's own checks, and each has a `-bad` twin that shows it failing.
* `make port-budget` gives the delay of the top's port buffer that the slice's outer-edge budgets add, `make port-paths-slice` the slack of the slice's outer-edge port groups, and `make slice-window` the offsets of the slice's port windows against the routed top.
* `make path-groups GROUPS_DESIGN=NAME GROUPS_STAGE=STAGE [GRADE_PERIOD=889]` lists a stage's worst endpoints grouped by launching and capturing unit.
* `make congestion-map-top MAP_RUN=NAME` draws the top's global route usage, `make pin-tables PIN_RUN=NAME` writes the pin tables of the integration notes, and `make image-top` and `make image-slice` draw the layouts.
* `make bumps` writes the top's bump feed points, and `make model` runs the protocol models (outside CI, needs the `rumur` package).
* `make base-digest` writes each level's base digest (every cell's place and the checksums of the layers below M1) to `base/`, and `make check-base` compares the current build with it without rebuilding, for the metal-only changes that follow a release (Gongga-MCL slice physical design, section Base digest). The committed digests are those of run spare-4, not yet of a release.
* `make extraction-fit FIT_DESIGN=NAME FIT_RUN=build/signoff/RUN` compares the flow's extraction of a level with a sign-off run's parasitics of the same layout and gives the factor on the kit's rules, and `make extraction-residual` times the top's 100 worst endpoints under both (section Extraction against sign-off).
* `make check-revision` checks the revision byte's tie cells in the synthesized top, `make check-spares` the reach of the spare groups, and `make pins-bad` shows the floorplan stopping on a wrong frozen pin table.
* `make counter-preset` runs the testbench's `counter_saturation` test on the RTL with the merge table counters preset near 2^32 - 1 (outside CI), and `make counter-preset-bad` shows it failing on counters that wrap.

The project needs the sign-off command `signoff`, and the synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` names with their versions and steps.
Only a sign-off run that ends in SIGNOFF PASS signs a level off.

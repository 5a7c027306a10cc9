# Gongga-MCL

Gongga-MCL is the overlay map-cache lookup engine of a fabric border switch, in ASAP7 at 1.125 GHz (889 ps).
Eight lookup slices, one hardened partition (`mcl_slice`) placed eight times in four mirrored pairs, stand along a spine that holds the merge table, the install engine, the TTL scanner, the pair stations, the control-plane ingress and the register port (`gongga_mcl`).
Each slice walks a stride-4 tree bitmap trie in its own copy of the map cache (13 SRAMs) and answers one lookup per cycle.
Misses are folded by resolution prefix in the merge table, sent to the control plane, and repeated in their slice when the control plane releases them.

![Routed top of run top-strip-6: the eight slices with their SRAMs in four mirrored pairs, and the spine's cells coloured by unit](doc/images/gongga_mcl.png)

The design is described in `doc/`: the specification (`specification.rst`), the interface seen at the ports and registers (`interface.rst`), the review table (`design_review.rst`), the protocol models (`models.rst`), the verification plan and results (`verification.rst`), the physical plan (`physical.rst`), the bus plan (`bus_plan.rst`, generated) and the notes for placing the block in the chip (`integration.rst`).
Runs that decided something are recorded in `runs/`.

## Status

The RTL is frozen as of commit ef9f912, with a die of 379.89 x 669.33 um (254,272 um2, 1.76 : 1) and a slice of 169.94 x 159.84 um, as the specification records (Gongga-MCL specification, section RTL freeze); both outlines stand as goals of the sign-off.
Both levels are signed off: `make signoff` at commit 8f3fe2d ended SIGNOFF PASS for the slice (28 checks) and for the top (29 checks), and every own check passed (run make-signoff-2).
All timing, power and drop figures rest on the SRAMs' typical-only Liberty views and are estimates.

* Each slice stands 1.296 um in from the die edge, and the port strip between them holds one buffer of the top's own for each of the 1,896 lookup and scan ports of the outer edges, at the height of its slice pin (Gongga-MCL physical design, section Port strips). The spine is 37.42 um wide instead of 40.01 um, and the die is unchanged.
* The slice takes the pipe's outer-edge budgets plus the top's share, the delay of that buffer at SS with the late derate: 386 ps in, 437 ps out, 443 ps on `scan_out` (section Slice port budgets).
* With its own wires and buffers on every outer-edge port, the top's parasitics and port-buffer items pass, and `signoff/pending` is empty.
* `make signoff` at commit 8f3fe2d rebuilt both levels from a clean clone with an empty build folder, equal byte for byte to runs slice-strip-3 and top-strip-6, and ended SIGNOFF PASS at both levels, with all 16 steps passed (run make-signoff-2). The figures below are that run's.
* The project's own checks pass on both layouts and each fails on its bad input (`make check-NAME-bad`), and the hand-off views read together in clean sessions (`make check-handoff`).
* `make ci` passed 11 of 11 in a clean clone of commit 4da4847 with an empty HOME, in about 20 minutes beside a sign-off run (about 16 minutes on an idle machine at commit dda87d1).
* The protocol models were written alongside the merge table's RTL, not before it.

Listed weaknesses and what is not checked are in the verification document (Gongga-MCL verification, sections Known misses and Not checked), and the integration notes give a line on each for the chip team.
The south port registers' inputs carry up to four hold buffers, which set the worst flat setup path, and the top's own worst hold at FF lies on one of them (+6.1 ps; Gongga-MCL physical design, section Clock trunk).

## Targets

Figures of `make signoff` at commit 8f3fe2d (run make-signoff-2), unless a row names another run.
All timing, power and drop figures rest on the SRAMs' typical-only Liberty views and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Lookups per cycle, all eight pipes | 8 | 8.00 | testbench `workload`, sign-off bench goals at both levels |
| Hit latency, equal in every slice | 22 cycles, spread 0 | 20, spread 0 | testbench `workload` |
| Install word accepted to written, same cycle everywhere | 6 cycles, skew 0 | 5, skew 0 | testbench `latency` |
| Miss to merge id, farthest pair | 7 cycles | 6 (7 for the second slice of a pair when both miss together) | testbench `latency` |
| Slice setup at SS, 5% OCV | 0 ps | +46.5 ps | sign-off |
| Slice hold at FF | 0 ps | +12.6 ps | sign-off |
| Top setup at SS (slices by their Liberty) | 0 ps | +36.5 ps | sign-off |
| Top hold at FF | 0 ps | +6.1 ps | sign-off |
| Flat timing, both levels, extracted, func and shift | 0 ps | setup +20.9 ps (SS), hold +7.9 ps (FF) | `make check-flat-timing` |
| Clock insertion delay, every flop and SRAM | 595 ps | 494.8 ps (SS), 333.2 ps (FF) | `make check-clock-tree` |
| Clock skew | 100 ps | 63.1 ps (SS), 69.4 ps (FF) | `make check-clock-tree` |
| Slice utilization at the floorplan | 53% | 53.01% | `make check-utilization` |
| Channels between partitions | 10 um | 9.984 um | `make check-channels` |
| SLVT share | 32% | 4.6% (slice), 9.9% (top) | `make check-slvt` |
| Static IR drop, slice | 1.0% | 0.59% | sign-off |
| Static IR drop, top, fed at bumps 50 um apart per rail | 2.0% | 1.84% (VDD), 1.25% (VSS); 2.43% on VDD with the slice's own 0.59%, against 3% | sign-off |
| SRAM power counted in the drop | 2.0 mW (256x64, 256x32), 3.5 mW (256x128) | 3.16 to 3.17 mW (256x64 and 256x32, view), 3.51 to 3.56 mW (256x128, view and 0.35 mW) | sign-off |
| Scan chains | 400 flops | 303 (slice), 286 (spine) | `make check-scan` |
| Mutants caught | 85% | 90.0% (top), 93.3% (slice) | sign-off function checks |
| Slice cells | 14,000 planned (the requirements' estimate of 22,000 replaced, Gongga-MCL specification, section Levels) | 13,833 synthesized (limit 28,000) | sign-off size check |
| Spine cells at `MERGE_ENTRIES` = 15 | 16,000 (estimate) | 16,565 synthesized (limit 32,000) | sign-off size check |
| Die | about 1.8 : 1, frozen at RTL freeze | 379.89 x 669.33 um (1.76 : 1), slice 169.94 x 159.84 um | sign-off die-area goals |

## Release 1.0

Release 1.0 is the commit tagged `v1.0`.
Its design, constraints and flow are those of commit 8f3fe2d, which run make-signoff-2 rebuilt from a clean checkout and signed off; the commits after it change only documents and run records.

* The release bars of the sign-off command (`signoff run signoff/NAME.toml --release`, every check, with the figures compared against `runs/signoff.csv`) passed on that run's build: SIGNOFF PASS for the slice (29 checks) and for the top (30 checks), each with its record check passing 22 of 22 figures.
* Signed off: both levels, with the flat timing across them, the clock insertion and skew, the scan shift, the bus plan and every other own check passing (runs/make-signoff-2.rst).
* `signoff/pending` is empty: nothing is waived.
* Carried with the release and listed in the verification document and the integration notes: figures that rest on the SRAMs' typical-only views, the south port registers' hold buffers (the worst flat setup path and the top's worst hold, +6.1 ps), the mutants that no port shows and the one that no run reaches yet, and the hand-off SDCs' single reference pin per budget.
* Clean clones ran `make ci` (commit 4da4847) and `make signoff` (commit 8f3fe2d), which builds and reads back the hand-off views, following this README alone; nothing in it had to change but the list of hand-off views, which names no LEF or Liberty for the top.

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the four-state check of the control outputs after reset (and its failure on a bad input), synthesizes and places the slice, proves the placed netlist equal to the RTL, holds it to the floorplan and scan targets, and runs the sign-off command's early checks on both levels.

`make signoff` rebuilds the slice and the top from the checkout to GDS, signs off the slice and then the top, builds and reads back the hand-off views and runs the project's own checks, and ends with both verdicts (79 minutes on this machine with 14 jobs; `SIGNOFF_JOBS` sets the sign-off's jobs, and `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`).
Other targets:

* `make slice` builds the slice to GDS and its views, and `make place-top`, `make route-top` and `make gds-top` build the top's stages.
* `make handoff` writes the hand-off views to `build/*/views`: for the slice its GDS, LEF, Liberty at SS, FF and TT (each written in a session of its own corner), netlist, SPEF and hand-off SDCs of both modes; for the top its assembled GDS, netlist, SPEF and hand-off SDCs. The hand-off SDCs write every budget that counts from the mean clock arrival as its register clock pin, so they read without the sign-off command. `make check-handoff` reads the views of both levels together in clean OpenROAD sessions (outside CI; `make check-handoff-bad` shows it failing).
* `make checks` runs the project's own checks, and each has a `-bad` twin that shows it failing.
* `make port-budget` gives the delay of the top's port buffer that the slice's outer-edge budgets add, and `make port-paths-slice` the slack of the slice's outer-edge port groups.
* `make congestion-map-top MAP_RUN=NAME` draws the top's global route usage, `make pin-tables PIN_RUN=NAME` writes the pin tables of the integration notes, and `make image-top` and `make image-slice` draw the layouts.
* `make bumps` writes the top's bump feed points, and `make model` runs the protocol models (outside CI, needs the `rumur` package).

The project needs the sign-off command `signoff`, and the synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` names with their versions and steps.
Only a sign-off run that ends in SIGNOFF PASS signs a level off.

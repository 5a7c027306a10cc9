# Gongga-MCL

Gongga-MCL is the overlay map-cache lookup engine of a fabric border switch, in ASAP7 at 1.125 GHz (889 ps).
Eight lookup slices, one hardened partition (`mcl_slice`) placed eight times in four mirrored pairs, stand along a spine that holds the merge table, the install engine, the TTL scanner, the pair stations, the control-plane ingress and the register port (`gongga_mcl`).
Each slice walks a stride-4 tree bitmap trie in its own copy of the map cache (13 SRAMs) and answers one lookup per cycle.
Misses are folded by resolution prefix in the merge table, sent to the control plane, and repeated in their slice when the control plane releases them.

![Routed top: eight slices in four mirrored pairs along the spine](doc/images/gongga_mcl.png)

The design is described in `doc/`: the specification (`specification.rst`), the interface seen at the ports and registers (`interface.rst`), the review table (`design_review.rst`), the protocol models (`models.rst`), the verification plan and results (`verification.rst`), the physical plan (`physical.rst`) and the bus plan (`bus_plan.rst`, generated).
Runs that decided something are recorded in `runs/`.

## Status

The figures below come from the runs named in the table.
The testbench figures come from commit d6a8645.
The layouts of runs slice-route-3 and top-route-1 were built from the RTL before commit ef9f912, which added the request words held at the south end to `MERGE_STATUS`, and have not been rebuilt since.
Neither level is signed off: no sign-off run has ended in SIGNOFF PASS.

* The slice's last whole sign-off (run slice-route-3) ends SIGNOFF OPEN: 25 checks pass, and gate simulation and mutants stay open in `signoff/pending`.
* The top is routed and streamed with the slice placed eight times (run top-route-1). Its whole sign-off was stopped in the DRC deck, which needs about 3.5 hours on this die. Until then it had passed placement, grid, routing, macros, LVS, equivalence, RTL, structure, crossings, clocks, constraints and exceptions. Hold at the fast corner misses by 0.003 ps on one lookup input, removal in the shift mode by 1.05 ps, and 35 DRC markers stand in the spine. Each open item has a row in `signoff/pending`.
* The testbench passes all twelve runs and coverage on the RTL. It catches 25 of 30 mutants drawn over all modules (83.3%, against 85%) and passes the control-logic draw, so mutants stay open for the top and the slice.
* `make ci` took about 17 minutes in a clean clone on this machine (11 passed, 0 failed), most of it in the mutant runs.
* The RTL is not frozen yet.
* All timing figures rest on the typical-only SRAM Liberty views and are estimates.
* The protocol models were written alongside the merge table's RTL, not before it.

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| Lookups per cycle, all eight pipes | 8 | 8.00 | testbench `workload`, sign-off bench check |
| Hit latency, equal in every slice | 22 cycles, spread 0 | 20, spread 0 | testbench `workload` |
| Install word accepted to written, same cycle everywhere | 6 cycles, skew 0 | 5, skew 0 | testbench `latency` |
| Miss to merge id, farthest pair | 7 cycles | 6 (7 for the second slice of a pair when both miss together) | testbench `latency` |
| Slice setup at SS, 5% OCV | 0 ps | +58.6 ps | sign-off, slice-route-3 |
| Slice hold at FF | 0 ps | +1.2 ps | sign-off, slice-route-3 |
| Top setup at SS (slices by their Liberty) | 0 ps | +28.4 ps | sign-off, top-route-1 (stopped run) |
| Top hold at FF | 0 ps | -0.003 ps (open) | sign-off, top-route-1 (stopped run) |
| Flat timing, both levels, extracted, func and shift | 0 ps | setup +17.4 ps (SS), hold +9.3 ps (FF) | `make check-flat-timing` on top-route-1 and slice-route-3 |
| Clock insertion delay, every flop and SRAM | 595 ps | 480.5 ps (SS), 320.3 ps (FF) | `make check-clock-tree`, same layouts |
| Clock skew | 100 ps | 48.1 ps (SS), 57.4 ps (FF) | `make check-clock-tree`, same layouts |
| Slice utilization at the floorplan | 53% | 53.00% | `make check-utilization` |
| Channels between partitions | 10 um | 9.984 um | `make check-channels` |
| SLVT share | 32% | 5.2% (slice), 6.4% (top) | `make check-slvt` |
| Static IR drop, slice | 1.0% | 0.62% | sign-off, slice-route-3 |
| Static IR drop, top | 2.0% | not run (open) | |
| Scan chains | 400 flops | 303 (slice), 286 (spine) | `make check-scan` |
| Slice cells | 22,000 (estimate) | 13,983 synthesized, 18,444 routed without taps | slice-route-2 |
| Spine cells at `MERGE_ENTRIES` = 15 | 16,000 (estimate) | 16,197 synthesized | top synthesis |
| Die | about 1.8 : 1 | 379.9 x 669.3 um (1.76 : 1) | top-route-1 |

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the four-state check of the control outputs after reset (and its failure on a bad input), synthesizes and places the slice, proves the placed netlist equal to the RTL, holds it to the floorplan and scan targets, and runs the sign-off command's early checks on both levels.

Other targets: `make slice` (slice to GDS and views), `make signoff-slice`, `make place-top`, `make checks` (the project's own checks; each has a `-bad` twin that shows it failing), `make model` (the protocol models, outside CI, needs the `rumur` package).
`make signoff`, which rebuilds every level from a clean checkout and runs every check, is not written yet.

The project needs the sign-off command `signoff`, and the synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` names with their versions and steps.
Only a sign-off run that ends in SIGNOFF PASS signs a level off.

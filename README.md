# Gongga-MCL

Gongga-MCL is the overlay map-cache lookup engine of a fabric border switch, in ASAP7 at 1.125 GHz (889 ps).
Eight lookup slices, one hardened partition (`mcl_slice`) placed eight times in four mirrored pairs, stand along a spine that holds the merge table, the install engine, the TTL scanner, the pair stations, the control-plane ingress and the register port (`gongga_mcl`).
Each slice walks a stride-4 tree bitmap trie in its own copy of the map cache (13 SRAMs) and answers one lookup per cycle.
Misses are folded by resolution prefix in the merge table, sent to the control plane, and repeated in their slice when the control plane releases them.

![Routed top: eight slices in four mirrored pairs along the spine](doc/images/gongga_mcl.png)

The design is described in `doc/`: the specification (`specification.rst`), the interface seen at the ports and registers (`interface.rst`), the review table (`design_review.rst`), the protocol models (`models.rst`), the verification plan and results (`verification.rst`), the physical plan (`physical.rst`), the bus plan (`bus_plan.rst`, generated) and the notes for placing the block in the chip (`integration.rst`).
Runs that decided something are recorded in `runs/`.

## Status

The RTL is frozen as of commit ef9f912, with a die of 379.89 x 669.33 um (254,272 um2, 1.76 : 1), as the specification records (Gongga-MCL specification, section RTL freeze).
The slice is signed off, and the top is not: its whole sign-off ends SIGNOFF OPEN, with 27 checks passed and two items left open by faults of the sign-off command (below).
All timing, power and drop figures rest on the SRAMs' typical-only Liberty views and are estimates.

* The slice's whole sign-off ends SIGNOFF PASS (run slice-route-4, commit 62793c0), and `make signoff` repeated it from an empty build folder.
* `make signoff` at commit 62793c0 rebuilt both levels to GDS byte for byte as runs slice-route-4 and top-route-2, and the top's whole sign-off there failed only static drop (VDD 2.37%, VSS 2.30% against 2.0%) and a stale pending row of the DRC, and left the mutants of the older testbench and the two items below open.
* The top of run top-route-3 (commit a77edae, testbench of commit a47b82a) has a wider M8 and M9 mesh aligned to the bumps, and its whole sign-off ends SIGNOFF OPEN: slack, drop, DRC, LVS, mutants, levels and goals pass, and parasitics and port buffers stay open on their `tool:` rows. `make signoff` has not been run on this commit. The figures below are this run's unless they name another.
* The project's own checks pass on both layouts, and each fails on its bad input (`make check-NAME-bad`).
* `make ci` took about 19 minutes in a clean clone on this machine with an empty HOME (11 passed, 0 failed, commit 6d778a7).
* The protocol models were written alongside the merge table's RTL, not before it.

Two items of the top stay open because the sign-off command cannot serve this floorplan, each with a reason that starts with `tool:` in `signoff/pending`:

* The 1,896 lookup and scan nets of the outer edges join a top port to the slice pin under it with no wire, so extraction has no parasitics for them. The flat timing check (`make check-flat-timing`) stands in: it reads each slice's own parasitics by instance and times these nets through both levels.
* The same 1,896 ports have no buffer of the top's own, because the slice buffers each of them inside, which the top sees only through the slice's Liberty. The slice's own port buffer item stands in, and it passes.

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| Lookups per cycle, all eight pipes | 8 | 8.00 | testbench `workload`, sign-off bench goals at both levels |
| Hit latency, equal in every slice | 22 cycles, spread 0 | 20, spread 0 | testbench `workload` |
| Install word accepted to written, same cycle everywhere | 6 cycles, skew 0 | 5, skew 0 | testbench `latency` |
| Miss to merge id, farthest pair | 7 cycles | 6 (7 for the second slice of a pair when both miss together) | testbench `latency` |
| Slice setup at SS, 5% OCV | 0 ps | +29.6 ps | sign-off, slice-route-4 |
| Slice hold at FF | 0 ps | +10.0 ps | sign-off, slice-route-4 |
| Top setup at SS (slices by their Liberty) | 0 ps | +25.2 ps | sign-off, top-route-3 |
| Top hold at FF | 0 ps | +8.5 ps | sign-off, top-route-3 |
| Flat timing, both levels, extracted, func and shift | 0 ps | setup +17.3 ps (SS), hold +7.8 ps (FF) | `make check-flat-timing`, top-route-3 and slice-route-4 |
| Clock insertion delay, every flop and SRAM | 595 ps | 477.7 ps (SS), 320.9 ps (FF) | `make check-clock-tree`, same layouts |
| Clock skew | 100 ps | 50.4 ps (SS), 59.3 ps (FF) | `make check-clock-tree`, same layouts |
| Slice utilization at the floorplan | 53% | 53.00% | `make check-utilization` |
| Channels between partitions | 10 um | 9.984 um | `make check-channels` |
| SLVT share | 32% | 7.1% (slice), 7.3% (top) | `make check-slvt` |
| Static IR drop, slice | 1.0% | 0.48% | sign-off, slice-route-4 |
| Static IR drop, top, fed at bumps 50 um apart per rail | 2.0% | 1.78% (VDD), 1.44% (VSS); 2.26% on VDD with the slice's own 0.48% | sign-off, top-route-3 |
| SRAM power counted in the drop | 2.0 mW (256x64, 256x32), 3.5 mW (256x128) | 3.16 mW (view), 3.50 to 3.55 mW (view and 0.35 mW) | sign-off, slice-route-4 |
| Scan chains | 400 flops | 303 (slice), 286 (spine) | `make check-scan` |
| Mutants caught | 85% | 90.0% (top), 93.3% (slice) | sign-off function checks, commit a47b82a |
| Slice cells | 22,000 (estimate) | 13,762 synthesized, 18,792 routed without taps | slice-route-4 |
| Spine cells at `MERGE_ENTRIES` = 15 | 16,000 (estimate) | 16,565 synthesized | top-route-2 |
| Die | about 1.8 : 1 | 379.89 x 669.33 um (1.76 : 1) | RTL freeze |

## Building and testing

The test command, which CI runs on every landing, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the four-state check of the control outputs after reset (and its failure on a bad input), synthesizes and places the slice, proves the placed netlist equal to the RTL, holds it to the floorplan and scan targets, and runs the sign-off command's early checks on both levels.

`make signoff` rebuilds the slice and the top from the checkout to GDS, signs off the slice and then the top, builds the hand-off views and runs the project's own checks, and ends with both verdicts (about 100 minutes on this machine with ten jobs, `SIGNOFF_JOBS`).
Other targets: `make slice` (slice to GDS and views), `make handoff` (GDS, LEF, Liberty at three corners, netlists, SPEF and SDC of both levels in `build/*/views`), `make signoff-slice`, `make place-top`, `make checks` (the project's own checks; each has a `-bad` twin that shows it failing), `make bumps` (the top's bump feed points), `make model` (the protocol models, outside CI, needs the `rumur` package).

The project needs the sign-off command `signoff`, and the synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` names with their versions and steps.
Only a sign-off run that ends in SIGNOFF PASS signs a level off.

spare-4: pins frozen at release 1.1's and the slice's inner inputs padded
=========================================================================

Run make-signoff-5 showed that the revision B netlist had moved the placer's pins of both levels by up to 13 um (the pin tables of the integration notes, drawn from that build, differed from release 1.1's), where a base revision keeps its pins.
The pins of both levels are now placed from tables written from release 1.1's floorplan DEFs (commit c521f9a).
Release 1.1's floorplans were rebuilt for this from commit a52ffa1 in a checkout of their own.

First build (commit c521f9a)
----------------------------

The pin tables drawn from the rebuild equal release 1.1's in every row.
Sign-off's slack check run alone at 833 ps:

::

   mcl_slice_1200   hold/func/FF -0.002353 ns (at least 0), ins_word[2] to u_install.target_data[2]$_DFF_P_/D; 5 of 11294 endpoints miss, by 0.009947 ns in all
   gongga_mcl_1200  setup/func/SS 0.030819 ns, hold/func/FF 0.008092 ns

The flow's final extraction read +8.6 ps on the same endpoints' group.
In the flow the reference pin of the mean arrival arrives at 100.9 ps at FF and the capture at 114.1 ps; in sign-off, which resolves the reference at FF alone, at 92.5 and 120.7 ps.

Second build (commit c9534ad, base digests in commit 775b40c)
-------------------------------------------------------------

The slice's global route pads every endpoint of an inner-edge input under 35 ps of hold at FF with one hold cell (219 cells).

.. list-table:: Sign-off's slack check run alone at 833 ps
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
   * - ``mcl_slice_1200``
     - +39.8 ps (``u_node7.u_ram/rd_out[2]`` into ``u_leaf.word[2]``)
     - +3.6 ps (``lkp_req_handle[0]`` into ``u_input.stage_key[0]``)
   * - ``gongga_mcl_1200``
     - +23.1 ps (``u_merge_table.entry_live[5]`` into a clock gate's enable)
     - +3.0 ps (``scan_in_sp[11]`` into ``spare_05_flop_1``)

Own checks, all passing in both grades: flat timing at 833 ps +18.2 ps setup at SS and +7.0 ps hold at FF (at 889 ps +74.2 and +7.0 ps); clock insertion at most 475.4 ps at SS and 300.2 ps at FF, skew 54.0 and 27.6 ps, over 43,550 sinks with the spare flops; utilization 53.04% at the floorplan; SLVT 5.5% and 16.6%; channels within 10 um; scan chains at most 305 flops, 0 mismatches; the bus plan's least station +30.2 ps setup and +9.7 ps hold at 833 ps; ``make check-revision``, ``make check-spares``, ``make check-floorplan`` and ``make check-base``.
``make check-spares``: 98.5% of the slice's logic cells within 25 um of a group in a straight line (the farthest 47.6 um), 89.4% of the spine's (the farthest 39.7 um).

Whole sign-off of the slice at 833 ps
-------------------------------------

``signoff run signoff/mcl_slice_1200.toml -j 12`` on this build, against the record of release 1.1:

::

   SIGNOFF FAIL mcl_slice_1200 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  record       20 of 22 items passed, 0 s
           fail excepted_endpoints: 966, recorded as 964 (within 0.02)
           fail wire_length_um: 2.0441e+05, recorded as 2.0902e+05 (within 4.18e+03)

Every check but the record passed: setup +39.8 ps and hold +3.6 ps, static drop 0.670% against the slice's 0.8%, 51.6 mW at the workload, DRC, LVS, gate-level simulation and mutants (96.7%, the survivor being bit 4 of the level 0 clear address).
The record still holds release 1.1's figures, which the revision B base changes (two more excepted endpoints, whose cause was not read, and 2.2% less wire), so it must be renewed with ``--record`` before the release bars.

Whole sign-off of the top at 833 ps
-----------------------------------

``signoff run signoff/gongga_mcl_1200.toml -j 12`` on this build, after the slice's run above:

::

   SIGNOFF FAIL gongga_mcl_1200 (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults
   FAIL  levels       fail mcl_slice: build/signoff/mcl_slice_1200/report.json says FAIL
   FAIL  record       fail cell_area_um2: 3528.4, recorded as 3324.7 (within 66.5)
                      fail excepted_endpoints: 1345, recorded as 1195 (within 0.02)
                      fail synth_cells: 17018, recorded as 16483 (within 330)
                      fail wire_length_um: 3.7604e+05, recorded as 3.5908e+05 (within 7.18e+03)

Every other check passed: setup +23.1 ps and hold +3.0 ps, static drop 1.93% against the top's 2.2% (2.60% with the slice's 0.67%, against 3%), 417.7 mW at the workload, DRC, LVS, gate-level simulation and mutants (93.3%).
``levels`` fails only because the slice's report does, on its record.
The record's four items are the spares, the revision B logic and their wires against release 1.1's figures, and must be renewed with ``--record`` before the release bars.
Not run on this build: the 1.125 GHz configurations.

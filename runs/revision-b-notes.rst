revision-b-notes: excepted endpoints and the reg_clk tree of revision B, against a rebuild of release 1.1
=========================================================================================================

Revision B (release 1.2, commit 39ea0a9) raised the record's excepted endpoints from 1,195 to 1,345 at the top and from 964 to 966 in the slice, and the mean arrival of ``reg_clk`` from 62.9 to 104.6 ps at SS.
Neither was read before the release (run spare-4 left the slice's two endpoints unread, and the integration notes left the clock).
We read both from the release 1.2 build of run make-signoff-6 and from a rebuild of release 1.1.
Nothing in the design, the constraints, the flow or the base was changed.

Rebuild of release 1.1
----------------------

A clone of commit a52ffa1 ran ``make slice THREADS=4`` and then ``make gds-top THREADS=4`` in two make calls, so that the top's synthesis read the slice's timing views (about 4 minutes in all).
The top's stages run on four threads whatever THREADS says, and the slice's ran on four where the default is eight.
On that build ``signoff run signoff/gongga_mcl.toml --only slack --out build/signoff/notes_top -j 4`` gave the figures of run make-signoff-4 exactly:

::

   PASS  slack        45 of 45 items passed, 147 s
   figures: period_ns=0.889 setup_slack_ns=0.067364 hold_slack_ns=0.007995

``make image-top`` drew a picture equal byte for byte to the committed one of that commit, and ``make handoff`` wrote hand-off constraints whose comment gives the mean ``reg_clk`` arrival as 62.9 ps at SS and 37.1 ps at FF.
The integration notes of release 1.1 name run make-signoff-3 for that figure, and the released layout gives the same value, so the comparison with 104.6 ps holds.
We take this build as the released layout of release 1.1.

Excepted endpoints
------------------

Sign-off's timing folders of run make-signoff-6 (``timing/<mode>/SS``) keep a count of the endpoints that each exception covers, and their sum over both modes is the recorded figure.
We listed the endpoints of each exception on the final DEF of both releases with OpenSTA commands in an OpenROAD session, SS, the constraints of each mode and the sign-off helper:

::

   read_def build/<level>/6_final.def
   source constraints/<level>.<mode>.sdc
   set_propagated_clock [all_clocks]
   find_timing_paths -from [get_ports core_rst_n] -path_delay max \
     -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint

with the same ``-from`` and ``-to`` as each ``set_max_delay`` of ``constraints/*.sdc`` (clocks for the crossings, ports and slice pins for the resets).
A ``set_false_path -hold`` of these files always stands beside a ``set_max_delay`` with the same ``-from`` and ``-to``, and sign-off's counts are equal in every such pair, so the bound's endpoints are taken for both.
With the kit's sequential Liberty the two crossing bounds of the shift mode came to 7 and 13 endpoints, without the D pins of the register port's scan flops, against sign-off's 40 and 45.
With the sequential Liberty files that sign-off's timing folder keeps, every count of release 1.2 equals sign-off's.

.. list-table:: Endpoints under each exception (both columns from this run; release 1.2 equal to sign-off's counts of run make-signoff-6)
   :header-rows: 1

   * - Level, mode
     - Exceptions (lines of the constraints)
     - Release 1.1
     - Release 1.2
   * - ``gongga_mcl``, func
     - 110 and 113, 111 and 115, 120 and 122, 125, 131 and 133
     - 178
     - 178
   * - ``gongga_mcl``, shift
     - 116 and 118 (``core_rst_n``, one core period and no hold)
     - 398 + 398
     - 473 + 473
   * - ``gongga_mcl``, shift
     - 106 and 109, 107 and 111, 121, 125, 129, 132 and 134
     - 221
     - 221
   * - ``gongga_mcl``, all
     - 23 exceptions
     - 1,195
     - 1,345
   * - ``mcl_slice``, func
     - 80 and 82 (``core_rst_n``)
     - 3 + 3
     - 3 + 3
   * - ``mcl_slice``, shift
     - 70 and 72 (``core_rst_n``, one core period and no hold)
     - 479 + 479
     - 480 + 480
   * - ``mcl_slice``, all
     - 7 exceptions
     - 964
     - 966

No endpoint of release 1.1 left any exception.
At the top the new endpoints are the D pins of the 75 registers that revision B added to the register file: ``u_reg_file.full_replies[31:0]``, ``full_cycles[31:0]``, ``merge_peak[5:0]``, ``full_reply[3:0]`` and ``full_cycle``.
Each is reached from ``core_rst_n`` in the shift mode, where ``test_mode`` is free and the raw reset passes the core reset synchronizer's bypass into the counters' synchronous clear, and each counts under both lines 116 and 118 of ``constraints/gongga_mcl.shift.sdc``.
No spare flop (D on TIELO), revision cell or flop of the register port's spare pair is among them.

::

   report_checks -from [get_ports core_rst_n] -to [get_pins {u_reg_file.full_cycles[5]$_SDFF_PP0_/D}] -format full

      0.9    0.9 ^ core_rst_n (in)
     18.4  135.7 ^ u_core_reset_sync/_09_/Y (OAI22xp33_ASAP7_75t_SL)
     43.7  297.6 ^ _20634_/Y (AOI321xp33_ASAP7_75t_R)
      0.0  297.6 ^ u_reg_file.full_cycles[5]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
   10000.0 10000.0   max_delay

In the slice the two endpoints are one, counted under lines 70 and 72 of ``constraints/mcl_slice.shift.sdc``: the enable of ``clone_12_u_list_control_u_slots_u_map_gate_u_icg``, through ``u_reset_sync_bypass`` (355.0 ps against the bound of 10 ns).
The map gate of the list control drives the same 256 registers in both releases.
The tree builder copies it into the clusters of those registers, 11 copies of 19 to 23 registers in release 1.1 and 12 copies of 19 to 21 in release 1.2, and each copy's enable is a separate endpoint under the reset's exceptions.
Why the tree builder cut one more cluster was not read.

reg_clk tree
------------

We walked the tree in the final database of each release from the ``reg_clk`` net with OpenDB (``getITerms``, ``getInst``, ``getMaster``), following every buffer and clock gate to the flops, and read each pin's arrival with ``get_property $pin arrival_max_rise`` and ``arrival_min_rise`` under the functional constraints (5% derates), one corner a session, with the flow's ``6_final.spef`` and again with sign-off's ``parasitics/SS.spef``.
The mean of the flops' arrivals midway between early and late, as ``mean_clock_arrival reg_clk`` of the sign-off helper gives it, came to 62.6 and 104.4 ps at SS and 36.9 and 61.3 ps at FF with the flow's extraction, against 62.9, 104.6, 37.1 and 61.4 ps in the hand-off constraints, which read both corners in one session.
With sign-off's parasitics it is 65.1 and 108.2 ps at SS.
Wire is the sum of the routed segments of each clock net in the final DEF.

.. list-table:: The tree of each release, flow's extraction, SS, latest rising arrival with the late derate (ps)
   :header-rows: 1

   * - Cell
     - Master
     - Drives
     - Wire (um)
     - Arrival at its output
   * - Release 1.1: ``clkbuf_0_reg_clk``
     - ``BUFx12f_ASAP7_75t_L``
     - the leaf and both gates
     - 7.6
     - 40.8
   * - Release 1.1: ``clkbuf_leaf_0_reg_clk``
     - ``BUFx6f_ASAP7_75t_L``
     - 14 ungated flops
     - 9.7
     - 67.6
   * - Release 1.1: ``u_reg_port.u_rdata_gate.u_icg``
     - ``ICGx8DC_ASAP7_75t_SL``
     - 32 ``rp_rdata`` flops
     - 40.9
     - 66.9
   * - Release 1.1: ``u_reg_port.u_hold_gate.u_icg``
     - ``ICGx8DC_ASAP7_75t_SL``
     - 33 ``hold_*`` flops
     - 25.9
     - 68.0
   * - Release 1.2: ``clkbuf_0_reg_clk``
     - ``BUFx12f_ASAP7_75t_L``
     - two buffers
     - 1.9
     - 33.5
   * - Release 1.2: ``clkbuf_1_0__f_reg_clk``
     - ``BUFx8_ASAP7_75t_L``
     - two buffers
     - 1.6
     - 57.5
   * - Release 1.2: ``clkbuf_2_0__f_reg_clk``
     - ``BUFx4_ASAP7_75t_L``
     - two leaves
     - 8.7
     - 89.8
   * - Release 1.2: ``clkbuf_leaf_2_reg_clk``
     - ``BUFx12f_ASAP7_75t_L``
     - 11 ungated flops
     - 8.5
     - 112.6
   * - Release 1.2: ``clkbuf_leaf_3_reg_clk``
     - ``BUFx6f_ASAP7_75t_L``
     - 5 ungated flops, the spare pair among them
     - 7.5
     - 111.8
   * - Release 1.2: ``clkbuf_leaf_0_reg_clk``
     - ``BUFx8_ASAP7_75t_L``
     - the read data gate
     - 5.5
     - 86.2
   * - Release 1.2: ``u_reg_port.u_rdata_gate.u_icg``
     - ``ICGx8DC_ASAP7_75t_SL``
     - 32 ``rp_rdata`` flops
     - 31.5
     - 111.4
   * - Release 1.2: ``clkbuf_1_1__f_reg_clk``
     - ``BUFx6f_ASAP7_75t_L``
     - one buffer
     - 2.1
     - 50.3
   * - Release 1.2: ``clkbuf_leaf_1_reg_clk``
     - ``BUFx6f_ASAP7_75t_L``
     - the hold gate
     - 0.4
     - 71.7
   * - Release 1.2: ``u_reg_port.u_hold_gate.u_icg``
     - ``ICGx5p33DC_ASAP7_75t_SL``
     - one buffer
     - 0.8
     - 86.2
   * - Release 1.2: ``clkbuf_0__04851_``
     - ``BUFx12f_ASAP7_75t_L``
     - 33 ``hold_*`` flops
     - 30.1
     - 112.1

The pin's wire to the root is 36.0 um in release 1.1 and 34.0 um in release 1.2, and the root's input arrives at 13.1 and 12.0 ps.
The routed clock wire comes to 120.1 um and 132.7 um in all.

.. list-table:: Sink groups, flow's extraction (ps)
   :header-rows: 1

   * - Group
     - Sinks
     - Cells from the pin
     - Latest at SS, mean
     - Midway at SS, mean
     - Midway at FF, mean
   * - Release 1.1, ungated
     - 14
     - 2
     - 67.6
     - 61.3
     - 35.3
   * - Release 1.1, read data
     - 32
     - 2
     - 70.1
     - 63.4
     - 37.6
   * - Release 1.1, hold
     - 33
     - 2
     - 69.1
     - 62.4
     - 36.9
   * - Release 1.2, ungated
     - 16 (11 and 5)
     - 4
     - 112.8 and 111.9
     - 105.2 and 104.5
     - 61.2 and 60.2
   * - Release 1.2, read data
     - 32
     - 4
     - 113.4
     - 104.6
     - 62.0
   * - Release 1.2, hold
     - 33
     - 5
     - 113.3
     - 104.0
     - 60.8

The clock stage's log (``logs/4_cts.log``) gives the same shapes: 79 sinks, 2 clock buffers created, fanouts 14, 32 and 33 and a tree of 2 levels in release 1.1, against 81 sinks, 9 buffers, fanouts 5, 11, 32 and 33 and 5 levels in release 1.2.
Every flop of the front end stands in the same patch of about 18 x 5 um in both releases, so the 41.7 ps come from the levels and not from wire.

Which sinks set the tree
------------------------

We ran the top's clock stage of commit 39ea0a9 (``flow/gongga_mcl/clock.tcl``) in a session of the router on release 1.2's ``3_place.odb``, up to and including its ``clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_trunk_buffer -max_skew $clock_max_skew``, and walked the ``reg_clk`` tree it built, saving nothing.
Between the trunk and the tree builder a variant took the spare pair's clock pins off the net (``$iterm disconnect``) or moved some of the front end's cells to their places in release 1.1's ``3_place.def`` (``$inst setLocation``).
Release 1.1's own stage on its own placed database served as the control.

.. list-table:: The tree builder's ``reg_clk`` tree on the placed top
   :header-rows: 1

   * - Placed database, variant
     - Sinks
     - Buffers
     - Cells from the pin, most
     - Behind the hold gate
   * - Release 1.1, as placed
     - 79
     - 2
     - 2
     - none, ``ICGx8DC``
   * - Release 1.2, as placed
     - 81
     - 9
     - 5
     - a ``BUFx12f``, ``ICGx5p33DC``
   * - Release 1.2, without the spare pair
     - 79
     - 8
     - 4
     - a ``BUFx12f``, ``ICGx8DC``
   * - Release 1.2, both gates at release 1.1's places
     - 81
     - 9
     - 5
     - a ``BUFx12f``, ``ICGx5p33DC``
   * - Release 1.2, the 14 ungated flops at release 1.1's places
     - 81
     - 8
     - 4
     - a ``BUFx12f``, ``ICGx8DC``
   * - Release 1.2, the 32 read data flops at release 1.1's places
     - 81
     - 10
     - 4
     - a ``BUFx12f``, ``ICGx8DC``
   * - Release 1.2, the 33 hold flops at release 1.1's places
     - 81
     - 5
     - 2
     - none, ``ICGx8DC``
   * - Release 1.2, all 79 flops at release 1.1's places
     - 81
     - 3
     - 2
     - none, ``ICGx8DC``
   * - Release 1.2, the 79 flops and both gates at release 1.1's places
     - 81
     - 3
     - 2
     - none, ``ICGx8DC``
   * - Release 1.2, the 79 flops and both gates at release 1.1's places, without the spare pair
     - 79
     - 5
     - 2
     - none, ``ICGx8DC``

The unchanged run repeats release 1.2's tree cell for cell, and the control repeats release 1.1's.
The tree deepens whenever the tree builder puts a buffer behind the hold gate, and it does so with the 33 hold flops where release 1.2 placed them, with or without the spare pair.
In release 1.2 every one of them stands off its release 1.1 place (2.3 um on average, 5.1 um at most, Manhattan), spread over 9.2 um in x against 7.7 um.
The spare groups ``spare_05`` and ``spare_06`` and the pair ``spare_20`` stand fixed among them, with 24 of their cells inside the box that the hold flops took in release 1.1, which is the likely reason that the placer moved them.
The revision cells stand by the register file, about 20 um north of the front end, and the counters' logic is not on ``reg_clk``.

Not read
--------

* That the spare groups moved the hold flops is inferred from where they stand. The top was not placed again without them.
* The tree builder's rule for the buffer behind the hold gate, and for the slice's twelfth copy of the map gate, was not read. Only its results were varied.
* The rise of the timed endpoints (24,620 to 25,012 at the top, 23,009 to 23,019 in the slice) was not read.
* The slice of the rebuild ran on four threads. It is taken as release 1.1's because the top's slack at 889 ps and the top's picture came out equal.
* The FF figures of the tree rest on the flow's extraction alone.

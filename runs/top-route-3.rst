top-route-3: M8 and M9 mesh aligned to the bumps
================================================

The top of run top-route-2 missed the top's share of static drop on VDD (2.09% against 2.0%, with the bumps centred on the die and each pad fed along its straps), and the worst drop sat in the east slices.
At a strap pitch of 10.8 um a 16 um pad covered one or two M9 straps of its rail by its place.
Per row of bumps, the four VDD pads over a west slice landed on seven straps and the four over an east slice on five.

Fix
---

* M8 and M9 now run on a 10 um pitch, a fifth of the 50 um bump pitch, so the bumps and the straps repeat together.
* M9 is placed so that a VDD strap runs up the middle of the die. Every VDD bump (25 um off the centre lines) and every VSS bump (on them) then lies midway between two straps of its own rail, 5 um from each, and its pad lands on both.
* Both layers are 2.0 um wide, the widest that the rules allow (M8.W.5), against 1.6 um before.
* M7 keeps its 0.544 um straps every 10.8 um, so the slices' supply pins and the M7 blockages over them are as before.

The bump points were generated again from the new straps (112 VDD and 91 VSS bumps, two straps under every pad, a point every micron).
The new grid changed the placement, so this is a new layout from the power grid on.

Layout
------

.. list-table:: SS with ``scan_en`` low, hold at FF, flow's own figures
   :header-rows: 1

   * - Stage
     - top-route-2
     - top-route-3
   * - Setup slack, final
     - +9.2 ps
     - +28.1 ps
   * - Hold slack, final
     - +7.3 ps
     - +7.1 ps
   * - Router violations
     - 0
     - 0
   * - Wire, M2 to M7
     - 340,625 um
     - 339,891 um

Sign-off
--------

The whole sign-off ran with eleven jobs and ``--record`` in 60 minutes (``signoff run signoff/gongga_mcl.toml -j 11 --record`` at commit a77edae, with the testbench of commit a47b82a), on the slice of run slice-route-4.

.. code-block:: text

   OPEN  parasitics   0 of 3 items passed, 167 s
           fail SS: 1896 of 25961 loaded nets have no or partial parasitics (unrouted or open?): lkp0_req_addr[0], ...
   OPEN  electrical   12 of 13 items passed, 168 s
           fail port_buffers: 1896 ports meet logic with no buffer or pad between: lkp0_req_addr[0], ...
   PASS  slack        45 of 45 items passed, 172 s
   PASS  lvs          7 of 7 items passed, 824 s
   PASS  bench        16 of 16 items passed, 1265 s
   PASS  clocks       16 of 16 items passed, 1286 s
   PASS  power        4 of 4 items passed, 1314 s
   PASS  routing      6 of 6 items passed, 1428 s
   PASS  gatesim      24 of 24 items passed, 1505 s
   PASS  ir           2 of 2 items passed, 1645 s
           note: static, with ideal supplies: VDD at the 3808 points of power.sources; VSS at the 3094 points of power.sources
   PASS  mutants      2 of 2 items passed, 2359 s
   PASS  drc          3 of 3 items passed, 3551 s
           note: the deck ran on 510 of the die's 2546 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF OPEN gongga_mcl (not signed off): 27 passed; open: parasitics, electrical

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - top-route-2 (``make signoff``)
     - top-route-3
   * - Setup slack at SS, both modes
     - +15.3 ps
     - +25.2 ps
   * - Hold slack at FF, both modes
     - +4.7 ps
     - +8.5 ps
   * - Static drop, VDD and VSS (limit 2.0%)
     - 2.37%, 2.30%
     - 1.78%, 1.44%
   * - Worst drop at
     - u_slice7, u_slice0
     - u_slice1 (12.4 mV), u_slice0 (10.1 mV)
   * - Power at the workload
     - 397.2 mW
     - 397.0 mW
   * - Mean clock arrival at the spine's registers, SS and FF
     - 435 ps, 273 ps
     - 428 ps, 268 ps
   * - Mutants caught, all and control
     - 83.3%, 95% (older testbench)
     - 90.0%, 95%
   * - DRC markers beyond the stock rules
     - 0
     - 0

The two open items are the ``tool:`` rows of ``signoff/pending``: the 1,896 outer-edge nets join a top port to the slice pin under it with no wire, so extraction leaves them without parasitics, and their ports have no buffer of the top's own because the slice buffers them inside.
Flat timing, below, times those nets through both levels, and the slice's own port buffer item passes.
The drop of each slice inside itself (0.48% in run slice-route-4) comes on top of the top's, 2.26% on VDD in all against the 3% of the requirements.
The DRC deck ran on a fifth of the die's windows, the slices are timed by their Liberty views, and the SRAMs inside them by their typical views, so timing, power and drop are estimates.
``make signoff`` has not been run on this commit, so the whole flow from an empty build folder was last shown at commit 62793c0 (run top-route-2).

Flat timing
-----------

``make check-flat-timing`` times both levels flat, with the top's parasitics and each slice's own read by instance.

.. code-block:: text

   flat: routed top, extracted
   func slow setup worst slack 17.3 ps
   func slow hold worst slack 30.3 ps
   func fast setup worst slack 178.8 ps
   func fast hold worst slack 7.8 ps
   shift slow hold worst slack 30.3 ps
   shift fast hold worst slack 7.8 ps

The worst functional setup path runs from ``cp_ins_data[141]`` through three hold buffers to the ingress's ready register, whose clock comes 75 ps before the mean arrival from which the input budget counts.

.. code-block:: text

    455.2  455.2   clock network delay (propagated)
    480.0  935.2 v input external delay
    107.1 1052.5 v hold5233/Y (HB4xp67_ASAP7_75t_R)
     36.2 1088.7 v hold6750/Y (HB1xp67_ASAP7_75t_R)
     37.4 1126.1 v hold7547/Y (HB1xp67_ASAP7_75t_R)
     23.2 1189.1 ^ _28896_/Y (AOI21xp5_ASAP7_75t_SL)
    379.9 1268.9   clock network delay (propagated)
           17.3   slack (MET)

Clock insertion delay is at most 477.7 ps at SS and 320.9 ps at FF over all 43,177 sinks, with 50.4 and 59.3 ps of skew (``make check-clock-tree``).

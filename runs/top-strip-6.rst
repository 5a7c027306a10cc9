top-strip-6: a density cap over the merge table
===============================================

The global routes of runs top-strip-1 to top-strip-5 put the busiest spot of the narrower spine in the merge table's cluster, between the pairs of slices 2 and 3, and the congestion map of the guides shows the load there and almost nowhere else.
The merge table is the densest unit of the spine, and its cells sat at up to 55% of the spine's area in 20 um bands, against under 5% in most of the spine's length.

Fix
---

After the first global placement the flow takes the span of the merge table's cells (5% to 95% of them, 105.2 to 251.2 um up the die in this run) and caps the density over the spine there at 40% with a partial placement blockage.
The incremental placement that follows spreads the cluster along the spine, and the cap is removed before the legalization, which would reject it over the fixed taps.
This run also takes the slice views of run slice-strip-3, as run top-strip-5 did without the cap.

.. list-table:: SS setup with ``scan_en`` low, FF hold, flow's own figures
   :header-rows: 1

   * - Figure
     - top-route-3
     - top-strip-5 (no cap)
     - top-strip-6 (cap)
   * - Busiest spot of the global route
     - 113%
     - 110% at (185.8, 229.1) um
     - 110% at (193.8, 281.6) um
   * - Die above 100%
     - 0.1%
     - 0.0%
     - 0.1%
   * - Gcells above 100% in the map's estimate
     -
     - 137, at most 125%
     - 117, at most 119%
   * - Setup at the global route, after repair
     -
     - -7.6 ps
     - -2.4 ps
   * - Setup, final
     - +28.1 ps
     - +15.3 ps
     - +26.6 ps
   * - Hold, final, not on a slice's edge input
     - +7.1 ps
     - +8.2 ps
     - +8.3 ps
   * - Router violations
     - 0
     - 0
     - 0

The cap lowers the map's peak and the setup misses on the global routes, and the router's own figure for the busiest spot stays at 110%, below the 113% of the wider spine.
The detailed route used 362,863 um of wire (M3 112,638 um, M5 107,265 um, M7 52,378 um) and left no violation.
The congestion map of this run's global route is ``doc/images/gongga_mcl_congestion.png`` (``make congestion-map-top MAP_RUN=top-strip-6``).

.. figure:: ../doc/images/gongga_mcl_congestion.png
   :width: 60%

   Usage of each gcell of the global route of run top-strip-6, estimated from the guides.

Outer-edge ports at the end (``reports/6_final_outer_ports.txt``)::

  group            setup SS    hold FF     share SS     share FF    slew SS
  lookup in         37.0 ps    41.2 ps      48.1 ps      13.4 ps    13.1 ps
  lookup out        85.3 ps    72.7 ps      38.9 ps      16.7 ps    21.7 ps
  scan in           78.2 ps    27.2 ps      31.2 ps      13.3 ps    13.1 ps
  scan out         136.5 ps    68.4 ps      44.2 ps      19.1 ps    33.1 ps
  6_final: 0 cells in the port strips other than taps, port buffers and fill

Sign-off and own checks
-----------------------

``signoff run signoff/gongga_mcl.toml --only parasitics,electrical,slack`` passes all three, which the two ``tool:`` rows had held open: every outer-edge net now has a wire, and every port a buffer of the top's own.

.. list-table:: Before and after the strips
   :header-rows: 1

   * - Figure
     - top-route-3
     - top-strip-6
   * - Top setup at SS, sign-off
     - +25.2 ps
     - +36.5 ps
   * - Top hold at FF, sign-off
     - +8.5 ps
     - +6.1 ps
   * - Flat setup at SS (``make check-flat-timing``)
     - +17.3 ps
     - +20.9 ps
   * - Flat hold at FF
     - +7.8 ps
     - +7.9 ps
   * - Clock insertion, SS / FF (``make check-clock-tree``)
     - 477.7 / 320.9 ps
     - 494.8 / 333.2 ps
   * - Clock skew, SS / FF
     - 50.4 / 59.3 ps
     - 63.1 / 69.4 ps

The top's own hold fell by 2.4 ps, on ``cp_ins_data[140]`` into the ingress's ``fence_hold`` register (+6.1 ps), where the flow's repair had left +8.3 ps; flat hold and the slice's hold kept their margins.
The worst flat setup path still runs from ``cp_ins_data[134]`` through four hold buffers into the ingress (section Clock trunk of the physical design notes).
The whole sign-off of both levels ran in ``make signoff`` (runs/make-signoff-2.rst).

top-strip-1: the narrower spine at global route
===============================================

Run top-strip-1 is the first top with the port strips (Gongga-MCL physical design, section Port strips), on the slice views of run slice-strip-2.
Each slice stands 1.296 um in from the die edge, the spine is 37.42 um wide instead of 40.01 um, and every outer-edge port has a ``BUFx4_ASAP7_75t_L`` in its strip.
It was judged at the global route, before any detailed route, against run top-route-3.

.. list-table:: Global route, SS setup with ``scan_en`` low, FF hold, flow's own figures
   :header-rows: 1

   * - Figure
     - top-route-3
     - top-strip-1
     - top-strip-2 (density 0.45)
   * - Busiest spot
     - 113%, middle of the spine
     - 116% at (187.0, 257.6) um
     - 116% at (187.0, 272.5) um
   * - Die above 100%
     - 0.1%
     - 0.1%
     - 0.0%
   * - Overflow after the route
     - 0
     - 0
     - 0
   * - Setup after repair
     - +14 ps (top-route-1)
     - +0.9 ps
     - -11.6 ps
   * - Hold after repair, not on a slice's edge input
     - +10.4 ps (top-route-1)
     - +10.4 ps
     - +1.4 ps
   * - Cells in the strips other than taps, port buffers and fill
     - no strips
     - 0
     - 0

The review of the change expected the busiest spot to rise to 120 to 126% with the same placement; it rose to 116%.
The busiest spot lies in the merge table's cluster, the densest part of the spine, between the pairs of slices 2 and 3.

Outer-edge ports at the global route of top-strip-1 (``reports/5_1_global_route_outer_ports.txt``)::

  group            setup SS    hold FF     share SS     share FF    slew SS
  lookup in          0.9 ps    68.9 ps      52.7 ps      13.4 ps    13.1 ps
  lookup out       119.8 ps    48.7 ps      39.8 ps      16.7 ps    21.9 ps
  scan in           37.1 ps    60.6 ps      31.2 ps      13.3 ps    13.1 ps
  scan out         179.0 ps    44.3 ps      44.5 ps      18.9 ps    33.6 ps

The share is the delay from the port to its slice pin.
It is 31 ps on every lookup input but those whose slice pin carries a large load, which the slice's own driving-cell assumption (the same ``BUFx4``) already counts (``lkp_req_addr[20]``, 16.7 fF in this slice, run slice-strip-2).

Density 0.45 (run top-strip-2)
------------------------------

A target density of 0.45 for the whole spine, in place of 0.60, spread every unit and moved the busiest spot without lowering it.
The longer spine tree then put the top's mean clock arrival, from which the lookup inputs are launched, 46 ps later against the slices' clock pins, and the lookup inputs missed setup by 10.5 ps (``lkp5_req_valid``).
The density went back to 0.60, and the relief was sought over the merge table alone (run top-strip-6).

top-strip-3: strip rails on the slice's blockages
=================================================

Run top-strip-3 routed the layout of run top-strip-1 (density 0.60) in detail, and the router did not close::

  [WARNING DRT-9910] 4288 violations are left after 6 rounds; this layout does not close.

All 4,288 were shorts on M1 and M2, two a strip row, each 2 nm wide at the slice's outer edge (for example (1.295, 50.211) to (1.297, 50.229) um on M2, VSS against ``u_slice0``).
The strip rows ran up to the slice's edge, and the followpin rails run slightly past a row's end, into the slice's M1 and M2 blockages.
The slice's own rails start 0.54 um inside its edge, so the GDS would have held no short, but the router counts the blockage.

Fix
---

The strip rows now end one site (54 nm) short of the slice.
A row still holds the tap and three port buffers (23 sites), which the pins need where three of them share a row.
Run top-strip-4 routed with no violation.

.. list-table:: Detailed route
   :header-rows: 1

   * - Run
     - Strip row
     - Router violations
     - Setup, flow's final (ps)
     - Hold, flow's final (ps)
   * - top-strip-3
     - 24 sites, up to the slice
     - 4,288 (rail shorts)
     - +4.0
     - +9.2
   * - top-strip-4
     - 23 sites
     - 0
     - +13.7
     - +9.7

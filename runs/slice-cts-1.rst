slice-cts-1: clock tree of the slice
====================================

The first clock tree of the placed slice (``make cts-slice`` on run slice-place-1) reached its registers 97 to 219 ps after the clock pin, derates included.
The 97 ps was the fast corner. At the slow corner the registers lay between 170 and 219 ps, and the latest sink was the level 7 SRAM, so the tree missed the slice's share of 200 ps by 19 ps.
We built about twenty trees from the same placement to find what sets the depth, each measured at the slow corner with the late derate on the placement's wire estimates, before any timing repair.

Diagnosis
---------

Every tree was five cells deep from the pin: the port's BUFx4, the root, two buffer levels and a leaf, with a clock gate in place of one of the buffers on gated branches.
At the slow corner each LVT stage costs 40 to 50 ps, and the BUFx4 driver about 17 ps.
Several clock gates drive registers across half the slice, so their branches needed two buffer levels behind the gate, and the tree builder balanced every branch to those.
The tree builder also resized the gates and took SLVT and RVT gates where it could.

.. code-block:: text

   [INFO CTS-0901]  Latency 191.5 - 208.6 ps, skew 17.1 ps, largest slew at a register 37.6 ps, wire 15170 um
   [WARNING CTS-0927] core_clk reaches a clock gate or divider 107.1 ps before its last register.

Trees
-----

.. list-table:: Register clock pins at the slow corner with the late derate, placement estimates, no repair
   :header-rows: 1

   * - Tree
     - Median (ps)
     - Latest (ps)
   * - First tree, SRAMs on the clock net
     -
     - 219
   * - SRAMs taken off the clock net, LVT gates only
     -
     - 227
   * - and gate copies by the tree builder
     - 212
     - 223
   * - and BUFx8 to BUFx24 with a BUFx24 root
     - 201
     - 216
   * - and one size up on every buffer that drives buffers
     - 203
     - 222
   * - own top (root, 8 branches, 40 taps) over the builder's gates and leaves
     - 212
     - 249
   * - slew aim 45 ps or 30 ps in place of 38 ps
     - 213, 219
     - 226, 229
   * - clusters of 24, or of 40 um at most
     - 212, 223
     - 222, 230
   * - clock inverters in place of buffers
     -
     - 269

The own top above the gates drove up to 34 gate copies (143 fF) from one tap and did not beat the builder's balance once sized.
Inverter trees came out 9 to 12 cells deep.

Fix
---

``flow/mcl_slice/clock.tcl`` now allows LVT gates only, lets the tree builder copy the gates into the clusters of their registers, builds the tree of BUFx8 to BUFx24 from a BUFx24 root, and marks the tree's cells so that later repairs keep them.
The SRAMs leave the clock net before the tree and are hung on the register tree afterwards, each through a BUFx12f at its clock pin on the net of the nearest ungated leaf buffer.
A BUFx8 beside the leaf left the SRAM at the end of a 46 um wire into its 25 fF pin (250 ps), and a BUFx24 at the pin was slower than a BUFx12f (225 against 221 ps).

After extraction (run slice-route-2) the registers lie between 182 and 212 ps at the slow corner, median 198 ps, and the SRAMs between 200 and 207 ps.
The latest register is still 12 ps over the share of 200 ps. That is left open, because no tree tried here was shallower than five cells.

extraction-cal-1: the flow's extraction against sign-off's parasitics
=====================================================================

Commit a52ffa1's design, constraints and flow (release 1.1), rebuilt on a new machine with ``make slice`` and then ``make gds-top`` at 8 threads, and timed by sign-off's slack check alone at 833 ps (``--only slack``).

A first build with one make call (``make slice gds-top``) synthesized the top before the slice's timing views existed, because the top's synthesis found them at the time make read its files, and laid out a different netlist: sign-off read +23.8 ps of setup and +1.1 ps of hold on it.
The top's synthesis now waits for the views (commit b663600), and a second make call rebuilt the top with them.

.. list-table:: Sign-off's slack check on the rebuild (1.2 GHz configurations)
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - Run make-signoff-4
   * - ``mcl_slice_1200``
     - +50.8 ps
     - +11.9 ps
     - +50.8 / +11.9 ps
   * - ``gongga_mcl_1200``
     - +11.4 ps (``cp_ins_data[35]`` into ``u_ingress.entry0[35]``)
     - +8.0 ps
     - +11.4 / +8.0 ps

The rebuild is therefore the released layout, and the layout picture drawn from it was equal byte for byte to the committed one.

Capacitance
-----------

``make extraction-fit`` on each level's final SPEF and sign-off's ``parasitics/SS.spef``:

::

   gongga_mcl  nets: 27047 in the flow's SPEF, 27047 in sign-off's, 27047 paired by their pins
   total      flow        61.2373  sign-off        57.7401  flow / sign-off 1.0606
   ground     flow        35.3857  sign-off        25.4648  flow / sign-off 1.3896
   coupling   flow        25.8515  sign-off        32.2753  flow / sign-off 0.8010
   resistance flow  12185532.7007  sign-off  12339739.9195  flow / sign-off 0.9875
   mcl_slice  total       flow        34.3239  sign-off        32.0033  flow / sign-off 1.0725

Sign-off's extraction, run again in OpenROAD on sign-off's own database, gave its SPEF exactly, and options of the router's extraction (``-cc_model``, ``-context_depth``, ``-exact``, the cut resistances that sign-off sets) left its result unchanged.
A copy of the rules with every capacitance times 0.9 gave exactly 0.9 of the total, so the flow now extracts with a copy of the kit's rules scaled by 0.9324 (slice) and 0.9429 (top).

Timing residual
---------------

``make extraction-residual`` on the released top at 833 ps, flow's slack minus sign-off's on the 100 worst endpoints:

.. list-table::
   :header-rows: 1

   * - Rules
     - Setup at SS
     - Hold at FF
   * - Kit's
     - mean +3.1, -13.9 to +9.6 ps
     - mean +0.2, -2.2 to +2.5 ps
   * - Times 0.9429
     - mean +8.5, -10.7 to +15.2 ps
     - mean +0.1, -2.7 to +2.6 ps
   * - Ground 0.8342, coupling 1.0431
     - mean +7.2, -11.9 to +13.7 ps
     - mean -0.1, -3.4 to +2.6 ps
   * - Ground 0.9392, coupling 0.9919
     - mean +6.3, -11.8 to +12.4 ps
     - mean +0.1, -2.6 to +2.5 ps
   * - Ground 0.88, coupling 1.02
     - mean +7.0, -11.2 to +13.2 ps
     - mean -0.1, -3.0 to +2.6 ps

All 100 setup endpoints are at the south end.
The install port's entries read up to 15.2 ps better in the flow (``u_ingress.entry0[60]``: +33.0 against +17.8 ps) and the logic captures up to 10.7 ps worse (``u_ingress.slot1[36]``, ``full0``, ``ready_q``).
On ``entry0[60]`` the reference pin of the port budgets arrives at 453.8 ps in the flow and 480.0 ps in sign-off, and the entry's clock at 377.1 and 390.1 ps: the flow reads the wide-spaced trunk and spine tree nets with less capacitance than sign-off (``clock_middle`` 45.0 against 50.2 fF), and the mean of the spine's branch moves with them.
The ECO stage's setup target (20 ps) and hold floor (13 ps) follow from this table (physical design notes, section Extraction against sign-off).

Not checked: the slice's worst paths were not timed under both parasitics, and no corner but SS was extracted, since sign-off writes the same parasitics for all three.

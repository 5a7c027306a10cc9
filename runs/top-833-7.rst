top-833-7: the ECO stage on the routed top
==========================================

Commit 41acb09: the layout of run make-signoff-3 (slice at 20e35c0, top at 789990e) with the stage ``5_3_eco`` added between the detailed route and the final stage (physical design notes, section ECO stage).
Every stage up to ``5_2_route`` was taken as built; ``make gds-top`` redid only the ECO stage, the final stage and the GDS, in 73 s on 4 threads.

Cause, read again
-----------------

Run top-833-6 put the south end's surplus hold down to the hold repair's reading both corners in one session with one reference pin.
On the layout of run make-signoff-3, one corner a session and both corners in one session gave the same hold at FF within 1 ps on the eight south-end logic captures, so that is not the cause.
The repairs pad hold on the global routes' estimates, in steps of one hold buffer, and the flow's extraction reads these paths slower than sign-off's parasitics do:

.. list-table:: South-end logic captures on the layout of run make-signoff-3, 833 ps, one corner a session
   :header-rows: 1

   * - Endpoint
     - Setup at SS, sign-off's parasitics
     - Setup at SS, flow's extraction
     - Hold at FF, sign-off's parasitics
     - Hold at FF, flow's extraction
   * - ``write_ptr``
     - -5.1 ps
     - -15.2 ps
     - +31.5 ps
     - +39.3 ps
   * - ``ready_q``
     - +1.9 ps
     - -10.4 ps
     - +29.4 ps
     - +38.6 ps
   * - ``full0``
     - +6.4 ps
     - -4.5 ps
     - +22.2 ps
     - +30.2 ps
   * - ``out_valid``
     - +39.2 ps
     - +28.4 ps
     - +24.6 ps
     - +33.0 ps

On the same layout the flow's extraction gives the top's 27,047 nets 61.24 pF, and sign-off's parasitics 57.74 pF.

ECO stage
---------

Three endpoints under 5 ps of setup at SS had hold buffers on their worst path; seven buffers were tried and four given a faster master (``build/gongga_mcl/reports/5_3_eco_trade.txt``, flow's extraction, ps):

.. code-block:: text

   endpoint                                     buffer                 master                     setup    setup'      hold     hold'
   u_ingress.write_ptr$_SDFFE_PP0P_/D           hold10760              HB3xp67_ASAP7_75t_R>HB3xp67_ASAP7_75t_SL     -20.0      13.2      46.0      38.9
   u_ingress.ready_q$_SDFF_PP0_/D               hold10788              HB1xp67_ASAP7_75t_R>HB1xp67_ASAP7_75t_SL     -15.2       1.6      35.5      31.8
   u_ingress.ready_q$_SDFF_PP0_/D               hold7061               HB2xp67_ASAP7_75t_R>HB3xp67_ASAP7_75t_SL       1.6      10.1      31.3      32.1
   u_ingress.full0$_SDFF_PP0_/D                 hold10765              HB1xp67_ASAP7_75t_R>HB1xp67_ASAP7_75t_SL      -9.6       9.2      27.2      23.7
   4 hold buffers made faster, 7 tried

14 nets were routed again, with no violation left by the detailed router.

.. list-table:: Results
   :header-rows: 1

   * - Check
     - Figure
   * - Flow, top alone, functional setup at SS, 833 ps
     - -20.0 ps before the stage, +2.0 ps after
   * - Flow, top alone, hold at FF
     - +8.4 ps before and after
   * - Sign-off ``--only slack,parasitics,corners``, ``gongga_mcl_1200``
     - setup +11.4 ps, hold +8.0 ps; slack passes, and the pending row on it had nothing left under it
   * - Sign-off ``--only slack,parasitics,corners``, ``gongga_mcl``
     - setup +67.4 ps (+51.0 ps before), hold +8.0 ps
   * - ``make check-flat-timing``, 889 ps
     - setup +69.7 ps at SS, hold +8.4 ps at FF
   * - ``make check-flat-timing``, 833 ps
     - setup +13.7 ps at SS, hold +8.4 ps at FF (-8.3 ps setup before)
   * - ``make check-flat-timing``, shift
     - hold +8.4 ps at FF

The worst setup at 833 ps in sign-off's slack report is now on the install port's entries on the south capture branch (``entry0[35]`` +11.4 ps, ``entry1[35]`` +12.3 ps at SS), then ``write_ptr`` at +15.3 ps.
The whole sign-off of this layout in all four configurations is run make-signoff-4.

top-833-8: the install port's hold cells
========================================

The top's worst path at 833 ps in run make-signoff-4 was ``cp_ins_data[35]`` into ``u_ingress.entry0[35]`` at +11.4 ps, where the physical design notes had derived over 100 ps.
On the released layout (run extraction-cal-1) that input carries an ``HB4xp67`` and two ``HB1xp67``, 185 ps at SS and 75 ps at FF, and keeps +62.9 ps of hold at FF in sign-off.
Of the 144 data inputs, 67 have no hold cell, 1 has one, 7 have two, 56 three, 10 four and 3 five.

Cause
-----

With sign-off's derates on the whole of both clock paths, the south capture branch lands 16 ps after the port budgets' reference pin at FF (277.7 against 261.7 ps) and 88.5 ps before it at SS (389.5 against 478.0 ps).
The data inputs thus need about 20 ps of padding at FF.
The repairs, on estimates and with a margin of 10 ps, gave them far more, and their setup at SS paid for it.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Hold cells in the top
     - Data inputs with three or more
     - Sign-off at 833 ps, setup / hold
   * - Release 1.1's layout
     - 2,645
     - 69
     - +11.4 / +8.0 ps
   * - No hold repair of ``cp_ins_data`` after the clock tree (left to global route)
     - 3,875
     - 121
     - not run
   * - ECO stage trading the hold cells of every ``cp_ins_data`` endpoint up to 100 ps, floor 13 ps
     - 2,645 (270 made faster)
     - 69
     - +24.9 / +3.6 ps
   * - The same on the south capture branch's registers alone, revision B RTL without spare cells
     - not counted; 367 made faster
     - 131
     - +18.6 / +5.6 ps

The first attempt moved the padding to the global route, whose estimates asked for as much, and gave the top 1,230 more hold cells; it was dropped.
The second traded a hold cell that ``cp_ins_data[141]`` shares with the logic capture ``ready_q`` down to +3.6 ps of hold in sign-off, so the third keeps the trade to ``u_ingress.entry*`` and ``u_ingress.fence_hold``.
With it the entries' inputs have +22.5 ps and more of setup in sign-off's parasitics (median +95.4 ps), and the worst setup path is ``cp_req_ready`` into ``req_ready`` on the spine's branch (+18.6 ps).

::

   setup/func/SS 0.018624 ns (at least 0), cp_req_ready to u_ingress.req_ready$_SDFF_PP0_/D
   hold/func/FF 0.005604 ns (at least 0), u_merge_table.u_queue.head_word[37]$_DFF_P_/QN to u_install_engine.u_south_station.entry1[11]$_DFF_P_/SI

Still open: the branch itself lands late at FF, and a tap that brings it earlier there while it keeps sign-off's port-register window at SS was not tried.

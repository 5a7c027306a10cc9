top-833-4: the spine's branch brought onto the slices' arrival
==============================================================

Flat timing counts port budgets from the mean arrival of all registers, which the slices' 38,784 registers set, and the top alone from the spine's 4,291.
At 833 ps the slices' registers landed about 20 ps after the spine's at both corners (run top-833-3).
A cell ahead of the spine's branch was to bring the spine onto the slices, so that both counts agree.

.. list-table:: Estimated arrivals after the clock tree, SS, latest rising (ps)
   :header-rows: 1

   * - Cell ahead of the branch
     - ``clock_spine`` output
     - Mean of the spine's registers
     - Slices' registers (pin and about 165 ps inside)
   * - none (run top-833-3)
     - 211
     - 438 (routed)
     - about 460
   * - ``BUFx4``
     - 245
     - 495
     - about 475
   * - ``BUFx12f``
     - 230
     - 481
     - about 476

With the ``BUFx12f`` the two means met, but the top alone then launched its lookup inputs 20 to 40 ps later against the slices' clock pins.
At global route the lookup inputs missed by 35.9 ps, and the window measured on the routed layout asked the slice for 35 ps more on its lookup inputs and 33 ps on ``scan_in``.
``cp_ins_valid`` to ``full0`` missed by 42.4 ps, with 141 ps of hold buffers in front of it.
The cell was kept, and the slice took a new window measured on this top (runs top-833-5 and slice-833-3).

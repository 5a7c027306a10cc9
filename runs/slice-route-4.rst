slice-route-4: more hold on the lookup inputs, SRAM power at the specification's figures
========================================================================================

The top's sign-off of run top-route-1 found ``lkp3_req_addr[23]`` 0.003 ps short of hold at FF, and the same bit of slices 2, 4 and 5 within 1.6 ps.
These inputs come straight from the die edge, so only the slice can pad them.
With a ``-min`` input delay of -50 ps the slice held them by +1.2 ps in its own sign-off, and flat timing at the top takes a few picoseconds more off hold inside a block.

Fix
---

The lookup inputs now take a ``-min`` input delay of -65 ps in both modes, which keeps 23 ps beyond the 42 ps by which the top launches them early (Gongga-MCL slice physical design, section Slice input hold).

The first rebuild gave ``scan_in`` -65 ps as well.
The top's global route then missed functional setup by 41.9 ps, from ``scan_in_s4[6]`` to ``u_slice4/scan_in[6]``.
The slice's timing view is written with ``scan_en`` free, so the hold buffers on ``scan_in`` appear in it as setup time at the pin, and the top times that arc in the functional mode too.
``scan_in`` went back to -50 ps, which had covered the top (+9.0 ps at FF in run top-route-1).

The sign-off configuration now adds 0.35 mW to each 256x128 record bank, so that the drop analysis counts at least the specification's 3.5 mW a bank.
The typical view charges 3.155 to 3.197 mW a bank, and 3.156 to 3.170 mW for each 256x64 and for the 256x32, above the specification's 2.0 mW, so those keep the view's figure.

The layout was rebuilt from synthesis, on the RTL of commit ef9f912.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-route-3
     - slice-route-4
   * - Setup slack at SS (sign-off)
     - +58.6 ps
     - +29.6 ps
   * - Hold slack at FF (sign-off)
     - +1.2 ps
     - +10.0 ps
   * - Setup and hold at the flow's final stage
     - 
     - +23.4 ps, +10.9 ps
   * - Mean register clock arrival at SS, TT, FF
     - 161.3, 123.0, 102.6 ps
     - 168.0, 128.8, 108.1 ps
   * - Clock skew, port skew
     - 30 ps, 11 ps
     - 28 ps, 14 ps
   * - Power at the workload, SRAMs
     - 47.8 mW
     - 49.2 mW, 42.6 mW
   * - Static drop (limit 1.0%)
     - 0.62%
     - 0.48%
   * - Placed cells, utilization
     - 18,582, 54.8%
     - 18,792, 54.7%

The extra padding on the lookup inputs took setup slack from the paths that start at them, which carry a 355 ps input delay.

Sign-off
--------

The first whole run (six jobs) ended SIGNOFF FAIL only on its bookkeeping.
The gate-level simulations, whose pending rows blamed the request queue's assertion at time 0, now pass, since the testbench drops its resets at 1 ps, and the mutant draw caught 28 of 30.
Both rows had to go, and the recorded figures had moved (setup from 58.6 to 29.6 ps, power from 47.8 to 49.2 mW).
The second run, with the rows removed, used nine jobs and ``--record``.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 124 s
   PASS  ir           2 of 2 items passed, 1321 s
           note: static, with ideal supplies: VDD over its 37 pin shapes on M6; VSS over its 37 pin shapes on M6
   PASS  drc          3 of 3 items passed, 1417 s
           note: the deck ran on 55 of the die's 272 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 1274 s
   PASS  mutants      2 of 2 items passed, 1462 s
   SIGNOFF PASS mcl_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Mutants caught 28 of 30 in the whole draw (93.3%) and 20 of 20 in the control draw.
The survivors are the constant of ``group_highest`` in ``u_slots`` and bit 4 of the level 0 clear address.
The DRC deck ran on 55 of the die's 272 windows, and the SRAMs are black boxes taken as their LEF pins.
Timing through the SRAMs and their power rest on their typical view, so those figures are estimates.

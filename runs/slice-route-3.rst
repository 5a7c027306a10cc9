slice-route-3: hold on the lookup and scan inputs, SLVT clock buffers
=====================================================================

Flat timing of the top (run top-cts-2) found the lookup and scan inputs of every slice short of hold by up to 39 ps at FF and 22 ps at SS.
These inputs come straight from the die edge, and the top launches them from its own mean clock arrival, which comes earlier, counted from the slice's clock pin, than the slice's mean arrival from which the slice's constraints launch them.
The slice therefore met hold on them in its own sign-off (+21.5 ps at FF) while the top missed it.
Gongga-MCL slice physical design (section Slice input hold) derives that a ``-min`` input delay of -43 ps or less against the slice's mean arrival covers the top.

Fix
---

Both modes' constraints now give ``lkp_req_*`` and ``scan_in`` a ``-min`` input delay of -50 ps against the slice's mean arrival, and the flow's hold repair pads these inputs.
Every other budget is unchanged, and the sign-off limits allow a ``-min`` of 0 or less on these ports.
The repairs added 277 hold buffers (2,049 to 2,326).

The same rebuild made the clock tree's buffers SLVT, from a BUFx24 root with BUFx12f, BUFx16f and BUFx24 below it.
The clock gates stay LVT, and the trunk already ran on M5 and M6 with the tree built on M5's wire values.
With BUFx8 still in the buffer list, the tree builder went to five levels everywhere and the latest register came to 209 ps (flow figure at SS, derates included), so BUFx8 was taken off the list.
The tree then has four levels on most branches and five on a few.
A faster tree also brings the slice's registers closer in time to the spine's, which launch these inputs at the top.

.. code-block:: text

   BUFx8 to BUFx24, SLVT
   [INFO CTS-0102]  Path depth 5 - 5
   [INFO CTS-0901]  Latency 178.2 - 198.4 ps, skew 20.3 ps, largest slew at a register 37.3 ps, wire 12693 um
   BUFx12f to BUFx24, SLVT
   [INFO CTS-0102]  Path depth 4 - 5
   [INFO CTS-0901]  Latency 162.7 - 187.4 ps, skew 24.7 ps, largest slew at a register 37.9 ps, wire 11981 um

Synthesis and placement repair no hold, and they gave the same netlist size (13,762 cells) and the same placed area and setup slack (+51.4 ps) as in run slice-route-2, so the layout changed from the clock tree on.

Results
-------

Hold on the ports is read from the sign-off's layout and parasitics in the functional mode, with the new constraints unless noted.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-route-2
     - slice-route-3
   * - Hold at FF, lookup inputs, ``-min`` 0
     - +21.5 ps
     - +51.2 ps
   * - Hold at FF, lookup inputs, ``-min`` -50 ps
     - -28.5 ps (``lkp_req_handle[1]``)
     - +1.2 ps (``lkp_req_addr[23]``)
   * - Hold at FF, ``scan_in``, ``-min`` -50 ps
     - -31.9 ps
     - +8.7 ps
   * - Worst hold slack at FF (sign-off)
     - +12.0 ps
     - +1.2 ps
   * - Setup slack at SS (sign-off)
     - +54 ps
     - +58.6 ps
   * - Mean register clock arrival at SS, TT, FF (sign-off)
     - 180.0, 134.9, 109.6 ps
     - 161.3, 123.0, 102.6 ps
   * - Latest register clock arrival at SS, TT, FF (sign-off)
     - 193.7, 145.2, 119.1 ps
     - 177.9, 138.3, 117.3 ps
   * - Latest clock pin at SS, derates included (flow)
     - 212.0 ps (SRAM)
     - 193.3 ps (register)
   * - Clock tree cells
     - 503
     - 506
   * - Cells without taps and fillers
     - 18,444
     - 18,582

The tightest hold path runs from ``lkp_req_addr[23]`` to ``u_input.stage_key[39]``, a register behind a clock gate and a leaf buffer, whose clock comes 19 ps after the mean at FF.

.. code-block:: text

                             -0.0500    0.0438 v input external delay
     1    0.3326    0.0059    0.0003    0.0440 v lkp_req_addr[23] (in)
     1    7.0742    0.0597    0.0329    0.0770 v input3388/Y (HB1xp67_ASAP7_75t_R)
     1    5.8920    0.0503    0.0366    0.1136 ^ remap4189/Y (INVx1_ASAP7_75t_R)
     1    0.6622    0.0101    0.0155    0.1291 v remap4190/Y (OAI22xp33_ASAP7_75t_L)
                    0.0207    0.0039    0.1129 ^ u_input.stage_key[39]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                        0.0012   slack (MET)

Sign-off
--------

The whole sign-off ran with six jobs (``signoff run signoff/mcl_slice.toml -j 6 --record``).

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 225 s
   PASS  slack        42 of 42 items passed, 226 s
   PASS  clocks       10 of 10 items passed, 1190 s
   PASS  sdc          20 of 20 items passed, 1191 s
   PASS  ir           2 of 2 items passed, 1395 s
   PASS  drc          3 of 3 items passed, 1823 s
           note: the deck ran on 55 of the die's 272 windows; --seed draws others
   OPEN  gatesim      0 of 2 items passed, 1618 s
           fail synth/test=workload: fails from seed2, seed3, ones: %Error: mcl_request_queue.sv:247: Assertion
           failed in gongga_mcl_tb.dut.u_merge_table.u_queue: queue count out of step
   OPEN  mutants      1 of 2 items passed, 1890 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   SIGNOFF OPEN mcl_slice (not signed off): 25 passed; open: mutants, gatesim

The two open checks are those of run slice-route-2 and stand in ``signoff/pending`` unchanged.
Static drop rose from 0.52% to 0.62% (limit 1.0%), power from 47.6 to 47.8 mW (leakage 1.69 to 1.70 mW), sign-off clock skew from 26 to 30 ps, and port skew fell from 14 to 11 ps.
A rebuild with the final comments in the constraints and the flow reproduced the signed-off DEF and the fast timing view byte for byte, and ``doc/images/mcl_slice.png`` was drawn from that DEF.

Hold on the lookup inputs is now thin inside the slice (+1.2 ps at FF), and the flow's own extraction read it 3.7 ps better than sign-off's.
The top's flat timing has not been run again on these views, so whether the -50 ps covers the top (which needs -43 ps or less, plus the few ps that hold inside a block loses in flat timing) is unchecked.
The faster tree also moves the slice's mean arrival 19 ps earlier at SS, which the top's spine-to-slice setup paths and its clock balance must take up.
The DRC deck ran on a fifth of the die's windows, the SRAMs are black boxes taken as their LEF pins, and timing through them rests on their typical view.

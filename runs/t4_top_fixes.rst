T4: the top's T3 misses fixed, and the flat timing diagnosed
============================================================

T4 rebuilt the top on P4's views with the fixes for T3's sign-off misses (commits ``8c80fe8`` and ``3e11ecc``,
flow files as of ``3e11ecc``). It ran twice. T4 A stopped at global routing and T4 B went through to sign-off.

Power grid
----------

T3's VSS drop of 44.8% sat on the M1 rail at y = 51.84 um, the top row of the south strip. Its M5 straps ended at
51.593 um, because the partitions' macro grid kept the core grid 2.16 um away from them, exactly the rows' halo, and
the rail at the halo's edge got no via. The partitions were fed by a via stack from M8 onto each 0.12 um M5 supply
pin. Those stacks made M6 pads 1.536 um tall, which broke M6.W.2 (640 nm at most) and V7.M7.EN.1, and left most
of each pin far from a feed.

The partitions now get M6 and M7 straps of their own over their M5 pins (the partition routes up to M5). The macro
halo is half the rows' halo, and M8 and M9 are twice as dense. The grid was first tried on T3's layout, with its
supply wires and pins replaced, by signoff's ``ir`` check alone:

.. code-block:: text

   drop/VSS 1.6494 % (at most 2), 11.5 mV at place5770 (244.188, 60.48)
   drop/VDD 1.5871 % (at most 2), 11.1 mV at u_act_network/_2230_ (244.215, 60.21)

Hold margin and delay cells
---------------------------

T3's hold had been repaired to +15 ps at global routing and missed by 20.7 ps at sign-off, so the margin went to
45 ps. With buffers alone, T4 A's hold repair after the tree then put in 15,391 buffers, 3,349 of them in front of
scan inputs, and the top had 31,175 instances. It was stopped at global routing. T4 B lets that repair use the HB
delay cells, as the partition does, and took 5,152 of them. The routed top has 17,188 cells (T3: 16,891).

Ports and clock leaves
----------------------

After global placement each port buffer goes back to its pin (one had been 167 um away, with 446 ps on its port
wire), and ``scan_out[16]`` gets a buffer. After the tree a clock repeater far from its flops moves to their middle.
``SLEW_MARGIN`` is 30.

Sign-off of T4 B
----------------

.. code-block:: text

   SIGNOFF FAIL yakushima_sa (not signed off): 23 passed; failed: structure, ir, drc, electrical, record;
   open: slack, clocks

structure, ir, drc and electrical failed only because their pending rows had nothing left to fail under. record
failed because the run was not recorded and its figures had moved from T3's. Two misses remain:

.. code-block:: text

   fail hold/func/SS: -0.007128 ns (at least 0), scan_in[12] to u_act_network/g_lane[5].skew[103]$_DFF_P_/SI;
        1 of 12914 endpoints miss
   fail slew/func/TT: 100.92 ps (at most 60), u_act_network/out_data[24]$_DFF_P_/CLK; 4 of 3406 pins over

The hold miss is a scan input into a skew flop that is clocked 96 ps after the register that the port budget counts
from. The slew is on a leaf of the output registers' gated tree whose buffer drives flops up to 117 um away. That
leaf came from the tree builder, not from a repeater, so the T4 move did not reach it.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - T3
     - T4 B
   * - Setup, SS
     - +79.4 ps
     - +28.4 ps
   * - Hold, SS / FF
     - -20.7 / -20.7 ps (42 endpoints at FF)
     - -7.1 / -5.1 ps (1 endpoint)
   * - Static IR drop
     - 44.8% VSS, 3.42% VDD
     - 1.30% VSS, 1.30% VDD
   * - DRC markers
     - 214
     - 0
   * - Pins over the slew limit at SS
     - 170
     - 0
   * - Clock-pin slew at TT
     - 67 ps, 4 pins
     - 101 ps, 4 pins
   * - Port skew
     - 49 ps, 2 registers
     - within 44.45 ps
   * - Cells, cell area
     - 16,891, 2,351 um2
     - 17,188, 2,585 um2
   * - Power on the workload
     - 213.5 mW
     - 213.3 mW

The flow's own final report gave +12.3 ps setup and +2.4 ps hold at SS, and 3.9% SLVT (668 cells).

Flat timing
-----------

T3's flat timing failed setup by 183.1 ps on the weight buses and by 94.3 ps on distribution, while the top passed
against the views. The flat paths are real. The top drove the partition inputs with edges of up to 941 ps at SS.
One BUFx6f drove each palette bit to a whole bank of eight partitions, and the first cell behind most partition
inputs is an HB4 hold delay cell, whose delay at such an edge is extrapolated to 456 ps. The views were written
without a driver, so their setup values hold for an ideal edge, and their input pins had no transition limit, so
neither the top's resizer nor sign-off saw those edges. With a 20 ps edge forced at the first partition cell, the
same paths read +123.0 and +57.1 ps flat.

.. code-block:: text

   place5663/Y (BUFx6f, 8 loads, 108 fF)          slew   69       785.98
   g_column[6].u_west/hold2031/A    wire 317.11   slew  947.89  1103.08
   hold2031/Y (HB4xp67)                   456.03                1559.11
   input319/Y (BUFx2)                      51.32                1613.01   slack -183.08

The views now give every data input a 150 ps limit, and each is written with the edge that its corner judges
(150 ps at SS, 20 ps at FF). The flat script also reports the slew at the first cell behind each partition pin
group. T4 B was built on the old views, so flat timing was not run on it.

.. image:: img/yakushima_sa_t4_final.png
   :width: 100%

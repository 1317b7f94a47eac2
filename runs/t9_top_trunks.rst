T9 to T11: palette trunks on M7
===============================

T8 (``runs/t6_top_palette.rst``) left 859 palette inputs of the partitions over their 150 ps limit at SS, on leaf
nets that detoured where they crossed sideways into the pin fields. These runs follow the plan's route for the
palette bus instead: each bit runs as a vertical trunk on M7 over the pin fields, where its pins stand at one x in
every partition of a bank, and crosses from the spine into the pin field once. All three ran in the T8 checkout
on P6's views; the top was rebuilt from placement (T9, T10) or synthesis (T11, whose settings changed).

The slews quoted for T9 and T10 are those of a scratch session on each run's ``5_1_grt.odb``: global routing
again with the run's settings, ``estimate_parasitics -global_routing``, and the slew at every ``pal_data`` pin
at SS. The session's scripts are not part of the flow.

T9: one leaf a bank for each bit
--------------------------------

``palette_tree.tcl`` gave each bit one leaf buffer for each bank (eight pins, a trunk of 197 um), and one for
four columns where a pin's capacitance is 6 fF or more (25 bits); leaves spread over 80 um of height. Global
routing got its own layer settings (``flow/yakushima_sa/route_layers.tcl``): the stock cut of a quarter of every
layer's tracks left fewer M7 tracks over a pin field (24.6 um wide, 256 pins, less the M7 straps) than trunks, so
M7 keeps all but 5%.

.. list-table::
   :header-rows: 1

   * - Stage
     - T8
     - T9
   * - placement: palette leaves
     - 2,352 (two columns or one)
     - 562 (462 for eight columns, 100 for four)
   * - global routing: time, extra rounds
     - 12 min 47 s, 22
     - 24 s, 6
   * - palette inputs over 150 ps at SS, global routes
     - not measured (859 once routed)
     - 2,001 of 4,096, worst 729.9 ps at ``g_column[0].u_west/pal_data[206]``

The crossings no longer crowded global routing, and the trunks ran on M7. But a trunk of 197 um is too slow on
its own: ``palette_25_west_0`` ran as planned (200.6 um of its 228.6 um on M7) and still reached 153 ps at its far
pin, from a leaf whose own edge was 57 ps. The leaves took their input straight from the register's net, whose
edges were near 150 ps, and gave 60 to 97 ps edges themselves. The run was stopped in detailed routing.

T10: a middle buffer and two leaves for each four columns
---------------------------------------------------------

Each bit now gets, for each four columns, a middle buffer (BUFx6f) in the spine and a leaf at each bank's edge at
the same height (BUFx8 to BUFx16f by load): 512 middle buffers and 1,024 leaves, and trunks of 84 um. The
post-tree hook also moves flops far from their clock leaf to a nearer leaf of the same tree
(``flow/yakushima_sa/port_clock.tcl``, below).

.. list-table::
   :header-rows: 1

   * - Global routes, SS
     - T9
     - T10
   * - leaf nets: median, 90th percentile, worst slew at their pins
     - 169, 357, 730 ps
     - 101, 222, 493 ps
   * - leaf nets over 150 ps
     - 345 of 562
     - 294 of 1,024
   * - leaves' own output edge, median and worst
     - 64, 100 ps
     - 38, 65 ps
   * - palette inputs over 150 ps
     - 2,001
     - 975, worst 493.4 ps at ``g_column[0].u_east/pal_data[218]``

The middle nets stayed near 31 ps, and a straight leaf net reached about 100 ps. The misses were leaf nets whose
trunk global routing had moved off the pins' column. ``palette_228_west_0`` (pins at x 188 um) ran its trunk at x
168, 20 um west of the pin field, and reached its pins along the channels on M2: 71 um of its 226 um on M2, and
467 ps at its far pin. The run's global routing reported no overflow at the end and only 9 overflowing gcells
after five rounds, so the cause is not a shortage of tracks but the router's choice. The run was stopped in
detailed routing.

T11: route guides of the planned trunk
--------------------------------------

``flow/yakushima_sa/palette_guides.tcl`` now runs after global routing (POST_GLOBAL_ROUTE_TCL) and replaces each
leaf net's guides with the planned route: a stack from the leaf's pin up to M6 in its gcell, an M6 run three gcells
tall into the pin field, an M7 trunk five gcells wide over the pins' column, and M6 and M5 drops five gcells wide
in each pin's gcell and the channel above it. The detailed router then routes those nets inside their guides.

T11 also carries two other changes in the tree stage:

- Port skew. In T8 four output registers of ``u_act_network`` were 58 to 67 ps later than the port registers'
  mean at SS (the limit is 44.45 ps). The tree builder had put ``out_data[159]`` (x 299 um) on a leaf at x 228
  um, and the far-flop buffer that ``clock_leaves.tcl`` then added behind that leaf made it later still. On T8's
  tree database with placement estimates, moving such flops to the nearest leaf of the same tree instead took the
  latest output register from 951.7 to 908.2 ps, against 904 ps for the rest. A first try that hung the far-flop
  buffers beside their leaf instead left the latest at 946.2 ps and made a leaf's other registers later.
- Hold across the partitions. The views hold one clock-to-output value for each arc, the longest path at nominal
  delay (276 ps for ``sum_out[14]`` at FF, where the partition's shortest path, early derated, is 251 ps), so the
  top read the west sums' crossing at +25.9 ps where flat timing found -3.4 ps. The hold repair after the tree
  now derates the partitions' arcs early to 0.80 rather than 0.95.

T11 ran from synthesis to GDS. Detailed routing started from many more violations than T8's (52,920 after the
first round, mostly shorts and cut spacing on M6, V6 and M7 at the drops) and ended with none after ten rounds,
in 32 min 29 s:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 52920.
   [INFO DRT-0199]   Number of violations = 21720.
   [INFO DRT-0199]   Number of violations = 1103.
   ...
   [INFO DRT-0199]   Number of violations = 77.
   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Stage
     - T8
     - T11
   * - placement: palette buffers
     - 2,352 leaves
     - 1,024 leaves, 512 middle buffers
   * - clock tree: far flops moved to a nearer leaf, far-flop buffers
     - none, 3
     - 2, 0
   * - global routing, its repair
     - 12 min 47 s; 145 buffers
     - 1 min 1 s; 133 buffers, 212 hold buffers
   * - routed report: cells, setup SS, hold SS / FF
     - 20,417 (final), +11.2, +28.3 / +11.5 ps
     - 19,167, +33.5, +15.1 / +10.6 ps
   * - routed report: pins over the slew limit at SS
     - 859, worst 867.8 ps
     - 2, worst 165.8 ps at ``g_column[0].u_east/pal_data[167]``

``signoff run --only clocks,slack,electrical`` on T11's final database (its own folder; not a sign-off):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 59 s
           fail slew/func/SS: 2 pins over; worst g_column[0].u_east/pal_data[167] 0.1658 ns (at most 0.15),
           g_column[4].u_east/pal_data[167] 0.1617 ns (at most 0.15)
   PASS  slack        36 of 36 items passed, 59 s
   FAIL  clocks       16 of 17 items passed, 186 s
           fail pending/*: nothing fails under the pending row yakushima_sa:clocks: remove the row
   figures: period_ns=0.889 setup_slack_ns=0.024253 hold_slack_ns=0.009908

Port skew passes, and the only palette inputs over the limit are bit 167's at the far ends of its two east
leaf nets: 7.4 fF pins, a BUFx16f leaf driving 66.7 fF with a 65 ps edge. Flat timing on the same extraction
(``FLAT_TOP`` set to that folder) passes at both corners:

.. list-table::
   :header-rows: 1

   * - Class
     - T8 SS setup / hold
     - T11 SS setup / hold
     - T8 FF setup / hold
     - T11 FF setup / hold
   * - distribution
     - +3.7 / +89.5
     - +31.1 / +97.8
     - +388.0 / +9.6
     - +414.2 / +22.5
   * - weight buses
     - -175.2 / +92.9
     - +94.0 / +82.3
     - +170.8 / +7.4
     - +413.6 / +27.5
   * - west-sum crossing
     - +411.5 / +60.7
     - +356.2 / +110.4
     - +621.1 / -3.4
     - +622.0 / +53.5
   * - east sums
     - +197.7 / +80.5
     - +146.8 / +85.1
     - +451.3 / +32.6
     - +422.7 / +56.7
   * - inputs
     - +551.2 / +1.8
     - +552.0 / +8.0
     - +704.7 / +16.1
     - +705.7 / +19.6
   * - outputs
     - +63.2 / +126.9
     - +55.9 / +117.2
     - +251.5 / +40.4
     - +253.2 / +38.6

The weight buses' entry slew fell from 868 to 174 ps at SS (limit of the check 320 ps). The final report's
extraction also showed a defect of the tree: the middle buffers' nets had the names of their instances, which a
netlist cannot hold, and OpenSTA dropped their parasitics on reading the SPEF (STA-1652). The middle nets are now
``palette_BIT_middle_FIRST``, and the bits whose pins reach 6 fF get leaves for two columns.

T12: sign-off
-------------

T12 is ``make signoff`` on a checkout of ``c9fdede`` (the commits of T11's changes, with the middle nets renamed
and leaves for two columns where a pin reaches 6 fF), built from synthesis; the partition's stages came from P6's
clean checkout, whose partition sources are the same, and the stamps judged them current. The palette tree placed
1,124 leaves and 562 middle buffers (462 groups of four columns, 100 of two). Global routing took 1 min 25 s
with no overflow (its stage 6 min with the repair: 341 hold buffers); detailed routing went from 48,262
violations after its first round to none after nine, in 35 min 26 s. The ECO on the extracted wires found
nothing to repair (setup +9.7 ps, hold +18.5 ps).

Global routing, final congestion report:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1149409        193966           16.88%             0 /  0 /  0
   M3             1428223        238055           16.67%             0 /  0 /  0
   M4             1068148         93572            8.76%             0 /  0 /  0
   M5             1049394         89961            8.57%             0 /  0 /  0
   M6             1314953         35637            2.71%             0 /  0 /  0
   M7             2755843        167213            6.07%             0 /  0 /  0

The project's report on the routed and extracted top:

.. code-block:: text

   cells 19450, cell_area_um2 3006.4, utilization 0.079 of the core outside the partitions
   slvt 705 cells, 3.6%
   slow setup_wns_ps 25.1 setup_tns_ps 0.0 hold_wns_ps 21.7 hold_tns_ps 0.0
   fast setup_wns_ps 220.4 setup_tns_ps 0.0 hold_wns_ps 18.5 hold_tns_ps 0.0
   slow max_slew violators 0

Sign-off (``signoff run --record``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 100 s
   PASS  slack        36 of 36 items passed, 101 s
   PASS  clocks       16 of 16 items passed, 242 s
   PASS  routing      6 of 6 items passed, 506 s
   PASS  ir           2 of 2 items passed, 567 s
   PASS  lvs          7 of 7 items passed, 646 s
   PASS  drc          3 of 3 items passed, 1502 s
   SIGNOFF PASS yakushima_sa: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's run in the same target said SIGNOFF PASS as well, with P6's figures. Top figures: setup +9.9 ps
at SS and hold +17.9 ps at FF (+31.0 ps at SS), 19,450 cells, 3,006.4 um2, 443,375 um of wire, 0 DRC, IR drop
1.20%, 216.3 mW on the workload at TT, clock latency 651 ps, skew 81 ps, port skew 39.5 ps, clock-pin slew 42.6 ps
at TT. The worst setup path at SS runs from ``act_data[112]`` through its port buffer and hold cells to
``u_act_network/port_data[112]``:

.. code-block:: text

   Startpoint: act_data[112] (input port clocked by clk)
   Endpoint: u_act_network/port_data[112]$_DFF_P_
        0.3550    1.0495 v input external delay
        0.1033    1.1837 v hold18680/Y (HB4xp67_ASAP7_75t_R)
        0.1038    1.3243 v hold13412/Y (HB4xp67_ASAP7_75t_R)
        0.1193    1.4753 v hold13413/Y (HB4xp67_ASAP7_75t_R)
                  0.0098   slack (MET)

The rest of ``make signoff`` passed: the shift simulation (4 of 4 and 17 of 17 chains), the pin order (618 south
and 120 west pins in the written order), the four-state check, and flat timing at both corners:

.. code-block:: text

   class                    setup_ps      hold_ps     (SS)
   distribution                 40.4         97.7
   weight_buses                110.1         91.7
   west_sum_crossing           353.4        132.2
   east_sums                   156.7         73.4
   inputs                      552.3         13.8
   outputs                      62.7        118.8
   worst setup 28.4 ps, worst hold 13.8 ps
   flat_timing slow: PASS

   class                    setup_ps      hold_ps     (FF)
   distribution                420.2         30.4
   weight_buses                418.3         25.4
   west_sum_crossing           620.4         60.7
   east_sums                   424.8         49.3
   inputs                      705.7         36.2
   outputs                     260.9         39.4
   worst setup 213.6 ps, worst hold 3.4 ps
   flat_timing fast: PASS

``make handoff`` then wrote the top's views at SS, TT and FF and copied 18 files into ``build/handoff/``.

Layout after the final stage (cells only; the partitions are grey). The palette leaves stand in clusters at the
spine's two edges, at the height of each group's pins; the middle buffers between them:

.. image:: img/yakushima_sa_t12_final.png

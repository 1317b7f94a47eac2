T22, T23, P10 and P11: wide clock leaves, partition inputs in flat timing, the partition's hold
===============================================================================================

T21 (``runs/t16_clock_trunk.rst``) signed off at the top but left two figures worse than release 1.0's: flat
timing missed hold at FF by 8.6 ps on the spine's paths into the partitions, and the clock-pin slew at TT was
59.2 ps against 1.0's 43.5 ps. These runs find the cause of each, fix it, and follow what the fixes uncover. All ran
on one machine with 15 cores, in scratch checkouts whose build folders took P9's partition and the top's earlier
stages where their content stamps matched; none is a release build.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - How far
   * - T22
     - the code of ``fd3e8c5``: wide clock leaves split in two (``split_leaves.tcl``), and the routed ECO repairs
       the partitions' clock pins with 34 ps of hold uncertainty (``final.tcl``); top from synthesis on P9's views
     - sign-off, SIGNOFF PASS (29 checks); flat timing fails at FF by 0.07 ps inside a partition (below)
   * - R2
     - a release build of ``fd3e8c5``: one start of ``make -j2 signoff`` in a fresh clone with an empty build
       folder, from 01:29 UTC
     - stopped by hand in the top's detailed route, once T22's sign-off showed a clock-pin slew of 48.9 ps (below);
       it is no release
   * - T23
     - the code of ``7aaeea2``: T22 with the far flops' clock buffers fed from their leaf's input net
       (``split_leaves.tcl``); from the tree, on P9's views
     - sign-off, SIGNOFF PASS (29 checks), clock-pin slew 41.7 ps; flat timing fails at FF by 1.0 ps inside the
       partitions (below)
   * - P10
     - P9 with a hold ECO on the routed partition, to 10 ps (a final-stage hook, not committed); from its final
       stage
     - stopped by hand in the ECO's detailed route, which had started again from nothing and stalled (below)
   * - P11
     - P9 with hold at FF mended by threshold-voltage swaps, launch registers included (not committed); from its
       final stage
     - the swap pass alone, judged on its own session (below); not built on
   * - P12
     - P9 with one BUFx24 at the clock pin driving the whole tree (a change to ``flow/common/post_cts.tcl``, not
       committed); from the tree
     - detailed route, not finished in the session (below)

Cause of T21's clock-pin slew
-----------------------------

The tree builder groups a tree's flops into compact leaves (CTS-0019, "Total number of sinks after clustering")
only on a net of 200 sinks or more. In release 1.0 every ungated flop sat on one net of 519 sinks, and its leaves
drove 9 flops each: ``u_block_sequencer/row_count[14]`` had 16.6 ps of clock slew at TT. The clock plan gives
``clk_ungated`` 160 flops, and below 200 the H-tree stops at 15 sinks a region and leaves each region's flops on
one buffer: in T21 leaves of 13 to 20 flops over 42 x 23 um, with about 10 fF of wire, and the same flop at
59.2 ps. A larger buffer on that leaf brought it only to 51.9 ps (BUFx24, in a timing session on T21's
extraction), so the wire sets it. ``split_leaves.tcl`` gives a leaf of ten flops or more, whose farthest flop is
over 25 um from its buffer, a twin on the same input net; each drives half of the flops. On T21's tree 15 leaves
split and the flop's slew at the SS estimate fell from 48.3 to 32.2 ps.

Cause of T21's flat-timing miss
-------------------------------

The worst spine path into a partition at FF, ``u_act_network/west_tag`` to ``g_column[0].u_west/act_tag_q``,
read +17.4 ps at the top (against the partition's view, with sign-off's 8 ps of uncertainty) and -8.6 ps flat,
26 ps apart. The view's check is nominal and was written for an ideal clock edge at the pin; flat timing derates
the partition's own tree late (about 10 ps of its 204 ps at FF) and its input path early (3 ps), and sees the
pin's real edge, 100 to 116 ps at FF behind ``clk_part_c*``, which slows the partition's first buffer. On T21 11
partition inputs lay under 32 ps at the top at FF. The routed ECO now repairs the partitions' clock pins with 34 ps
of hold uncertainty (8 ps and the 26 ps measured), while every register goes back to 8 ps.

T22
---

At the tree T22 matched T21: 15,866 cells against 15,862, 2,510 hold buffers from the repair after the tree
against 2,521, 15 leaves split, four far-flop buffers and 65 balance buffers as before. Global route had no
overflow and its repair added 100 hold buffers (T21: 109). The routed ECO read setup +69.9 ps and hold -9.7 ps in
its two-corner session (the partitions' pins at 34 ps), changed 67 cells, routed them clean (2 violations after
the first pass, none at the end) and left hold at +5.9 ps there; the threshold-voltage passes, one corner a
session, read +36.0 ps of setup at SS and +7.1 ps of hold at FF and swapped nothing.

``signoff run --record`` on T22::

    SIGNOFF PASS yakushima_sa: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - T15 (release 1.0's top)
     - T21
     - T22
   * - setup at SS / hold at FF
     - +6.3 / +2.2 ps
     - +36.8 / +4.8 ps
     - +36.0 / +7.1 ps
   * - hold at SS
     - +16.8 ps
     - +15.3 ps
     - +14.4 ps
   * - placed cells (logic cells)
     - 17,774 (7,652)
     - 16,119 (7,652)
     - 16,133 (7,652)
   * - hold cells, routed
     - 3,878
     - 2,272
     - 2,274
   * - clock arrival at SS / FF
     - 654 / 412 ps
     - 512 / 317 ps
     - 512 / 318 ps
   * - port skew at SS
     - 41.3 ps
     - 29.4 ps
     - 32.4 ps
   * - clock-pin slew at TT
     - 43.5 ps
     - 59.2 ps
     - 48.9 ps
   * - power on the workload at TT (the top's own cells; sign-off's clock figure; hold cells)
     - 216.0 mW (12.75; 3.85; 0.62)
     - 215.0 mW (11.73; 3.55; 0.26)
     - 215.1 mW (11.80; 3.63; 0.26)
   * - IR drop
     - 1.20%
     - 1.20%
     - 1.20%

The top's own power and the hold cells' share are sums over sign-off's instance table (``power/instances.tsv``):
every instance that is not a partition, and those named ``hold*`` or ``eco_hold_*``.

Hold cells by class, routed at FF on sign-off's extraction (``hold_classes.tcl``, ``hold_table.py``), against
T19 before its ECO; the need is the hold-cell delay on an endpoint's worst path less its slack, and the shift is
the routed slack less the tree's estimate:

.. list-table::
   :header-rows: 1

   * - Class
     - T19
     - T22
     - T22 need, median / 95%
     - T22 shift, 5% / median
   * - scan links
     - 746
     - 882
     - -13.2 / 3.9 ps
     - -6.6 / -0.3 ps
   * - input ports
     - 622
     - 723
     - 19.2 / 45.9 ps
     - -37.5 / 0.9 ps
   * - weight staging
     - 477
     - 475
     - 15.1 / 28.7 ps
     - -21.3 / -13.8 ps
   * - skew shift registers
     - 146
     - 83
     - -2.2 / 19.9 ps
     - -2.3 / 1.0 ps
   * - partition inputs
     - 142
     - 79
     - -25.6 / -9.3 ps
     - -2.8 / 4.3 ps
   * - other
     - not counted
     - 12
     - -2.7 / 2.1 ps
     - 3.2 / 8.0 ps
   * - all (in T22, 20 more sit on no endpoint's worst path)
     - not counted
     - 2,274
     -
     -

The clock-pin slew fell from 59.2 to 48.9 ps, and ``row_count[14]`` from 59.2 to 22.3 ps, but one flop was left
over 43.5 ps: ``u_act_network/load[2]``, 14 um from its leaf buffer ``clkbuf_4_15__f_clk_ungated_net``. That
leaf also drives ``clock_far_313287``, the buffer that ``clock_leaves.tcl`` put beside flops over 60 um away, 81 um
from the leaf, and the wire out to it sets the leaf's edge. T23 feeds each such buffer from its leaf's input net.

Flat timing on T22's sign-off files (P9's partition):

.. list-table::
   :header-rows: 1

   * - Class
     - T21 setup / hold at FF
     - T22 setup / hold at FF
     - T22 setup / hold at SS
   * - distribution
     - 455.3 / -8.6 ps
     - 447.0 / 17.8 ps
     - 79.8 / 105.7 ps
   * - weight buses
     - 419.1 / 9.8 ps
     - 404.5 / 14.7 ps
     - 93.2 / 87.9 ps
   * - west sum crossing
     - 641.8 / 68.2 ps
     - 642.2 / 73.7 ps
     - 452.1 / 145.9 ps
   * - east sums
     - 413.6 / 63.3 ps
     - 403.7 / 58.3 ps
     - 155.4 / 63.7 ps
   * - inputs
     - 753.8 / 54.1 ps
     - 750.9 / 33.6 ps
     - 641.9 / 10.5 ps
   * - outputs
     - 264.1 / 10.9 ps
     - 270.4 / 9.0 ps
     - 42.1 / 91.9 ps
   * - worst of all paths
     - 199.7 / -8.6 ps, FAIL
     - 203.9 / -0.07 ps, FAIL
     - 36.0 / 10.5 ps, PASS

The spine's classes now pass at FF. What fails is inside a partition: the scan link from
``g_column[6].u_west/g_pe[4].g_delay[8].weight[1]`` to ``g_pe[3].u_pe/g_adder.u_adder/stage2_valid`` (SI) at
-0.07 ps, and the same link in three other copies between +0.05 and +0.61 ps. The partition's clock pin drives
two buffers, ``clkbuf_0_clk`` (the gates' H-tree, the launch) and ``delaybuf_13_clk`` (the ungated flops' chain,
the capture), so only the pin is common, and the 5% derate acts on about 220 ps on each side. The partition alone
signed off at +3.4 ps (P9), on ``stage2_sign`` to ``sum[31]``; flat timing reads the scan link 3.5 ps worse than
that.

A buffer beside each partition pin was tried in a timing session on T22's flat netlist (16 BUFx16f inserted by
netlist edit, their nets without wires): the pins' edge fell to 8 ps, and the scan link went to -9.36 ps, because
the slow edge had delayed ``clkbuf_0_clk`` (the launch) by 8 ps more than ``delaybuf_13_clk``. The top's edge is
not the lever, so the margin goes into the partition (P10).

R2
--

R2 was the release build of ``fd3e8c5``, started at 01:29:43 UTC as one start of ``make -j2 signoff`` in a fresh
clone with an empty build folder. Its partition was built and signed off, and its top had reached detailed
routing, when T22's sign-off (same code, same inputs) read a clock-pin slew of 48.9 ps, worse than 1.0's 43.5 ps,
which bars it from being release 1.1. It was stopped by hand at about 03:10 UTC.

T23
---

T23 ran T22's top again from the tree with the far flops' buffers fed from their leaf's input net (4 buffers).
At the tree: 15,870 cells and 2,514 hold buffers; global route without overflow and 100 hold buffers; the routed
ECO read hold -10.0 ps (the partitions' pins at 34 ps), changed 64 cells, routed them clean and left +5.8 ps; the
threshold-voltage passes read +42.7 ps of setup at SS and +6.4 ps of hold at FF and swapped nothing.

``signoff run --record`` on T23::

    SIGNOFF PASS yakushima_sa: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - T15 (release 1.0's top)
     - T23
   * - setup at SS / hold at FF
     - +6.3 / +2.2 ps
     - +42.7 / +6.4 ps
   * - hold at SS
     - +16.8 ps
     - +6.4 ps
   * - placed cells (logic cells); hold cells, routed
     - 17,774 (7,652); 3,878
     - 16,150 (7,652); 2,273
   * - clock arrival at SS / FF
     - 654 / 412 ps
     - 510 / 316 ps
   * - port skew at SS
     - 41.3 ps
     - 32.9 ps (``u_act_network/out_data[173]``)
   * - clock-pin slew at TT
     - 43.5 ps
     - 41.7 ps (``u_act_network/out_data[173]``), 0 of 3,406 pins over 60 ps
   * - power on the workload at TT (the top's own cells; sign-off's clock figure; hold cells)
     - 216.0 mW (12.75; 3.85; 0.62)
     - 215.05 mW (11.79; 3.62; 0.26)
   * - IR drop
     - 1.20%
     - 1.20%

Hold cells by class, routed at FF: scan links 836, input ports 722, weight staging 475, partition inputs 125,
skew shift registers 84, other 11 (2,273 on endpoints' worst paths, 20 more on none). Setup at SS, hold at FF,
cells, hold cells, power, port skew and clock-pin slew are all better than release 1.0's, and the targets of hold
at FF (+5 ps) and setup at SS (+20 ps) are met at the top. Hold at SS is worse than 1.0's (+6.4 ps against
+16.8 ps; T22 read +14.4 ps), though met. Cells (16,150 against at most 15,000) and hold cells (2,273 against at
most 1,000) miss their targets.

The clock gates of the five index beats (``u_weight_staging/g_index_beat[*].u_gate/u_icg/CLK``) see about 99 ps of
clock edge at TT on ``clk_group_1_net``, in T21 to T23 alike. Sign-off's clock-pin slew counts the registers'
clock pins (3,406) and not the gates', so no check reads it; it is listed as a weakness.

Excerpts of T23 (``reports/base/6_final.txt``, the flow's own two-corner report; sign-off's ``timing/func``
reports; the global route's congestion report)::

    cells 16150, cell_area_um2 2670.4, utilization 0.070 of the core outside the partitions
    slvt 681 cells, 4.2%
    global route overflow 0, router violations 0

    sign-off, worst setup at SS:
    act_data[127] (input port)       -> u_act_network/port_data[127]$_DFF_P_       +42.7 ps
    act_data[126] (input port)       -> u_act_network/port_data[126]$_DFF_P_       +43.6 ps
    g_column[6].u_west (partition)   -> scan_out[6]                                +44.0 ps
    sign-off, worst hold at FF:
    u_act_network/g_lane[4].skew[1]  -> u_act_network/g_lane[4].skew[17]           +6.4 ps

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1149391        187003           16.27%             0 /  0 /  0
    M3             1428223        232747           16.30%             0 /  0 /  0
    M4             1068148         97548            9.13%             0 /  0 /  0
    M5             1049394         89490            8.53%             0 /  0 /  0
    M6             1314953         34869            2.65%             0 /  0 /  0
    M7             2755843        168121            6.10%             0 /  0 /  0
    Total          8765952        809778            9.24%             0 /  0 /  0

Flat timing on T23's sign-off files (P9's partition): SS passes (setup +42.1 ps, hold +8.6 ps); FF fails at
-0.98 ps, again on the scan link into ``g_pe[3].u_pe/g_adder.u_adder/stage2_valid`` (SI), now in
``g_column[3].u_east`` and in three more copies down to -0.04 ps. The spine's classes at FF: distribution +9.9,
weight buses +12.2, west sum +62.4, east sums +65.6, inputs +33.6, outputs +3.9 ps. So ``make -j2 signoff`` on
``7aaeea2`` still ends in an error, by about 1 ps, inside the partition.

P10 and P11: hold inside the partition
--------------------------------------

The partition alone reads that scan link at +9.1 ps at FF (its own extraction, ``func.sdc``), and flat timing at
-0.07 to -0.98 ps: the link launches from a flop of the gated tree (through ``clkbuf_0_clk``) and captures at one
of the ungated chain (``delaybuf_13_clk`` onward), so only the partition's clock pin is common, and the pin's edge
and wire at the top move the two sides apart by about 9 ps. The partition's own worst, ``stage2_sign`` to
``sum[31]`` at +3.4 ps, stays inside one branch and reads the same flat (+3.3 ps).

P10 gave the routed partition a hold ECO to 10 ps (``flow/common/eco_timing.tcl`` in the partition's final stage,
``scan_en`` free). It found 73 endpoints under 10 ps and added 66 cells, but the detailed route stopped on a pin
without access (DRT-1231 on ``g_pe[1].u_pe/g_adder.u_adder/sum[28]`` SE), and the retry started from nothing, as in
T17: 12,096 violations after its first pass, and still 380 over several passes an hour later. It was stopped by
hand. The
ECO's padding, which kept the top's routes from stopping (T18 to T23), did not keep the partition's.

P11 swapped threshold voltages instead, which keeps footprints and wires: at FF alone on the partition's
extraction, each path under the target got a slower flavor on a data cell that drives it alone or else on its
launch register (``vt_eco_corner.tcl`` with the launch register allowed). At an 8 ps target it made 30 swaps (19
of them flops) and left the worst path at +8.1 ps, but the failing scan link, at +9.1 ps alone, was not among
them. At 15 ps it reached the pass's limit of 300 swaps (267 flops) with the worst path still at +9.2 ps. Neither was
built on. The margin that flat timing needs is on the paths that cross the partition's first split, not on the
partition's worst paths, so the fix belongs in the partition's clock tree (a common buffer below the pin for both
branches, or a margin on those paths by class, as the top does), which means a new partition and a new top.

P12 tried the partition's clock tree: after the tree, one BUFx24 beside the clock pin drives both of the pin's
loads (``clkbuf_0_clk`` and ``delaybuf_13_clk``), so that the edge into the tree is the buffer's alone and in the
top, and the repair after the tree sees the link as flat timing does. At the tree it added 463 hold buffers (P9:
454). Its detailed route took 11,954, 3,011, 2,431, 324, 126, 93, 78, 69 and 63 violations in its first nine
passes (P9: 11,788 down to 0 in ten) and had not finished when the session's time ran out, so neither its
sign-off nor flat timing ran. A first start of P12 was stopped by mistake: leftover processes of P10, still
routing in the same build folder, had written their own counts (380) into the same log, which read as a stall.

.. figure:: img/yakushima_sa_t23_clock.png

   T23's clock tree, routed: the trunk in red, the tree builder's nets in green and the gates' outputs in orange
   (``make yakushima_sa-clock-image``).

.. figure:: img/yakushima_sa_t23_final.png

   T23's routed top (``make yakushima_sa-image STAGE=6_final``).

.. figure:: img/yakushima_sa_t22_clock.png

   T22's clock tree, routed: the trunk in red, the tree builder's nets in green and the gates' outputs in orange
   (``make yakushima_sa-clock-image``).

.. figure:: img/yakushima_sa_t22_final.png

   T22's routed top (``make yakushima_sa-image STAGE=6_final``).

P8, P9, T15 to T18: the clock plan's trunk, the hold margins by class, and the routed ECO
==========================================================================================

Release 1.0's top bought its hold with cells (3,878 in T14) where its clock tree gave the paths no common part:
two neighbor stages of a shift register, each behind its own gate, shared only the root buffer, and the balance
padded every gate on its own. These runs build the trunk of the clock plan (``doc/specification.rst``, "Clock
plan") and judge it at the tree and at global route, count the hold cells by class before and after
(``flow/yakushima_sa/hold_classes.tcl`` and ``hold_table.py``, at FF, sign-off's SDC with ``scan_en`` free), and
find the cause of T13's routed ECO. All ran on one machine with 15 cores; P9 and T15 ran in a fresh clone of
``fb61426`` whose build folder started empty, the others in scratch checkouts that took P9's partition and T15's
placement (identical inputs, so the content stamps matched).

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - How far
   * - P9
     - nothing: release 1.0's partition, rebuilt by ``make -j2 signoff`` from an empty folder on ``fb61426``
     - sign-off, SIGNOFF PASS (27 checks); every figure equals P7's
   * - T15
     - nothing: release 1.0's top in the same build
     - sign-off, SIGNOFF PASS (29 checks); every figure equals T14's (setup +6.3 ps, hold +2.2 ps, 17,774 cells,
       216.0 mW); flat timing, shift simulation and the view checks pass
   * - P8
     - partition: one buffer for each pipeline's gates (each PE, the final adder, the weight delay line, the banks)
       and one for the ungated flops, balanced node by node after the tree
     - the tree; not kept
   * - T16
     - top: the trunk (``clock_trunk.tcl``), the tree builder on the leaf nets only, the balance node by node
       (``balance_clock.tcl``, ``flow/common/clock_balance.tcl``); hold margin 20 ps as in T14
     - global route; not kept
   * - T17
     - T16 with hold margins by class: 12 ps for all, 20 for the weight staging, 30 for the partition inputs, 45
       for the port registers (``post_cts.tcl``); the routed ECO reads sign-off's 8 ps of hold uncertainty
     - the routed ECO; stopped there (below)
   * - T18
     - T17 with a trunk node of its own for the 359 input port registers (``clk_port``), balanced to end 30 ps (SS
       plus FF) ahead of the other branches; the ECO's new and resized cells keep a site clear on each side
     - sign-off; FAIL on three checks (below), not kept
   * - T19
     - T18 with the trunk's nets named apart from their buffers, the far-flop rule of ``clock_leaves.tcl`` counting
       the synchronizers' flops, the routed ECO repairing hold to 6 ps and repairing slew
     - sign-off; FAIL on electrical and clocks (below), the slack checks pass; not kept
   * - T20
     - T19's final stage again, with the platform's weak cells barred from the ECO's slew repair
     - stopped by hand in the ECO's route, once T19's sign-off showed two failures at the tree
   * - T21
     - T19 with the port registers' lead at 15 ps and a buffer for each flop that the tree builder hung on a
       branch net (``port_clock.tcl``); the code of ``2ad6803`` and ``9733d07``
     - sign-off, SIGNOFF PASS (29 checks); flat timing fails at FF (below)

Two false starts came before T16, both at the tree: trunk buffers of a master in ``CTS_BUF_LIST`` made the tree
builder skip their nets (CTS-0105: "Net clk already has clock buffer clk_core. Skipping..."), which left 519 flops
on one unbuffered net and the top's flops at 962 ps at SS; and with the tree builder building every net of the
trunk, the partition pins came 586 to 681 ps after ``clk``. The trunk now uses BUFx16f and BUFx6f, which are not in
the list, and the tree builder builds only the leaf nets (``-clk_nets``).

The partition (P8)
------------------

P8 put each pipeline's gates of the partition below a buffer of their own, so that two stages of one PE would share
everything above their gates, and balanced the nodes as the top does. At the tree (placement estimate) it was worse
than P9 on every count, so the partition was left as it is:

.. list-table::
   :header-rows: 1

   * - At the tree
     - P9 (release 1.0)
     - P8
   * - hold before repair at FF: worst / total
     - -48.5 / -2,070 ps
     - -51.0 / -9,065 ps
   * - hold buffers from the repair
     - 454
     - 492
   * - port registers' farthest arrival from the mean at SS
     - 36.8 ps
     - 41.9 ps
   * - mean flop arrival at SS
     - 322.3 ps
     - 361.7 ps

The balance padded every group up to the final adder's, 40 ps later than P9's mean, and the palette banks' 256
flops a gate behind the group buffers fell late against their port registers. The partition's two thin margins
(hold +3.4 ps at FF, port skew 43.2 of 44.45 ps at SS) keep their causes as ``runs/t13_top_hold.rst`` names them.

The partition's insertion is 293.5 ps at SS (sign-off's clock arrival, P9) against the plan's 150. On the path to
``g_bank[1].index`` at SS: 47 ps at the ``clk`` pin, where the SDC's driver charges the root buffer, three BUFx24
levels of the tree builder's H-tree over the 62 gates (132 ps), a delay buffer of the builder's own balance (28),
the gate (23) and two levels below it (57). The plan's estimate had one level fewer on each side of the gates.

The top's trunk at the tree
---------------------------

Clock arrival at the tree, placement estimate (``reports/4_cts.txt``), ps:

.. list-table::
   :header-rows: 1

   * - 
     - T15 (1.0's tree)
     - T17 (trunk)
   * - top flops at SS: min / mean / max
     - 701.6 / 739.0 / 781.0
     - 550.7 / 576.2 / 619.5
   * - top flops at FF
     - 377.4 / 405.4 / 433.7
     - 290.5 / 310.3 / 345.7
   * - partition clock pins at SS
     - 391.2 / 432.2 / 450.2
     - 255.3 / 256.8 / 258.6
   * - balance buffers
     - 120
     - 57 (eight of them once, in front of ``clk_core``)

Hold cells by class after the tree (placement estimate, T15 equals T14):

.. list-table::
   :header-rows: 1

   * - Class
     - T15
     - T16
     - T17
     - T18
   * - scan links
     - 1,326
     - 1,539
     - 823
     - 733
   * - skew shift registers
     - 914
     - 708
     - 32
     - 145
   * - input ports
     - 756
     - 764
     - 763
     - 596
   * - weight staging
     - 502
     - 441
     - 441
     - 443
   * - partition inputs
     - 180
     - 143
     - 143
     - 133
   * - other
     - 57
     - 1
     - 0
     - 9
   * - all
     - 3,754
     - 3,615
     - 2,221
     - 2,077

The median need of each class (the hold-cell delay on its worst path less its slack, negative where it would meet
hold bare) shows what the trunk did: skew stages -1.0 ps in T15, -12.7 in T16; partition inputs -6.1 and -17.7;
others +20.6 and -18.3. T16 still bought the cells, with the 20 ps margin above what the classes need. T17 took the
margin to 12 ps for all, which covers the shift from the tree to the routed wires of the scan links, skew stages
and others in T14 (-4.6, -6.6 and -11.4 ps at the 5th percentile), and kept T14's margins for the classes that
shifted more. The input ports' need stayed at 31 ps: an input's hold check counts from the reference register's
clock through the input delay's reference pin, and the timer gives it no reconvergence credit for the clock path
that the two share (the report reads "clock reconvergence pessimism 0.00" with 170 ps of common trunk), and the port
registers' leaves along the south strip came late. T18's ``clk_port`` took their median need to 8.2 ps.

Routed (T17)
------------

Global routing had no overflow in T16 and T17. T17 routed to 0 violations, and its routed report read setup +23.6
ps at SS. Its hold cells by class once routed, with the shift from the tree's estimate:

.. list-table::
   :header-rows: 1

   * - Class
     - Hold cells
     - Slack min
     - Shift 5% / median
   * - scan links
     - 998
     - +0.6
     - -7.0 / -0.3
   * - input ports
     - 859
     - +17.7
     - -61.0 / -11.9
   * - weight staging
     - 476
     - -5.4
     - -47.2 / -18.1
   * - skew shift registers
     - 17
     - +41.8
     - -1.9 / +24.7
   * - partition inputs
     - 0
     - +79.1
     - +36.5 / +38.7
   * - all
     - 2,369 (T15: 3,878)
     -
     -

The trunk's long nets moved more from the estimate to the routed wires than the tree builder's nets did: the
partition pins came 79 ps earlier at SS once routed and the top's flops 77 ps earlier, but the weight staging's
broadcast gate, 117 um up the spine from ``clk_core``'s other loads, came 60 ps behind its pad buffer at FF, and
the staging class lost 47 ps at the 5th percentile. The balance is made on the placement estimate; doing it again on
the global route's wires is the next step that these figures point to.

The routed ECO (T13's 192 violations)
-------------------------------------

T17's final stage ran the routed ECO for the staging class's -5.4 ps. Its first run read -33.5 ps: the stage's SDC
still carried the hold repair's class margins as hold uncertainty on the capture clock pins (16 ps on the staging
registers, 41 on the port registers), and the ECO set out to repair to them. The final stage now sets those pins
back to sign-off's 8 ps before the ECO (``final.tcl``), and the second run read -25.5 ps at its own extraction.

It then repaired 93 cells, and its detailed route stopped at a fifth of its first pass, with 86 violations, on a
flop's SE pin that the ECO had not touched::

    [INFO FLW-0943] ECO: 93 cells new, moved or resized; wires of 0 nets removed.
        Completing 10% with 0 violations.
    [ERROR DRT-1231] Pin u_act_network/g_lane\[8\].skew\[101\]$_DFF_P_/SE does not have access point
        Completing 20% with 86 violations.
    [WARNING FLW-0947] ECO: detailed route stopped on 1 pins without access, attempt 1
    [INFO DRT-0199]   Number of violations = 48737.

The second route's first pass ended at 48,737 violations, the count of the top's first route from nothing (48,782
in T13's main route). A router that stops leaves the database without its wires, so the retry routed the whole top
again; T13 went the same way and ended with 192 violations after 64 passes. T17 was stopped there. The ECO now
legalizes its new and resized cells with one site clear on each side, so that none abuts a cell whose pin the
router then cannot reach, which is taken as the cause of the stop; the database of that moment was not kept, so
the neighbor was not seen.

T18 (below) ran the same ECO with the padding: 98 cells new, moved or resized, no stop, and its route went from 290
violations after the first pass to 0, with hold -27.0 to +0.2 ps at the ECO's own extraction::

    [INFO FLW-0943] ECO: 98 cells new, moved or resized; wires of 0 nets removed.
        Completing 100% with 285 violations.
    [INFO DRT-0199]   Number of violations = 290.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0944] ECO: setup 66.3 to 66.3 ps, hold -27.0 to 0.2 ps

One run is not proof that the padding removes the stop; it is the change that the cause calls for, and the
retry stays in the script for a stop that still comes.

T18: the port registers' own node, and its sign-off
---------------------------------------------------

T18 gave the 359 registers that capture the core inputs a trunk node of their own (``clk_port``), balanced to end
30 ps (SS plus FF) ahead of the other branches of ``clk_core``. After the tree the input ports' median need fell from
31.0 to 8.2 ps and their hold cells from 763 to 596; routed, the top had 2,167 hold cells, 15,981 cells and setup
+61.7 ps at SS in the flow's report. The weight staging still shifted by -47 ps from the tree to the routed wires,
and 92 of its endpoints missed hold at FF once routed (worst -27.0 ps); the routed ECO repaired them to +0.2 ps.

``signoff run`` on T18 failed, on three causes, each now fixed:

- The trunk's nets had their buffers' names (``clk_core`` drove the net ``clk_core``). Yosys refuses a cell named
  as a signal ("Cannot add cell \clk_core because a signal with the same name was already created"), which failed
  every check that reads the netlist, and the SPEF's name map held each name twice, so the 14 trunk nets had no
  parasitics. The nets are now ``NAME_net``.
- 13 flops had 131 ps of clock slew at TT (at most 60): a tree builder's buffer at x 135 um drove five flops of the
  sequencer and the reset synchronizer at x 16 to 33 um. ``clock_leaves.tcl`` gives far flops a buffer of their own,
  but it passed over every buffer that drove a flop without a scan twin (the synchronizer's DFF). It now counts
  those as flops.
- One palette buffer's input had 336.7 ps of slew at SS (at most 320) once routed. The routed ECO now repairs slew
  too (``repair_design`` before its timing repair) and runs when any pin is over its limit.

Its hold at FF read +0.04 ps at sign-off (on partial parasitics): the ECO had repaired to 0 ps as it was set to.
The final stage now asks the ECO for 6 ps (``final.tcl``).

T19: the fixes, and two more failures at the tree
-------------------------------------------------

T19 routed with hold -2.9 ps at FF and setup +22.1 ps at SS in the flow's report (T18's -27.0 ps had come from
the same name clash, through the flow's own SPEF), and 2,161 hold cells. Routed, the classes stood:

.. list-table::
   :header-rows: 1

   * - Class
     - Hold cells
     - Need, median / 95%
     - Slack min
   * - scan links
     - 746
     - -13.1 / +2.5
     - +2.6
   * - input ports
     - 622
     - +8.3 / +30.9
     - +26.6
   * - weight staging
     - 477
     - +14.9 / +28.8
     - +7.6
   * - skew shift registers
     - 146
     - -2.6 / +22.0
     - +21.6
   * - partition inputs
     - 142
     - -17.7 / -1.8
     - +34.0
   * - other
     - 9
     - -4.1 / +0.3
     - +40.8

The routed ECO repaired hold from -2.9 to +6.1 ps (+7.2 ps at FF alone in the Vt pass, setup +18.7 ps at SS alone)
and routed its 54 cells clean. Its slew repair, new in T19, made things worse: the final stage's session does not bar
the platform's weak cells, and ``repair_design`` drove 112 um of a palette net from an HB1xp67 (457 ps of slew at SS).
Sign-off was stopped in its drc check, the last to run; of the 26 groups before it, 24 passed, the slack checks
among them, and two failed:

- electrical: six pins over their slew limit and one over its capacitance, all on that palette net. The ECO now
  bars the weak cells for its slew repair (T20 ran that and was stopped).
- clocks: port skew 48.6 ps at SS (at most 44.45), the earliest port registers 30 ps (SS plus FF) ahead by design
  and the tree's spread on top; and 121.7 ps of clock slew at TT on a port register that the tree builder had hung
  on a net driving twelve leaf buffers over about 100 um. The lead is now 15 ps, and ``port_clock.tcl`` gives such
  a flop a buffer of its own (T21).

Power on the workload at TT, from sign-off's instance table (T19's sign-off was stopped in its drc, after its power
check had passed): the top's own cells take 11.70 mW against T15's 12.75 mW, the clock tree 3.51 against 3.85 mW and
the hold cells 0.25 against 0.62 mW. With the partitions' 16 x 12.70 mW the block would draw 214.9 mW against 216.0.

Excerpts of T19's final report (``reports/6_final.txt`` and ``6_final_paths.txt``, both corners in one session,
so its port budgets count from another reference register than sign-off's)::

    cells 16024, cell_area_um2 2655.9, utilization 0.070 of the core outside the partitions
    slow setup_wns_ps 22.1 setup_tns_ps 0.0 hold_wns_ps 0.4 hold_tns_ps 0.0
    fast setup_wns_ps 234.1 setup_tns_ps 0.0 hold_wns_ps -3.0 hold_tns_ps -3.0
    slow max_slew violators 6, worst palette_mid_16_4/A 456.7 ps

    max_delay/setup group clk
    scan_out[6] (output)                 1224.64 1202.54   22.10 (MET)
    scan_out[15] (output)                1224.64 1182.24   42.40 (MET)
    u_act_network/port_data[124]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1332.72 1256.78   75.94 (MET)
    g_column[4].u_west/pal_data[190] (pe_partition) 1070.30  902.99  167.31 (MET)

    Startpoint: idx_data[48] (input port clocked by clk)
    Endpoint: u_weight_staging/idx_port_data[48]$_DFF_P_
    Path Type: min, Corner: fast                 -2.98   slack (VIOLATED)

Global routing (T19), no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1149391        188201           16.37%             0 /  0 /  0
    M3             1428223        232602           16.29%             0 /  0 /  0
    M4             1068148         95006            8.89%             0 /  0 /  0
    M5             1049394         90876            8.66%             0 /  0 /  0
    M6             1314953         36239            2.76%             0 /  0 /  0
    M7             2755843        166219            6.03%             0 /  0 /  0
    Total          8765952        809143            9.23%             0 /  0 /  0

T21: sign-off passes, flat timing fails at FF
---------------------------------------------

T21 ran the code of ``9733d07``: one flop took a buffer of its own on a branch net (a first try of the rule, which
also counted the tree builder's wire repeaters, gave 631 and was stopped at the tree). Routed, its flow report read
setup +60.2 ps at SS, hold -4.5 ps at FF and no pin over its slew limit. The routed ECO changed 44 cells and routed
them clean (232 violations after its first pass, 0 at the end), with hold -4.5 to +1.5 ps in its two-corner session
and +4.8 ps at FF alone; it did not reach the 6 ps it was asked for.

``signoff run --record`` on T21::

    SIGNOFF PASS yakushima_sa: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - T15 (release 1.0's top)
     - T21
   * - setup at SS / hold at FF
     - +6.3 / +2.2 ps
     - +36.8 / +4.8 ps
   * - hold at SS
     - +16.8 ps
     - +15.3 ps
   * - placed cells (logic cells)
     - 17,774 (7,652)
     - 16,119 (7,652)
   * - hold cells
     - 3,878
     - 2,272
   * - clock arrival at SS / FF
     - 654 / 412 ps
     - 512 / 317 ps
   * - port skew at SS
     - 41.3 ps
     - 29.4 ps
   * - clock-pin slew at TT
     - 43.5 ps
     - 59.2 ps (limit 60)
   * - power on the workload at TT
     - 216.0 mW (top 12.75, its clock tree 3.85, hold cells 0.62)
     - 215.0 mW (top 11.73, its clock tree 3.52, hold cells 0.26)
   * - IR drop
     - 1.20%
     - 1.20%

The shift simulation of T21's routed top passed all 17 chains (``17 passed, 0 failed``). ``make flat-timing`` on
T21's sign-off files (P9's partition)::

    worst setup 35.2 ps, worst hold 15.3 ps
    flat_timing slow: PASS
    class                    setup_ps      hold_ps
    distribution                455.3         -8.6
    weight_buses                419.1          9.8
    outputs                     264.1         10.9
    worst setup 199.7 ps, worst hold -8.6 ps
    flat_timing fast: FAIL

The distribution paths, from spine registers into the partitions, miss hold by 8.6 ps at FF in flat timing, where
the top's sign-off reads the same paths against the partition's view with at least 34 ps to spare (T19's routed
partition-input class). Flat timing derates the partition's own capture tree late as well, and in the clock plan the
partitions' branch and the top's registers part at ``clk_root``, so there is less common path to take back than in
1.0's tree, where both hung from the same levels of one tree. The partition inputs' class margin (30 ps, set from
T13's flat timing on 1.0's tree) does not cover it now; raising it, or hanging the partition tree lower on the
trunk, is the next change. The clock-pin slew, 59.2 ps at TT against 1.0's 43.5 ps, is within its limit but worse
than 1.0's.

.. figure:: img/yakushima_sa_t19_clock.png

   T19's clock tree, routed: the trunk of the clock plan in red (``clk_root`` at the pin, the balanced tree to the
   sixteen partition pins up the spine, ``clk_core`` and its delay, and the group, port and ungated nodes), the
   tree builder's nets in green and the gates' outputs in orange (``make yakushima_sa-clock-image``).

.. figure:: img/yakushima_sa_t19_final.png

   T19's routed top (``make yakushima_sa-image STAGE=6_final``).

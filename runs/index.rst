Runs
====

One row for each run that decided something. Slack is in ps at the named stage, at SS unless marked FF, with 5% OCV
and 27 ps setup and 8 ps hold uncertainty. Placement figures come before the clock tree, so their hold is only a
guide. Area is the standard-cell area of the level without taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Source
     - Stage
     - WNS
     - TNS
     - Hold WNS (SS / FF)
     - Overflow
     - DRC
     - Area um2
   * - `P1 <p1_partition_synthesis.rst>`_ stock
     - ``pe_partition``, D = 4
     - tree before ``7da1c75``
     - placement
     - -44.2
     - -935.6
     - 9.8 / 0.4
     - not run
     - not run
     - 2,313
   * - `P1 <p1_partition_synthesis.rst>`_ tuned
     - ``pe_partition``, D = 4
     - tree before ``7da1c75``
     - placement
     - +130.3
     - 0
     - 12.6 / 0.8
     - not run
     - not run
     - 2,379
   * - `P2 <p2_partition_depth5.rst>`_
     - ``pe_partition``, D = 5
     - ``7da1c75``
     - placement
     - +135.7
     - 0
     - 10.9 / 0.7
     - not run
     - not run
     - 2,885
   * - `T1 <t1_top_placement.rst>`_ A
     - ``yakushima_sa``, D = 4
     - tree before ``7da1c75``
     - placement
     - +125.3 (``hclk`` -229.3)
     - not kept
     - -7.5 / -60.7
     - not run
     - not run
     - not kept
   * - `T1 <t1_top_placement.rst>`_ B
     - ``yakushima_sa``, D = 5
     - ``76e52cc``
     - placement
     - +62.6
     - 0
     - 1.0 / -14.3
     - not run
     - not run
     - not kept
   * - `P3 <p3_partition_route.rst>`_
     - ``pe_partition``, D = 5
     - ``1c4f5bd``
     - GDS, ``signoff run``
     - -39.8 (sign-off)
     - -39.8
     - +3.6 / +3.3 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 3,125
   * - `T2 <t2_top_route.rst>`_
     - ``yakushima_sa``, D = 5, interim views
     - ``1c4f5bd``
     - GDS
     - -11.9
     - -11.9
     - -31.8 / -35.8
     - 0
     - 128 (router)
     - not kept
   * - `P4 <p4_partition_signoff.rst>`_
     - ``pe_partition``, D = 5
     - ``dc1797f``
     - GDS, ``signoff run``, SIGNOFF PASS
     - +41.3 (sign-off)
     - 0
     - +8.8 / +3.1 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 3,179
   * - `T3 <t3_top_signoff.rst>`_
     - ``yakushima_sa``, D = 5, P4 views
     - ``6d41c1c``
     - GDS, ``signoff run``, FAIL
     - +79.4 (sign-off)
     - 0
     - -20.7 / -20.7 (sign-off)
     - 0
     - 0 (router), 214 (sign-off deck)
     - 2,351
   * - `T4 A <t4_top_fixes.rst>`_
     - ``yakushima_sa``, D = 5, P4 views
     - ``8c80fe8``
     - clock tree, stopped at global routing
     - +6.3 (after the tree)
     - 0
     - not kept
     - 0
     - not run
     - not kept
   * - `T4 B <t4_top_fixes.rst>`_
     - ``yakushima_sa``, D = 5, P4 views
     - ``3e11ecc``
     - GDS, ``signoff run``, FAIL
     - +28.4 (sign-off)
     - 0
     - -7.1 / -5.1 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 2,585
   * - `T5 A, B <t5_top_views.rst>`_
     - ``yakushima_sa``, D = 5, views with input limit
     - ``f5d5e17``, ``bf3e55e``
     - clock tree, stopped at global routing (DPL-0036)
     - +5.2 (after the tree)
     - 0
     - not kept
     - 0
     - not run
     - 2,952 (after the tree)
   * - `T5 C <t5_top_views.rst>`_
     - ``yakushima_sa``, D = 5, views with input limit
     - ``8c20c0f``
     - routed, ECO stopped (RSZ-0074)
     - -417.5 (ECO's extraction, SDC read again)
     - -19,450
     - -2.6 (ECO's extraction)
     - 0
     - 0 (router)
     - 2,952 (after the tree)
   * - `P5 <p5_partition_clean.rst>`_
     - ``pe_partition``, D = 5, clean checkout
     - ``fe3fe4b``
     - GDS, ``signoff run`` (no record), FAIL: clock-pin slew 67.5 ps on 3 pins at TT
     - +64.8 (sign-off)
     - 0
     - +14.2 / +3.0 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 3,207
   * - `P6 <p5_partition_clean.rst>`_
     - ``pe_partition``, D = 5, clean checkout
     - ``83ea50e``
     - GDS, ``signoff run`` (no record): 26 checks pass
     - +69.2 (sign-off)
     - 0
     - +14.1 / +3.4 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 3,207
   * - `T6 A <t6_top_palette.rst>`_
     - ``yakushima_sa``, D = 5, P4 views
     - ``32145c7`` with a leaf for four columns (not committed)
     - final with ECO; no sign-off run
     - +18.5 (report, extracted)
     - 0
     - +41.8 / +16.4 (report, extracted)
     - 0
     - 0 (router)
     - 2,899
   * - `T6 B <t6_top_palette.rst>`_
     - ``yakushima_sa``, D = 5, P4 views, scratch
     - ``32145c7``
     - placement; stopped in detailed routing
     - not kept
     - not kept
     - not kept
     - 0
     - not run
     - not kept
   * - `T7 A <t6_top_palette.rst>`_
     - ``yakushima_sa``, D = 5, P5 views, clean checkout
     - ``3c3db06``
     - clock tree; stopped in global routing (4,831 gcells over after 20 rounds)
     - +4.3 (after the tree)
     - 0
     - +24.4 / -0.4 (after the tree)
     - 4,831 gcells
     - not run
     - 3,229 (after the tree)
   * - `T7 B <t6_top_palette.rst>`_
     - ``yakushima_sa``, D = 5, P5 views, clean checkout
     - ``645ff68``
     - routed (0 violations); slews not analysed
     - not kept
     - not kept
     - not kept
     - 0
     - 0 (router)
     - not kept
   * - `T8 <t6_top_palette.rst>`_
     - ``yakushima_sa``, D = 5, P6 views, ``make signoff`` from a clean checkout
     - ``645ff68``
     - GDS, ``signoff run``, FAIL: electrical (859 palette inputs over 150 ps), slack (a stale pending row); clocks open
     - +11.8 (sign-off)
     - 0
     - +27.7 / +10.6 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 3,042
   * - `P6 <p5_partition_clean.rst>`_ in ``make signoff``
     - ``pe_partition``, D = 5, clean checkout
     - ``645ff68``
     - GDS, ``signoff run --record``, SIGNOFF PASS
     - +69.2 (sign-off)
     - 0
     - +14.1 / +3.4 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 3,207
   * - `T9 <t9_top_trunks.rst>`_
     - ``yakushima_sa``, D = 5, P6 views, one palette leaf a bank
     - uncommitted, before ``bed654f``
     - global route (stopped in detailed routing): 2,001 palette inputs over 150 ps on the global routes
     - not kept
     - not kept
     - not kept
     - 0
     - not run
     - not kept
   * - `T10 <t9_top_trunks.rst>`_
     - ``yakushima_sa``, D = 5, P6 views, middle buffers, leaves for four columns
     - uncommitted, before ``bed654f``
     - global route (stopped in detailed routing): 975 palette inputs over 150 ps on the global routes
     - not kept
     - not kept
     - not kept
     - 0
     - not run
     - not kept
   * - `T11 <t9_top_trunks.rst>`_
     - ``yakushima_sa``, D = 5, P6 views, with the palette guides
     - uncommitted, before ``bed654f``
     - GDS; ``signoff run --only clocks,slack,electrical``: 2 palette inputs over, port skew passes; flat timing passes
     - +24.3 (sign-off)
     - 0
     - +15.1 / +9.9 (report / sign-off)
     - 0
     - 0 (router)
     - 2,983
   * - `T12 <t9_top_trunks.rst>`_ in ``make signoff``
     - ``yakushima_sa``, D = 5, P6 views
     - ``c9fdede``
     - GDS, ``signoff run --record``, SIGNOFF PASS; flat timing passes at SS and FF
     - +9.9 (sign-off)
     - 0
     - +31.0 / +17.9 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 3,006
   * - `T13 <t13_top_hold.rst>`_
     - ``yakushima_sa``, D = 5, P6 views with shortest-path arcs, hold margin 15 ps
     - scratch checkout, before ``d9ccbeb``
     - GDS; ``signoff run --only timing,routing`` passes; flat timing fails (hold -8.0 SS inputs, -2.7 FF weight buses); ECO left 192 router violations
     - +47.9 (sign-off)
     - 0
     - +8.0 / +3.4 (sign-off)
     - 0
     - 192 (router, after the ECO)
     - 2,707
   * - `P7 <r1_release.rst>`_ in the release build
     - ``pe_partition``, D = 5
     - ``bb88729`` (partition sources as at ``9b15de9``)
     - GDS from synthesis, ``signoff run --record`` and ``--release``, SIGNOFF PASS; netlist identical to P6
     - +69.2 (sign-off)
     - 0
     - +14.1 / +3.4 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 3,207
   * - `T14 <t13_top_hold.rst>`_ in the release build
     - ``yakushima_sa``, D = 5, P7 views, class margins, Vt swaps in the final stage
     - ``9b15de9``
     - GDS from synthesis, ``signoff run --record`` and ``--release``, SIGNOFF PASS; flat timing passes at SS and FF
     - +6.3 (sign-off)
     - 0
     - +16.8 / +2.2 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 2,841
   * - `P8 <t16_clock_trunk.rst>`_
     - ``pe_partition``, D = 5, a buffer for each pipeline's gates, balanced node by node
     - scratch checkout
     - tree (placement estimate); not kept
     - not judged
     - not judged
     - hold before repair -51.0 (FF), 492 hold buffers against P9's 454
     - not run
     - not run
     - not measured
   * - `P9 <t16_clock_trunk.rst>`_
     - ``pe_partition``, D = 5
     - ``fb61426``, build folder started empty
     - GDS, ``signoff run --record``, SIGNOFF PASS; every figure equals P7's
     - +69.2 (sign-off)
     - 0
     - +14.1 / +3.4 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 3,207
   * - `T15 <t16_clock_trunk.rst>`_
     - ``yakushima_sa``, D = 5, P9 views (release 1.0's top)
     - ``fb61426``, build folder started empty
     - GDS, ``signoff run --record``, SIGNOFF PASS; flat timing passes; every figure equals T14's
     - +6.3 (sign-off)
     - 0
     - +16.8 / +2.2 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 2,841
   * - `T16 <t16_clock_trunk.rst>`_
     - ``yakushima_sa``, P9 views, trunk of the clock plan, hold margin 20 ps
     - scratch checkout
     - global route (no overflow); not kept
     - +10.9 (tree)
     - 0
     - +26.4 / -0.1 (tree)
     - 0
     - not run
     - 2,752
   * - `T17 <t16_clock_trunk.rst>`_
     - ``yakushima_sa``, P9 views, trunk, hold margins by class (12, 20, 30, 45 ps)
     - scratch checkout
     - detailed route; routed ECO stopped by hand (DRT-1231, then a route from nothing)
     - +23.6 (routed)
     - 0
     - staging -5.4 at FF (routed, sign-off's SDC)
     - 0
     - 0 (router, before the ECO)
     - 2,665
   * - `T18 <t16_clock_trunk.rst>`_
     - ``yakushima_sa``, P9 views, T17 with ``clk_port`` and the ECO's padding
     - scratch checkout
     - GDS; ``signoff run`` FAIL: trunk nets named as their buffers, one palette pin's slew, 13 flops' clock slew
     - +39.4 (sign-off, partial parasitics)
     - 0
     - hold +0.04 (sign-off, partial parasitics)
     - 0
     - 0 (router and sign-off)
     - 2,661
   * - `T19 <t16_clock_trunk.rst>`_
     - ``yakushima_sa``, P9 views, T18 with the trunk's nets renamed, the synchronizers' flops in the far-flop rule,
       the ECO to 6 ps with slew repair
     - scratch checkout, code of ``2ad6803``
     - GDS; ``signoff run`` stopped in drc; electrical (one palette net) and clocks (port skew 48.6 ps, 121.7 ps of
       clock slew on three pins) fail, 24 groups pass, the slack checks among them
     - +18.7 (SS alone, Vt pass)
     - 0
     - +7.2 at FF (FF alone, Vt pass)
     - 0
     - 0 (router)
     - 2,656
   * - `T21 <t16_clock_trunk.rst>`_
     - ``yakushima_sa``, P9 views, T19 with the port registers' lead at 15 ps and branch-net flops buffered
     - scratch checkout, code of ``9733d07``
     - GDS, ``signoff run --record``, SIGNOFF PASS (29 checks); flat timing fails at FF (distribution hold -8.6)
     - +36.8 (sign-off)
     - 0
     - +15.3 / +4.8 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 2,666
   * - `T22 <t22_leaves_and_flat.rst>`_
     - ``yakushima_sa``, P9 views, T21 with wide clock leaves split and the ECO's 34 ps on the partitions' pins
     - scratch checkout, code of ``fd3e8c5``
     - GDS, ``signoff run --record``, SIGNOFF PASS (29 checks); clock-pin slew 48.9 ps; flat timing passes at SS
       and fails at FF by 0.07 ps inside a partition
     - +36.0 (sign-off)
     - 0
     - +14.4 / +7.1 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 2,667
   * - `R2 <t22_leaves_and_flat.rst>`_
     - both levels, release build of ``fd3e8c5``
     - fresh clone, build folder started empty
     - partition SIGNOFF PASS (27 checks); stopped by hand in the top's detailed route, after T22's clock-pin slew
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - not measured
   * - `T23 <t22_leaves_and_flat.rst>`_
     - ``yakushima_sa``, P9 views, T22 with the far flops' clock buffers fed from their leaf's input net
     - scratch checkout, code of ``7aaeea2``
     - GDS, ``signoff run --record``, SIGNOFF PASS (29 checks); clock-pin slew 41.7 ps; flat timing passes at SS
       and fails at FF by 0.98 ps inside a partition
     - +42.7 (sign-off)
     - 0
     - +6.4 / +6.4 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 2,670
   * - `P10 <t22_leaves_and_flat.rst>`_
     - ``pe_partition``, D = 5, P9 with a routed hold ECO to 10 ps
     - scratch checkout
     - the ECO's detailed route stopped (DRT-1231), started again from nothing and stalled at 380 violations;
       stopped by hand
     - not judged
     - not judged
     - 73 endpoints under 10 ps at FF (ECO's extraction)
     - not judged
     - 380 (router, stalled)
     - not measured
   * - `P11 <t22_leaves_and_flat.rst>`_
     - ``pe_partition``, D = 5, P9 with hold swaps of threshold voltage, launch registers included
     - scratch checkout
     - the swap pass alone: 30 swaps at an 8 ps target (worst +8.1 at FF), 300 at 15 ps (worst +9.2); not built
     - not judged
     - not judged
     - +9.1 at FF alone on the scan link that fails flat
     - not run
     - not run
     - not measured
   * - `P12 <t22_leaves_and_flat.rst>`_
     - ``pe_partition``, D = 5, P9 with a BUFx24 at the clock pin ahead of the tree
     - scratch checkout
     - detailed route, 63 violations after nine passes; not finished in the session
     - not judged
     - not judged
     - 463 hold buffers at the tree (P9: 454)
     - 0
     - 63 (router, unfinished)
     - not measured
   * - `P13 <r3_status_reset.rst>`_
     - ``pe_partition``, D = 5, release build R3
     - fresh clone of ``b194571``, build folder started empty
     - GDS, ``signoff run --record``, SIGNOFF PASS (27 checks); every figure equals P9's
     - +69.2 (sign-off)
     - 0
     - +14.1 / +3.4 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 3,207
   * - `T24 <r3_status_reset.rst>`_
     - ``yakushima_sa``, P13 views, with the status crossing's fix
     - R3, ``b194571``
     - GDS, ``signoff run --record``, FAIL: port skew 94.9 ps at ``u_act_network/out_data[1]``, behind a leaf's
       wire repeater; every project check passes, flat timing at FF by 0.7 ps
     - +34.7 (sign-off)
     - 0
     - +11.3 / +7.3 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 2,659
   * - `T25 <r3_status_reset.rst>`_
     - ``yakushima_sa``, T24 with the register moved to a nearer leaf by routed ECO
     - R3's folder, final stage at ``819d04b``
     - GDS, ``signoff run --record``, SIGNOFF PASS (29 checks); port skew 37.0 ps
     - +37.0 (sign-off)
     - 0
     - +11.3 / +6.6 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 2,659

R3: the layout after the status crossing's fix (P13, T24, T25)
===============================================================

The fabric reset's fix in the status crossing (``30c03f0``) changes the top's RTL, and the SLVT cap, the stage
stamps and a comment in the partition's SDC change the flow's inputs at both levels, so both levels were laid out
again. R3 is that layout: one start of ``make -j2 signoff`` on a fresh clone of ``b194571`` whose build folder
started empty (P13 and T24), and, once T24's sign-off had failed on port skew, the top's final stage again with a
routed clock ECO (T25, at ``819d04b``), on a copy of that build folder. Every stage before the top's final stage
has the same content stamps at both commits, so T25 reuses them, and ``make -j2 signoff`` ran to its end at
``819d04b``. All ran on one machine with 15 cores.

.. list-table::
   :header-rows: 1

   * - Run
     - What it is
     - How far
   * - P13
     - the partition, from synthesis in an empty folder (``b194571``)
     - SIGNOFF PASS (27 checks), in 55 min to the views; every figure equals P9's and release 1.0's P7
   * - T24
     - the top, from synthesis on P13's views (``b194571``)
     - sign-off FAIL on port skew (28 of 29 checks pass); every project check passes, flat timing too
   * - T25
     - T24's final stage again, with far flops behind a leaf's wire repeater moved to a nearer leaf
       (``leaf_repeaters.tcl``, ``819d04b``)
     - see below

What changed and why
--------------------

The status crossing kept its core-side request and held word through ``hresetn``, so the first ``hclk`` edge after
the release captured a word from before the reset (``STATUS`` 0x0000_0503 after a 90 ns reset with the array
running). ``hresetn`` now holds the acknowledge and the ``hclk`` copy of the request high, and the acknowledge falls
only on a low request sampled after the release. The bench's ``fabric_reset`` run now reads ``STATUS``,
``ROW_COUNT`` and ``BLOCK_COUNT`` from the first ``hclk`` cycle after each of twelve fabric resets (4 and 40 cycles
long) in mid-traffic, and 300 more resets at the shortest legal length with ``clk`` at 3.6 ns, where a request
raised in the reset's last ``hclk`` cycles could slip through. It fails on the old RTL and on the mutant that takes
the request synchronizer's reset away, and passes on the new.

The top's final-stage threshold-voltage swaps now refuse a swap to SLVT once the share would pass 25%, counted as
the stage report counts it, and ``make signoff`` reads both levels' final reports (``check_vt_share.py``). Every
stage now stamps the scripts that it runs and the level's SDC. ``make handoff`` writes the SDC files with the
reference pins of the port delays written out, and ``make signoff`` reads them back in OpenSTA without the
sign-off command (``check_sdc.tcl``).

T24: port skew at one output register
-------------------------------------

``signoff run --record`` on T24::

    FAIL  clocks       13 of 16 items passed, 122 s
            fail port_skew/func/SS/clk: 0.094922 ns (at most 0.04445), u_act_network/out_data[1]$_DFF_P_/CLK at 0.597, mean 0.5021; 1 of 628 port registers over
    SIGNOFF FAIL yakushima_sa (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

The register's clock net was ``net13251``, driven by ``wire13252`` (BUFx6f), a repeater that the tree builder's
long-wire repair put in (``RSZ-0047 Found 3 long wires``, ``RSZ-0048 Inserted 6 buffers in 3 nets``) on the leaf
``clkbuf_leaf_0_u_act_network/output_clk``. That leaf stood at x 213 um and its 13 sinks spread from x 54 to
239 um; the register sat at x 54 um, 159 um away, with ``clkbuf_leaf_20`` and ``clkbuf_leaf_19`` of the same tree
within 2 um of it. ``port_clock.tcl`` moves a flop farther than 60 um from its leaf to a nearer leaf, but it looks
only at the leaf's own sinks, where it saw the repeater and not the register behind it. T23, the same code on the
old RTL, had placed that register elsewhere and read 32.9 ps.

Every other figure of T24 was at or near T23's. The project's checks on T24 all passed: shift simulation (4 of 4
and 17 of 17 chains), flat timing at SS and FF (below), pin order of the placed top and of the LEF (and the LEF
check failed as it must on a copy with two pins swapped), the views' arcs at SS and FF (and FAIL on a copy without
``out_valid``'s arcs), the SLVT share (and FAIL on a copy of the partition's report one SLVT cell over 25%), and
the four-state check::

    vt_share pe_partition: PASS, 5656 SLVT of 23568 cells, 23.999% (limit 25%)
    vt_share yakushima_sa: PASS, 664 SLVT of 16077 cells, 4.130% (limit 25%)
    vt_share pe_partition: FAIL, 5893 SLVT of 23568 cells, 25.004% (limit 25%)

Flat timing on T24 passed at both corners, with the partition's scan link that failed in T23 now positive::

    worst setup 38.6 ps, worst hold 11.3 ps
    flat_timing slow: PASS
    worst setup 238.4 ps, worst hold 0.7 ps
    flat_timing fast: PASS

T25: the register moved on the routed top
-----------------------------------------

A flow fix in ``port_clock.tcl`` would have meant a new tree and route. Since the violation was one register on a
routed, otherwise clean top, it is mended by ECO in the final stage instead: ``leaf_repeaters.tcl`` finds each flop
behind a wire repeater of a leaf that lies farther than 60 um from that leaf, and ``eco_timing.tcl`` moves it to
the nearest leaf of the same tree within its incremental route, removes the repeater once it drives nothing, and
routes the touched nets again. On T24 it found the one register::

    [INFO FLW-0984] Leaf repeaters: 1 far flops behind a wire repeater to move to a nearer leaf.
    [INFO FLW-0985] Leaf repeaters: u_act_network/out_data\[1\]$_DFF_P_ moved from net13251 to clknet_leaf_20_u_act_network\/output_clk.

The ECO's route ended clean, the repeater was removed, and the threshold-voltage passes read +37.0 ps of setup at
SS and +6.6 ps of hold at FF and swapped nothing. ``make -j2 signoff`` at ``819d04b`` rebuilt only the top's final
stage and views, and ran to its end with exit 0 (16:44 to 17:57 UTC)::

    SIGNOFF PASS pe_partition: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS yakushima_sa: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
            pass port_skew/func/SS/clk: 0.037017 ns (at most 0.04445), u_act_network/port_data[30]$_DFF_P_/CLK at 0.465, mean 0.502; 0 of 628 port registers over

Its project checks all passed: shift simulation (4 of 4 and 17 of 17 chains), flat timing at SS and FF, pin order
of the placed top and of the LEF, the views' arcs, the SLVT share (partition 23.999%, top 4.124%), the hand-off SDC
read without the sign-off command, and the four-state check; each fault target failed as it must. Flat timing::

    worst setup 40.1 ps, worst hold 11.3 ps
    flat_timing slow: PASS
    worst setup 238.4 ps, worst hold 0.7 ps
    flat_timing fast: PASS

The hand-off SDC check, on the top's functional file (all four files pass, and the four copied flow files fail at
the line that sources the helper)::

    == yakushima_sa_func
    signoff: not on PATH
      set_input_delay             844      844
      set_max_delay                 4        4
      set_false_path                3        3
      all commands               2224     2224
    check_sdc: PASS
    == copied yakushima_sa_func
      Error: yakushima_sa_func.sdc, 30 child process exited abnormally
    check_sdc: FAIL

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - T15 (release 1.0's top)
     - T23
     - T24
     - T25
   * - setup at SS / hold at FF
     - +6.3 / +2.2 ps
     - +42.7 / +6.4 ps
     - +34.7 / +7.3 ps
     - +37.0 / +6.6 ps
   * - hold at SS
     - +16.8 ps
     - +6.4 ps
     - +11.3 ps
     - +11.3 ps
   * - placed cells (logic cells), hold cells
     - 17,774 (7,652), 3,878
     - 16,150 (7,652), 2,273
     - 16,077 (7,654), 2,213
     - 16,076 (7,654), 2,213
   * - port skew at SS
     - 41.3 ps
     - 32.9 ps
     - 94.9 ps, FAIL
     - 37.0 ps
   * - clock-pin slew at TT
     - 43.5 ps
     - 41.7 ps
     - 40.9 ps
     - 38.4 ps
   * - power on the workload at TT (the top's own cells; hold cells)
     - 216.0 mW (12.75; 0.62)
     - 215.05 mW (11.79; 0.26)
     - 215.11 mW
     - 215.09 mW (11.83; 0.26)
   * - flat timing, worst hold at SS / FF
     - +9.5 / +2.2 ps
     - +8.6 / -0.98 ps, FAIL
     - +11.3 / +0.7 ps
     - +11.3 / +0.7 ps

T25's final-stage report (the flow's two-corner session, whose port budgets pick another reference register
than sign-off's one-corner sessions, hence its 57.8 ps of setup against sign-off's 37.0)::

    cells 16076, cell_area_um2 2659.2, utilization 0.070 of the core outside the partitions
    slvt 663 cells, 4.1%
    slow setup_wns_ps 57.8 setup_tns_ps 0.0 hold_wns_ps 11.3 hold_tns_ps 0.0
    fast setup_wns_ps 268.4 setup_tns_ps 0.0 hold_wns_ps 6.1 hold_tns_ps 0.0
    global route overflow 0
    router violations 0

The hold cells are counted in the routed netlist (``hold*`` and ``eco_hold_*``), and the power shares are sums over
sign-off's instance table. ``signoff run --release`` then ran on both levels at ``819d04b`` (SIGNOFF PASS, 28 and 30 checks), and
``make handoff`` wrote the 19 hand-off files, with the SDC files from ``handoff_sdc.tcl``. A first ``--release`` run
of the top ended in ERROR when the machine ran out of memory and killed the openroad of its routing check
(``openroad exited with -9``), with flat timing and a CI run beside it; run again with less beside it, it passed.

.. image:: img/yakushima_sa_t25_final.png

.. image:: img/yakushima_sa_t25_clock.png

Not run
-------

``make model``, which is outside CI, and the CI command, which ran separately on clean clones. Neither P13 nor
T24 nor T25 is a release build in the strict sense of one start from an empty folder at one commit: T25's final
stage ran at a later commit on a copy of R3's folder, and the stages it reuses were built at ``b194571``.

# Yakushima-SA

Yakushima-SA is the FP16 weight-stationary matrix array of a phone NPU. Each `clk` cycle at 1.125 GHz it takes one row
of ten FP16 activations and gives eight FP32 dot products, with weights stored as 4-bit palette indices and a 16-entry
FP16 palette for each block of rows. It is built on ASAP7 as sixteen copies of one hardened PE partition (a chain of
five PEs, `pe_partition`) in two banks around a central spine, and a top level (`yakushima_sa`) that holds the central
network, weight staging, the block sequencer and the AHB-Lite registers.

![Routed top level, run T14 of the release build: the sixteen partitions in two banks, the spine with the palette buffers at its edges, and the south strip](runs/img/yakushima_sa_t14_final.png)

**Release 1.0, commit `9b15de9`.** Both levels are signed off in one release build from an empty build folder:
`pe_partition` (run P7) and `yakushima_sa` (run T14) each say SIGNOFF PASS in `make -j2 signoff` and in `signoff run
--release`, and the project's own checks pass. What is open is listed under [Open items](#open-items);
`signoff/pending` is empty.

**After release 1.0.** Release 1.1 is not made: its release build, one start of `make -j2 signoff` from an empty
folder, has not run. Since 1.0, main carries:

- `fb61426`: every top stage from synthesis on waits for the partition's views and stamps them. On that commit
  `make -j2 signoff` ran from an empty build folder to its end in one start (3 h 14 min on 15 cores): both levels
  SIGNOFF PASS and every figure below unchanged (runs P9 and T15).
- `2ad6803` and `9733d07`: the clock plan for the top (`doc/specification.rst`, "Clock plan"): a trunk built by
  script with one node for each shift register's gates, one for the input port registers and one for the other
  ungated flops, a balanced tree to the partition pins, and a balance node by node; hold margins by path class;
  and fixes to the routed ECO. T21 signed off at the top, but flat timing missed hold at FF by 8.6 ps on the
  spine's paths into the partitions, and its clock-pin slew (59.2 ps at TT) was worse than 1.0's.
- `fd3e8c5` and `7aaeea2`: wide clock leaves split in two, far flops' clock buffers fed at their leaf's depth, and
  the routed ECO repairs the partitions' clock pins with 34 ps of hold uncertainty, the gap that T21 measured
  between the partition's view and flat timing. T23, the run of `7aaeea2` in a scratch checkout on P9's
  partition, says SIGNOFF PASS (29 checks) with setup +42.7 ps at SS, hold +6.4 ps at FF and a clock-pin slew of
  41.7 ps, all better than 1.0's; its hold at SS (+6.4 ps against +16.8) and flat hold at SS (+8.6 ps against
  +9.5) are worse, though met. Flat timing passes at SS and on every spine class at FF, but fails at FF by
  0.98 ps on a scan link inside the partitions, which the partition alone reads at +9.1 ps
  (`runs/t22_leaves_and_flat.rst`). So `make -j2 signoff` on main still ends in an error, and release 1.0 at
  `9b15de9` is the one to use.

A release build of `fd3e8c5` (R2) was started and stopped by hand in the top's detailed route once T22 showed its
clock-pin slew; none has run since. The runs behind these are in `runs/t16_clock_trunk.rst` (P8, P9, T15 to T21)
and `runs/t22_leaves_and_flat.rst` (T22, T23, R2, P10 to P12); 1.1's targets against them:

| Figure | 1.0 (T14, P7; T15 and P9 equal them) | 1.1 target | Latest (T23 unless named) |
|---|---|---|---|
| Top hold cells, routed | 3,878 | at most 1,000 | 2,273 (scan links 836, input ports 722, staging 475, partition inputs 125, skew 84, other 11) |
| Top placed cells | 17,774 | at most 15,000 | 16,150 |
| Top setup at SS / hold at FF, sign-off | +6.3 / +2.2 ps | at least +20 / +5 ps | +42.7 / +6.4 ps |
| The same on spine paths in flat timing | SS +21.1 / +9.5, FF +212.3 / +2.2 ps | the same targets | SS +42.1 / +8.6 ps; FF: spine classes at least +3.9 ps of hold, but a scan link inside the partitions at -0.98 ps (fails) |
| Partition hold at FF / port skew at SS | +3.4 / 43.2 ps | at least +5 / at most 40 ps | unchanged (P9); P8 (tree) was worse, P10 (routed ECO) stalled in its route, P11 (threshold-voltage swaps) did not reach the path that fails flat |
| Power on the workload at TT | 216.0 mW (top 12.75, its clock tree 3.85, hold cells 0.62) | below 216.0 mW | 215.05 mW (top 11.79, its clock tree 3.62, hold cells 0.26) |
| Clock insertion at SS, top / partition | 654 / 294 ps | against the plan | 510 / 294 ps; the partition's, against a plan of 150 ps: its H-tree has three levels over 62 gates, and two more below each gate |
| Top port skew at SS / clock-pin slew at TT | 41.3 / 43.5 ps | no worse than 1.0 | 32.9 / 41.7 ps |

Power shares are from sign-off's instance table of each run.

## Targets and results

Every figure below comes from the release build (`runs/r1_release.rst`), which ran `make -j2 signoff` and `make handoff`
on a fresh clone whose build folder started empty: the partition is run P7 and the top run T14. SS is 0.63 V and
100 C, with 5% OCV and 27 ps setup and 8 ps hold uncertainty. Sign-off figures are those of `signoff run`; the others
come from the project's own reports and scripts.

| Target | Limit | Measured |
|---|---|---|
| Outputs per cycle, full-rate palette swap every 8 rows | 8 | 8.000, bit-exact against the model (bench `test=workload`) |
| Fixed latency | at most 33 cycles | 28 |
| Partition cells | about 26,000 placed | 23,568 placed (the depth is the largest allowed, 5) |
| Top cells | about 13,000 | 17,774 placed and routed: 7,652 logic cells (7,904 in the synthesized netlist), 3,878 hold cells, and the palette bus's, clock and port buffers |
| Partition timing at sign-off, SS and FF | no negative slack | setup +69.2 ps, hold +3.4 ps (FF) |
| Top timing at sign-off, SS and FF | no negative slack | setup +6.3 ps (SS), hold +2.2 ps (FF) and +16.8 ps (SS) |
| Flat timing across the hierarchy, SS and FF | no negative slack | passes: setup +21.1 ps (SS) and +212.3 ps (FF), hold +9.5 ps (SS) and +2.2 ps (FF); palette entry slew at most 140.1 ps |
| Partition and top routing, DRC, LVS | no violation | 0 in signoff's routing, drc and lvs checks at both levels |
| Top slew at the partitions' palette inputs | 150 ps (the views' limit) | none of the 4,096 over at SS, TT or FF (signoff's electrical check) |
| Outline | 1.6 to 1, frozen at RTL freeze | top 449.28 x 280.8 um (126,158 um2), partition 200.88 x 26.46 um (5,315.3 um2) |
| SLVT share | at most 25% of cells at each level | partition 24.0% (5,656 cells), top 3.9% (692 cells) (final-stage reports) |
| Static IR drop | partition 1%, top 2% of the supply | partition 0.63%, top 1.20% |
| Clock-pin slew at TT | 60 ps | partition 39.2 ps, top 43.5 ps |
| Port skew | 5% of the period (44.45 ps) | partition 43.2 ps, top 41.3 ps |
| South-edge pin order | placed top and hand-off LEF equal `doc/pin_order.txt` | equal, 618 south and 120 west pins, in the placed top and in the hand-off LEF |
| Scan chains | every chain shifts | 4 of 4 (partition), 17 of 17 (top) in the shift simulation |
| Mutants | 85% of all, 70% in control logic | 96.7% at each level; control logic 80% (partition), 100% (top) |
| Coverage | 90% of lines and branches | 100% of lines and branches at both levels |
| Power on the workload, TT | none set | 12.70 mW a partition, 216.0 mW in all |

The partition's hold at FF (+3.4 ps) and its port skew (1.2 ps inside the limit) are thin. Both are where its
repair and clock tree stop, with no cause that a rebuild would remove (`runs/t13_top_hold.rst`, last section). The
top's cell count is 7,652 cells of logic plus what the layout needs. The plan's 13,000 was an estimate made before the
spine's hold and the palette fan-out were known, and nothing was added to reach a
size.

## What is needed

The sign-off command `signoff` (1.6 or later) is part of the project's tool set, and only its SIGNOFF PASS signs a
level off. Besides it the flow uses OpenROAD-flow-scripts (`$FLOW_HOME`, with OpenROAD and Yosys with its slang
front end), the ASAP7 platform that it carries, Verilator 5, Icarus Verilog 12 or later, KLayout for the layout
pictures, and Python 3.11 with NumPy and pytest.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, arithmetic unit tests, the four-state check, signoff's lock, design, bench and mutant groups at both levels, the partition through placement with its gate and floorplan check, and `signoff run --early` on both levels |
| `make pe_partition-final`, `make yakushima_sa-final` | a level to GDS, stage by stage, each stage saved under `build/LEVEL/` and redone only when its inputs change |
| `make -j2 signoff` | every level from a clean checkout to GDS, `signoff run --record` on each level (the partition's beside the top's build), and the project's own checks: shift simulation, flat timing at SS and FF, pin order of the placed top and of the hand-off LEF, arcs of the hand-off Liberty, four-state check. Every top stage from synthesis on waits for the partition's views and is redone when their content changes |
| `make handoff` | the hand-off views in `build/handoff/` (below) |
| `make yakushima_sa-image STAGE=6_final`, `make yakushima_sa-clock-image` | the layout picture and the clock-tree picture of the routed top, in `build/yakushima_sa/reports/base/` |

`build/` is scratch and never committed.

### Hand-off views

| File | What it is for |
|---|---|
| `yakushima_sa.gds` | the top's layout with the sixteen partitions merged, for the chip's GDS |
| `yakushima_sa.lef` | the top's abstract, which the NPU places by |
| `yakushima_sa_slow.lib`, `_typ.lib`, `_fast.lib` | the top's timing view at SS, TT and FF, with a shortest-path arc beside each clock-to-output arc |
| `yakushima_sa.v`, `yakushima_sa.spef` | the top's routed netlist and extraction, for flat timing and hold at the chip level |
| `yakushima_sa_func.sdc`, `yakushima_sa_shift.sdc` | the top's constraints in the functional and scan-shift modes |
| `pe_partition.gds`, `pe_partition.lef` | the partition's layout and abstract, which the top's netlist instantiates |
| `pe_partition_slow.lib`, `_typ.lib`, `_fast.lib` | the partition's timing views |
| `pe_partition.v`, `pe_partition.spef` | the partition's netlist and extraction, read under each of its sixteen instances for flat timing |
| `pe_partition_func.sdc`, `pe_partition_shift.sdc` | the partition's constraints |
| `pin_order.txt` | the written pin order of both edges, which the neighbor buffer follows |

`doc/integration.rst` says how to place, clock, power and start the block, and what the timing views leave out.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with clock gates and synchronizers behind the wrappers in `rtl/cells/` |
| `model/` | bit-exact reference model and the vector generator for `tests/cases/` |
| `tb/` | the self-checking top-level testbench |
| `tests/` | model tests, arithmetic unit tests, bench and four-state scripts, the generated vectors, and the damaged views that the hand-off checks must reject |
| `constraints/` | SDC for each level and mode |
| `flow/` | ORFS configuration and Tcl hooks for each level, floorplan generators, scan, power grid, pin order, hold triage and the hand-off checks |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, pin-order file |
| `runs/` | the table of runs and a record of each run that decided something |

## What was run

The release build (`runs/r1_release.rst`) ran in a fresh clone whose `build/` started empty. Its stages were built
over several starts of `make` while the top's hold repair changed (bb88729 to 9b15de9), each rebuilding only the
stages whose inputs had changed, and the content stamps of every stage match `9b15de9`. On that commit `make -j2
signoff` ran to its end: it rebuilt the top's final stage, ran `signoff run --record` on both levels (SIGNOFF PASS,
27 and 29 checks), the shift simulation (4 of 4 and 17 of 17 chains), flat timing at SS and FF (PASS), the pin-order
readback of the placed top and of the hand-off LEF (match, and the LEF check fails as it must on a copy with two pins
swapped), the arc check of the hand-off Liberty at SS and FF (PASS, and FAIL on a copy with one pin's arcs removed)
and the four-state check (PASS). `make handoff` then wrote the 19 files above, and `signoff run --release` said
SIGNOFF PASS for both levels.

Not run in it: the `make ci` test command, which ran separately on a clean clone of `780b1a7` with an empty HOME
(PASS, 15 min), and `make model`, which is outside CI. The partition's netlist from this build equals P6's byte for
byte.

After release 1.0, `make -j2 signoff` ran once more from an empty build folder, on `fb61426` (P9, T15; 3 h 14 min,
exit 0): both levels SIGNOFF PASS with 27 and 29 checks, the shift simulation, flat timing at SS and FF, the pin-order
and view checks and the four-state check passed, and every figure equals 1.0's. The clock plan's runs (P8, T16 to
T23, P10 to P12) ran in scratch checkouts on P9's partition and the top's earlier stages; none of them is a release
build. For T22 and T23, `signoff run --record` ran on the top and flat timing at SS and FF on its sign-off files;
the shift simulation, the pin-order and view checks and the hand-off were not run on them. R2, a release build
of `fd3e8c5`, signed off its partition (SIGNOFF PASS, 27 checks) and was stopped in the top's detailed route.

## Open items

RTL freeze is declared at commit `b230d4a`. The outline is frozen at 449.28 x 280.8 um for the top and 200.88 x
26.46 um for the partition (`flow/*/outline.mk`), and both limits files hold it as a goal on the die area. One RTL
change came after the freeze, in `a91261b`: the partition's assertions start at the first edge that sees its reset,
because they fired from random starts in the top's gate-level simulation.

Both levels are signed off. Still open:

- The top has 17,774 cells against the plan's estimate of about 13,000: 7,652 logic cells, 3,878 hold cells and
  the palette bus's, clock and port buffers. The hold cells fell from 5,688 in T12 once the repair's margin followed
  the measured shift of each path class (`runs/t13_top_hold.rst`). After 1.0 the clock plan's trunk and the
  margins by class took T23 to 2,273 hold cells and 16,150 cells (`runs/t22_leaves_and_flat.rst`), signed off at
  the top. The rest of the hold cells are margin on scan links (their median meets hold bare by 13 ps), the input
  ports (no reconvergence credit against the port budgets' reference register, and 33 ps of class margin for flat
  timing) and the weight staging, whose trunk branches moved by up to 47 ps from the tree's estimate to the routed
  wires; balancing the trunk again on the global route's wires is the next step that those figures point to.
- On main after 1.0, flat timing fails at FF by 0.98 ps (T23) on scan links inside the partitions, from a flop of
  the partition's gated tree to one of its ungated chain, which share only the partition's clock pin. The
  partition alone reads the link at +9.1 ps; at the top the pin's edge moves the two sides apart by about 9 ps.
  A routed hold ECO in the partition (P10) stalled in its route, and threshold-voltage swaps (P11) did not reach
  the link below a 300-swap limit. The fix belongs in the partition's clock tree, a common buffer below the pin
  for both branches or a margin on the paths that cross them, and needs a new partition and top; P12, the
  first of these, had not finished its route when the session ended.
- The views' arcs are nominal, and hold at the chip level is to be judged flat (`doc/integration.rst`).
- At release 1.0's commit, `make -j2 signoff` from an empty build folder stops about a minute in: the top's
  synthesis stage links the netlist against the partition's LEF and Liberty views, and only its floorplan stage
  waited for them. Serial `make signoff` is not affected. The stage prerequisites are corrected after 1.0; to build
  release 1.0 at `9b15de9`, run `make pe_partition-abstract` first and then `make -j2 signoff`.

## Known weaknesses

- The top's hold repair works to margins measured on T12 and T13, and the release build ended close to zero at FF:
  setup +6.3 ps at SS and hold +2.2 ps at FF at the top, and hold +3.4 ps at FF inside the partition. The final stage's threshold-voltage swaps took the last misses, judged one corner a session as sign-off
  judges them, because the flow's own two-corner session picks another reference register for the port budgets.
- The routed ECO (`flow/common/eco_timing.tcl`) of release 1.0 runs only for a negative slack. In T13 its detailed
  route stopped on a pin without access, routed again from the start, and ended with 192 spacing violations on
  clock nets against the rails. T17 showed why it started again: a router that stops leaves the database without
  its wires, so the retry routes the whole top from nothing (48,737 violations after its first pass). After 1.0
  the ECO keeps a site clear beside its new and resized cells so that the route does not stop; T18, T19 and
  T21 to T23 routed clean with it, but in the partition (P10) the route stopped on an untouched flop's SE pin
  and started again from nothing, so the padding is no cure.
- In release 1.0 the skew and weight-staging shift registers never share a clock leaf with their neighbor stage,
  because each stage has its own clock gate, and the port registers share only the root buffer with the gated
  branches. The clock plan after 1.0 puts each shift register's gates below one node (the skew stages' hold cells
  fell from 923 to 146 in T19); a leaf-aware scan order was not tried.
- In flat timing the SDC's mean-arrival reference falls on a flop inside a partition, which shares no clock path with
  the port registers, so the port classes read up to 16 ps worse flat than at the top (T13). The top's repair gives
  the port registers that margin.
- The timing views' arcs are nominal, and a tool that reads one arc for each pin pair sees the longest path for hold
  too (up to 10.5 ps optimistic on the partition's `sum_out` at FF, 28.6 ps on its `scan_out`).
- Detailed routing of the top starts from about 48,000 violations, mostly at the palette drops in the channels, and
  needs nine or ten rounds to reach none (33 to 35 min).
- Three mutants survive in some draws: the configuration acknowledge stuck at 1 (`config_crossing.sv:121`), the
  head PE's `stage_valid` kept through the partition reset (`pe.sv:74`) and bit 25 of the final adder's smaller
  operand (`fp32_add.sv:57`). Runs from zero, all-ones and random starts, at the minimum reset lengths and over the
  phases of a transfer, gave equal ports for each: the acknowledge only rises in the one `hclk` cycle of a fabric
  reset where the old request is still seen, and drops at the edge where a captured word's acknowledge would; the
  valid bits only gate clocks and shift out within three edges of a reset that lasts at least 15; and no FP16 input
  gives a biased exponent of 4, the only one where that bit matters. The clock gates' test enable, once listed here,
  is caught at RTL by `test=scan_enable`, which the top runs as an extra bench (sign-off does not count it at a
  release) and the partition in its bench.
- After 1.0 the five index beats' clock gates (`u_weight_staging/g_index_beat[*]`) see about 99 ps of clock edge
  at TT behind `clk_group_1` (T21 to T23). Sign-off's clock-pin slew counts the registers' pins and not the
  gates', so no check reads it.
- The shift simulation holds `scan_en` high, so it proves the chains and nothing of the capture paths.
- Review case S5 is exercised with writes in each of the first six `hclk` edges after `rst_n` rises, but the bench
  cannot observe directly that the `hclk` side still saw the core in reset at the moment of the write.

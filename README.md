# Yakushima-SA

Yakushima-SA is the FP16 weight-stationary matrix array of a phone NPU. Each `clk` cycle at 1.125 GHz it takes one row
of ten FP16 activations and gives eight FP32 dot products, with weights stored as 4-bit palette indices and a 16-entry
FP16 palette for each block of rows. It is built on ASAP7 as sixteen copies of one hardened PE partition (a chain of
five PEs, `pe_partition`) in two banks around a central spine, and a top level (`yakushima_sa`) that holds the central
network, weight staging, the block sequencer and the AHB-Lite registers.

![Routed top level, run T25: the sixteen partitions in two banks, the spine with the palette buffers at its edges, and the south strip](runs/img/yakushima_sa_t25_final.png)

**Current layout: R3, commit `819d04b`.** Both levels are signed off: `pe_partition` (run P13) and `yakushima_sa`
(run T25) each say SIGNOFF PASS in `make -j2 signoff`, and the project's own checks pass. R3 was started as one
`make -j2 signoff` from an empty build folder on `b194571`. Its top (T24) failed sign-off on port skew at one output
register, and the top's final stage ran again at `819d04b` with a routed clock ECO (T25) on a copy of that folder;
every other stage has the same content stamps at both commits (`runs/r3_status_reset.rst`). `signoff/pending` is
empty. R3 carries the fix of the status crossing under `hresetn`, which release 1.0 (`9b15de9`) lacks.

Since release 1.0, main has changed:

- The fabric reset now drops a status transfer in flight, so `STATUS`, `ROW_COUNT` and `BLOCK_COUNT` read their
  reset values after `hresetn` until the first snapshot taken after it (`30c03f0`).
- `make signoff` fails when either level's SLVT share is over 25%, and the top's final-stage swaps stop there.
- The hand-off SDC files stand alone, with the reference pins of their port delays written out.
- Every stage stamps the scripts that it runs and the level's SDC.
- The clock plan of the top (`doc/specification.rst`, "Clock plan"): a trunk built by script, a balanced tree to
  the partition pins, wide leaves split, hold margins by path class (`runs/t16_clock_trunk.rst`,
  `runs/t22_leaves_and_flat.rst`).

## Targets and results

Every figure below comes from R3 (`runs/r3_status_reset.rst`): the partition is run P13 and the top run T25. SS is
0.63 V and 100 C, with 5% OCV and 27 ps setup and 8 ps hold uncertainty. Sign-off figures are those of `signoff
run`; the others come from the project's own reports and scripts.

| Target | Limit | Measured |
|---|---|---|
| Outputs per cycle, full-rate palette swap every 8 rows | 8 | 8.000, bit-exact against the model (bench `test=workload`) |
| Fixed latency | at most 33 cycles | 28 |
| Partition cells | about 26,000 placed | 23,568 placed (the depth is the largest allowed, 5) |
| Top cells | about 13,000 | 16,076 placed and routed: 7,654 logic cells (7,907 in the synthesized netlist), 2,213 hold cells, and the palette bus's, clock and port buffers |
| Partition timing at sign-off, SS and FF | no negative slack | setup +69.2 ps, hold +3.4 ps (FF) |
| Top timing at sign-off, SS and FF | no negative slack | setup +37.0 ps (SS), hold +6.6 ps (FF) and +11.3 ps (SS) |
| Flat timing across the hierarchy, SS and FF | no negative slack | passes: setup +40.1 ps (SS) and +238.4 ps (FF), hold +11.3 ps (SS) and +0.7 ps (FF); palette entry slew at most 150.2 ps |
| Partition and top routing, DRC, LVS | no violation | 0 in signoff's routing, drc and lvs checks at both levels |
| Top slew at the partitions' palette inputs | 150 ps (the views' limit) | none of the 4,096 over at SS, TT or FF (signoff's electrical check) |
| Outline | 1.6 to 1, frozen at RTL freeze | top 449.28 x 280.8 um (126,158 um2), partition 200.88 x 26.46 um (5,315.3 um2) |
| SLVT share | at most 25% of cells at each level | partition 24.0% (5,656 of 23,568 cells), top 4.1% (663 of 16,076) (final-stage reports, `check_vt_share.py`) |
| Static IR drop | partition 1%, top 2% of the supply | partition 0.63%, top 1.20% |
| Clock-pin slew at TT | 60 ps | partition 39.2 ps, top 38.4 ps |
| Port skew | 5% of the period (44.45 ps) | partition 43.2 ps, top 37.0 ps |
| South-edge pin order | placed top and hand-off LEF equal `doc/pin_order.txt` | equal, 618 south and 120 west pins, in the placed top and in the hand-off LEF |
| Scan chains | every chain shifts | 4 of 4 (partition), 17 of 17 (top) in the shift simulation |
| Mutants | 85% of all, 70% in control logic | 96.7% at each level; control logic 80% (partition), 100% (top) |
| Coverage | 90% of lines and branches | 100% of lines and branches at both levels |
| Power on the workload, TT | none set | 12.70 mW a partition, 215.1 mW in all (the top's own cells 11.83 mW) |

The partition's hold at FF (+3.4 ps) and its port skew (1.2 ps inside the limit) are thin. Both are where its
repair and clock tree stop, with no cause that a rebuild would remove (`runs/t13_top_hold.rst`, last section). The
top's cell count is 7,654 cells of logic plus what the layout needs. The plan's 13,000 was an estimate made before the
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
| `make -j2 signoff` | every level from a clean checkout to GDS, `signoff run --record` on each level (the partition's beside the top's build), and the project's own checks: shift simulation, flat timing at SS and FF, pin order of the placed top and of the hand-off LEF, arcs of the hand-off Liberty, the hand-off SDC read without the sign-off command, the SLVT share of both levels, four-state check. Each check that the project writes also runs once on a damaged input, where it must fail. Every top stage from synthesis on waits for the partition's views and is redone when their content changes |
| `make handoff` | the hand-off views in `build/handoff/` (below), the SDC files written from the routed layouts |
| `make yakushima_sa-image STAGE=6_final`, `make yakushima_sa-clock-image` | the layout picture and the clock-tree picture of the routed top, in `build/yakushima_sa/reports/base/` |

`build/` is scratch and never committed.

### Hand-off views

| File | What it is for |
|---|---|
| `yakushima_sa.gds` | the top's layout with the sixteen partitions merged, for the chip's GDS |
| `yakushima_sa.lef` | the top's abstract, which the NPU places by |
| `yakushima_sa_slow.lib`, `_typ.lib`, `_fast.lib` | the top's timing view at SS, TT and FF, with a shortest-path arc beside each clock-to-output arc |
| `yakushima_sa.v`, `yakushima_sa.spef` | the top's routed netlist and extraction, for flat timing and hold at the chip level |
| `yakushima_sa_func.sdc`, `yakushima_sa_shift.sdc` | the top's constraints in the functional and scan-shift modes, which need no sign-off command: each port delay counts from a named register clock pin |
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

R3 (`runs/r3_status_reset.rst`) started as one `make -j2 signoff` in a fresh clone of `b194571` whose `build/`
started empty, at 14:10 UTC. The partition (P13) reached its views in 55 minutes and said SIGNOFF PASS (27 checks),
and its figures equal release 1.0's. The top (T24) was routed clean, and at 16:40 its sign-off failed on port skew
at one output register (28 of 29 checks). Every project check on T24 passed, flat timing at SS and FF included.
The top's final stage then ran again at `819d04b` on a copy of that build folder, with a routed ECO that moves a
far flop behind a leaf's wire repeater to a nearer leaf (T25). At `819d04b` `make -j2 signoff` rebuilt only that
stage and the top's views, ran `signoff run --record` on both levels (SIGNOFF PASS, 27 and 29 checks) and every
project check: the shift simulation (4 of 4 and 17 of 17 chains), flat timing at SS and FF (PASS), the pin order of
the placed top and of the hand-off LEF (match), the arcs of the hand-off Liberty at SS and FF, the hand-off SDC
files read in OpenSTA without the sign-off command, the SLVT share of both levels and the four-state check (all
PASS), and each fault target failed as it must. It ended with exit 0. `make handoff` then wrote the 19 files above,
and `signoff run --release` ran on both levels (SIGNOFF PASS, 28 and 30 checks).

Not run in R3: the `make ci` test command, which ran separately on clean clones with an empty HOME (`6d025c2`,
PASS in 852 s, and `819d04b`, PASS in 950 s), and `make model`, which is outside CI.

Release 1.0 (`runs/r1_release.rst`) was built the same way over several starts of `make`, and `make -j2 signoff`
ran once more from an empty folder on `fb61426` (P9, T15) with equal figures. The clock plan's runs (P8, T16 to
T23, P10 to P12) ran in scratch checkouts; none of them is a release build.

## Open items

RTL freeze is declared at commit `b230d4a`. The outline is frozen at 449.28 x 280.8 um for the top and 200.88 x
26.46 um for the partition (`flow/*/outline.mk`), and both limits files hold it as a goal on the die area. Two RTL
changes came after the freeze: in `a91261b` the partition's assertions start at the first edge that sees its reset,
because they fired from random starts in the top's gate-level simulation, and in `30c03f0` the fabric reset drops
a status transfer in flight. Both levels were laid out again after the second (R3).

Both levels are signed off. Still open:

- The top has 16,076 cells against the plan's estimate of about 13,000: 7,654 logic cells, 2,213 hold cells and
  the palette bus's, clock and port buffers. The hold cells fell from 5,688 in T12 to 3,878 in release 1.0 once
  the repair's margin followed the measured shift of each path class (`runs/t13_top_hold.rst`), and to 2,213 with
  the clock plan's trunk and margins by class (`runs/t22_leaves_and_flat.rst`). The rest are margin on scan links
  (their median meets hold bare by 13 ps), the input ports (no reconvergence credit against the port budgets'
  reference register, and 33 ps of class margin for flat timing) and the weight staging, whose trunk branches moved
  by up to 47 ps from the tree's estimate to the routed wires; balancing the trunk again on the global route's
  wires is the next step that those figures point to.
- Flat timing at FF passes by 0.7 ps in R3. In T23 (the previous RTL, same flow) it failed by 0.98 ps on a scan
  link inside the partitions, from a flop of the partition's gated tree to one of its ungated chain, which share
  only the partition's clock pin; the partition alone reads that link at +9.1 ps. The margin depends on the top's
  edge at the partition pins, so a new top can fail it again. The fix belongs in the partition's clock tree (a
  common buffer below the pin for both branches, tried as P12 and not finished, or a margin on the paths that
  cross them) and needs a new partition and top.
- The views' arcs are nominal, and hold at the chip level is to be judged flat (`doc/integration.rst`).
- To build release 1.0 at `9b15de9`, run `make pe_partition-abstract` first and then `make -j2 signoff`: at that
  commit the top's synthesis stage did not wait for the partition's views.

## Known weaknesses

- Hold at FF is thin at both levels: +6.6 ps at the top (T25), +3.4 ps inside the partition, and 0.7 ps in flat
  timing (T24 and T25). The final stage's threshold-voltage swaps take the last misses, judged one corner a session as
  sign-off judges them, because the flow's own two-corner session picks another reference register for the port
  budgets.
- The routed ECO (`flow/common/eco_timing.tcl`) of release 1.0 runs only for a negative slack. In T13 its detailed
  route stopped on a pin without access, routed again from the start, and ended with 192 spacing violations on
  clock nets against the rails. T17 showed why it started again: a router that stops leaves the database without
  its wires, so the retry routes the whole top from nothing (48,737 violations after its first pass). After 1.0
  the ECO keeps a site clear beside its new and resized cells so that the route does not stop; T18, T19,
  T21 to T23, T24 and T25 routed clean with it, but in the partition (P10) the route stopped on an untouched flop's SE pin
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
  release) and the partition in its bench. The mutant that takes the reset from the status request's synchronizer
  survived at the rated clocks and is caught by the `fabric_reset` run's resets with `clk` at 3.6 ns.
- The five index beats' clock gates (`u_weight_staging/g_index_beat[*]`) saw about 99 ps of clock edge at TT
  behind `clk_group_1` in T21 to T23, and R3 was not measured for it. Sign-off's clock-pin slew counts the registers' pins and not the
  gates', so no check reads it.
- The tree stage's `port_clock.tcl` moves a far flop to a nearer leaf only when the flop hangs on the leaf itself.
  A flop behind one of the tree builder's wire repeaters is left where it is, and the final stage's routed ECO
  (`leaf_repeaters.tcl`) moves it instead (one register in R3).
- The hand-off SDC files name one reference register for each clock, picked with SS and FF loaded together, while
  sign-off picks one at each corner alone; each file's header gives the pin's offset from the mean at both corners.
- The shift simulation holds `scan_en` high, so it proves the chains and nothing of the capture paths.
- Review case S5 is exercised with writes in each of the first six `hclk` edges after `rst_n` rises, but the bench
  cannot observe directly that the `hclk` side still saw the core in reset at the moment of the write.

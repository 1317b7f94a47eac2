# Yakushima-SA

Yakushima-SA is the FP16 weight-stationary matrix array of a phone NPU. Each `clk` cycle at 1.125 GHz it takes one row
of ten FP16 activations and gives eight FP32 dot products, with weights stored as 4-bit palette indices and a 16-entry
FP16 palette for each block of rows. It is built on ASAP7 as sixteen copies of one hardened PE partition (a chain of
five PEs, `pe_partition`) in two banks around a central spine, and a top level (`yakushima_sa`) that holds the central
network, weight staging, the block sequencer and the AHB-Lite registers.

![Routed top level, run T12: the sixteen partitions in two banks, the spine with the palette buffers at its edges, and the south strip](runs/img/yakushima_sa_t12_final.png)

**Status: both levels signed off: `pe_partition` (P6) and `yakushima_sa` (T12), SIGNOFF PASS in `make signoff`.** What is
open is listed under [Open items](#open-items) and in `signoff/pending`.

## Targets and results

Figures name the run record in `runs/` and the commit that made them. SS is 0.63 V and 100 C, with 5% OCV and 27 ps
setup and 8 ps hold uncertainty. Sign-off figures are those of `signoff run`; the others come from the project's own
reports.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Outputs per cycle, full-rate palette swap every 8 rows | 8 | 8.000, bit-exact against the model | bench `test=workload`, T12 sign-off, `c9fdede` |
| Fixed latency | at most 33 cycles | 28 | every bench run, T12 sign-off, `c9fdede` |
| Partition cells | about 26,000 placed | 23,568 placed | P6, `645ff68` |
| Top cells | about 13,000 | 19,450 placed and routed, 1,686 of them palette buffers | T12, `c9fdede` |
| Partition timing at sign-off, SS and FF | no negative slack | setup +69.2 ps, hold +3.4 ps (FF) | P6, `645ff68` |
| Top timing at sign-off, SS and FF | no negative slack | setup +9.9 ps, hold +17.9 ps (FF) | T12, `c9fdede` |
| Flat timing across the hierarchy, SS and FF | no negative slack | passes: setup +28.4 ps (SS) and +213.6 ps (FF), hold +13.8 ps (SS) and +3.4 ps (FF); palette entry slew at most 133 ps | T12, `c9fdede` |
| Partition routing, DRC, LVS | no violation | 0 in signoff's routing, drc and lvs checks | P6, `645ff68` |
| Top routing, DRC, LVS | no violation | 0 in signoff's routing, drc and lvs checks | T12, `c9fdede` |
| Top slew at the partitions' palette inputs | 150 ps (the views' limit) | none of the 4,096 over at SS, TT or FF (signoff's electrical check) | T12, `c9fdede` |
| Outline | 1.6 to 1, frozen at RTL freeze | top 449.28 x 280.8 um (1.600), partition 200.88 x 26.46 um | `flow/*/outline.mk` |
| SLVT share | at most 25% of cells at each level | partition 24.0% (P4; not reported for P6), top 3.6% (705 cells) | P4, T12 |
| Static IR drop | partition 1%, top 2% of the supply | partition 0.63%, top 1.20% | P6 and T12 |
| Clock-pin slew at TT | 60 ps | partition 39.2 ps, top 42.6 ps | P6 and T12 |
| Port skew | 5% of the period or 30 ps (44.45 ps at 889 ps) | partition 43.2 ps, top 39.5 ps | P6 and T12 |
| South-edge pin order | placed top equals `doc/pin_order.txt` | equal, 618 south and 120 west pins | T12, `c9fdede` |
| Scan chains | every chain shifts | 4 of 4 (partition), 17 of 17 (top) in the shift simulation | T12, `c9fdede` |
| Mutants | 85% of all, 70% in control logic | 96.7% at each level; control logic 80% (partition), 95% (top) | P6 and T12 sign-off |
| Coverage | 90% of lines and branches | 100% of lines and branches at both levels | P6 and T12 sign-off |
| Power on the workload, TT | none set | 12.70 mW a partition, 216.3 mW in all | P6 and T12 |
| Clock tree | none set | partition 294 ps latency, 79 ps skew; top 651 ps, 81 ps skew at SS | P6 and T12 |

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
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` on each level and the project's own checks |
| `make handoff` | in `build/handoff/`: GDS, netlists and SPEF of both levels, the top's SDC by mode, and LEF and Liberty at SS, TT and FF for the top and the partition |

`build/` is scratch and never committed. `make signoff` ran to its end on a checkout of `c9fdede` (runs P6 and T12):
it built the top from synthesis to GDS, ran `signoff run --record` on both levels (both SIGNOFF PASS) and the project's
own checks. The partition was not rebuilt in that checkout: its stages were taken from the clean checkout of `645ff68`
that rebuilt it from the RTL (P6), whose partition sources are the same, and the stamps, which compare content, judged
them current. `make handoff` ran on the same checkout and wrote the top's views at all three corners.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with clock gates and synchronizers behind the wrappers in `rtl/cells/` |
| `model/` | bit-exact reference model and the vector generator for `tests/cases/` |
| `tb/` | the self-checking top-level testbench |
| `tests/` | model tests, arithmetic unit tests, bench and four-state scripts, and the generated vectors |
| `constraints/` | SDC for each level and mode |
| `flow/` | ORFS configuration and Tcl hooks for each level, floorplan generators, scan, power grid, pin order |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, pin-order file |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

RTL freeze is declared at commit `b230d4a`. The outline is frozen at 449.28 x 280.8 um for the top and 200.88 x
26.46 um for the partition (`flow/*/outline.mk`). One RTL change came after the freeze, in `a91261b`: the partition's
assertions start at the first edge that sees its reset, because they fired from random starts in the top's
gate-level simulation.

`pe_partition` is signed off: `make signoff` from a clean checkout of `645ff68` rebuilt it from the RTL after
the freeze at the frozen outline (run P6) and its whole `signoff run --record` says SIGNOFF PASS, 26 checks, with
setup +69.2 ps and hold +3.4 ps, static IR drop 0.63% and 4 of 4 scan chains shifting; the T12 checkout signed the
same database off again. P5, the first such rebuild, failed only the clock-pin slew at TT on three port registers
(67.5 ps); the far-flop buffers that the top already had now serve the partition too (`runs/p5_partition_clean.rst`).

`yakushima_sa` is signed off: T12 (`runs/t9_top_trunks.rst`), in `make signoff` on `c9fdede`, says SIGNOFF PASS, 29
checks, with setup +9.9 ps at SS, hold +17.9 ps at FF, 0 DRC, 1.20% IR drop, port skew 39.5 ps and no palette input
over its 150 ps limit. T8 had failed on 859 palette inputs up to 867.8 ps and on port skew (66.7 ps). The palette
bus now runs as the plan has it, one M7 trunk over the pin fields for each bit and four (or two) columns, with a
middle buffer in the spine and a leaf at each bank's edge (`flow/yakushima_sa/palette_tree.tcl`), and the router is
held to that route by guides written after global routing (`flow/yakushima_sa/palette_guides.tcl`). Far clock
flops move to a nearer leaf of their tree (`flow/yakushima_sa/port_clock.tcl`).

Flat timing (`make flat-timing` on T12, every netlist with its extraction in one session) passes at SS and FF; T8's
misses, -175.2 ps of setup on the weight buses at SS and -3.4 ps of hold on the west-sum crossing at FF, are now
+110.1 ps and +60.7 ps. The four-state check passes. `signoff/pending` is empty.

Still open: the top has 19,450 cells against the plan's estimate of about 13,000. Counted by name in T12's final
database, 5,688 are hold cells, 1,686 the palette bus's buffers, 902 clock-tree cells and 628 port buffers;
synthesis gave 7,652 logic cells.

## Known weaknesses

- A timing view written by `write_timing_model` holds one value for each arc, from the level's longest path at
  nominal delay, for hold as for setup. At FF the partition's `sum_out[14]` reads 276 ps, where its shortest path,
  early derated, is 251 ps, and in T8 the top read the west-sum crossing at +25.9 ps where flat timing found
  -3.4 ps. The top's hold repair therefore derates the partitions' arcs early to 0.80 (`post_cts.tcl`), and flat
  timing is the check of record across the hierarchy. The top's own views, in `make handoff`, carry the same
  limit: hold at the chip level needs flat timing or a margin.
- Detailed routing of the top starts from 48,000 to 53,000 violations, mostly on M6, V6 and M7 at the palette drops
  in the channels, and needs nine or ten rounds to reach none (32 to 35 min in T11 and T12).
- The top's setup margin at SS is small (+9.9 ps in T12), on input ports whose hold cells stand in the setup path.
- Four mutants on the configuration acknowledge, the partition reset and one clock gate's test enable survive in some
  draws. By reasoning, none of them changes a port under the clocks and minimum reset lengths of the interface
  specification: the acknowledge only pulses or toggles without loading a new word, the partition's valid bits only
  gate clocks, and the test enable is held at 0. No test can catch them, and they are listed here instead.
- The shift simulation holds `scan_en` high, so it proves the chains and nothing of the capture paths.
- Review case S5 is exercised with writes in each of the first six `hclk` edges after `rst_n` rises, but the bench
  cannot observe directly that the `hclk` side still saw the core in reset at the moment of the write.

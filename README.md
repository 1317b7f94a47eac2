# Yakushima-SA

Yakushima-SA is the FP16 weight-stationary matrix array of a phone NPU. Each `clk` cycle at 1.125 GHz it takes one row
of ten FP16 activations and gives eight FP32 dot products, with weights stored as 4-bit palette indices and a 16-entry
FP16 palette for each block of rows. It is built on ASAP7 as sixteen copies of one hardened PE partition (a chain of
five PEs, `pe_partition`) in two banks around a central spine, and a top level (`yakushima_sa`) that holds the central
network, weight staging, the block sequencer and the AHB-Lite registers.

![Top level after placement, run T1 B](runs/img/yakushima_sa_d5_place.png)

**Status: partition signed off, top not signed off.** The top is not through a clean `make signoff` run yet. What is open is listed under
[Open items](#open-items) and in `signoff/pending`.

## Targets and results

Figures name the run record in `runs/` and the commit that made them. SS is 0.63 V and 100 C, with 5% OCV and 27 ps
setup and 8 ps hold uncertainty.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Outputs per cycle, full-rate palette swap every 8 rows | 8 | 8.000, bit-exact against the model | bench `test=workload`, `5795f92` |
| Fixed latency | at most 33 cycles | 28 | every bench run, `5795f92` |
| Partition cells | about 26,000 placed (ceiling 52,000) | 22,876 placed, routed | P3, `1c4f5bd` |
| Top cells | about 13,000 (ceiling 26,000) | 10,271 placed, 21,788 with hold buffers | T2, `1c4f5bd` |
| Partition setup, placed, SS | better than -45 ps | +135.7 ps | P2, `7da1c75` |
| Top setup, placed, SS | better than -45 ps | -1.9 ps | T2, `1c4f5bd` |
| Partition timing at sign-off, SS and FF | no negative slack | setup -39.8 ps (1 endpoint), hold +3.3 ps | P3, `a8ca4c8` |
| Top timing, routed, SS and FF | no negative slack | setup -11.9 ps, hold -35.8 ps at FF, on interim partition views | T2, `1c4f5bd` |
| Partition routing, DRC, LVS | no violation | 0, signoff's routing, drc and lvs checks pass | P3, `a8ca4c8` |
| Top routing | no violation | 128, at interim partition pins | T2, `1c4f5bd` |
| Outline | 1.6 to 1, fixed at RTL freeze | 438.9 x 274.3 um (1.600) | `flow/yakushima_sa/outline.mk` |
| SLVT share | at most 25% of cells at each level | partition 24.0% (5,490 of 22,876), top 3.0% | P3 and T2, `1c4f5bd` |
| Static IR drop | partition 1%, top 2% of the supply | partition 0.52% (3.6 mV), top not run | P3, `1c4f5bd` |
| South-edge pin order | placed top equals `doc/pin_order.txt` | equal, 618 south and 120 west pins | T1 B, `76e52cc` |
| Scan chains | every chain shifts | 4 of 4 (partition), 17 of 17 (top) in the shift simulation | `5daf71a` |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30 and 19 of 20 (default draw) | `5795f92` |
| Coverage | 90% of lines and branches | 100% of lines and branches | P3, `1c4f5bd` |
| Power on the workload | none set | 12.5 mW a partition | P3, `1c4f5bd` |
| Partition clock tree | none set | 276 ps insertion, 45 ps skew at SS | P3, `1c4f5bd` |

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
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlists, SPEF and SDC by mode in `build/handoff/` |

`build/` is scratch and never committed. `make signoff` and `make handoff` have not yet been run end to end from a
clean checkout: the levels were built stage by stage, and the top's last route used interim partition views.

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

RTL freeze is declared at commit `b230d4a`. The outline is frozen at 449.28 x 280.8 um (`flow/yakushima_sa/outline.mk`).
From then on an RTL change needs a reason from a report, a review or a failing test, given in its commit.

`pe_partition` is signed off: its whole `signoff run` says SIGNOFF PASS (run P4, commit `dc1797f`), with setup
+41.3 ps and hold +3.1 ps, SLVT 24.0%, static IR drop 0.46%, and 4 of 4 scan chains shifting.

`yakushima_sa` is not. Its first whole run on the signed-off partition (T3, commit `6d41c1c`) passes 20 checks and
fails hold by 20.7 ps, IR drop (VSS 44.8%), DRC at the partition via stacks, gate-level simulation, equivalence at
the partitions' scan inputs, port skew, clock and signal slew. Flat timing fails at SS on the weight buses. Every
item is in `signoff/pending` with its figure. The timing ECO (`flow/common/eco_timing.tcl`) stops with DRT-1231 and
is not run. `make signoff` and `make handoff` have not been run end to end from a clean checkout.

## Known weaknesses

- Four mutants on the configuration acknowledge, the partition reset and one clock gate's test enable survive in some
  draws. By reasoning, none of them changes a port under the clocks and minimum reset lengths of the interface
  specification: the acknowledge only pulses or toggles without loading a new word, the partition's valid bits only
  gate clocks, and the test enable is held at 0. No test can catch them, and they are listed here instead.
- The shift simulation holds `scan_en` high, so it proves the chains and nothing of the capture paths.
- Review case S5 is exercised with writes in each of the first six `hclk` edges after `rst_n` rises, but the bench
  cannot observe directly that the `hclk` side still saw the core in reset at the moment of the write.

# Yakushima-SA

Yakushima-SA is the FP16 weight-stationary matrix array of a phone NPU. Each `clk` cycle at 1.125 GHz it takes one row
of ten FP16 activations and gives eight FP32 dot products, with weights stored as 4-bit palette indices and a 16-entry
FP16 palette for each block of rows. It is built on ASAP7 as sixteen copies of one hardened PE partition (a chain of
five PEs, `pe_partition`) in two banks around a central spine, and a top level (`yakushima_sa`) that holds the central
network, weight staging, the block sequencer and the AHB-Lite registers.

![Routed top level, run T4 B: the sixteen partitions in two banks, the spine and the south strip](runs/img/yakushima_sa_t4_final.png)

**Status: partition signed off, top not signed off.** What is open is listed under
[Open items](#open-items) and in `signoff/pending`.

## Targets and results

Figures name the run record in `runs/` and the commit that made them. SS is 0.63 V and 100 C, with 5% OCV and 27 ps
setup and 8 ps hold uncertainty. Sign-off figures are those of `signoff run`; the others come from the project's own
reports.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Outputs per cycle, full-rate palette swap every 8 rows | 8 | 8.000, bit-exact against the model | bench `test=workload`, T4 B sign-off, `3e11ecc` |
| Fixed latency | at most 33 cycles | 28 | every bench run, T4 B sign-off, `3e11ecc` |
| Partition cells | about 26,000 placed | 23,200 placed | P4, `dc1797f` |
| Top cells | about 13,000 | 17,188 placed and routed, 5,152 of them hold delay cells | T4 B, `3e11ecc` |
| Partition timing at sign-off, SS and FF | no negative slack | setup +41.3 ps, hold +3.1 ps (FF) | P4, re-signed on `a91261b` |
| Top timing at sign-off, SS and FF | no negative slack | setup +28.4 ps, hold -7.1 ps on one endpoint; +1.8 and +14.1 ps after the ECO (views of `3e11ecc`) | T4 B, `3e11ecc` |
| Flat timing across the hierarchy, SS and FF | no negative slack | fails: setup -183.1 ps (weight buses), hold -20.7 ps (FF); cause found, the views' fix not yet proven on a routed top | T3, `6d41c1c` |
| Partition routing, DRC, LVS | no violation | 0 in signoff's routing, drc and lvs checks | P4, `dc1797f` |
| Top routing, DRC, LVS | no violation | 0 in signoff's routing, drc and lvs checks | T4 B, `3e11ecc` |
| Outline | 1.6 to 1, frozen at RTL freeze | top 449.28 x 280.8 um (1.600), partition 200.88 x 26.46 um | `flow/*/outline.mk` |
| SLVT share | at most 25% of cells at each level | partition 24.0%, top 3.9% (668 cells) | P4 and T4 B |
| Static IR drop | partition 1%, top 2% of the supply | partition 0.46%, top 1.30% (VSS and VDD) | P4 and T4 B |
| Clock-pin slew at TT | 60 ps | partition within; top 101 ps on 4 output registers | P4 and T4 B |
| South-edge pin order | placed top equals `doc/pin_order.txt` | equal, 618 south and 120 west pins | T3, `6d41c1c` |
| Scan chains | every chain shifts | 4 of 4 (partition), 17 of 17 (top) in the shift simulation | T3, `6d41c1c` |
| Mutants | 85% of all, 70% in control logic | 29 of 30, and 4 of 5 (partition) and 19 of 20 (top) in control logic | T4 B sign-off |
| Coverage | 90% of lines and branches | 100% of lines and branches at both levels | T4 B sign-off |
| Power on the workload, TT | none set | 12.57 mW a partition, 213.3 mW in all | P4 and T4 B |
| Clock tree | none set | partition 288 ps insertion, 72 ps skew; top 633 ps, 82 ps skew at SS | P4 and T4 B |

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

`build/` is scratch and never committed. `make signoff` has not yet been run to its end from a clean checkout. A
first attempt found that the partition's outline was still solved from the synthesized area, which the last RTL
change had moved, so the outline is now frozen in `flow/pe_partition/outline.mk`. The second attempt was stopped for
time while it routed the partition. `make handoff` has not been run.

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

`pe_partition` is signed off: its whole `signoff run` says SIGNOFF PASS (run P4, commit `dc1797f`, and again on the
changed RTL at `a91261b`), with setup +41.3 ps and hold +3.1 ps, SLVT 24.0%, static IR drop 0.46%, and 4 of 4 scan
chains shifting. The layout is P4's, built from the netlist before the assertion change. The rtl check proves it
equal to the changed RTL, and a clean rebuild gives a partition of its own.

`yakushima_sa` is not signed off. T4 B (commit `3e11ecc`) fixed T3's IR drop, DRC, slew, port skew, gate-level
simulation and equivalence misses. It misses hold by 7.1 ps on one endpoint, which the timing ECO mends, and its
clock-pin slew is 101 ps on four output registers. Flat timing failed on T3 because the top drove the partition inputs
with edges up to 941 ps, which the views did not limit. The views now carry a 150 ps limit. The top built on them
(T5 C, commit `8c20c0f`) routed clean, but on its extracted wires the palette inputs of the partitions miss setup by
up to 417.5 ps, and the ECO stopped on a net with a broken global route (`runs/t5_top_views.rst`). The palette bus
needs a buffer tree that survives routing, and flat timing has still to be run on a top built on the new views.
Every open item is in `signoff/pending` with its figure.

## Known weaknesses

- Four mutants on the configuration acknowledge, the partition reset and one clock gate's test enable survive in some
  draws. By reasoning, none of them changes a port under the clocks and minimum reset lengths of the interface
  specification: the acknowledge only pulses or toggles without loading a new word, the partition's valid bits only
  gate clocks, and the test enable is held at 0. No test can catch them, and they are listed here instead.
- The shift simulation holds `scan_en` high, so it proves the chains and nothing of the capture paths.
- Review case S5 is exercised with writes in each of the first six `hclk` edges after `rst_n` rises, but the bench
  cannot observe directly that the `hclk` side still saw the core in reset at the moment of the write.

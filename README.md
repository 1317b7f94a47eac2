# Yakushima-SA

Yakushima-SA is the FP16 weight-stationary matrix array of a phone NPU. Each `clk` cycle at 1.125 GHz it takes one row
of ten FP16 activations and gives eight FP32 dot products, with weights stored as 4-bit palette indices and a 16-entry
FP16 palette for each block of rows. It is built on ASAP7 as sixteen copies of one hardened PE partition (a chain of
five PEs, `pe_partition`) in two banks around a central spine, and a top level (`yakushima_sa`) that holds the central
network, weight staging, the block sequencer and the AHB-Lite registers.

![Top level after placement, run T1 B](runs/img/yakushima_sa_d5_place.png)

**Status: not signed off.** The design is not through a clean `make signoff` run yet. What is open is listed under
[Open items](#open-items) and in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Outputs per cycle, full-rate palette swap every 8 rows | 8 | 8.000, bit-exact against the model | bench `test=workload`, `76e52cc` |
| Fixed latency | at most 33 cycles | 28 | every bench run, `76e52cc` |
| Partition cells | about 26,000 placed (ceiling 52,000) | 21,765 placed, 25,634 after the first clock tree | P2, `7da1c75` |
| Top cells | about 13,000 (ceiling 26,000) | 10,462 placed | T1 B, `76e52cc` |
| Partition setup at SS, placed | WNS better than -45 ps | +135.7 ps | P2, `7da1c75` |
| Top setup at SS, placed | WNS better than -45 ps | +62.6 ps | T1 B, `76e52cc` |
| Outline | 1.6 to 1, fixed at RTL freeze | 438.9 x 274.3 um (1.600) | `flow/yakushima_sa/outline.mk` |
| SLVT share | at most 25% of cells at each level | top 5.1% (T1 B), partition not yet measured | T1 B |
| Static IR drop | partition 1%, top 2% of the supply | not yet run | |
| Timing sign-off, SS and FF, routed | no negative slack | not yet run | |
| South-edge pin order | placed top equals `doc/pin_order.txt` | equal (618 south, 120 west pins), placed top | T1 B |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | `signoff --only mutants`, working tree of the corner-vector commit |
| Coverage | 90% of lines and branches | 381 of 381 lines, 170 of 170 branches | `signoff --only coverage`, `76e52cc` |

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

`build/` is scratch and never committed.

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

- Routing, GDS, views and the whole `signoff run` at both levels.
- Scan stitching at the top, clock tree balancing against the partitions' insertion delay, and flat timing.
- IR drop, SLVT share of the partition, and the scan shift simulation.
- RTL freeze has not been declared.

P3: partition routed, first sign-off run
========================================

The first detailed route of the depth-5 partition did not converge. Global routing overflowed at the spine end,
where the two palette banks (512 flops), the lookup and the 256 palette pins share about 30 um of the strip. Only M2
and M4 run along the strip there, and they were at 73% and 56% while M5 was at 6%. With the kit's 25% capacity
reduction on every layer the global router never reached zero overflow, and with 15% it did, but detailed routing
then stalled near 4,800 violations (shorts and spacing on M2 and M4) after three iterations and was stopped.

The fixes that went into the next run, all judged at global route first:

- per-layer adjustments set before global routing only (``flow/pe_partition/route_layers.tcl``), which move the long
  east-west wires off M2 onto M4 and the short vertical ones onto M3 and M5,
- the palette pins spread over the whole 30 um field on the north edge, so that their wires drop into the banks
  instead of piling onto one track group,
- scan chains stitched one clock gate at a time, so that a chain link no longer crosses between the subtrees of two
  gates (hold buffers fell from 3,305 to 2,264, most of which had been on scan inputs),
- supplies joined after every stage that adds cells (the CI gate had found 1,898 repair buffers without them),
- SLVT cells with more than 60 ps of slack swapped back to LVT after routing (632 cells, WNS unchanged).

Detailed routing then went from 11,126 violations to 18 in stubborn tiles and ended with none:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0922] SLVT: 632 cells to LVT, setup WNS 170.1 ps before and 170.1 after.

.. image:: img/pe_partition_routed.png
   :width: 100%

The first whole ``signoff run`` on this database (commit ``1c4f5bd``) failed routing, DRC and LVS with thousands of
markers that the router had not reported (minimum area on M2 to M4, corner spacing, V1 enclosure, 3 wires missing from
the GDS). The SLVT swap at the final step extracted parasitics before the stage wrote its database, and extraction
drops the router's patches. With the swap timed on estimated wires instead (``flow/common/vt_recover.tcl``), the
second run on the rebuilt final stage (commit ``a8ca4c8``) passed routing, DRC and LVS, and 20 checks in all: placement, grid, power, IR
drop, equivalence against the synthesized netlist and the RTL, structure, crossings, coverage, mutants, corners,
clocks, SDC, constraints and exceptions. It still misses these:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -39.8 ps at SS, 1 of 5,536 endpoints
     - ``act_tag_q`` to ``g_pe[0].weight_delay[2]`` through the lookup's bank select (fanouts 52, 16 and 72); the flow's figure at global route was about 70 ps too optimistic here, and nothing repairs timing after routing
   * - electrical
     - 94 pins over the 320 ps slew limit (worst 508 ps at FF)
     - the scan enable net to the ``SE`` pins, which no repair stage buffers because it is held by case analysis
   * - gatesim
     - every run, from random and all-ones starts
     - first the bench checked the ready outputs before the reset had acted (now fixed in the bench); then the top's RTL credit assertion fires at the first edge, because the reset synchronizer follows ``rst_n`` only at a clock edge from a power-up state
   * - record
     - no row in ``runs/signoff.csv`` in that run
     - a third run with ``--record`` wrote it, and passed 23 checks with only slack, electrical and gatesim open

Hold at sign-off was +3.6 ps at SS and +3.3 ps at FF, power 12.5 mW on the workload, static IR drop 0.52% (3.6 mV)
against the partition's 1%, and 22,876 placed cells (3,125 um2, 62.2% of the core), of which 24.0% are SLVT. The
clock tree has 276 ps of insertion and 45 ps of skew at SS. The hold buffers fell from 2,264 to 524 once the port
inputs got a 20 ps minimum delay (the top's fastest launch at FF) and hold repair could use the delay cells.

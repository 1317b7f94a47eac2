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

The whole ``signoff run`` on this database (commit ``1c4f5bd``) passed 20 checks: placement, grid, power, IR drop,
equivalence against the synthesized netlist and the RTL, structure, crossings, coverage, mutants, corners,
clocks, SDC, constraints and exceptions. It failed these:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -37.4 ps at SS, 1 of 5,536 endpoints
     - ``act_tag_q`` to ``g_pe[0].weight_delay[2]``, through the bank select of the lookup; the flow's own figure was +170 ps with estimated clock wires
   * - electrical
     - 94 pins over the 320 ps slew limit (worst 486 ps)
     - the scan enable net to the ``SE`` pins, which no repair stage buffers because it is held by case analysis
   * - routing
     - 3,683 corner-spacing markers on M2 to M4, 3 end-of-line markers on M3, and minimum-area markers
     - the final stage extracts parasitics before it writes ``6_final.odb``, which drops the router's patches; the router's own count was 0
   * - drc, lvs
     - 3 wires missing from the GDS; M2.S.6, M3.S.6 and V1.M2.EN.2 markers
     - the same lost patches
   * - gatesim
     - every run, from random starts
     - the bench checked the ready outputs at the second edge after power-up, before the reset had acted; the check now starts once ``rst_n`` has been low at two edges
   * - record
     - no row in ``runs/signoff.csv``
     - not recorded yet

Hold at sign-off was +3.3 ps, power 12.5 mW on the workload, static IR drop 0.52% (3.6 mV) against the partition's
1%, and 22,876 placed cells (3,125 um2, 62.2% of the core), of which 24.0% are SLVT. The clock tree has 276 ps of
insertion and 45 ps of skew at SS. The next
run writes the database before extraction and buffers the scan enable.

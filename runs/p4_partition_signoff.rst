P4: partition signed off
========================

Run P3 left three checks open on the partition: setup at SS, slew on the scan enable, and gate-level simulation from
random starts. Each had one cause, and the fixes all went into one rebuild from synthesis.

Setup missed by 39.8 ps on ``act_tag_q`` to the lookup register of PE 0. The row tag selected between the two whole
banks (256 palette and 20 index bits) ahead of the 16:1 palette mux, so it drove fanouts of 52, 16 and 72 at the head
of the path. The RTL now looks up each bank from its own index bits, and the tag picks one of two results at the
register (commit ``b230d4a``). The synthesized area grew 2.6% to 22,792 cells, so the partition widened from
195.696 to 200.88 um and the top's outline was solved again.

The scan enable tree was buffered by repair, but the routed slews came out up to 60% over the estimate, which
passed 94 ``SE`` pins over the 320 ps limit (508 ps at FF). The flow now sets ``SLEW_MARGIN = 30``.

Gate-level simulation fired the sequencer's credit check at the first clock edge from random and all-ones starts. The
reset synchronizer's flops keep their start value until that edge, while the ``rst_n`` pin already holds the core
in reset. The top's checks now also stay off while the pin is low. No logic changed for this.

The rebuild took 40 minutes on 8 threads, from synthesis to the three timing views. The whole ``signoff run``
(``--record``) then passed every check:

.. code-block:: text

   SIGNOFF PASS pe_partition: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The first run of the same database still failed gatesim, slack and electrical, but only because their pending rows
were still listed ("nothing fails under the pending row"). The rows were removed and the run was repeated.

.. list-table::
   :header-rows: 1

   * - Figure
     - P3 (``a8ca4c8``)
     - P4 (``dc1797f``)
   * - Setup WNS at SS, sign-off
     - -39.8 ps
     - +41.3 ps, in the PE 4 adder's alignment stage
   * - Hold WNS at SS / FF, sign-off
     - +3.6 / +3.3 ps
     - +8.8 / +3.1 ps
   * - Pins over the slew limit
     - 94 (worst 508 ps)
     - 0 (worst 281 ps at SS)
   * - Gate-level simulation
     - fails from seed 3 and all ones
     - passes from three seeds and all ones, synthesized and final netlists
   * - Synthesized / placed cells
     - 22,271 / 22,876
     - 22,792 / 23,200
   * - Cell area, utilization
     - 3,125 um2, 62.2%
     - 3,179 um2, 61.6%
   * - SLVT share (project report)
     - 24.0%
     - 24.0% (5,568 cells)
   * - Clock latency / skew at SS, sign-off
     - 276 / 45 ps
     - 288 / 72 ps, port registers within 25 ps of the mean
   * - Static IR drop, VDD
     - 0.52%
     - 0.46% (3.19 mV)
   * - Power on the workload
     - 12.5 mW
     - 12.6 mW
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

The project's stage report on the final database (``make pe_partition-report STAGE=6_final``) reads the same setup
slack as sign-off, and 2.1 ps of hold at FF against sign-off's 3.1 ps:

.. code-block:: text

   stage 6_final, parasitics: extracted
   cells 23200 (taps 584 more)
   utilization 0.613
   slvt 5568 cells, 24.0%
   slow clock insertion ps 263.1 / 309.5 / 340.9 (min / mean / max), skew 77.8, 2738 flops
   fast clock insertion ps 138.9 / 164.4 / 182.2 (min / mean / max), skew 43.3, 2738 flops
   slow setup_wns_ps 41.3 setup_tns_ps 0.0 hold_wns_ps 3.9
   fast setup_wns_ps 314.9 setup_tns_ps 0.0 hold_wns_ps 2.1

The shift simulation on the final netlist passed all four chains (684 or 685 flops each). Mutants caught 29 of 30
and 4 of 5 in the control logic, and coverage stayed at 100% of lines and branches.

.. image:: img/pe_partition_p4_final.png
   :width: 100%

The picture shows the placed cells of the final database by PE, with the banks and lookup at the spine end (right).

The timing ECO stage written for the top was tried on P3's database first. Its extraction read the same -39.8 ps as
sign-off, and repair cloned one driver and added three hold buffers, but the detailed route after it rerouted the
whole block (34 minutes on 3 threads, down to 0 violations) and the trial stopped at fill for want of the LVT filler
names. The partition does not use the stage.

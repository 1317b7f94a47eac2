T3: top on the signed-off partition, first whole sign-off run
=============================================================

The top was rebuilt from its clock tree on P4's views (commit ``6d41c1c``). The ungated register tree now gets
balance buffers too, because its flops were 135 ps ahead of the mean arrival that the port budgets count from, and
``act_ready`` had missed setup by 10.4 ps. After the tree setup was met at SS, with 5,053 hold buffers. Global
routing had no overflow and detailed routing ended with 0 violations.

The timing ECO on the routed wires read setup +73.2 ps and hold -21.6 ps, and the resizer repaired hold with two
buffers, but its detailed route stopped with ``DRT-1231`` on a pin that it had not touched. The final stage therefore
runs without the ECO.

The whole ``signoff run`` passed 20 checks, among them routing, LVS, crossings, power (213.5 mW with the partitions)
and levels, and failed these, each listed in ``signoff/pending``:

.. code-block:: text

   SIGNOFF FAIL yakushima_sa (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure, ir, drc,
   slack, clocks, electrical

- slack: hold -20.7 ps at SS and FF (42 endpoints at FF), setup +79.4 ps
- ir: VSS 44.8% at the west end of the south strip, VDD 3.42%, against 2%
- drc: 171 M6.W.2 and 43 V7.M7.EN.1 markers at the via stacks onto the partitions
- gatesim: the partition's RTL checks fire from random starts at the top
- equiv and rtl: the partitions' ``scan_in[0]`` pins are driven by the stitched chains
- clocks: port skew 49 ps on two output registers, clock slew 67 ps on four pins
- electrical: 170 pins over the slew limit at SS, no port buffer on ``scan_out[16]``
- structure: three unread AHB inputs, now listed under ``[[allow]]`` but not rerun

Flat timing of both netlists with their SPEF (``make flat-timing``) failed at SS by -183.1 ps on the weight buses
and -94.3 ps on distribution, and at FF by -20.7 ps of hold. These paths pass at the top against the partition's
Liberty view, so the view and the flat netlist disagree. That has not been diagnosed. The shift simulation passed
17 of 17 chains on the final netlists, and the pin order read back equal (618 south, 120 west).

.. image:: img/yakushima_sa_t3_final.png
   :width: 100%

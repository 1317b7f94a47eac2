T5: the top on views with an input edge limit
=============================================

T5 rebuilt the top from placement on P4's layout with new views. Each data input of the views now carries a 150 ps
transition limit, and each view is written with the edge that its corner judges (T4, flat timing). The partition's
layout is P4's. The clock step adds buffers beside the far flops of a leaf, and the final stage runs the timing ECO.

Placement
---------

The placement's resizer found 930 nets over the views' new limit and put in 1,632 buffers, most of them on the
palette bus and the activation lanes between the spine and the partitions. The placed top has 13,942 cells (2,238
um2) and 27.3 ps of setup at SS. After the tree it has 20,252 cells, with 5 buffers beside far flops of a leaf and
197 balance buffers, and +5.2 ps of setup at SS.

Global routing
--------------

Global routing needed 29 of its 30 extra rounds to clear its overflow, at the spine's edges where the nets enter the
partitions, and then stopped in the legalizer after its own repair:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 10 instances:
   [INFO DPL-0035]  wire20026
   [ERROR DPL-0036] Detailed placement failed.

The wire buffers of nets that cross the partitions landed over them, where there are no rows, and the stage's
legalizer has the default reach of 27 um across and 100 rows. The placement stage had met this before and uses
``-max_displacement {250 150}``. The global-route stage now gets the same reach (``pre_global_route.tcl``), and T5 B
ran again from the tree.

T5 B stopped the same way. The legalizer that failed is the one that the resizer runs inside ``repair_design`` at
global routing, not the stage's own ``detailed_placement`` calls, so the wider reach never reached it. T5 C runs
global routing without its repair (``SKIP_INCREMENTAL_REPAIR``): the repairs after placement and after the tree stand,
and the final stage's ECO repairs setup and hold on the extracted wires.

T5 C
----

Global routing again needed 29 extra rounds and ended with no overflow (756,447 um of wire, T4 B 515,319). Detailed
routing ended with 0 violations after 7,377 in its first pass (T4 B 4,844). The project's report on the routed,
extracted top reads +100.0 ps setup and -69.2 ps hold at SS, on the SDC as the flow wrote it after the tree. The
final stage's ECO reads the SDC again and saw this:

.. code-block:: text

   [INFO FLW-0941] ECO: routed setup -417.5 ps, hold -2.6 ps
   [INFO RSZ-0094] Found 480 endpoints with setup violations.
          0* |  ... | -417.508 | -19450.3 | -38317.6 |  480 | g_column\[2\].u_east/pal_data[159]
   [ERROR RSZ-0074] Failed to build tree from global routes for pin
     'u_weight_staging/palette_bus\[15\]$_DFF_P_/QN' and net 'u_weight_staging/_1202_' at grid (231135, 76095):
     found route to 1 pins, expected 2

The misses are at the partitions' palette inputs. The buffers that placement put on the palette bus for the new
edge limit sit on placement's estimate of the wires, and without the repair at global routing nothing met the limit
on the routed wires. The ECO's own repair then stopped on a net whose global route did not reach both pins. No
sign-off run was made on T5, and the session ended here.

What T5 shows for the next run: the palette bus needs buffers that survive routing. A buffer for each bank and
column, placed at the partitions' pin edge by the flow, would make the bus a short, fixed tree. The alternative is to
keep the repair at global routing and keep its wire buffers off the partitions, with placement blockages over them
during that repair, which the flow does not yet have.

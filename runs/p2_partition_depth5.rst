P2: partition at depth 5
========================

At depth 4 the partition placed 17,928 cells (run P1), well short of the planned 26,000. Depth 5 synthesized to
22,271 cells and 2,927 um2 with scan flops, and the floorplan script solved a 96-row strip of 195.7 um from that area
at 58%. Its placement gave 21,765 cells (535 taps more) and 57.1% utilization, and the first clock tree took the count
to 25,634, so depth 5 is the one nearest the plan. The depth is frozen in ``rtl/yakushima_pkg.sv``.

.. image:: img/pe_partition_d5_place.png
   :width: 100%

The picture shows the strip with the spine end on the right. PE 0 (green) sits at the far end and the PEs follow
toward the spine, with the palette lookup and the ports (grey) at the spine end, as the plan places them.

Timing after placement at SS is met with 136 ps to spare, and the worst paths are the adders' alignment stage in
PEs 1 and 3:

.. code-block:: text

   g_pe[3].u_pe/g_adder.u_adder/stage1_aligned[3]$_SDFF_PP0_/D   838.48  702.75  135.73 (MET)
   g_pe[1].u_pe/g_adder.u_adder/stage1_aligned[11]$_SDFF_PP0_/D  838.32  701.91  136.41 (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells (taps aside)
     - 21,765
   * - cell area
     - 2,885 um2
   * - core area
     - 5,050 um2
   * - utilization
     - 57.1%
   * - setup WNS SS / FF
     - +135.7 / +364.0 ps
   * - hold WNS SS / FF, before the tree
     - +10.9 / +0.7 ps

Source: commit ``7da1c75``, ``make pe_partition-place``.

P1: partition synthesis settings
================================

The first full-size partition (depth 4, scan flops swapped in, 96-row strip at 58% starting utilization) was placed
twice from the same RTL, once with the platform's synthesis defaults and once with the adder map removed and the
generic ABC pass skipped (``ADDER_MAP_FILE`` empty, ``SYNTH_ARGS = -noabc``). Both runs used slow and fast corners for
repair and LVT first in the Vt list.

With the kit's full and half adder cells the multiplier's first stage and the adders' normalise stage missed by up to
44 ps after placement. The worst paths were all arithmetic:

.. code-block:: text

   g_pe[1].u_pe/u_multiplier/stage1_exponent[5]$_DFF_P_/D   832.42  876.60  -44.18 (VIOLATED)
   u_final_adder/sum[22]$_SDFF_PP1_/D                       832.98  870.84  -37.86 (VIOLATED)
   g_pe[2].u_pe/g_adder.u_adder/sum[22]$_SDFF_PP1_/D        838.77  871.92  -33.15 (VIOLATED)

The FAx1 chains in the partial-product reduction and the carry of the 24-bit significand add are slow at SS. With
the adders left to ABC's delay mapping, the same stages came out with 130 ps to spare, for 3% more cell area.

.. list-table::
   :header-rows: 1

   * - Settings
     - Placed cells
     - Cell area um2
     - WNS SS
     - TNS SS
     - WNS FF
   * - platform defaults
     - 18,237
     - 2,313
     - -44.2
     - -935.6
     - +356.8
   * - no adder map, ``-noabc``
     - 17,928
     - 2,379
     - +130.3
     - 0
     - +361.0

The second set is in ``flow/pe_partition/config.mk``. Both runs stopped at detailed placement, so no overflow or
DRC figure exists for them. They used the working tree that became commit ``7da1c75``, with the depth at 4.

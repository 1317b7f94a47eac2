T2: top routed on interim partition views
=========================================

The top was taken to GDS on views of the partition written from its clock-tree database, because the routed
partition's views only came at the end of the session. Scan was swapped in (3,392 flops; the 14 synchronizer flops
stay plain) and stitched into 16 core chains of 204 or 205 top flops, each ending at its partition's first chain, and
one ``hclk`` chain of 118 flops. The shift simulation passed 17 of 17 chains on the globally routed database.

The tree builder took the partition's insertion delay from its Liberty (about 276 ps at SS) but left clock-gate
branches and partition clock pins 50 to 190 ps early. ``flow/yakushima_sa/balance_clock.tcl`` added 214 buffers in
front of the early branches. After routing the mean spine flop was within 16 ps (SS) and 61 ps (FF) of the mean
partition flop on the distribution paths.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - SLVT
     - Setup WNS / TNS SS
     - Hold WNS SS
     - Hold WNS / TNS FF
     - Router violations
   * - placement
     - 10,271
     - 5.2%
     - -1.9 / -1.9
     - -1.3
     - -6.2
     - not run
   * - clock tree
     - 21,105
     - 3.1%
     - -11.9 / -11.9
     - +16.0
     - +2.9
     - not run
   * - final, extracted
     - 21,788
     - 3.0%
     - -11.9 / -11.9
     - -31.8
     - -35.8 / -3,958
     - 128

Global routing ended with no overflow. Detailed routing stayed at 128 violations from iteration 5 to 64, all at six
palette pins of each partition that the interim LEF put against the partition's own M5 supply straps. The routed
partition's LEF has no such pin. Hold misses at FF run from the ungated palette port flops to the gated beat flops,
whose branch balance moved once the tree was routed. The setup miss ends at ``u_block_sequencer/act_ready``.
Of the 9,723 hold buffers at the clock tree, most come from the 61 ps FF skew on the palette bus.

Not run on this database: ``signoff run``, flat timing, IR drop. Source: the tree of commit ``1c4f5bd``, run by hand
with ORFS on the interim views (the ``level.mk`` stages were written after it).

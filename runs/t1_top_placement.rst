T1: top placement
=================

The top was taken through detailed placement with the sixteen partitions as abstracts written from the partition's
placed database, so these figures carry ideal clocks and estimated wires. Run A used the depth-4 partition and run B
the depth-5 one.

.. image:: img/yakushima_sa_d5_place.png
   :width: 100%

The picture of run B shows the two banks (west R0, east MY) around the spine, the south strip with the port
registers fanning in from the south pins to the spine foot, and the AHB-Lite registers in the southwest corner.

In run A the ``hclk`` domain missed setup by 229 ps. The path ran from ``hwdata`` to ``hresp`` through the check of
the ``ROWS_PER_BLOCK`` value, so it had only what was left of 2.5 ns after a 1.25 ns budget on each side, which is
nothing. The RTL now takes one wait state on a ``ROWS_PER_BLOCK`` write and checks the value into the response
registers, and the interface specification says so. Run B has 785 ps to spare on ``hclk``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run A (D = 4)
     - Run B (D = 5)
   * - die
     - 397.4 x 248.4 um
     - 438.9 x 274.3 um
   * - ``clk`` setup WNS SS / FF
     - +125.3 / +254.9 ps
     - +62.6 / +195.0 ps
   * - ``hclk`` setup WNS SS / FF
     - -229.3 / -136.0 ps
     - +785.0 / +999.8 ps
   * - hold WNS SS / FF, no repair
     - -7.5 / -60.7 ps
     - +1.0 / -14.3 ps
   * - placed cells (taps aside)
     - 8,926
     - 10,462
   * - SLVT share
     - 4.1%
     - 5.1%

The tightest ``clk`` path in run B is the palette bus to column 7, about 200 um from the broadcast registers through
three buffers (+62.6 ps). Hold was not repaired in these runs, and scan was not yet inserted at the top. Run A used
the tree before commit ``7da1c75``, run B commit ``76e52cc`` with the flow files that it added.

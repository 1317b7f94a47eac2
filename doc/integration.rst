Yakushima-SA integration notes
==============================

``yakushima_sa`` is a hard block of 449.28 x 280.8 um (1.6 to 1) with no macros inside. Its chain depth
(``PE_DEPTH``) is 5, so an activation row has ten lanes and ``act_data`` is 160 bits wide. All data ports sit on its
south edge, which abuts the neighbor buffer, and the AHB-Lite, scan and ``hclk`` ports sit on its west edge. The block
routes signals on M1 to M7 and its supply mesh on M8 and M9, so NPU wiring must go around it. What is seen at the
ports and registers is specified in the interface document (Yakushima-SA interface). These notes give what the NPU top
level must provide and what it receives.

Pin order
---------

The pin order is written in ``doc/pin_order.txt``, one pin a line with its edge and group. The south edge runs west
to east and the west edge south to north. The flow's pin-order script (``flow/yakushima_sa/pin_order.py``) generates
the file from ``PE_DEPTH`` (5), the floorplan places the top's pins from it, and the order is read back from the
placed top and compared with the file. The south edge holds eight groups, west to east. Activation lane ``k``
(``act_data[16k+15:16k]``) sits in group ``floor(8k / 10)``, so groups 0 and 4 carry two lanes (0 and 1, 5 and 6)
and every other group one. Group ``g`` then carries ``idx_data[8g+7:8g]``, ``pal_data[16g+15:16g]`` and the output
word of column ``g`` (``out_data[32g+31:32g]``), in that order.

=====  =====  ============  ====
Group  Lanes  Matrix rows   Pins
=====  =====  ============  ====
0      0, 1   0, 5          88
1      2      1             72
2      3      6             72
3      4      2             72
4      5, 6   7, 3          88
5      7      8             72
6      8      4             72
7      9      9             72
=====  =====  ============  ====

The ten handshake, ``clk`` and ``rst_n`` pins sit between groups 3 and 4, at the foot of the central spine, so the
south edge has 618 pins and the west edge 120. The order holds for the block placed R0, and a mirrored placement
would reverse it.

Clocks and budgets
------------------

=========  ========  ==========================================================
Clock      Period    Use
=========  ========  ==========================================================
``clk``    889 ps    core, south edge at the spine foot
``hclk``   2.5 ns    AHB-Lite, west edge, asynchronous to ``clk``
both       10 ns     scan shift
=========  ========  ==========================================================

``clk`` and ``hclk`` have no phase relation, and every crossing between them is synchronized inside the block. The
block is timed at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) with a setup uncertainty of 27 ps, a hold uncertainty of
8 ps and 5% OCV. The budgets below are the delay that the NPU side of each port may use, counted from the ``clk`` or
``hclk`` edge.

==========================================================================  =========  =========
Ports                                                                       Input      Output
==========================================================================  =========  =========
``act_valid``, ``idx_valid``, ``pal_valid``, their data, ``out_credit``     355 ps
``act_ready``, ``idx_ready``, ``pal_ready``, ``out_valid``, ``out_data``               400 ps
AHB-Lite (``h*``)                                                           1.25 ns    1.25 ns
==========================================================================  =========  =========

Every ready and valid output and ``out_data`` come straight from a register, and every input is registered at the
port.

Credits and the output buffer
-----------------------------

The block starts with 35 credits after a core reset, so the neighbor's output buffer must hold 35 rows. The neighbor
returns one credit with each cycle of ``out_credit`` high, when it frees an entry. An output leaves the block 28
cycles after its row was accepted, and a credit is away for 32 cycles when the neighbor raises ``out_credit`` in the
cycle after it captures an output, so 35 credits sustain one row per cycle with three cycles to spare for a slower
return. A pulse beyond the credits taken is dropped by the block and shows a fault in the neighbor.

Resets
------

``rst_n`` is the core reset. It may be asserted and released at any time, and the block synchronizes its release.
Because ``out_credit`` cannot be refused and the block's counter returns to 35, ``rst_n`` must also reset the
neighbor's output buffer. It must also restart the neighbor's activation, index and palette senders at row 0 and
beat 0 of a new block. A sender that kept its place would have its next beat taken as beat 0, and every later block
would mix weights from two blocks (design review, S1).

``hresetn`` is the fabric reset. It must be released synchronously to ``hclk``, as AHB-Lite requires, because the
register logic uses it directly and takes a transfer in the first cycle after it rises. It may be asserted alone,
which pauses the array without losing the stream.

The minimum low times of both resets are in the interface document, in its section on resets. Both clocks must run
during a core reset.

Power
-----

The block's M8 and M9 mesh is fed from the NPU's bumps above it, and the feed points must be at a pitch of 50 um or
less for each rail. That is about 48 points a rail over the outline. The block's static IR drop limit of 3% a rail
(18.9 mV at 0.63 V) is counted from those feed points, so the NPU's own drop above them is outside it.

Scan and test
-------------

==================  ====  =====  ===========================================================
Port                Dir   Width  Use
==================  ====  =====  ===========================================================
``scan_en``         in    1      shift enable, also forces every clock gate on
``test_mode``       in    1      bypasses the ``rst_n`` synchronizer so the tester owns reset
``scan_in``         in    17     chains 0 to 15 on ``clk``, chain 16 on ``hclk``
``scan_out``        out   17     chain outputs, same numbering
==================  ====  =====  ===========================================================

Scan is full. Chain ``p`` up to 7 runs through the west partition of column ``p``, and chain ``p`` from 8 to 15
through the east partition of column ``p - 8``. Chain 16 holds the ``hclk`` flops. In shift both clocks run at
100 MHz. ``test_mode`` must be 0 in functional operation. The chain lengths follow from the hand-off netlist.

Hand-off views
--------------

``make`` builds the hand-off views into ``build/handoff/``. The pin-order file stays in ``doc/``.

=============  ======================================  =====================================
View           Levels                                  Variants
=============  ======================================  =====================================
GDS            top (partitions merged), partition
LEF            top, partition
Liberty        top, partition                          SS, TT and FF
netlist        top, partition                          Verilog of the routed block
SPEF           top, partition                          one extraction, which serves every corner
SDC            top, partition                          one for each mode (``func``, ``shift``)
=============  ======================================  =====================================

The Liberty models describe the routed block at each corner. The partition's models give every data input a
``max_transition`` of 150 ps, which the level above must meet at the pin, because the first cell behind most inputs
is a hold delay cell whose delay grows quickly with a slow edge. Their setup and hold values are single numbers,
written with a 150 ps input edge at SS (the worst case for setup), 80 ps at TT and 20 ps at FF (the worst case for
hold). The top's models are written the same way. Each arc holds one value, from the level's longest path at
nominal delay, for hold as well as setup, so a hold check against these models alone is optimistic: at FF the
partition's ``sum_out`` outputs read about 25 ps later than its shortest path. Hold across the hierarchy is judged
by flat timing, every netlist with its SPEF in one session, as the project's own ``make flat-timing`` does. What
was run to produce the views, and what was not, is stated in the README.

Yakushima-SA integration notes
==============================

``yakushima_sa`` is a hard block of 449.28 x 280.8 um (1.6 to 1) with no macros inside. Its chain depth (``PE_DEPTH``)
is 5, so an activation row has ten lanes and ``act_data`` is 160 bits wide. All data ports sit on the south edge,
which abuts the neighbor buffer, and the AHB-Lite, scan and ``hclk`` ports sit on the west edge. The block routes
signals on M1 to M7 and its supply mesh on M8 and M9, and its abstract obstructs M1 to M9 over the block, so NPU
wiring must go around it. What is seen at the ports and registers is specified in the interface document (Yakushima-SA
interface). Figures below come from R3 (``runs/r3_status_reset.rst``), run T25 for the top and P13 for the
partition, where they name that run. The others name release 1.0's build (``runs/r1_release.rst``), run T14 for the
top and P7 for the partition, whose partition equals P13 in every figure.

Placement and pins
------------------

The block is placed R0 with the neighbor buffer against its south edge. The pin order was read back and checked for R0
only. MY would reverse the south edge's order, and R180 would also turn that edge to the north. South pins are M5
rectangles of 0.024 x 0.288 um and west pins M4 rectangles of 0.288 x 0.024 um, both at the die edge. Every pin center
lies at 12 nm plus a multiple of 48 nm from the block's origin, which is the kit's M5 track grid in x and its M4 track
grid in y. The origin must therefore sit on a 48 nm grid in both directions to keep the pins on the NPU's tracks.

The written order is ``doc/pin_order.txt``, one pin a line with its edge and group. The south edge runs west to
east and the west edge south to north. Activation lane ``k`` (``act_data[16k+15:16k]``) sits in group
``floor(8k / 10)``, so groups 0 and 4 carry two lanes and every other group one. Group ``g`` then carries
``idx_data[8g+7:8g]``, ``pal_data[16g+15:16g]`` and ``out_data[32g+31:32g]``, in that order. The ten handshake,
``clk`` and ``rst_n`` pins sit between groups 3 and 4, at the foot of the central spine, in the order ``act_valid``,
``act_ready``, ``idx_valid``, ``idx_ready``, ``pal_valid``, ``pal_ready``, ``clk``, ``rst_n``, ``out_valid``,
``out_credit``.

The offsets below are pin centers from the block's southwest corner, along the edge, as written in the top's LEF
(T14).

=====  =====  =====  ====  =================  ===========  =================  ===========
Edge   Group  Lanes  Pins  First pin          Offset (um)  Last pin           Offset (um)
=====  =====  =====  ====  =================  ===========  =================  ===========
south  g0     0, 1   88    ``act_data[0]``    3.468        ``out_data[31]``   60.684
south  g1     2      72    ``act_data[32]``   61.356       ``out_data[63]``   108.012
south  g2     3      72    ``act_data[48]``   108.684      ``out_data[95]``   155.388
south  g3     4      72    ``act_data[64]``   156.012      ``out_data[127]``  202.716
south  spine         10    ``act_valid``      223.740      ``out_credit``     225.516
south  g4     5, 6   88    ``act_data[80]``   246.540      ``out_data[159]``  303.756
south  g5     7      72    ``act_data[112]``  304.428      ``out_data[191]``  351.084
south  g6     8      72    ``act_data[128]``  351.756      ``out_data[223]``  398.460
south  g7     9      72    ``act_data[144]``  399.084      ``out_data[255]``  445.788
south  all           618   ``act_data[0]``    3.468        ``out_data[255]``  445.788
west   ahb           84    ``hclk``           2.892        ``hresp``          38.028
west   test          36    ``test_mode``      38.460       ``scan_out[16]``   53.292
west   all           120   ``hclk``           2.892        ``scan_out[16]``   53.292
=====  =====  =====  ====  =================  ===========  =================  ===========

The pins of each half of the south edge are spread evenly over the half and rounded to the M5 tracks, so the pitch
inside groups g0 to g7 is 0.624 or 0.672 um (13 or 14 tracks). The spine group is packed tighter, at 0.144 to
0.240 um. Group g3 ends and g4 begins 21.024 um from the spine group. The west pins are 0.384 or 0.432 um apart
(8 or 9 M4 tracks).

Clocks and port budgets
-----------------------

=========  ========  ==========================================================
Clock      Period    Use
=========  ========  ==========================================================
``clk``    889 ps    core, south edge at the spine foot
``hclk``   2.5 ns    AHB-Lite, west edge, asynchronous to ``clk``
both       10 ns     scan shift
=========  ========  ==========================================================

``clk`` and ``hclk`` have no phase relation, and every crossing between them is synchronized inside the block.
Outside a reset, either clock may stop low and start again. The
block is timed at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) with a setup uncertainty of 27 ps, a hold uncertainty of
8 ps and 5% OCV.

The port budgets count from the mean clock arrival at the block's registers, not from the clock pin. The neighbor's
port registers, and the fabric's for AHB-Lite, must be clocked at that arrival, counted from the edge at the block's
clock pin. The figures are those of signoff's clock check on T25, which also holds every port register of the block
within 5% of the period (44.45 ps) of the mean.

=========  =============  =============  =====================================================
Clock      Arrival (SS)   Arrival (FF)   Port registers, farthest from the mean (SS, FF)
=========  =============  =============  =====================================================
``clk``    502.0 ps       311.9 ps       37.0 ps, 30.7 ps (628 registers)
``hclk``   134.9 ps       78.9 ps        3.8 ps, 2.5 ps (104 registers)
=========  =============  =============  =====================================================

The NPU must meet both corners, because the block's tree and the NPU's need not scale alike between them. A
neighbor register clocked later than the table takes the difference from the input budget and from the hold margin
of the outputs, and one clocked earlier takes it from the output budget and from the hold margin of the inputs.

The budgets below are the delay that the NPU side of each port may use. The minimum delay is 0 on every port, so data
from the neighbor must not change before the clock arrival, and the neighbor's capturing registers must need no hold
time after it. The budgets assume a ``BUFx4_ASAP7_75t_L`` driving every input and a load of 4 fF on the core outputs
and 10 fF on the others.

==========================================================================  =========  =========
Ports                                                                       Input      Output
==========================================================================  =========  =========
``act_valid``, ``idx_valid``, ``pal_valid``, their data, ``out_credit``     355 ps
``act_ready``, ``idx_ready``, ``pal_ready``, ``out_valid``, ``out_data``               400 ps
AHB-Lite (``h*``, ``hresetn`` included)                                     1.25 ns    1.25 ns
==========================================================================  =========  =========

Every ready and valid output and ``out_data`` come straight from a register, and every input is registered at the
port. ``rst_n`` has no budget, since it is asserted asynchronously and released through a synchronizer.

Credits and the output buffer
-----------------------------

==============================================================  ==========
Figure                                                          Value
==============================================================  ==========
credits after a core reset (``CREDITS``)                        35
neighbor's output buffer                                        35 rows
fixed latency, row accepted to output (T14 bench)               28 cycles
time a credit is away, returned in the cycle after its capture  32 cycles
==============================================================  ==========

The block starts with 35 credits after a core reset, so the neighbor's output buffer must hold 35 rows. The neighbor
returns one credit with each cycle of ``out_credit`` high, when it frees an entry. A neighbor that raises
``out_credit`` in the cycle after it captures an output gets each credit back in 32 cycles, so 35 credits sustain
one row per cycle with three cycles to spare for a slower return. More credits than were taken show a fault in the
neighbor, and the counter then stays at 35.

Resets and start-up
-------------------

=============  ======================================================  ===================
Reset          Minimum low time                                        Release
=============  ======================================================  ===================
``rst_n``      8 ``hclk`` and 16 ``clk`` cycles, both clocks running   at any time
``hresetn``    4 ``hclk`` and 3 ``clk`` cycles, both clocks running    on an ``hclk`` edge
both           the longer of the two
=============  ======================================================  ===================

At nominal clocks the ``rst_n`` minimum is 20 ns and the ``hresetn`` minimum 10 ns. Both clocks must run during
either reset. The core reset has to reach the ``hclk`` side and drop any configuration transfer before the core
leaves reset, and the fabric reset has to reach the core's synchronizer.

``rst_n`` is the core reset. It is asserted asynchronously and its release is synchronized in the block, so the
first transfer on any port can come at the third or fourth ``clk`` edge after the first edge that samples
``rst_n`` high. While the core is in reset every ready output and ``out_valid`` are low. Because ``out_credit``
cannot be refused and the counter returns to 35, ``rst_n`` must also reset the neighbor's output buffer. It must
also restart the neighbor's activation, index and palette senders at row 0 and beat 0 of a new block. A sender that
kept its place would have its next beat taken as beat 0, and every later block would mix weights from two blocks
(design review, S1).

``hresetn`` is the fabric reset. It must be released synchronously to ``hclk``, as AHB-Lite requires, because the
register logic uses it directly and takes a transfer in the first cycle after it rises. Asserted alone, it pauses
the array. The rows in flight complete, and the position in the stream, the credits and the staged weights are
kept, so the neighbor need not restart. Software writes the registers again and sets ``CTRL.ENABLE`` to resume.

``test_mode`` must be 0 in functional operation, since it bypasses the ``rst_n`` synchronizer. After both resets the
array is disabled with a block length of 8 rows. The neighbor may send the index and palette beats of block 0 at once.
Software writes ``ROWS_PER_BLOCK`` (offset 0x08) if the blocks are longer and then sets ``CTRL.ENABLE`` (offset 0x04),
and the first row is accepted once the core has taken the enable and block 0's weights are complete.

Power
-----

The block's supply pins are its M9 straps. They are 1.6 um wide and run north to south from y = 2.151 to
278.649 um, VDD at x = 13.41 + 12.5k um (35 straps) and VSS at x = 7.16 + 12.5k um (36 straps), given as centers.
M8 below them follows the partition pitch, and the grid drops onto the partitions' M5 supply pins through M6 and
M7 straps over each partition (``flow/yakushima_sa/pdn.tcl``).

The block is fed from the NPU's bumps above it, at a pitch of 50 um for each rail, with each bump's 16 um pad on an M9
strap of its rail. The feed points that the drop analysis uses are those bumps (``signoff/yakushima_sa.bumps.toml``,
generated from the floorplan by ``flow/yakushima_sa/bump_sources.py``), each fed at five points 4 um apart along its
strap. The NPU must place its bumps at these centers, because the top's drop below was measured from them.

=====  =====  ==============================  ==============================
Rail   Bumps  Centers in x (um)               Centers in y (um)
=====  =====  ==============================  ==============================
VDD    54     13.41 + 50i, i = 0 to 8         12.5 + 50j, j = 0 to 5
VSS    45     32.16 + 50i, i = 0 to 8         37.5 + 50j, j = 0 to 4
=====  =====  ==============================  ==============================

The static drop limit of 3% a rail is counted from those feed points, so the NPU's own drop above them is outside
it. The drops of the two levels add, so the limit is shared out as below. Signoff analyses the drop at the typical
corner with the workload's power, and the percentages are of that corner's 0.7 V supply.

=================================================  =====  ================  ================  ====
Level                                              Limit  VDD               VSS               Run
=================================================  =====  ================  ================  ====
top, feed points to its cells and partition pins   2%     1.01% (7.06 mV)   1.20% (8.37 mV)   T14
partition, its M5 pins to its cells                1%     0.63% (4.41 mV)   0.46% (3.21 mV)   P7
both levels, added                                 3%     1.64%             1.66%
=================================================  =====  ================  ================  ====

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

Scan is full. In shift both clocks run at 100 MHz, and every port leaves 2 ns of the period to the tester, in and
out. In functional mode the scan ports keep a fifth of their clock's period (178 ps on ``clk``, 500 ps on
``hclk``). Core chain ``p`` runs through the top's flops near partition ``p`` and then through that partition's
four chains, which the top links in series (2,738 flops, P7). The lengths below are those of the top's chain file
(T14) with the partition added.

=======  ========  ================================================  ==========  ==============
Chains   Clock     Path                                              Top flops   Length (flops)
=======  ========  ================================================  ==========  ==============
0 to 7   ``clk``   top, then the west partition of column ``p``      204 or 205  2,942 or 2,943
8 to 15  ``clk``   top, then the east partition of column ``p - 8``  205         2,943
16       ``hclk``  every ``hclk`` flop                               118         118
=======  ========  ================================================  ==========  ==============

Chains 3 and 7 have 205 top flops and chains 0 to 2 and 4 to 6 have 204. Every scan flop inverts from its scan
input to its output, so a chain of odd length (2,943) shifts out the complement of what went in.

Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff/``.

==============================================  ==========================================  ===========================
File                                            Contents                                    Variants
==============================================  ==========================================  ===========================
``yakushima_sa.gds``, ``pe_partition.gds``      layout, the top with the partitions merged
``yakushima_sa.lef``, ``pe_partition.lef``      abstract
``yakushima_sa_*.lib``, ``pe_partition_*.lib``  timing views                                ``slow``, ``typ``, ``fast``
``yakushima_sa.v``, ``pe_partition.v``          netlist of the routed level
``yakushima_sa.spef``, ``pe_partition.spef``    extraction, which serves every corner
``yakushima_sa_*.sdc``, ``pe_partition_*.sdc``  constraints                                 ``func``, ``shift``
``pin_order.txt``                               the written pin order
==============================================  ==========================================  ===========================

The SDC files stand alone. ``make handoff`` writes them from the routed layout, with the reference of every port
delay written out as a register clock pin, the one nearest the mean clock arrival at SS and FF, which each file's
header names with its arrival at both corners. They are read on the hand-off netlist of their level, since that pin
lies inside it. A tool that reads only the timing views must set the port delays against the clock arrivals given
above.

Hold at the chip level is judged on the flat netlists with their extraction, not on the views. The files for it are
``yakushima_sa.v``, ``pe_partition.v``, ``yakushima_sa.spef`` and ``pe_partition.spef``, with the kit's cell
libraries of every threshold voltage at the corner. Both netlists are read and linked as ``yakushima_sa``. The top's
SPEF is read once, and the partition's once under each of its sixteen instances (``g_column[0]`` to
``g_column[7]``, ``u_west`` and ``u_east``) with ``read_spef -path``. A second read of the top's SPEF drops the wire
of every net that crosses into a partition. ``make flat-timing`` does the same with signoff's copies of these
files. Those netlists are byte for byte the hand-off netlists, and those SPEF carry the same values and differ only
in the hierarchy divider. In R3 (T25) it met hold by 11.3 ps at SS and 0.7 ps at FF.

What the timing views leave out
-------------------------------

The views are written from the routed level with its extraction, one corner a view, and their arcs are nominal.
The 5% OCV derates of the block's own sign-off are therefore not in them. Each setup and hold constraint at an input
is a single number for one input edge, 150 ps at SS (the worst case for setup), 80 ps at TT and 20 ps at FF (the
worst case for hold). Every data input of both levels carries a ``max_transition`` of 150 ps, which the level above
must meet at the pin, because the first cell behind most inputs is a hold delay cell whose delay grows quickly with
a slow edge.

Each clock-to-output arc comes twice. The first holds the level's longest path to the output, as
``write_timing_model`` writes it, and sets the late arrival. The second, marked ``sdf_cond : "shortest_path"``,
is the same table shifted down by the spread between the longest and the shortest nominal arrival at that output,
and sets the early arrival. OpenSTA takes the later of the two for setup and the earlier for hold. A tool that
reads only one arc for each pin pair sees the longest path for hold too, and is then optimistic by the spread below
(P7 and T14 views of the release build, at the smallest table load).

=========================================  ==========  ==========
Outputs                                    Spread, FF  Spread, SS
=========================================  ==========  ==========
partition ``sum_out``                      9.9 to 10.5 16.7 to 18.0
partition ``scan_out``                     9.7 to 28.6 16.4 to 50.4
top ``out_data``                           13.9 to 18.5 25.6 to 33.3
top ``out_valid``, ready outputs           10.9 to 14.7 20.2 to 26.0
top ``hrdata``                             85.9 to 114.0 164.8 to 207.3
top ``hreadyout``, ``hresp``               4.8 to 5.0  9.9 to 10.6
top ``scan_out``                           4.3 to 25.3 9.1 to 43.7
=========================================  ==========  ==========

The spread of ``hrdata`` is wide because it is decoded in the data phase: its shortest path runs from the
``read_phase`` register through the output gate, and its longest from the address register through the read
multiplexer.

What the views still leave out is the derate inside each level, since their arcs and checks are nominal. Inside a
partition the capture tree is about 185 ps long at FF, so its 5% derate is about 9 ps of hold that the views'
input checks do not show. The top's repair adds 10 ps of hold margin at the partitions' inputs for that reason. In
R3 (T25) flat timing at FF met hold by 17.0 ps on the weight buses into the partitions, 21.7 ps on the
distribution, 67.2 ps on the west-sum crossing and 61.0 ps on the east sums, and by 0.7 ps on all paths. Hold at the chip level should therefore
be judged flat, with the files named under Hand-off views, or with that much margin at the block's ports.

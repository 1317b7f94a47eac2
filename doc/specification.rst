Yakushima-SA specification
==========================

Yakushima-SA is a weight-stationary FP16 matrix array for a phone NPU, which carries four of them beside its INT8
engines. Every ``clk`` cycle it takes one row of ``2D`` FP16 activations and gives eight FP32 dot products, one for
each column of the current weight block. Weights arrive compressed, as a 4-bit index for each PE and a 16-entry FP16
palette for each block of rows. ``D`` is the PE chain depth (``PE_DEPTH``), legal from 3 to 5 and frozen at 5 after
the trial synthesis, so a row has ten lanes (160 bits) and the array does 80 FMAs a cycle. Figures in this document
are for ``D = 5`` unless a formula in ``D`` is given.

The block is built on ASAP7 for 1.125 GHz (889 ps) at SS, 0.63 V, 100 C. It consists of sixteen copies of one
hardened partition, ``pe_partition``, and a top level, ``yakushima_sa``. What is seen at the ports and registers of
the top is specified in the interface document (Yakushima-SA interface), and this document does not repeat it.

Data flow
---------

The matrix has ``2D`` rows and 8 columns. Rows 0 to ``D-1`` form the west bank and rows ``D`` to ``2D-1`` the east
bank, and each column has one partition in each bank. A partition is a chain of ``D`` PEs. PE ``r`` holds two 4-bit
indices, one for each palette bank, multiplies its activation by the FP16 weight that the index selects, and adds the
exact product into the FP32 partial sum from PE ``r-1``. PE 0 starts from +0.

A row arrives on the south edge in the neighbor buffer's lane order and is registered at the foot of the central
spine. There the lanes are split between the banks (even lanes west, odd lanes east) and skewed. Lane ``r`` is
delayed by ``3r`` cycles, one adder latency for each PE, so that the product of PE ``r`` meets the sum from PE
``r-1``. East lanes get two more cycles, so that the east chain ends in the cycle in which the west sum arrives across
the spine. All eight partitions of a bank see a row in the same cycle.

The west partition of a column sends its chain result across the spine, and the east partition adds it to its own
chain result. The east partitions' sums are the column results, and they run down the spine to the output port
register. A strap (``east_bank``) enables the final add. In the west bank the final adder is bypassed and its clock
is gated off.

The partition ports are below. Every input except ``clk``, ``east_bank`` and ``west_sum`` is driven by a top
register. ``west_sum`` comes straight from the west partition's ``sum_out`` register (0 in the west bank), and
``sum_out`` comes straight from a register.

===============  ====  =====  ===============================================================================
Port             Dir   Width  Function
===============  ====  =====  ===============================================================================
``clk``          in    1      core clock
``rst_n``        in    1      synchronous reset, active low, synchronized and retimed by the top
``east_bank``    in    1      strap, 1 in the east bank (adds ``west_sum``), 0 in the west bank
``act_valid``    in    1      row valid, timed with lane 0
``act_tag``      in    1      block parity of the row, timed with lane 0
``act_data``     in    16D    lane ``r`` for PE ``r`` at ``[16r+15:16r]``, arriving ``3r`` cycles after lane 0
``load_valid``   in    1      load token, timed with lane 0
``load_bank``    in    1      palette bank written by the token
``pal_data``     in    256    palette bus, entry ``e`` at ``[16e+15:16e]``
``idx_data``     in    4D     index bus of this partition, PE ``r`` at ``[4r+3:4r]``
``west_sum``     in    32     west partial sum, used in the east bank only
``sum_out``      out   32     chain result (west) or ``west_sum`` plus chain result (east)
``scan_en``      in    1      scan shift enable, also the test enable of every clock gate
``scan_in``      in    4      scan chain inputs
``scan_out``     out   4      scan chain outputs
===============  ====  =====  ===============================================================================

Numerics
--------

Products
~~~~~~~~

Every FP16 value, subnormals included, is an integer multiple of :math:`2^{-24}`, the smallest subnormal. Its
significand has at most 11 bits, and the largest value is :math:`65504 = 2047 \cdot 2^5`. The product of two FP16
values therefore has a significand of at most 22 bits (:math:`2047^2 = 4{,}190{,}209 < 2^{22}`), is a multiple of
:math:`2^{-48}`, and is below :math:`65504^2 = 4{,}290{,}774{,}016 < 2^{32}` in magnitude. The smallest nonzero
product is :math:`2^{-24} \cdot 2^{-24} = 2^{-48}`. Every product converts to FP32 exactly, with a biased exponent
from 79 to 158, so the multiplier never rounds. FP16 subnormal inputs are normalised in the multiplier.

Sums
~~~~

Every add is an IEEE FP32 add with round to nearest even. Let :math:`s_j` be a chain's partial sum after ``j``
products (:math:`s_0 = +0`) and ``r`` the column result, the west sum plus the east sum. We show two claims.

1. Every :math:`s_j` and ``r`` is a multiple of :math:`2^{-48}`.
2. :math:`|s_j| \le j \cdot 2^{32}` and :math:`|r| \le 2D \cdot 2^{32} \le 10 \cdot 2^{32} < 2^{36}`.

For the first claim, the exact sum ``x`` of two multiples of :math:`2^{-48}` is one too. If :math:`|x| < 2^{-24}`,
then :math:`x = n \cdot 2^{-48}` with :math:`|n| < 2^{24}`, which FP32 holds exactly, so the add returns ``x``. If
:math:`|x| \ge 2^{-24}`, then ``x`` lies in a binade :math:`[2^e, 2^{e+1})` with :math:`e \ge -24`, in which FP32
values are :math:`2^{e-23} \ge 2^{-47}` apart. The rounded sum is a multiple of that spacing (:math:`2^{e+1}` is one
too), so it is a multiple of :math:`2^{-48}`.

For the second claim, :math:`|s_{j-1} + p_j| < (j-1) \cdot 2^{32} + 2^{32} = j \cdot 2^{32}`. For ``j`` up to 10,
:math:`j \cdot 2^{32}` is an FP32 value, and rounding to nearest never passes a representable bound, so
:math:`|s_j| \le j \cdot 2^{32}`. The final add is the same with :math:`D \cdot 2^{32}` on each side.

A nonzero sum is thus at least :math:`2^{-48}` (biased exponent 79) and below :math:`2^{36}` (biased exponent at most
162). FP32 normal values have biased exponents 1 to 254, so finite inputs give neither a subnormal sum nor an
overflow. The RTL carries no logic for either, while the reference model keeps the full rule (flush to a signed zero,
overflow to infinity). A sum is zero only when its exact value is zero, and the rules for special values below make
that zero +0.

The model checks the sharper bound :math:`|r| \le 2D \cdot 65504^2`. It holds because an FP32 add with round to
nearest is monotone in each operand, so no partial sum or result is larger in magnitude than in the full-scale row
below, and that row stays at or under the exact bound for every ``D``. The table gives both bounds.

===  ==================  =====================  =======================
D    2D x 65504^2        2D x 2^32              largest biased exponent
===  ==================  =====================  =======================
3    25,744,644,096      25,769,803,776         161
4    34,326,192,128      34,359,738,368         161
5    42,907,740,160      42,949,672,960         162
===  ==================  =====================  =======================

Full-scale example
~~~~~~~~~~~~~~~~~~

This is the failing case R1 of the design review. With every activation and weight at 65504 (``0x7BFF``) the ten
products of a column are each :math:`65504^2`, and the sum passes :math:`2^{32}` at PE 1. An adder trimmed for sums
below :math:`2^{32}` (biased exponent 158) would fail there. The first four adds of a chain are exact. The fifth
gives :math:`5 \cdot 65504^2 = 21{,}453{,}870{,}080`, which lies halfway between two FP32 values 2048 apart, and
rounds to the even one below. The column result is therefore 2048 below :math:`10 \cdot 65504^2 =
42{,}907{,}740{,}160`, and it has biased exponent 162, the top of the range above. The testbench runs this row, and
rows of mixed signs that cancel, against the reference model.

=============================  ==================  ==============  ===============
Value                          Decimal             FP32            Biased exponent
=============================  ==================  ==============  ===============
each product, PE 0 sum         4,290,774,016       ``4F7FC004``    158
sum after PE 1                 8,581,548,032       ``4FFFC004``    159
sum after PE 2                 12,872,322,048      ``503FD003``    160
sum after PE 3                 17,163,096,064      ``507FC004``    160
sum after PE 4 (west, east)    21,453,869,056      ``509FD802``    161
column result                  42,907,738,112      ``511FD802``    162
=============================  ==================  ==============  ===============

Special values
~~~~~~~~~~~~~~

=================================================  ==========================================
Case                                               Result
=================================================  ==========================================
NaN activation or weight, NaN add operand          ``0x7FC00000``
infinity times zero                                ``0x7FC00000``
infinity times finite nonzero                      infinity, sign of the product
sum of opposite infinities                         ``0x7FC00000``
infinity plus a finite value or the same infinity  that infinity
``x + (-x)``, ``x`` finite                         +0
``(-0) + (-0)``                                    -0
=================================================  ==========================================

Because every chain starts from +0, no partial sum or result is ever -0. A row of zeros against negative weights,
for example, gives products of -0 and a result of +0.

Pipeline and latency
--------------------

Edges are counted from the accept edge (edge 0), at which ``act_valid`` and ``act_ready`` are sampled high. Inside a
partition we count from ``p0``, the edge at which lane 0 reaches the partition's input register, which is edge 2 in
the west bank and edge 4 in the east bank. The multiplier has ``L_MUL = 2`` stages and each FP32 adder ``L_ADD = 3``.

=======================  ==============================================  ================
Edge                     Register                                        D = 5
=======================  ==============================================  ================
0                        port input register (row, valid, tag)           0
1 + 3r                   west lane ``r`` skew launch, spine foot         1, 4, 7, 10, 13
2 + 3r                   west partition input register, lane ``r``       2, 5, 8, 11, 14
3 + 3r                   east lane ``r`` skew launch, spine foot         3, 6, 9, 12, 15
4 + 3r                   east partition input register, lane ``r``       4, 7, 10, 13, 16
p0 + 1                   palette lookup, all ``D`` weights               3 (west)
p0 + 2                   transport to the PEs                            4 (west)
p0 + 3r + 3, + 4         multiply in PE ``r``                            5, 6 (PE 0)
p0 + 3r + 5 to + 7       add in PE ``r``                                 7 to 9 (PE 0)
3D + 7                   west ``sum_out``                                22
3D + 8                   east ``west_sum`` input, east chain result      23
3D + 9 to 3D + 11        final add, east partition                       24 to 26
3D + 12                  east ``sum_out``                                27
3D + 13                  output port register, edge order                28
=======================  ==============================================  ================

Each lane passes two stages after the input register, matching the lookup and the transport, and the weights of PE
``r`` are delayed ``3r`` cycles after the lookup. Activation and weight therefore reach PE ``r`` together, and its
product meets the sum of PE ``r-1`` at edge ``p0 + 3r + 4``. A chain result is ready at ``p0 + 3D + 4``, which is edge
21 in the west bank and edge 23 in the east bank.

The latency is ``L = 3D + 13`` edges, so 28 at ``D = 5`` (22 and 25 for ``D`` = 3 and 4), against the bound of 33.
``out_valid`` is high in the cycle after edge ``L``. In terms of the stage counts the latency is
``L_ADD (D + 1) + L_MUL + 8``. The adder may be shortened later, but a fourth adder stage would give 34 at ``D = 5``,
past the bound.

The crossing of the west sums is one register-to-register cycle across the spine, and so is the run of each column
result down the spine to the output port register. Since every partition of a bank sees a row in the same cycle, the
output deskew is a single alignment register at the spine foot. If placement shows that the far partitions need a
second distribution stage, it is added for all eight partitions of that bank, and the latency and the credit count
below are recounted.

Weight blocks
-------------

A block is ``ROWS_PER_BLOCK`` rows (8 or more) that share one index set and one palette. The sequencer tags every
accepted row with the parity of its block number, and the tag rides with lane 0. A row that reaches a partition's
input register reads the palette bank that its tag names.

Palette lookup
~~~~~~~~~~~~~~

The palette is read once for all ``D`` PEs, at ``p0 + 1``, and the weights then travel with their skewed lanes. A
lookup at each PE would spread the reads of one row over ``(D-1) L_ADD = 12`` cycles, which is longer than the
shortest block. With 8-row blocks at full rate, PE 4 would still read for rows 4 to 7 of block ``n`` while PE 0 reads
for rows 0 to 3 of block ``n+2``, and block ``n+1`` would hold the other bank. Three blocks would be live in one
partition. With a single lookup a row reads all its weights in one cycle, and two banks are enough.

Each bank is looked up from its own index bits, and the row's tag then picks one of the two results at the lookup
register. The banks are static while a row reads them, so only the last 2:1 select waits for the tag. When the tag
selected whole banks ahead of the 16:1 palette mux instead, it drove over 270 selects and the path missed setup by
39.8 ps at SS after routing (run P3). The second set of palette muxes costs 2.6% of the partition's area.

Staging and the load token
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each block passes through three places. The index and palette ports fill an assembly buffer at the spine foot, and a
block is staged when both parts are complete. A load token moves the staged block into the broadcast registers at
mid-height in the spine, which drive the 256-bit palette bus to all sixteen partitions and a ``4D``-bit index bus to
each partition. The token rides the lane-0 pipeline of each bank with ``load_bank``, the parity of the block. When it
reaches a partition's input register the partition copies both buses into that bank at the next edge.

The sequencer issues the token for block ``n+1`` only when the block is staged, after row 0 of block ``n`` has been
accepted, and at least five cycles after the previous token. Row 0 of block ``n+1`` is accepted only after its token
has been issued. Block 0 has no earlier row to wait for. Because the token follows row 0 of block ``n`` and precedes
row 0 of block ``n+1``, every row of block ``n-1`` has passed the lookup before the token overwrites its bank, and
every row of block ``n+1`` reads after the write. Block ``n`` reads the other bank throughout. A row that is in the
input register together with the token belongs to block ``n``, so its tag always names the other bank,
and a row one stage behind the token reads the new contents. Two banks therefore suffice.

A token launched at edge ``T`` loads the broadcast registers at ``T``. The west partitions write their bank at
``T + 2`` and the east partitions at ``T + 4``. The broadcast registers must hold until then, which is where the five
cycles come from. At full rate with 8-row blocks the tokens are eight cycles apart, and the ``D`` index beats and two
palette beats of the next block fit in that time, so a block can start every 8 rows with no bubble. The palette and
index buses are timed as ordinary one-cycle paths, so they need no multicycle exception.

Credits
-------

Each accepted row takes one credit and each ``out_credit`` pulse returns one. The counter resets to the credit count
``C``, the depth of the neighbor's output buffer, so that no grant is lost while the core is in reset. For full rate
``C`` must cover the time for which a credit is away, counted below for a row accepted at edge ``a`` and a neighbor
that frees the entry as soon as it captures it.

=========  ==============================================================================
Edge       Event
=========  ==============================================================================
a          row accepted, credit taken
a + 28     output port register, ``out_valid`` high in the following cycle
a + 29     neighbor captures the output and raises ``out_credit`` in the following cycle
a + 30     ``out_credit`` sampled by the port input register
a + 31     credit counter incremented
a + 32     the same credit taken by a new row
=========  ==============================================================================

A credit is away for ``L + 4 = 3D + 17`` cycles, which is 32 at ``D = 5``, so full rate needs at least 32 credits.
We set ``C = 3D + 20 = 35`` (``CREDITS``), which leaves three cycles of slack for the neighbor's own credit return.
The counter has six bits and saturates at 35.

Clock crossings and resets
--------------------------

The AHB-Lite registers run on ``hclk`` (2.5 ns), asynchronous to ``clk``. Two handshakes cross between the domains.
The configuration word (``{ROWS_PER_BLOCK[15:0], ENABLE}``) goes from the ``hclk`` side to the core, and the status
word (core enable, stall, credits, row and block counts) returns continuously from the core. Both use the same
four-phase scheme. The sender loads a held word register and raises ``req``, the receiver sees ``req`` through two
flops, captures the word and raises ``ack``, the sender sees ``ack`` and drops ``req``, and the receiver drops
``ack``. A new transfer starts only with ``req`` low and the synchronized ``ack`` low.

A held word register has no reset and is loaded only when a transfer starts. A reset on either side acts only on the
request, the acknowledge and their synchronizers, so a reset in any cycle of a transfer can drop the transfer but
never tear the word that the other side captures. Without this a fabric reset that restores ``ROWS_PER_BLOCK`` from 0x10 to 0x08 during a capture
could hand the core a mixture such as 0x00, below the legal minimum of 8.

The fabric reset must also drop a status transfer, because its word can be from before the reset. ``hresetn`` holds
the status ``ack`` and the ``hclk`` copy of the status ``req`` high, so ``ack`` falls only on a low ``req`` sampled
after the release. A ``req`` raised before then is acknowledged and its word never reaches the snapshot, and the
snapshot keeps its reset value until a transfer started after the reset. For example, after a 90 ns fabric reset
with the array running, the first reads of ``STATUS`` give 0 in ``ENABLED`` and ``CREDITS``, and then ``ENABLED`` 0
with the 35 credits that the stopped array holds.

=====================  =============  ====================================================
Signal                 Direction      Synchronizer
=====================  =============  ====================================================
``rst_n``              pin to clk     ``reset_sync``, asynchronous assert, 2-flop release
``hresetn``            hclk to clk    ``sync_2ff``
core reset             clk to hclk    ``sync_2ff``
configuration req      hclk to clk    ``sync_2ff``
configuration ack      clk to hclk    ``sync_2ff``
status req             clk to hclk    ``sync_2ff``
status ack             hclk to clk    ``sync_2ff``
held words             both           none, stable while ``req`` is high
=====================  =============  ====================================================

Every path between ``clk`` and ``hclk`` is bounded by a maximum delay of one ``clk`` period, without clock latency
and without a hold check, rather than cut. A held word then settles well before the two receiver edges that the
synchronized request needs. ``rst_n`` gets the same bound into its synchronizer.

``rst_n`` is asserted asynchronously and released through ``reset_sync``, so the core leaves reset two or three
``clk`` edges after ``rst_n`` rises. The synchronized reset is a synchronous reset everywhere, because the ASAP7 scan
flops have no asynchronous reset, and the partitions receive it through one more register stage. ``test_mode``
bypasses the synchronizer so that scan controls the reset. ``hresetn`` is released on an ``hclk`` edge, as AHB-Lite
requires, and the ``hclk`` logic uses it directly as a synchronous reset. A transfer in the first ``hclk`` cycle after
it rises is therefore taken. ``hresetn`` is synchronized into the core only to clear the core's enable.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A core reset drops any configuration transfer in flight. The ``hclk`` side must see the core reset and drop ``req``,
and the low ``req`` must reach the core before the core leaves reset. Otherwise the core would capture the held word
of an abandoned transfer and could set the enable that the reset has just cleared. The worst case is below, with
``h`` the ``hclk`` period, ``c`` the ``clk`` period and times counted from the fall of ``rst_n``, which stays low
for ``T``.

===========================================  ==========
Step                                         Time
===========================================  ==========
``hclk`` side sees the core reset (2 flops)  3h
``req`` dropped                              4h
core sees ``req`` low (2 flops)              4h + 3c
core leaves reset, at the earliest           T + 2c
===========================================  ==========

``rst_n`` must therefore stay low for ``T >= 4h + c``, which is 10.9 ns with nominal clocks. The core itself needs two
``clk`` edges in reset, one for the partitions' retiming register and one for their flops. We specify at least 8
``hclk`` and 16 ``clk`` cycles with both clocks running, which is 20 ns at nominal clocks. The pair covers
``4h + c`` at any clock ratio, because ``4h + c <= 8h`` when ``c <= 4h`` and ``4h + c < 2c`` otherwise.

A fabric reset clears ``req`` at its first edge. The core sees ``req`` low within three ``clk`` edges and drops
``ack`` at the next one, 3.6 ns after the first reset edge, and the low ``ack`` passes the ``hclk`` synchronizer by
the fourth ``hclk`` edge after the first (10 ns). We specify at least 4 ``hclk`` and 3 ``clk`` cycles for ``hresetn``, so that
the handshake is idle when the reset ends and the reset word starts at once. The three ``clk`` cycles make sure that
the core's synchronizer catches the reset at any clock ratio. The status crossing needs only one ``hclk`` edge of the
reset to hold its ``ack`` and its synchronized ``req``. The start rule (``req`` low and the synchronized
``ack`` low) keeps the reset word from being taken for the dropped transfer in any case.

Floorplan
---------

Chain depth
~~~~~~~~~~~

The requirements plan each partition at 26,000 placed cells and leave the depth between 3 and 5 until the trial
synthesis. We synthesized and placed the partition at depth 4, then synthesized it at depth 5 with the same flow
settings. At depth 4 the placed netlist had 2.3% fewer cells than the synthesized one, and we scaled the depth-5
count by the same ratio. Tap cells are not counted.

=====  =================  ====================  ==================================
Depth  Synthesized cells  Area with scan flops  Placed cells
=====  =================  ====================  ==================================
4      18,346             2,415 um2             17,928, placed
5      22,271             2,927 um2             about 21,760, scaled from depth 4
=====  =================  ====================  ==================================

Depth 5 is nearest the plan and is the largest depth allowed, so ``PE_DEPTH`` is frozen at 5. The first placement at
depth 5 gave 21,747 cells, which agrees with the estimate. Note that sixteen such partitions and the planned
13,000-cell top come to about 361,000 placed cells, not the 430,000 of the requirements. The cells are also larger
than the plan assumed (0.131 um2 each against 0.1 um2), so the partition area, which sets the outline, is 13% above
the plan's 2,600 um2.

Partition size
~~~~~~~~~~~~~~

The partition flow solves the partition outline from the synthesized cell area, with every flop counted as the scan
flop that replaces it. The core is 96 placement rows high (25.92 um), and its width is the narrowest on the 0.432 um
grid that holds ``A`` at the starting utilization of 58%. The die adds 0.432 um at each end and 0.27 um at the top
and bottom, because followpin rails on the die edge would lose their vias to the straps. At RTL freeze the
synthesized partition has 22,792 cells and ``A = 3,003.9 um2``, which gives a core of 200.016 x 25.92 um and a
partition of 200.88 x 26.46 um. Looking up both palette banks before the row tag selects (see the partition
pipeline) added 2.6% of area over the first depth-5 netlist, whose partition was 195.696 um wide.

The 0.432 um grid is 8 sites and 9 M5 tracks, and 2.16 um is 8 rows and 45 M4 tracks, so every partition sits on the
row, site and track grids in both orientations.

Outline
~~~~~~~

The top's floorplan script solves the outline from the partition size with the equations below, where ``m = 2.16 um``
is the margin from die to core, ``w`` the partition width and ``h`` its core height.

================  ==================================================  ===========
Quantity          Equation                                            D = 5
================  ==================================================  ===========
partition pitch   ``p``, ``h + 2.16 um`` rounded up to 2.16 um        28.08 um
south strip       ``S``, solved below                                 51.84 um
die height        ``H = 2m + S + 8p``                                 280.8 um
die width         ``W = 1.6 H``                                       449.28 um
spine             ``W - 2m - 2w``                                     43.2 um
================  ==================================================  ===========

The rows of neighboring partitions are 2.16 um apart and their outlines 1.62 um, far below the 12 um allowed. The
south strip and the spine each have a least width, set by the wires that run through them (see the track budgets
below). At depth 5 these are 18.54 um for the strip and 42.09 um for the spine. The script starts the strip at its
least width on the 2.16 um grid and widens it one grid step at a time until ``1.6 H`` leaves the spine its least
width.

The strip thus comes out at 51.84 um instead of the plan's 20 um. The partitions grew with the depth, and two of them
and the least spine need a die at least 448.2 um wide. At 1.6 to 1 that fixes the height at no less than 280.1 um.
The eight partition rows and the margins take 228.96 um of it, and the strip gets the rest, 51.84 um on the grid. For
comparison, the same script gives the least strip of 19.44 um at depth 4, where the spine takes what the aspect ratio
leaves (70 um).

The outline frozen at RTL freeze is therefore 449.28 x 280.8 um, 126,158 um2 (1.6 to 1), with a core of
444.96 x 276.48 um. It is in ``flow/yakushima_sa/outline.mk`` and never grows. A later partition must fit it, and
only the spine may gain what a smaller partition leaves.

Placement
~~~~~~~~~

The partitions stand in two banks of eight either side of the spine, column 0 at the south, and the two partitions of
column ``g`` stand ``S + g p`` above the core's lower edge. West partitions are placed R0 against the west edge of the
core and east partitions MY against its east edge, so that every partition's port edge faces the spine. The east bank
is moved west by up to one M5 pitch (0.024 um at depth 5), so that the mirrored M5 pins fall on the top's tracks.

Inside a partition the ports, the palette banks and the lookup sit at the spine end with PE ``D-1`` next to them, and
PE 0 is at the far end. The chain thus runs towards the spine, and the west sums leave where they are needed. The
spine holds the port registers, skew registers, sequencer, assembly buffers, credit counter and output alignment at
its foot, and the broadcast registers at mid-height. The south strip carries the runs between the south-edge pins and
the spine foot on M4 and M6, and it has room for the top's cells near the foot. The AHB-Lite registers sit at the
southwest corner, beside the west-edge pins, which are placed within the height of the strip.

Partition pins
~~~~~~~~~~~~~~

Only the palette bus is too wide for the spine edge. Every other pin sits on that edge on M4. The 26.46 um edge has
551 M4 tracks, room for 275 pins at two tracks a pin.

==============================================================  ==========  ======
Pins on the spine edge                                          Formula     D = 5
==============================================================  ==========  ======
``act_data``                                                    16D         80
``idx_data``                                                    4D          20
``west_sum``, ``sum_out``                                       64          64
``scan_in``, ``scan_out``                                       8           8
``clk``, ``rst_n``, ``east_bank``, ``scan_en``                  4           4
``act_valid``, ``act_tag``, ``load_valid``, ``load_bank``       4           4
total                                                           20D + 80    180
==============================================================  ==========  ======

The pins are cut into runs of 20 in a fixed order, and each run gets its own ninth of the edge, so that they spread
over the whole edge. The 256 ``pal_data`` pins go on M5 on the north edge, within 30 um of the spine end. At two
tracks a pin they would need 24.6 um, but the M5 supply straps cross the field, so the pin placer orders the bits
itself. The top's M7 bus above them, at one track a bit, is 16.4 um wide. The top runs that bus over the spine end of
each bank and drops into each pin field through the channel above the partition, which keeps the palette out of the
spine.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition is constrained with an input delay of 35% and an output delay of 35% of the ``clk`` period (311 ps)
on every port except ``clk``. Each input except ``east_bank`` (a strap) and ``west_sum`` is launched by a top
register at the spine foot or at mid-height and runs up to about 225 um along the bank before it reaches the pin.
``west_sum`` comes straight from the west partition's ``sum_out`` register (0 in the west bank), and ``sum_out`` runs
across the spine or down the bank in the same way, so the outside part of each path is mostly wire. The partition's own part is only a pin buffer and a
register, well within the 65% that it keeps, and the flat timing of the whole array checks the sum of both parts.

Track budgets
~~~~~~~~~~~~~

The floorplan script gives the long runs half the tracks of each layer and leaves the other half to the top's own
cells, via stacks, repeaters and power. Just above the spine foot the vertical runs are these.

====================================================  =============  ===========
Group                                                 Formula        D = 5
====================================================  =============  ===========
activation lanes, valid, tag, token and bank, both    2 (16D + 4)    168
index block to the broadcast registers                64D            320
palette block to the broadcast registers              256            256
index buses from the broadcast registers, both        64D            320
column results down to the output register            256            256
scan chains in and out                                32             32
total                                                 160D + 552     1,352
====================================================  =============  ===========

They run on M3, M5 and M7, which hold 1,200, 900 and 675 tracks across the 43.2 um spine. Half of each layer is
needed for the runs at a spine of 42.09 um, and at 43.2 um they take 49% of the 2,775 tracks. The west sums cross
the spine horizontally, 32 wires in each 28.08 um band. With each bank's trunks on its own side of the spine, a
vertical cut through a band meets at most the 180 spine-edge pins of one partition, the crossing sums among them,
against 585 M4 and 438 M6 tracks.

In the south strip each side of the spine carries the pins of four groups (five activation lanes, four output words,
32 index bits and 64 palette bits, which is 304 wires) and the 34 scan wires from the west edge, 338 wires in all.
At half of M4 and M6 they need a strip of 18.54 um. The 51.84 um strip has 1,080 M4 and 810 M6 tracks, and the runs
take 18% of them.

Clocks and timing
-----------------

=========  ==========  =======  ============================================
Clock      Period      Mode     Source
=========  ==========  =======  ============================================
``clk``    0.889 ns    func     south edge, at the spine foot
``hclk``   2.5 ns      func     west edge, asynchronous to ``clk``
both       10 ns       shift    scan shift at 100 MHz
=========  ==========  =======  ============================================

Timing is checked at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) with extracted parasitics, a setup uncertainty of 27 ps,
a hold uncertainty of 8 ps and 5% OCV derates, early and late. The top's I/O budgets are 355 ps on the activation,
index and palette inputs, 400 ps on the outputs and 1.25 ns each way on AHB-Lite.

A partition's clock tree takes about 150 ps from its clock pin to its flops. The top's tree must reach the spine flops
that talk to partitions as late as it reaches the partitions' own flops. It balances both to one insertion delay, with
each partition's clock pin treated as a sink that is 150 ps early. An error here shows only in flat timing, so the
flat timing script reports every spine path at both corners. The ``hclk`` tree is local to the AHB-Lite corner.

Clock plan
~~~~~~~~~~

The plan follows the floorplan. ``clk`` enters at the south edge at the spine foot (x 224.6 um). The sixteen partition
clock pins sit on the partitions' spine edges, at x 203.0 um (west bank) and 246.2 um (east bank), one a column from y
65 um (column 0) to 262 um (column 7), so the farthest is about 285 um of wire from the pin. The top's clocked
registers lie in the spine: the port and skew registers and the sequencer at its foot, the weight staging and the
broadcast registers up to mid-height, and the output registers along the south strip.

The top's trunk is built before the tree by ``flow/yakushima_sa/clock_trunk.tcl`` from a query of the netlist, each
buffer at the middle of its loads. The tree builder then builds only the leaf nets: ``clk_ungated``, ``clk_port``,
the output of every clock gate, and the ``hclk`` tree.

==================  ==========================================================  ============================
Node                Drives                                                      Placed
==================  ==========================================================  ============================
``clk_root``        ``clk_part_a`` and ``clk_core``                             beside the ``clk`` pin
``clk_part_a``      ``clk_part_b0`` and ``b1``, each two of ``clk_part_c0`` to  spine centre, between
                    ``c3``, each the four clock pins of two columns             columns 3 and 4; the b and
                                                                                c nodes between their loads
``clk_core``        one buffer a shift register (``clk_group_*``), the single   middle of its loads
                    gates, ``clk_port`` and ``clk_ungated``
``clk_group_*``     the gates of one shift register: the fifteen skew stages,   middle of the gates
                    the five index beats, the two palette beats
``clk_port``        the 359 registers that capture the core inputs              middle of the south strip
``clk_ungated``     every other ungated flop of ``clk``                         middle of its flops
==================  ==========================================================  ============================

After the tree, ``flow/yakushima_sa/balance_clock.tcl`` balances each node from the bottom up, with delay buffers
in front of an early branch's root pin: the gates of each group, then the branches of ``clk_core``, then
``clk_core`` against the partitions, each counted with the partition's insertion from its view. A delay that a
node needs thus sits once above everything that it drives. ``clk_port`` is balanced to end 15 ps (SS plus FF)
ahead of the other branches of ``clk_core``: the port budgets count from a register near the mean arrival, and
the timer gives an input's hold check no credit for a clock path that it shares with that register, so the lead
is what the input ports' hold gets from the tree. The ``hclk`` tree is local to the AHB-Lite corner and
is left to the tree builder.

The partition's tree is the tree builder's: an H-tree over its 62 clock gates, clustered four at a time by place,
and a tree below each gate, with the builder's own delay buffers where a gate's branch is early. About 150 ps was
planned from its clock pin to its flops; the runs record what the tree gives.

Planned insertion at SS: the partition pins about 150 to 200 ps after ``clk`` (a buffered run of up to 285 um),
the partitions' flops a partition insertion later, and the top's flops at the partitions' flops, so that the
trunk to ``clk_core`` carries the difference as one delay that every top register shares.

What each hold class of the top shares, in this plan (OCV of 5% acts on the rest, early on one side and late on
the other):

=============================  ==================================  ===========================================
Class                          Launch and capture share            Not shared
=============================  ==================================  ===========================================
skew and staging shift         ``clk`` to ``clk_group_*``, and     each stage's gate and its leaf tree
registers, stage to stage      that node's own tree
port registers to the          none: an input delay's reference    all of both paths, less the 15 ps lead of
port-budget reference          pin earns no reconvergence credit   ``clk_port``
port registers to the first    ``clk`` to ``clk_core``             the port tree; the group, gate and leaf
gated stage
scan links                     all but the leaves, where the       the two leaf trees, or the gated branches
                               chain stays in one leaf or gate     where it crosses gates
partition inputs and outputs   ``clk`` to ``clk_root``             the partition's branch and its insertion,
                                                                   against ``clk_core`` and the top's tree
=============================  ==================================  ===========================================

The partition inputs share the least. The top's sign-off reads their hold from the partition's view, which is
nominal and written for an ideal clock edge at the pin; flat timing derates the partition's own tree late and
sees the pin's real edge. On T21 the two were 26 ps apart at FF, so the routed ECO repairs the partitions' clock
pins with 34 ps of hold uncertainty (8 ps and that difference), while every register goes back to 8 ps.

The tree builder groups a tree's flops into compact leaves only on a net of 200 sinks or more; below that, a leaf
drives every flop of an H-tree region, up to 42 x 23 um on ``clk_ungated``. A leaf of ten flops or more whose
farthest flop is over 25 um from its buffer gets a twin on the same input net, and each drives half of the flops
(``flow/yakushima_sa/split_leaves.tcl``), which keeps every flop's depth in the tree. The buffer that a group of
flops over 60 um from their leaf gets is fed from the leaf's input net too, so that the leaf does not drive the
wire out to it.

Every clock gate is the ``clock_gate`` wrapper, which becomes the kit's ICG in synthesis, and its test enable is
``scan_en``. Pipeline stages are gated by row valid, the palette and index banks by their load enable, and the west
bank's final adder by the strap.

Scan is full, with scan flops swapped in by script. Each partition has four chains. Top chain ``p`` (0 to 15) runs
through the four chains of one partition in series, the west partition of column ``p`` for ``p`` up to 7 and the east
partition of column ``p - 8`` above. Chain 16 holds the ``hclk`` flops. In shift mode both clocks run at 10 ns and
``test_mode`` bypasses the reset synchronizer.

Power, layers and threshold voltages
------------------------------------

Partitions route signals on M1 to M5 and put their supply pins on M5 straps, which leaves M6 and M7 over them to the
top. The top routes signals on M1 to M7. M8 and M9 carry the top's mesh, which drops onto the partitions' M5 straps
through via stacks. The supply is fed from the NPU's bumps above the block at a 50 um pitch for each rail.

The static IR drop limit of 3% a rail (18.9 mV at 0.63 V) is divided between the levels, since their drops add. A
partition may drop 1% (6.3 mV) from its strap pins to its cells, and the top 2% (12.6 mV) from the feed points to the
partitions' straps and its own cells, both at full-load activity.

LVT is the primary threshold voltage, for the flops and the clock tree too. SLVT is used only where timing needs it
and stays at or below 25% of the cells at each level, for the product's leakage budget. RVT may replace LVT off the
critical paths to recover leakage.

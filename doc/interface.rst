Yakushima-SA interface
======================

This document gives what is seen at the ports and registers of ``yakushima_sa``, fully enough to write a testbench
from. ``D`` is the PE chain depth (``PE_DEPTH``, frozen at 5), so a row has ``2D = 10`` lanes and ``act_data`` is 160 bits wide. Timing is counted in
``clk`` edges. A transfer on a valid/ready port happens at a rising ``clk`` edge at which both valid and ready are
high, and we call that the transfer's edge. A sender may lower valid or change its data before the transfer's edge.

Ports
-----

All data ports are on the south edge. The AHB-Lite, scan and test ports are on the west edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 889 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``act_valid``, ``act_ready``
     - in, out
     - 1, 1
     - ``clk``
     - activation row handshake
   * - ``act_data``
     - in
     - 32D
     - ``clk``
     - one row, lane ``k`` at ``[16k+15:16k]``
   * - ``idx_valid``, ``idx_ready``
     - in, out
     - 1, 1
     - ``clk``
     - index beat handshake
   * - ``idx_data``
     - in
     - 64
     - ``clk``
     - one index beat
   * - ``pal_valid``, ``pal_ready``
     - in, out
     - 1, 1
     - ``clk``
     - palette beat handshake
   * - ``pal_data``
     - in
     - 128
     - ``clk``
     - one palette beat
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - output row valid, one cycle per row
   * - ``out_data``
     - out
     - 256
     - ``clk``
     - eight FP32 results, column ``g`` at ``[32g+31:32g]``
   * - ``out_credit``
     - in
     - 1
     - ``clk``
     - one credit returned per cycle in which it is high
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 2.5 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, active low, released on an ``hclk`` edge
   * - ``hsel``, ``haddr[7:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite subordinate inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite subordinate outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable, test mode (reset synchronizer bypass)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     -
     - chains 0 to 15 on the core clock, chain 16 on ``hclk``

Outside a reset, either clock may stop low and start again.

Every output comes straight from a register, except ``hrdata``, which is selected from the registers during a read's
data phase. Every input goes to a register through little logic. ``act_valid`` also reaches ``act_ready``'s register,
which takes the row accepted in the same cycle into account.

Data formats
------------

Activations and weights are IEEE binary16 and results are IEEE binary32. The array computes, for each row ``a`` and
each column ``g``, the dot product of the row with column ``g`` of the current weight block ``W``:

- the west sum is ``((+0 + a[0] W[0][g]) + a[1] W[1][g]) + ...`` over the west rows ``0`` to ``D-1``,
- the east sum is the same over the east rows ``D`` to ``2D-1``, again starting from ``+0``,
- the result is the west sum plus the east sum.

Each product is exact. Each add is a binary32 add that rounds to nearest even. A subnormal result would be flushed to
a zero of its sign, but none can arise from finite inputs (see the specification). A NaN input, an infinity times
zero or a sum of opposite infinities gives the quiet NaN ``0x7FC00000``, whatever the NaN inputs were.

The activation lanes alternate between the banks, following the neighbor buffer's order.

.. list-table::
   :header-rows: 1

   * - Lane ``k``
     - Matrix row
     - Pin group
   * - even
     - west row ``k/2``, matrix row ``k/2``
     - ``floor(8k / 2D)``
   * - odd
     - east row ``(k-1)/2``, matrix row ``D + (k-1)/2``
     - ``floor(8k / 2D)``

At ``D = 5`` groups 0 and 4 carry two lanes each (lanes 0 and 1, lanes 5 and 6), and every other group one lane.
Group ``g`` also carries ``out_data[32g+31:32g]``,
``idx_data[8g+7:8g]`` and ``pal_data[16g+15:16g]``. The pin-order file ``doc/pin_order.txt`` gives the order of
every south-edge pin.

Weight blocks
-------------

A block is a run of ``ROWS_PER_BLOCK`` rows that share one index set and one palette. Its weights arrive as ``D``
index beats on the index port and two palette beats on the palette port. The two ports are independent, and the
beats of one port arrive in order.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Meaning
   * - index beat ``b`` (``b = 0`` to ``D-1``)
     - ``idx_data[8g+3:8g]``
     - index of column ``g``, west row ``b``
   * - index beat ``b``
     - ``idx_data[8g+7:8g+4]``
     - index of column ``g``, east row ``b``
   * - palette beat 0
     - ``pal_data[16g+15:16g]``
     - palette entry ``g``
   * - palette beat 1
     - ``pal_data[16g+15:16g]``
     - palette entry ``8+g``

The weight of row ``r`` and column ``g`` is the palette entry that its index names. For example, with
``idx_data = 64'h0000_0000_0000_0021`` in index beat 2, column 0 takes entry 1 at west row 2 (matrix row 2) and
entry 2 at east row 2 (matrix row ``D+2``).

The first block after a core reset is block 0. The array holds two blocks inside the partitions, and one more in an
assembly buffer at the port. An index or palette beat is accepted whenever that port's assembly buffer has room, so
``idx_ready`` falls after the ``D``-th index beat and ``pal_ready`` after the second palette beat of a block. A beat
offered while the buffer is full waits. Weight beats are accepted whether or not the array is enabled.

A block moves on at an edge at least two edges after its last beat, at least two edges after row 0 of the previous
block is accepted (block 0 has no such condition), and at least five edges after the previous block moved on.
``idx_ready`` and ``pal_ready`` rise after that edge, and row 0 of the block can be accepted from the next edge.
With both weight ports at full rate a new block can therefore start every 8 rows with no bubble, and ``act_ready``
is low while the weights of the next block are late.

The indices and palette of block ``n+1`` take effect exactly at its row 0. Every row of block ``n`` uses block
``n``'s weights.

Activations and outputs
-----------------------

A row is accepted when ``act_valid`` and ``act_ready`` are high at an edge. ``act_ready`` is high when all of these
hold:

- the array is enabled (the core's copy of ``CTRL.ENABLE`` is 1),
- at least one credit is left,
- the core is not in reset,
- the row is not row 0 of its block, or its block has moved on in an earlier cycle.

The row accepted at edge ``a`` gives ``out_valid`` high in the cycle after edge ``a + 28`` (``3D + 13``), with its
eight results on ``out_data``. The latency is fixed: rows leave in order, one output cycle for each accepted row,
and a gap between accepted rows gives the same gap between outputs. ``out_data`` holds its last value while
``out_valid`` is low, except that the edge that starts a core reset may change it.

Credits
-------

The neighbor's output buffer holds ``C = 35`` rows (``3D + 20``). The credit counter starts at 35 after a core reset. Each
accepted row takes one credit and each cycle with ``out_credit`` high returns one. A credit pulse in the cycle of an
acceptance leaves the count unchanged. A returned credit can be spent at the second edge after the edge that samples
its pulse. With
the neighbor returning a credit in the cycle after it captures an output, a credit is away for 32 cycles (``3D + 17``), so 35
sustains one row per cycle with three cycles to spare. More credits than were taken are a fault of the neighbor, and
the counter then stays at 35.

Registers
---------

The registers are on ``hclk`` and are reached through AHB-Lite at offsets within a 256-byte window. A transfer is
taken when ``hsel``, ``hready`` and ``htrans[1]`` are high at an ``hclk`` edge. OKAY responses have no wait state,
except a write to ``ROWS_PER_BLOCK``, which has one. The value of that write is checked in its first data-phase
cycle, and the response follows in the next, so that no output depends on ``hwdata`` in the same cycle.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5941_0105
     - ``[31:16]`` 0x5941, ``[15:8]`` revision 1, ``[7:0]`` ``PE_DEPTH``
   * - 0x04
     - ``CTRL``
     - RW
     - 0
     - ``[0]`` ``ENABLE``
   * - 0x08
     - ``ROWS_PER_BLOCK``
     - RW
     - 8
     - ``[15:0]`` rows in each block, 8 or more
   * - 0x0C
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` ``ENABLED``, ``[1]`` ``CONFIG_BUSY``, ``[2]`` ``CORE_RESET``, ``[3]`` ``STALLED``, ``[13:8]`` ``CREDITS``
   * - 0x10
     - ``ROW_COUNT``
     - RO
     - 0
     - rows accepted since the last core reset, wrapping
   * - 0x14
     - ``BLOCK_COUNT``
     - RO
     - 0
     - blocks whose row 0 was accepted since the last core reset, wrapping
   * - 0x18
     - ``LATENCY``
     - RO
     - 28
     - fixed latency in ``clk`` cycles (``3D + 13``)

``STATUS.ENABLED`` is the core's copy of the enable. ``CONFIG_BUSY`` is high while a configuration transfer is
pending or in flight. ``CORE_RESET`` is high while the core reset is seen in the ``hclk`` domain. ``STALLED`` is high
while the core is enabled and has credits but waits for the weights of the next block. ``CREDITS`` is the credit
counter, which takes a row's credit at the edge after its acceptance and adds a returned credit at the edge after
the one that samples the pulse. ``ENABLED``, ``STALLED``, ``CREDITS``, ``ROW_COUNT`` and ``BLOCK_COUNT`` are
snapshots that the core returns continuously, and they are a few cycles of ``hclk`` old when read. No snapshot is
sent while the core is in reset, so during and after a core reset they keep their last values from before it until
the first snapshot after it arrives. ``hresetn`` drops a snapshot in flight, so after it they read their reset values until the first snapshot
taken after the reset arrives. Right after ``hresetn``, ``CONFIG_BUSY`` reads 1 while the reset word is sent, and
``CORE_RESET`` reads 1 if the core is in reset. Unused bits read 0.

A transfer gets the two-cycle ERROR response (``hreadyout`` low and ``hresp`` high, then both high) and changes
nothing when:

- its offset is 0x1C or above,
- it is a write with ``hsize`` other than a word,
- it is a read with ``hsize`` above a word,
- it writes a read-only register,
- it writes ``ROWS_PER_BLOCK`` with a value below 8 or above 0xFFFF.

A read of a byte or halfword returns the whole word on ``hrdata``. ``hrdata`` is 0 outside the data phase of a read,
and during a read that gets ERROR.
A write takes effect at the end of its data phase, and ``hrdata`` is driven from the registers during a read's data
phase, so a read right after a write to the same register returns the new value. Back-to-back transfers are taken
at full rate.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~~

The core keeps its own copy of ``ENABLE`` and ``ROWS_PER_BLOCK``. Every write to ``CTRL`` or ``ROWS_PER_BLOCK``, and
the end of either reset, marks the configuration word pending. A pending word is sent when no transfer is in flight
and the core is not in reset, by a request and acknowledge handshake through two-flop synchronizers. The word is
taken from the registers when the transfer starts, so writes made while a transfer is in flight are sent by the next
one, and the core always ends with the latest values. A transfer takes about four ``hclk`` cycles and four ``clk``
cycles.

A new block length is used by the core only when its enable goes from 0 to 1 while the stream is at a block
boundary. A write to ``ROWS_PER_BLOCK`` while the array is enabled changes the register and ``CONFIG_BUSY`` but not
the running length. To change the length, software clears ``ENABLE``, waits until ``STATUS.ENABLED`` reads 0 and the
stream has reached a block boundary, writes the length and sets ``ENABLE`` again. A stream paused in mid-block
stays there, so it reaches a block boundary only if the neighbor stops offering rows at the end of a block.

Clearing ``ENABLE`` pauses the stream after the rows already accepted, which all complete. The row count within the
block, the block parity, the credits and the staged weights are kept, so the neighbor resumes with the next row of
the same block when ``ENABLE`` is set again. A new stream needs a core reset.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``rst_n`` alone
     - 8 ``hclk`` and 16 ``clk`` cycles, both clocks running
     - core reset, as below
   * - ``hresetn`` alone
     - 4 ``hclk`` and 3 ``clk`` cycles, both clocks running
     - fabric reset, as below
   * - both
     - the longer of the two
     - both effects, and the configuration is back at its reset values on both sides

``rst_n`` is asserted asynchronously and released through a two-stage synchronizer. Counting from the first ``clk``
edge that samples ``rst_n`` high as edge 0, the core is still in reset at edge 2 (edge 3 if the first stage goes
metastable), so the first transfer on any port can come at edge 3 or 4. With ``test_mode`` high the synchronizer is
bypassed and the first transfer can come at edge 1. While the core is in reset ``act_ready``, ``idx_ready`` and ``pal_ready`` are
low and ``out_valid`` is low. A transfer at the edge that starts the reset is dropped. The core reset empties the
pipeline (rows in flight are lost), empties the assembly buffers and drops the staged blocks, sets the row and block
counters, the block parity and the position in the block to zero, restores the credits to 35, clears the core's
enable and sets its block length to 8. The ``hclk`` side sees the core reset through a synchronizer, clears
``CTRL.ENABLE`` once and drops any transfer in flight. The clear comes at the third or fourth ``hclk`` edge after
``rst_n`` falls. A write to ``CTRL`` that completes before the clear is cleared by it. Writes from then on are taken
and kept, and the whole word is sent when the core leaves reset. The ready outputs may rise in the first
cycle after the core leaves reset, and a beat or row can be accepted then.

``rst_n`` must also reset the neighbor's output buffer, since ``out_credit`` cannot be refused, and it must restart
the neighbor's activation, index and palette senders at row 0 and beat 0 of a new block. A sender that kept its
place would have its next beat taken as beat 0, and every later block would mix weights from two blocks.

``hresetn`` is synchronous to ``hclk``, and the ``hclk`` logic uses it directly, so a transfer in the first cycle
after it rises is taken. It sets the registers to their reset values and drops any transfer in flight. The core
sees it through a synchronizer and clears its enable within three ``clk`` cycles, so the array stops accepting rows
and the rows in flight complete. The row position, the parity, the credits and the staged weights are kept, exactly
as when software clears ``ENABLE``. After ``hresetn`` the ``hclk`` side sends the reset word (block length 8, enable
0) again, so both sides agree.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - index or palette beat offered while its assembly buffer is full
     - ``*_ready`` is low and the beat waits for the block to move on
   * - credit pulse in the cycle of an acceptance
     - both count, the credit count is unchanged
   * - AHB write while a configuration transfer is in flight
     - the register changes at once, the word is sent by the next transfer
   * - two writes to ``CTRL`` in back-to-back transfers
     - the core takes the later value, the earlier one may never reach it
   * - ``ROWS_PER_BLOCK`` written in mid-block while enabled
     - the running length is unchanged until the next enable at a block boundary
   * - ``ENABLE`` cleared in mid-block
     - accepted rows complete, the stream pauses at the next row
   * - index and palette beats of one block arriving in any interleaving
     - the order between the two ports is free
   * - row 0 of a block offered before its weights are complete
     - ``act_ready`` is low until the block has moved on
   * - ``hresetn`` during a configuration transfer
     - the transfer is dropped and the reset word is sent afterwards
   * - ``rst_n`` during a status transfer
     - the transfer is dropped, the ``hclk`` side keeps its last complete snapshot until the next one
   * - ``hresetn`` during a status transfer
     - the transfer is dropped, and ``STATUS``, ``ROW_COUNT`` and ``BLOCK_COUNT`` read their reset values in the
       snapshot fields (``ENABLED``, ``STALLED``, ``CREDITS`` and the counts read 0) until the first snapshot after
       the reset
   * - ``CTRL`` write in the first ``hclk`` cycles after ``rst_n`` falls
     - cleared if it completes before the clear and kept otherwise, and ``CTRL`` and the core agree

Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through it. A
second reading of the plan added cases S1 to S5. Every case below held for the plan as it then stood. Case C1
came later, from one reading of release 1.0's clock tree and hold cells against the floorplan. The fix is now
part of the specification, and the last column names the testbench run (``+test=NAME`` of ``tb/yakushima_sa_tb.sv``)
or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - All activations and weights 65504 (0x7BFF). The west sum after PE 1 is 8,581,548,032, above the old bound of
       2^32, and the column result is 34,326,192,128 (biased exponent 161). An adder trimmed to 2^32 gives a wrong sum.
     - high
     - Sums are multiples of 2^-48 below 2D x 65504^2 < 2^36, so biased exponents run from 79 to 162. The proof is in
       the specification's numerics section.
     - ``special`` (full-scale and mixed-sign cancelling rows against the model), model tests
   * - R2
     - At depth 5 a row has 10 lanes and the old lane map leaves west and east row 4 without pins. At depth 3 groups
       6 and 7 carry no lane.
     - high
     - Lane ``k`` sits in group ``floor(8k/2D)``, an index block is ``D`` beats, and the pin-order file is generated
       from ``PE_DEPTH`` after the trial synthesis.
     - pin-order generator and the readback of the placed top
   * - R3
     - About 420 partition ports on a 25.92 um spine edge, with 266 M4 slots at two tracks a pin.
     - high
     - About 165 ports stay on the spine edge on M4. The 256 palette inputs go on M5 on the north edge near the spine
       end, fed by a bus on M7 over each bank.
     - partition pin placement, top global route with no overflow
   * - R4
     - Two 170 um strips and a 40 um spine give 1.52 to 1, and a 29 um pitch is on neither the row nor the M4 grid.
     - medium
     - The floorplan script solves the outline from the measured area, with 96-row strips on a 28.08 um pitch and x
       on a 0.432 um grid.
     - floorplan script, CI floorplan check
   * - R5
     - The credit counter reset to zero loses the neighbor's first credits, and a core reset alone with rows in flight
       leaves the counter short for good.
     - high
     - The counter resets to C = 35 (3D + 20), and ``rst_n`` also empties the neighbor's output buffer.
     - ``core_reset`` (reset in mid-traffic, then a full-rate measurement)
   * - R6
     - A two-flop release of ``hresetn`` keeps the registers in reset through the first transfer after it, which the
       manager sees completed.
     - high
     - The ``hclk`` logic uses ``hresetn`` directly as a synchronous reset.
     - ``fabric_reset`` (AHB transfer in the first cycle after ``hresetn``)
   * - R7
     - After ``rst_n`` alone the registers read enabled while the core is not, and after ``hresetn`` alone the core
       goes on accepting rows.
     - high
     - The synchronized ``hresetn`` clears the core's enable at once, the ``hclk`` side clears its enable at the start
       of a core reset, and the whole configuration word is sent again after either reset.
     - ``core_reset``, ``fabric_reset`` (register readback and restart)
   * - R8
     - A reset on one side while the other captures a crossing word can tear it (block length 0x00 or 0x18).
     - high
     - Held words are launched from registers that have no reset and load only when a transfer starts. A reset clears
       only the request and acknowledge.
     - ``crossing`` (each reset in each cycle of a transfer), RTL assertion on the block length
   * - S1
     - A core reset between weight beats: the neighbor still offers beat 2 of block n, which the empty staging takes
       as beat 0, and every later block mixes two blocks' indices without any error.
     - high
     - ``rst_n`` must restart the neighbor's activation, index and palette senders at row 0 and beat 0 of a new block.
       The interface specification and the integration notes state it.
     - ``core_reset`` (neighbor model restarts its senders, results checked after the reset)
   * - S2
     - ``hresetn`` alone after three rows of an 8-row block. The plan left open whether the row position, parity and
       staged weights survive, and either reading gives silent wrong sums for a neighbor that assumes the other.
     - high
     - Clearing the enable, by software or by ``hresetn``, only pauses the stream. Position, parity, credits and
       staged weights are kept, and a new stream needs ``rst_n``.
     - ``fabric_reset``, ``review`` (pause in mid-block and resume)
   * - S3
     - A ``ROWS_PER_BLOCK`` write during traffic takes effect at a block that depends on the clock phase, and the
       neighbor cannot follow.
     - high
     - A new length is adopted only when the enable goes from 0 to 1 at a block boundary. Writes while enabled do not
       change the running length.
     - ``review``
   * - S4
     - The mapping of index bits to PEs was not defined, so a weight packer could load valid indices into the wrong PEs.
     - high
     - In index beat ``b``, ``idx_data[8g+3:8g]`` is column ``g``, west row ``b``, and ``idx_data[8g+7:8g+4]`` is
       column ``g``, east row ``b``.
     - every data run against the model (``workload``, ``special``)
   * - S5
     - An enable write in the first ``hclk`` cycle after a core reset is accepted and then cleared again by the
       delayed view of that reset, and ``act_ready`` stays low.
     - high
     - The ``hclk`` side clears the enable once, when the core reset is first seen, keeps later writes and sends them
       when the core leaves reset. The minimum ``rst_n`` length covers that detection.
     - ``core_reset`` (enable written in the first ``hclk`` cycle after ``rst_n``)
   * - C1
     - Release 1.0's clock tree: two neighbor stages of a skew or staging shift register, each behind its own gate,
       and the port registers against the gated register that the port budgets count from, shared only the root
       buffer, so 5% OCV acted on two separate paths of about 650 ps at SS. The repair bought 3,878 hold cells.
     - medium
     - A clock plan for both levels in the specification ("Clock plan"): a trunk built by script before the tree,
       with one node for each shift register's gates, one for the ungated flops and a balanced tree to the
       partition pins, each node balanced as a whole after the tree.
     - one reading of the plan against the floorplan and the hold classes of T14; the clock arrival and hold-class
       reports of the runs in ``runs/t16_clock_trunk.rst`` and ``runs/t22_leaves_and_flat.rst`` (leaf slew and
       the partition inputs in flat timing: T22, T23)

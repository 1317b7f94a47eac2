// Status crossing from clk to hclk.
// The core sends a snapshot of its enable, stall flag, credits and counters by a four-phase
// request and acknowledge handshake and starts the next one as soon as the last has finished.
// The held word is loaded only when a transfer starts and has no reset, so a core reset in
// mid-transfer leaves the hclk side with a complete snapshot. The fabric reset drops the transfer
// instead: its word may be from before the reset, so it is acknowledged and never captured.
module status_crossing (
  // core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        status_enabled,
  input  logic        status_stalled,
  input  logic [5:0]  status_credits,
  input  logic [31:0] row_count,
  input  logic [31:0] block_count,

  // register side
  input  logic        hclk,
  input  logic        hresetn,
  output logic        snapshot_enabled,
  output logic        snapshot_stalled,
  output logic [5:0]  snapshot_credits,
  output logic [31:0] snapshot_rows,
  output logic [31:0] snapshot_blocks
);

  localparam int WORD_BITS = 72;

  // request side
  logic request;
  logic acknowledge;
  logic acknowledge_seen;
  logic start;

  sync_2ff u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  assign start = rst_n & !request & !acknowledge_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // held word
  logic                 word_clk;
  logic [WORD_BITS-1:0] held_word;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    held_word <= {block_count, row_count, status_credits, status_stalled, status_enabled};
  end

  // register side capture
  logic request_seen;
  logic capture;

  // hresetn holds the acknowledge and the synchronized request high. The acknowledge then falls
  // only on a low request sampled after the release, so any request raised before it is dropped.
  sync_2ff #(
    .RESET_ENABLE (1'b1),
    .RESET_VALUE  (1'b1)
  ) u_request_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  (request),
    .data_out (request_seen)
  );

  assign capture = hresetn & request_seen & !acknowledge;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      acknowledge <= 1'b1;
    end else if (capture) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // snapshot, cleared by the fabric reset
  logic                 snapshot_clk;
  logic [WORD_BITS-1:0] snapshot;

  clock_gate u_snapshot_gate (
    .clk         (hclk),
    .enable      (capture | !hresetn),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!hresetn) begin
      snapshot <= '0;
    end else begin
      snapshot <= held_word;
    end
  end

  assign {snapshot_blocks, snapshot_rows, snapshot_credits, snapshot_stalled, snapshot_enabled} = snapshot;

endmodule

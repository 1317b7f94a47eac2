// Configuration crossing from hclk to clk.
// The word {ROWS_PER_BLOCK, ENABLE} is sent by a four-phase request and acknowledge handshake.
// The held word is loaded only when a transfer starts and has no reset, so a reset on either
// side drops the request or the acknowledge but never changes the word under the core's capture.
// A core reset seen on hclk drops the request and keeps the word pending until the core is out
// of reset, and the fabric reset reaches the core as its own synchronized enable clear.
module config_crossing (
  // register side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        config_write,
  input  logic        ctrl_enable,
  input  logic [15:0] rows_per_block,
  output logic        config_busy,
  output logic        core_reset_seen,
  output logic        core_reset_start,

  // core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        config_load,
  output logic        config_enable,
  output logic [15:0] config_rows,
  output logic        fabric_rst_n
);

  // core reset seen on hclk
  logic core_running;
  logic core_reset_previous;

  sync_2ff u_core_reset_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .data_in  (rst_n),
    .data_out (core_running)
  );

  assign core_reset_seen = !core_running;

  always_ff @(posedge hclk) begin
    core_reset_previous <= core_reset_seen;
  end

  assign core_reset_start = core_reset_seen & !core_reset_previous;

  // request side
  logic request;
  logic acknowledge;
  logic acknowledge_seen;
  logic pending;
  logic start;

  sync_2ff u_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  assign start = hresetn & pending & !request & !acknowledge_seen & !core_reset_seen;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      pending <= 1'b1;
      request <= 1'b0;
    end else begin
      pending <= config_write | core_reset_seen | (pending & !start);
      if (core_reset_seen) begin
        request <= 1'b0;
      end else if (start) begin
        request <= 1'b1;
      end else if (acknowledge_seen) begin
        request <= 1'b0;
      end
    end
  end

  assign config_busy = pending | request | acknowledge_seen;

  // held word
  logic word_clk;

  clock_gate u_word_gate (
    .clk         (hclk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    config_enable <= ctrl_enable;
    config_rows <= rows_per_block;
  end

  // core side capture
  logic request_seen;

  sync_2ff u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (request),
    .data_out (request_seen)
  );

  sync_2ff u_fabric_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (hresetn),
    .data_out (fabric_rst_n)
  );

  assign config_load = rst_n & fabric_rst_n & request_seen & !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (config_load) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

endmodule

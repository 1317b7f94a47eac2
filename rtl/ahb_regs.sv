// AHB-Lite register file on hclk.
// hresetn is released on an hclk edge, so it is used directly as a synchronous reset and a
// transfer in the first cycle after it is taken. OKAY responses have no wait state except a write
// to ROWS_PER_BLOCK, which takes one so that its value is checked from a register. Every error
// gets the two-cycle ERROR response. A write to CTRL or ROWS_PER_BLOCK marks the configuration
// word pending for the crossing to the core.
module ahb_regs #(
  parameter int PE_DEPTH = yakushima_pkg::PE_DEPTH
) (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite subordinate
  input  logic        hsel,
  input  logic [7:0]  haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // configuration
  output logic        ctrl_enable,
  output logic [15:0] rows_per_block,
  output logic        config_write,
  input  logic        config_busy,
  input  logic        core_reset_seen,
  input  logic        core_reset_start,

  // status snapshots from the core
  input  logic        snapshot_enabled,
  input  logic        snapshot_stalled,
  input  logic [5:0]  snapshot_credits,
  input  logic [31:0] snapshot_rows,
  input  logic [31:0] snapshot_blocks
);

  localparam logic [31:0] ID_VALUE = {16'h5941, 8'h01, 8'(PE_DEPTH)};
  localparam logic [31:0] LATENCY_VALUE = 32'(3 * PE_DEPTH + 13);

  localparam logic [5:0] ID_WORD = 6'd0;
  localparam logic [5:0] CTRL_WORD = 6'd1;
  localparam logic [5:0] ROWS_WORD = 6'd2;
  localparam logic [5:0] STATUS_WORD = 6'd3;
  localparam logic [5:0] ROW_COUNT_WORD = 6'd4;
  localparam logic [5:0] BLOCK_COUNT_WORD = 6'd5;
  localparam logic [5:0] LATENCY_WORD = 6'd6;

  // address phase
  logic       transfer;
  logic [5:0] word;
  logic       writable;
  logic       address_error;

  assign transfer = hsel & hready & htrans[1];
  assign word = haddr[7:2];
  assign writable = (word == CTRL_WORD) | (word == ROWS_WORD);
  assign address_error = (word > LATENCY_WORD) | (hwrite & ((hsize != 3'd2) | !writable)) | (!hwrite & (hsize > 3'd2));

  // data phase
  logic       read_phase;
  logic       write_ctrl_phase;
  logic       write_rows_phase;
  logic [2:0] read_word;
  logic       hreadyout_q;
  logic       hresp_q;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      read_phase <= 1'b0;
      write_ctrl_phase <= 1'b0;
      write_rows_phase <= 1'b0;
    end else begin
      read_phase <= transfer & !address_error & !hwrite;
      write_ctrl_phase <= transfer & !address_error & hwrite & (word == CTRL_WORD);
      write_rows_phase <= transfer & !address_error & hwrite & (word == ROWS_WORD);
    end
  end

  always_ff @(posedge hclk) begin
    read_word <= word[2:0];
  end

  // A block length write holds hreadyout low for its first data-phase cycle, in which hwdata is
  // checked into the response registers, so that no output depends on hwdata combinationally.
  logic rows_write_request;
  logic rows_invalid;

  assign rows_write_request = transfer & !address_error & hwrite & (word == ROWS_WORD);
  assign rows_invalid = write_rows_phase & ((hwdata[31:16] != 16'd0) | (hwdata[15:3] == 13'd0));

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end else begin
      hreadyout_q <= !(transfer & address_error) & !rows_write_request & !rows_invalid;
      hresp_q <= (transfer & address_error) | rows_invalid | (hresp_q & !hreadyout_q);
    end
  end

  assign hreadyout = hreadyout_q;
  assign hresp = hresp_q;

  // writes
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_enable <= 1'b0;
    end else if (write_ctrl_phase) begin
      ctrl_enable <= hwdata[0];
    end else if (core_reset_start) begin
      ctrl_enable <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      rows_per_block <= 16'd8;
    end else if (write_rows_phase && !rows_invalid) begin
      rows_per_block <= hwdata[15:0];
    end
  end

  assign config_write = write_ctrl_phase | (write_rows_phase & !rows_invalid);

  // read data
  logic [31:0] status_word;
  logic [31:0] read_value;

  assign status_word = {18'd0, snapshot_credits, 4'd0, snapshot_stalled, core_reset_seen, config_busy, snapshot_enabled};

  always_comb begin
    case (read_word)
      ID_WORD[2:0]: read_value = ID_VALUE;
      CTRL_WORD[2:0]: read_value = {31'd0, ctrl_enable};
      ROWS_WORD[2:0]: read_value = {16'd0, rows_per_block};
      STATUS_WORD[2:0]: read_value = status_word;
      ROW_COUNT_WORD[2:0]: read_value = snapshot_rows;
      BLOCK_COUNT_WORD[2:0]: read_value = snapshot_blocks;
      default: read_value = LATENCY_VALUE;
    endcase
  end

  assign hrdata = read_phase ? read_value : 32'd0;

endmodule

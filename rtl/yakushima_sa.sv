// Yakushima-SA top: sixteen PE partitions around the central network, weight staging,
// block sequencer and AHB-Lite registers.
// Column g has a west partition for rows 0 to PE_DEPTH-1 and an east partition for the rest,
// and the east one adds the west sum that crosses the spine to it. The core runs on a
// synchronized copy of rst_n, used as a synchronous reset, and the partitions get it through one
// more register.
module yakushima_sa #(
  parameter int PE_DEPTH = yakushima_pkg::PE_DEPTH
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // activations
  input  logic                   act_valid,
  output logic                   act_ready,
  input  logic [32*PE_DEPTH-1:0] act_data,

  // weights
  input  logic                   idx_valid,
  output logic                   idx_ready,
  input  logic [63:0]            idx_data,
  input  logic                   pal_valid,
  output logic                   pal_ready,
  input  logic [127:0]           pal_data,

  // results
  output logic                   out_valid,
  output logic [255:0]           out_data,
  input  logic                   out_credit,

  // AHB-Lite
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   hsel,
  input  logic [7:0]             haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic [31:0]            hrdata,
  output logic                   hreadyout,
  output logic                   hresp,

  // test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [16:0]            scan_in,
  output logic [16:0]            scan_out
);

  // core reset
  logic core_rst_n;
  logic partition_rst_n;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // A single register drives all sixteen partitions, since a copy for each bank would be merged
  // in synthesis and the reset pins sit at the spine end of every strip.
  always_ff @(posedge clk) begin
    partition_rst_n <= core_rst_n;
  end

  // activation network
  logic                      row_taken;
  logic                      row_tag;
  logic                      token_issue;
  logic                      token_bank;
  logic                      west_valid;
  logic                      west_tag;
  logic                      west_load;
  logic                      west_load_bank;
  logic [16*PE_DEPTH-1:0]    west_data;
  logic                      east_valid;
  logic                      east_tag;
  logic                      east_load;
  logic                      east_load_bank;
  logic [16*PE_DEPTH-1:0]    east_data;
  logic [7:0][31:0]          west_sum;
  logic [7:0][31:0]          east_sum;

  act_network #(
    .PE_DEPTH (PE_DEPTH)
  ) u_act_network (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rst_pin_n      (rst_n),
    .scan_en        (scan_en),
    .act_valid      (act_valid),
    .act_ready      (act_ready),
    .act_data       (act_data),
    .row_taken      (row_taken),
    .row_tag        (row_tag),
    .token_issue    (token_issue),
    .token_bank     (token_bank),
    .west_valid     (west_valid),
    .west_tag       (west_tag),
    .west_load      (west_load),
    .west_load_bank (west_load_bank),
    .west_data      (west_data),
    .east_valid     (east_valid),
    .east_tag       (east_tag),
    .east_load      (east_load),
    .east_load_bank (east_load_bank),
    .east_data      (east_data),
    .east_sum       (east_sum),
    .out_valid      (out_valid),
    .out_data       (out_data)
  );

  // weight staging
  logic                           weights_staged;
  logic [255:0]                   palette_bus;
  logic [7:0][4*PE_DEPTH-1:0]     west_index;
  logic [7:0][4*PE_DEPTH-1:0]     east_index;

  weight_staging #(
    .PE_DEPTH (PE_DEPTH)
  ) u_weight_staging (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .idx_valid      (idx_valid),
    .idx_ready      (idx_ready),
    .idx_data       (idx_data),
    .pal_valid      (pal_valid),
    .pal_ready      (pal_ready),
    .pal_data       (pal_data),
    .weights_staged (weights_staged),
    .token_issue    (token_issue),
    .palette_bus    (palette_bus),
    .west_index     (west_index),
    .east_index     (east_index)
  );

  // block sequencer
  logic        config_load;
  logic        config_enable;
  logic [15:0] config_rows;
  logic        fabric_rst_n;
  logic        status_enabled;
  logic        status_stalled;
  logic [5:0]  status_credits;
  logic [31:0] row_count;
  logic [31:0] block_count;

  block_sequencer u_block_sequencer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .rst_pin_n      (rst_n),
    .act_valid      (act_valid),
    .act_ready      (act_ready),
    .row_taken      (row_taken),
    .row_tag        (row_tag),
    .out_credit     (out_credit),
    .weights_staged (weights_staged),
    .token_issue    (token_issue),
    .token_bank     (token_bank),
    .config_load    (config_load),
    .config_enable  (config_enable),
    .config_rows    (config_rows),
    .fabric_rst_n   (fabric_rst_n),
    .status_enabled (status_enabled),
    .status_stalled (status_stalled),
    .status_credits (status_credits),
    .row_count      (row_count),
    .block_count    (block_count)
  );

  // registers and clock crossings
  logic        ctrl_enable;
  logic [15:0] rows_per_block;
  logic        config_write;
  logic        config_busy;
  logic        core_reset_seen;
  logic        core_reset_start;
  logic        snapshot_enabled;
  logic        snapshot_stalled;
  logic [5:0]  snapshot_credits;
  logic [31:0] snapshot_rows;
  logic [31:0] snapshot_blocks;

  ahb_regs #(
    .PE_DEPTH (PE_DEPTH)
  ) u_ahb_regs (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hrdata           (hrdata),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .ctrl_enable      (ctrl_enable),
    .rows_per_block   (rows_per_block),
    .config_write     (config_write),
    .config_busy      (config_busy),
    .core_reset_seen  (core_reset_seen),
    .core_reset_start (core_reset_start),
    .snapshot_enabled (snapshot_enabled),
    .snapshot_stalled (snapshot_stalled),
    .snapshot_credits (snapshot_credits),
    .snapshot_rows    (snapshot_rows),
    .snapshot_blocks  (snapshot_blocks)
  );

  config_crossing u_config_crossing (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .config_write     (config_write),
    .ctrl_enable      (ctrl_enable),
    .rows_per_block   (rows_per_block),
    .config_busy      (config_busy),
    .core_reset_seen  (core_reset_seen),
    .core_reset_start (core_reset_start),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .config_load      (config_load),
    .config_enable    (config_enable),
    .config_rows      (config_rows),
    .fabric_rst_n     (fabric_rst_n)
  );

  status_crossing u_status_crossing (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .status_enabled   (status_enabled),
    .status_stalled   (status_stalled),
    .status_credits   (status_credits),
    .row_count        (row_count),
    .block_count      (block_count),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .snapshot_enabled (snapshot_enabled),
    .snapshot_stalled (snapshot_stalled),
    .snapshot_credits (snapshot_credits),
    .snapshot_rows    (snapshot_rows),
    .snapshot_blocks  (snapshot_blocks)
  );

  // partitions, chain g for the west and 8 + g for the east partition of column g
  for (genvar g = 0; g < 8; g++) begin : g_column
    logic [3:0] west_scan_out;
    logic [3:0] east_scan_out;

    pe_partition u_west (
      .clk        (clk),
      .rst_n      (partition_rst_n),
      .east_bank  (1'b0),
      .act_valid  (west_valid),
      .act_tag    (west_tag),
      .act_data   (west_data),
      .load_valid (west_load),
      .load_bank  (west_load_bank),
      .pal_data   (palette_bus),
      .idx_data   (west_index[g]),
      .west_sum   (32'd0),
      .sum_out    (west_sum[g]),
      .scan_en    (scan_en),
      .scan_in    ({west_scan_out[2:0], scan_in[g]}),
      .scan_out   (west_scan_out)
    );

    pe_partition u_east (
      .clk        (clk),
      .rst_n      (partition_rst_n),
      .east_bank  (1'b1),
      .act_valid  (east_valid),
      .act_tag    (east_tag),
      .act_data   (east_data),
      .load_valid (east_load),
      .load_bank  (east_load_bank),
      .pal_data   (palette_bus),
      .idx_data   (east_index[g]),
      .west_sum   (west_sum[g]),
      .sum_out    (east_sum[g]),
      .scan_en    (scan_en),
      .scan_in    ({east_scan_out[2:0], scan_in[8+g]}),
      .scan_out   (east_scan_out)
    );

    assign scan_out[g] = west_scan_out[3];
    assign scan_out[8+g] = east_scan_out[3];
  end

  // the hclk chain is stitched after synthesis
  assign scan_out[16] = 1'b0;

endmodule

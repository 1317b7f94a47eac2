// PE partition: the chain of PE_DEPTH PEs for one output column and one bank of rows.
// A load token copies the palette bus and this partition's index bits into the palette bank
// that it names. Each row looks up all PE weights once, in the bank that its block tag picks,
// and every weight is then delayed to meet its lane, which the top skews by the adder latency
// for each PE. An east partition finally adds the west partial sum to its own chain result.
module pe_partition #(
  parameter int PE_DEPTH = yakushima_pkg::PE_DEPTH
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    east_bank,
  input  logic                    act_valid,
  input  logic                    act_tag,
  input  logic [16*PE_DEPTH-1:0]  act_data,
  input  logic                    load_valid,
  input  logic                    load_bank,
  input  logic [255:0]            pal_data,
  input  logic [4*PE_DEPTH-1:0]   idx_data,
  input  logic [31:0]             west_sum,
  output logic [31:0]             sum_out,
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out
);

  localparam int ADD_LATENCY = 3;
  localparam int CHAIN_DONE = ADD_LATENCY * PE_DEPTH + 4;
  localparam int WEIGHT_DELAY = ADD_LATENCY * (PE_DEPTH - 1);

  // Register stages are counted in clock edges from the capture of lane 0 in the input register.
  // capture_enable[k] is the valid of the row that registers capturing at edge k take.
  logic [CHAIN_DONE:0]   row_valid;
  logic [CHAIN_DONE+1:0] capture_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= '0;
    end else begin
      row_valid <= capture_enable[CHAIN_DONE:0];
    end
  end

  assign capture_enable = {row_valid, act_valid};

  // The checks below start at the first edge that sees rst_n low. At the top, rst_n comes from a
  // register with no reset of its own, so it can read high at power-up while the state is random.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    checks_armed <= checks_armed | !rst_n;
  end

  // load token and row tag
  logic load_valid_q;
  logic load_bank_q;
  logic act_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid_q <= 1'b0;
    end else begin
      load_valid_q <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    load_bank_q <= load_bank;
    act_tag_q <= act_tag;
  end

  // palette and index banks
  logic [255:0]          palette_bank [2];
  logic [4*PE_DEPTH-1:0] index_bank [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic                  load_enable;
    logic                  palette_clk;
    logic                  index_clk;
    logic [255:0]          palette;
    logic [4*PE_DEPTH-1:0] index;

    assign load_enable = load_valid_q & (load_bank_q == 1'(bank));

    clock_gate u_palette_gate (
      .clk         (clk),
      .enable      (load_enable),
      .test_enable (scan_en),
      .gated_clk   (palette_clk)
    );

    clock_gate u_index_gate (
      .clk         (clk),
      .enable      (load_enable),
      .test_enable (scan_en),
      .gated_clk   (index_clk)
    );

    // The buses are taken straight from the ports one edge after the token, so the top holds
    // its broadcast registers until the east capture.
    always_ff @(posedge palette_clk) begin
      palette <= pal_data;
    end

    always_ff @(posedge index_clk) begin
      index <= idx_data;
    end

    assign palette_bank[bank] = palette;
    assign index_bank[bank] = index;
  end

  // A token writes the bank that the row beside it does not read, because the sequencer issues
  // the token for block n+1 only after row 0 of block n.
  bank_conflict_check : assert property (
    @(posedge clk) disable iff (!rst_n || !checks_armed)
    !(load_valid_q && row_valid[0]) || (load_bank_q != act_tag_q)
  );

  // palette lookup
  // Both banks are looked up in parallel from their own index bits, and the row tag only picks
  // between the two results at the lookup register, so that the tag, which arrives with the row,
  // drives 16 PE_DEPTH selects at the end of the path instead of the selects of both whole banks.
  logic                  lookup_clk;

  clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (capture_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  // weight delay stages, shared by the PEs that pass through them
  logic [WEIGHT_DELAY:1] weight_delay_clk;

  for (genvar j = 1; j <= WEIGHT_DELAY; j++) begin : g_weight_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_enable[j+1]),
      .test_enable (scan_en),
      .gated_clk   (weight_delay_clk[j])
    );
  end

  // lanes and PEs
  logic [31:0] chain_sum [PE_DEPTH];
  logic        chain_valid [PE_DEPTH];

  for (genvar r = 0; r < PE_DEPTH; r++) begin : g_pe
    localparam int SKEW = ADD_LATENCY * r;

    // weight lookup, then 3r delay stages
    logic [15:0] weight_lookup;
    logic [15:0] weight_delay [SKEW+1];

    logic [15:0] bank_weight [2];

    for (genvar bank = 0; bank < 2; bank++) begin : g_lookup
      assign bank_weight[bank] = palette_bank[bank][16*index_bank[bank][4*r +: 4] +: 16];
    end

    always_ff @(posedge lookup_clk) begin
      weight_lookup <= act_tag_q ? bank_weight[1] : bank_weight[0];
    end

    assign weight_delay[0] = weight_lookup;

    for (genvar j = 1; j <= SKEW; j++) begin : g_delay
      logic [15:0] weight;

      always_ff @(posedge weight_delay_clk[j]) begin
        weight <= weight_delay[j-1];
      end

      assign weight_delay[j] = weight;
    end

    // activation lane, input and transport registers
    logic        lane_input_clk;
    logic        lane_transport_clk;
    logic [15:0] lane_input;
    logic [15:0] lane_transport;

    clock_gate u_lane_input_gate (
      .clk         (clk),
      .enable      (capture_enable[SKEW]),
      .test_enable (scan_en),
      .gated_clk   (lane_input_clk)
    );

    clock_gate u_lane_transport_gate (
      .clk         (clk),
      .enable      (capture_enable[SKEW+1]),
      .test_enable (scan_en),
      .gated_clk   (lane_transport_clk)
    );

    always_ff @(posedge lane_input_clk) begin
      lane_input <= act_data[16*r +: 16];
    end

    always_ff @(posedge lane_transport_clk) begin
      lane_transport <= lane_input;
    end

    // the head PE adds into +0
    logic [31:0] sum_in;

    if (r == 0) begin : g_start
      assign sum_in = 32'd0;
    end else begin : g_link
      assign sum_in = chain_sum[r-1];
    end

    pe #(
      .CHAIN_HEAD (r == 0)
    ) u_pe (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .in_valid   (capture_enable[SKEW+2]),
      .activation (lane_transport),
      .weight     (weight_delay[SKEW]),
      .sum_in     (sum_in),
      .out_valid  (chain_valid[r]),
      .sum_out    (chain_sum[r])
    );

    // each PE sum must be ready at the edge where the skew and the next PE expect it
    chain_timing_check : assert property (
      @(posedge clk) disable iff (!rst_n || !checks_armed)
      chain_valid[r] == row_valid[SKEW+7]
    );
  end

  // west sum input register
  logic        west_sum_clk;
  logic [31:0] west_sum_q;

  clock_gate u_west_sum_gate (
    .clk         (clk),
    .enable      (east_bank & capture_enable[CHAIN_DONE]),
    .test_enable (scan_en),
    .gated_clk   (west_sum_clk)
  );

  always_ff @(posedge west_sum_clk) begin
    west_sum_q <= west_sum;
  end

  // final add, east bank only
  logic        final_valid;
  logic [31:0] final_sum;

  fp32_add u_final_adder (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .in_valid    (east_bank & capture_enable[CHAIN_DONE+1]),
    .a           (west_sum_q),
    .b           (chain_sum[PE_DEPTH-1]),
    .out_valid   (final_valid),
    .sum         (final_sum)
  );

  // output register
  logic sum_out_clk;
  logic sum_out_enable;

  assign sum_out_enable = east_bank ? final_valid : capture_enable[CHAIN_DONE+1];

  clock_gate u_sum_out_gate (
    .clk         (clk),
    .enable      (sum_out_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_out_clk)
  );

  always_ff @(posedge sum_out_clk) begin
    sum_out <= east_bank ? final_sum : chain_sum[PE_DEPTH-1];
  end

  // scan chains are stitched after synthesis
  assign scan_out = 4'd0;

endmodule

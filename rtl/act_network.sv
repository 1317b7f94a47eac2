// Central activation network: port register, lane skew, distribution and output register.
// Lane k of the port (edge order) belongs to the west bank when k is even and to the east bank
// when k is odd, as row k/2 of that bank. Its launch register is loaded 1 + 3r cycles after
// acceptance for west row r and two cycles later for east row r, and every partition of the bank
// takes it from there. Each skew stage is clocked only when the row that it carries is valid.
module act_network #(
  parameter int PE_DEPTH = yakushima_pkg::PE_DEPTH
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        rst_pin_n,   // the rst_n pin itself, read only by the checks
  input  logic                        scan_en,

  // activation port
  input  logic                        act_valid,
  input  logic                        act_ready,
  input  logic [32*PE_DEPTH-1:0]      act_data,
  output logic                        row_taken,
  input  logic                        row_tag,

  // load token
  input  logic                        token_issue,
  input  logic                        token_bank,

  // west bank launch
  output logic                        west_valid,
  output logic                        west_tag,
  output logic                        west_load,
  output logic                        west_load_bank,
  output logic [16*PE_DEPTH-1:0]      west_data,

  // east bank launch
  output logic                        east_valid,
  output logic                        east_tag,
  output logic                        east_load,
  output logic                        east_load_bank,
  output logic [16*PE_DEPTH-1:0]      east_data,

  // results
  input  logic [7:0][31:0]            east_sum,
  output logic                        out_valid,
  output logic [255:0]                out_data
);

  localparam int LANES = 2 * PE_DEPTH;
  localparam int SKEW_STAGES = 3 * PE_DEPTH;
  localparam int OUTPUT_EDGE = 3 * PE_DEPTH + 13;

  // port input register
  logic [LANES-1:0][15:0] port_data;
  logic                   port_tag;

  always_ff @(posedge clk) begin
    port_data <= act_data;
    port_tag <= row_tag;
  end

  // row valid, one bit for each edge after acceptance
  logic [OUTPUT_EDGE-1:0] row_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= '0;
    end else begin
      row_valid <= {row_valid[OUTPUT_EDGE-2:0], act_valid & act_ready};
    end
  end

  assign row_taken = row_valid[0];

  // skew stage clocks
  logic [SKEW_STAGES:1] stage_clk;

  for (genvar t = 1; t <= SKEW_STAGES; t++) begin : g_stage_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (row_valid[t-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[t])
    );
  end

  // lane skew, launch register last
  logic [LANES-1:0][15:0] launch_data;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    localparam int LAUNCH = 1 + 3 * (k / 2) + 2 * (k % 2);

    logic [LAUNCH:1][15:0] skew;

    always_ff @(posedge stage_clk[1]) begin
      skew[1] <= port_data[k];
    end

    for (genvar t = 2; t <= LAUNCH; t++) begin : g_delay
      always_ff @(posedge stage_clk[t]) begin
        skew[t] <= skew[t-1];
      end
    end

    assign launch_data[k] = skew[LAUNCH];
  end

  // lane map
  for (genvar r = 0; r < PE_DEPTH; r++) begin : g_bank_lane
    assign west_data[16*r +: 16] = launch_data[2*r];
    assign east_data[16*r +: 16] = launch_data[2*r+1];
  end

  // tag and token with lane 0, east two cycles after west
  logic [3:1] tag;
  logic [3:1] load;
  logic [3:1] load_bank;

  always_ff @(posedge stage_clk[1]) begin
    tag[1] <= port_tag;
  end

  for (genvar t = 2; t <= 3; t++) begin : g_tag
    always_ff @(posedge stage_clk[t]) begin
      tag[t] <= tag[t-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load <= 3'd0;
    end else begin
      load <= {load[2:1], token_issue};
    end
  end

  always_ff @(posedge clk) begin
    load_bank <= {load_bank[2:1], token_bank};
  end

  // the broadcast registers must hold while a token is on its way to the east bank
  token_flight_check : assert property (
    @(posedge clk) disable iff (!rst_n || !rst_pin_n)
    !(token_issue && load != 3'd0)
  );

  assign west_valid = row_valid[1];
  assign west_tag = tag[1];
  assign west_load = load[1];
  assign west_load_bank = load_bank[1];

  assign east_valid = row_valid[3];
  assign east_tag = tag[3];
  assign east_load = load[3];
  assign east_load_bank = load_bank[3];

  // output port register
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (row_valid[OUTPUT_EDGE-1]),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= east_sum;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= row_valid[OUTPUT_EDGE-1];
    end
  end

endmodule

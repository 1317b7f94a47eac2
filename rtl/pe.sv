// One PE of the chain: registered activation and weight, exact FP16 product, FP32 add of the
// partial sum that arrives from the previous PE in the same cycle as the product.
// The chain head has no adder. Adding the +0 chain start only turns a zero product into +0,
// so the head passes the product, or the incoming +0 for a zero product, through the same
// three register stages that an adder would take.
module pe #(
  parameter bit CHAIN_HEAD = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] activation,
  input  logic [15:0] weight,
  input  logic [31:0] sum_in,
  output logic        out_valid,
  output logic [31:0] sum_out
);

  localparam int ADD_LATENCY = 3;

  // operand registers
  logic        operand_clk;
  logic        operand_valid;
  logic [15:0] activation_q;
  logic [15:0] weight_q;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid;
    end
  end

  always_ff @(posedge operand_clk) begin
    activation_q <= activation;
    weight_q <= weight;
  end

  // multiply
  logic        product_valid;
  logic [31:0] product;

  fp16_mul u_multiplier (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .in_valid    (operand_valid),
    .a           (activation_q),
    .b           (weight_q),
    .out_valid   (product_valid),
    .product     (product)
  );

  // accumulate
  if (CHAIN_HEAD) begin : g_head
    logic [ADD_LATENCY-1:0] stage_valid;
    logic [31:0]            stage_sum [ADD_LATENCY];
    logic [ADD_LATENCY-1:0] stage_clk;
    logic [ADD_LATENCY-1:0] stage_enable;

    assign stage_enable = {stage_valid[ADD_LATENCY-2:0], product_valid};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid <= '0;
      end else begin
        stage_valid <= stage_enable;
      end
    end

    for (genvar s = 0; s < ADD_LATENCY; s++) begin : g_stage
      clock_gate u_gate (
        .clk         (clk),
        .enable      (stage_enable[s]),
        .test_enable (scan_en),
        .gated_clk   (stage_clk[s])
      );

      logic [31:0] partial;

      if (s == 0) begin : g_first
        always_ff @(posedge stage_clk[s]) begin
          partial <= (product[30:0] == 31'd0) ? sum_in : product;
        end
      end else begin : g_next
        always_ff @(posedge stage_clk[s]) begin
          partial <= stage_sum[s-1];
        end
      end

      assign stage_sum[s] = partial;
    end

    assign out_valid = stage_valid[ADD_LATENCY-1];
    assign sum_out = stage_sum[ADD_LATENCY-1];
  end else begin : g_adder
    fp32_add u_adder (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .in_valid    (product_valid),
      .a           (sum_in),
      .b           (product),
      .out_valid   (out_valid),
      .sum         (sum_out)
    );
  end

endmodule

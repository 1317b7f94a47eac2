// FP16 multiplier with an exact FP32 product in two pipeline stages.
// The first stage decodes both operands and reduces the partial products of the two 11-bit
// significands to a sum and a carry row. Subnormal operands are normalised on the product,
// which is shifted left by the leading zeros of both significands, first by the multiples of
// eight in stage 1 and then by the rest after the carry-propagate add in stage 2. The 22-bit
// product always fits an FP32 significand, so stage 2 only selects a one-bit normalisation
// and packs the result.
module fp16_mul (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic        out_valid,
  output logic [31:0] product
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;
  localparam int          WIDTH = 22;

  function automatic logic [3:0] leading_zeros(input logic [10:0] value);
    leading_zeros = 4'd0;
    for (int i = 0; i < 11; i++) begin
      if (value[i]) begin
        leading_zeros = 4'(10 - i);
      end
    end
  endfunction

  // operand decode
  logic [15:0] operand [2];
  logic [1:0]  operand_nan;
  logic [1:0]  operand_inf;
  logic [1:0]  operand_zero;
  logic [4:0]  effective_exponent [2];
  logic [3:0]  operand_shift [2];
  logic [10:0] significand [2];

  assign operand[0] = a;
  assign operand[1] = b;

  for (genvar i = 0; i < 2; i++) begin : g_operand
    logic exponent_zero;
    logic exponent_max;
    logic fraction_zero;

    assign exponent_zero = operand[i][14:10] == 5'd0;
    assign exponent_max = operand[i][14:10] == 5'd31;
    assign fraction_zero = operand[i][9:0] == 10'd0;
    assign operand_nan[i] = exponent_max & ~fraction_zero;
    assign operand_inf[i] = exponent_max & fraction_zero;
    assign operand_zero[i] = exponent_zero & fraction_zero;

    // subnormals count from exponent 1
    assign effective_exponent[i] = {operand[i][14:11], operand[i][10] | exponent_zero};
    assign significand[i] = {~exponent_zero, operand[i][9:0]};
    assign operand_shift[i] = leading_zeros(significand[i]);
  end

  // partial products
  localparam int LEVELS = 5;

  // rows left after each level of the reduction
  function automatic int rows_at(input int level);
    case (level)
      0: rows_at = 11;
      1: rows_at = 8;
      2: rows_at = 6;
      3: rows_at = 4;
      4: rows_at = 3;
      default: rows_at = 2;
    endcase
  endfunction

  logic [WIDTH-1:0] partial [11];
  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;

  for (genvar row = 0; row < 11; row++) begin : g_partial
    assign partial[row] = significand[1][row] ? WIDTH'(significand[0]) << row : '0;
  end

  // carry-save reduction, three rows into two at every level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int GROUPS = rows_at(level) / 3;
    localparam int PASSED = rows_at(level) % 3;

    logic [WIDTH-1:0] rows_in [rows_at(level)];
    logic [WIDTH-1:0] rows_out [rows_at(level + 1)];

    if (level == 0) begin : g_first
      assign rows_in = partial;
    end else begin : g_next
      assign rows_in = g_level[level-1].rows_out;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = rows_in[3*group];
      assign y = rows_in[3*group+1];
      assign z = rows_in[3*group+2];
      assign rows_out[2*group] = x ^ y ^ z;
      assign rows_out[2*group+1] = WIDTH'(((x & y) | (x & z) | (y & z)) << 1);
    end

    for (genvar pass = 0; pass < PASSED; pass++) begin : g_pass
      assign rows_out[2*GROUPS+pass] = rows_in[3*GROUPS+pass];
    end
  end

  assign sum_row = g_level[LEVELS-1].rows_out[0];
  assign carry_row = g_level[LEVELS-1].rows_out[1];

  // exponent, shift and special cases
  logic [4:0] product_shift;
  logic [7:0] exponent_base;
  logic       result_nan;
  logic       result_inf;
  logic       result_zero;

  // The rows are summed modulo 2^22, and the shifted product still fits, so both rows can be
  // shifted before the add.
  assign product_shift = 5'(operand_shift[0]) + 5'(operand_shift[1]);

  // Biased FP32 exponent for a normalised significand product below 2.0, which is 97 more than
  // the sum of the FP16 exponents after normalisation. Nonzero products land in 79..158.
  assign exponent_base = 8'(effective_exponent[0]) + 8'(effective_exponent[1]) - 8'(product_shift) + 8'd97;

  assign result_nan = |operand_nan | (operand_inf[0] & operand_zero[1]) | (operand_zero[0] & operand_inf[1]);
  assign result_inf = |operand_inf & ~result_nan;
  assign result_zero = |operand_zero & ~result_nan;

  // stage 1 registers
  logic             stage1_clk;
  logic             stage1_valid;
  logic             stage1_sign;
  logic [WIDTH-1:0] stage1_sum_row;
  logic [WIDTH-1:0] stage1_carry_row;
  logic [2:0]       stage1_shift;
  logic [7:0]       stage1_exponent;
  logic             stage1_nan;
  logic             stage1_inf;
  logic             stage1_zero;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  always_ff @(posedge stage1_clk) begin
    stage1_sign <= a[15] ^ b[15];
    stage1_sum_row <= sum_row << {product_shift[4:3], 3'd0};
    stage1_carry_row <= carry_row << {product_shift[4:3], 3'd0};
    stage1_shift <= product_shift[2:0];
    stage1_exponent <= exponent_base;
    stage1_nan <= result_nan;
    stage1_inf <= result_inf;
    stage1_zero <= result_zero;
  end

  // add and normalise
  logic [WIDTH-1:0] significand_product;
  logic [WIDTH-1:0] normalised;
  logic             product_high;
  logic [7:0]       exponent_high;
  logic [7:0]       product_exponent;
  logic [22:0]      product_fraction;
  logic [31:0]      packed_product;

  assign significand_product = stage1_sum_row + stage1_carry_row;
  assign normalised = significand_product << stage1_shift;
  assign product_high = normalised[21];
  assign exponent_high = stage1_exponent + 8'd1;
  assign product_exponent = product_high ? exponent_high : stage1_exponent;
  assign product_fraction = product_high ? {normalised[20:0], 2'b00} : {normalised[19:0], 3'b000};

  always_comb begin
    if (stage1_nan) begin
      packed_product = CANONICAL_NAN;
    end else if (stage1_inf) begin
      packed_product = {stage1_sign, 8'hFF, 23'd0};
    end else if (stage1_zero) begin
      packed_product = {stage1_sign, 31'd0};
    end else begin
      packed_product = {stage1_sign, product_exponent, product_fraction};
    end
  end

  // stage 2 registers
  logic stage2_clk;

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage1_valid;
    end
  end

  always_ff @(posedge stage2_clk) begin
    product <= packed_product;
  end

endmodule

// FP32 adder with round to nearest even in three pipeline stages.
// Stage 1 orders the operands by magnitude and aligns the smaller one with guard, round and
// sticky bits. Stage 2 adds or subtracts, and stage 3 normalises, rounds and packs. Finite
// operands are zero or normal with biased exponents from 79 to 162, so there is no subnormal or
// overflow handling, while NaN and infinity operands are handled in full.
module fp32_add (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        out_valid,
  output logic [31:0] sum
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  function automatic logic [4:0] leading_zeros(input logic [27:0] value);
    leading_zeros = 5'd0;
    for (int i = 0; i < 28; i++) begin
      if (value[i]) begin
        leading_zeros = 5'(27 - i);
      end
    end
  endfunction

  // operand decode
  logic [7:0] exponent_a;
  logic [7:0] exponent_b;
  logic       a_special;
  logic       b_special;
  logic       a_nan;
  logic       b_nan;
  logic       a_inf;
  logic       b_inf;

  assign exponent_a = a[30:23];
  assign exponent_b = b[30:23];
  assign a_special = exponent_a == 8'hFF;
  assign b_special = exponent_b == 8'hFF;
  assign a_nan = a_special & (a[22:0] != 23'd0);
  assign b_nan = b_special & (b[22:0] != 23'd0);
  assign a_inf = a_special & (a[22:0] == 23'd0);
  assign b_inf = b_special & (b[22:0] == 23'd0);

  // order by magnitude
  logic        a_larger;
  logic [31:0] larger;
  logic [30:0] smaller;
  logic [7:0]  align_shift;
  logic [23:0] larger_significand;
  logic [23:0] smaller_significand;

  assign a_larger = a[30:0] >= b[30:0];
  assign larger = a_larger ? a : b;
  assign smaller = a_larger ? b[30:0] : a[30:0];

  // The shift takes its own exponent compare, so the full magnitude compare only steers the
  // significands.
  assign align_shift = (exponent_a >= exponent_b) ? exponent_a - exponent_b : exponent_b - exponent_a;

  // a zero exponent always means a zero operand here
  assign larger_significand = {larger[30:23] != 8'd0, larger[22:0]};
  assign smaller_significand = {smaller[30:23] != 8'd0, smaller[22:0]};

  // align with guard and round bits
  logic [25:0] aligned;
  logic [23:0] lost_bits;
  logic        sticky;

  assign aligned = (align_shift >= 8'd26) ? 26'd0 : {smaller_significand, 2'b00} >> align_shift[4:0];

  for (genvar i = 0; i < 24; i++) begin : g_lost
    assign lost_bits[i] = smaller_significand[i] & (align_shift > 8'(i + 2));
  end

  assign sticky = |lost_bits;

  // special cases
  logic result_nan;
  logic result_inf;

  assign result_nan = a_nan | b_nan | (a_inf & b_inf & (a[31] ^ b[31]));
  assign result_inf = (a_inf | b_inf) & ~result_nan;

  // stage 1 registers
  logic        stage1_clk;
  logic        stage1_valid;
  logic [23:0] stage1_larger_significand;
  logic [25:0] stage1_aligned;
  logic        stage1_sticky;
  logic [7:0]  stage1_exponent;
  logic        stage1_sign;
  logic        stage1_both_negative;
  logic        stage1_subtract;
  logic        stage1_nan;
  logic        stage1_inf;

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
    stage1_larger_significand <= larger_significand;
    stage1_aligned <= aligned;
    stage1_sticky <= sticky;
    stage1_exponent <= larger[30:23] + 8'd1;
    stage1_sign <= larger[31];
    stage1_both_negative <= a[31] & b[31];
    stage1_subtract <= a[31] ^ b[31];
    stage1_nan <= result_nan;
    stage1_inf <= result_inf;
  end

  // add or subtract
  logic [27:0] augend;
  logic [27:0] addend;
  logic [27:0] raw_sum;

  assign augend = {1'b0, stage1_larger_significand, 3'b000};
  assign addend = {1'b0, stage1_aligned, stage1_sticky};

  // the magnitude order keeps the difference from going negative
  assign raw_sum = stage1_subtract ? augend - addend : augend + addend;

  // stage 2 registers
  logic        stage2_clk;
  logic        stage2_valid;
  logic [27:0] stage2_sum;
  logic [7:0]  stage2_exponent;
  logic        stage2_sign;
  logic        stage2_both_negative;
  logic        stage2_nan;
  logic        stage2_inf;

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge stage2_clk) begin
    stage2_sum <= raw_sum;
    stage2_exponent <= stage1_exponent;
    stage2_sign <= stage1_sign;
    stage2_both_negative <= stage1_both_negative;
    stage2_nan <= stage1_nan;
    stage2_inf <= stage1_inf;
  end

  // normalise and round
  logic [4:0]  normalise_shift;
  logic        sum_zero;
  logic        wide_shift;
  logic [1:0]  near_shift;
  logic [26:0] near;
  logic [22:0] fraction;
  logic        round_up;
  logic [2:0]  aligned_full;
  logic        fraction_full;
  logic [7:0]  near_exponent;
  logic [7:0]  rounded_exponent;
  logic [22:0] rounded_fraction;
  logic [7:0]  exact_exponent;
  logic [22:0] exact_fraction;
  logic [30:0] magnitude;
  logic [31:0] packed_sum;

  // The leading one moves to bit 27, one place above the hidden bit of the larger operand, and
  // stage 1 has already added that place to the exponent.
  assign normalise_shift = leading_zeros(stage2_sum);
  assign sum_zero = stage2_sum == 28'd0;

  // A shift of three or more places only follows the cancellation of operands at most one place
  // apart, which leaves nothing to round. We round the results of the short shifts alone, so the
  // rounding does not wait for the leading-zero count and the full shifter.
  assign wide_shift = stage2_sum[27:25] == 3'd0;
  assign near_shift = stage2_sum[27] ? 2'd0 : (stage2_sum[26] ? 2'd1 : 2'd2);
  assign near = 27'(stage2_sum << near_shift);
  assign fraction = near[26:4];
  assign round_up = near[3] & (near[4] | (near[2:0] != 3'd0));
  assign near_exponent = stage2_exponent - 8'(near_shift);

  // Both increments run beside the rounding decision. A fraction of all ones rounds up to the
  // next exponent with a zero fraction, which the wrapping increment gives. The all-ones test is
  // taken for each short shift straight from the register, to keep it off the fraction mux.
  for (genvar k = 0; k < 3; k++) begin : g_full
    assign aligned_full[k] = &stage2_sum[26-k:4-k];
  end

  assign fraction_full = aligned_full[near_shift];
  assign rounded_fraction = round_up ? fraction + 23'd1 : fraction;
  assign rounded_exponent = (round_up & fraction_full) ? near_exponent + 8'd1 : near_exponent;

  // exact results of a wide shift
  assign exact_exponent = stage2_exponent - 8'(normalise_shift);
  assign exact_fraction = 23'((stage2_sum << normalise_shift) >> 4);

  assign magnitude = wide_shift ? {exact_exponent, exact_fraction} : {rounded_exponent, rounded_fraction};

  always_comb begin
    if (stage2_nan) begin
      packed_sum = CANONICAL_NAN;
    end else if (stage2_inf) begin
      packed_sum = {stage2_sign, 8'hFF, 23'd0};
    end else if (sum_zero) begin
      packed_sum = {stage2_both_negative, 31'd0};
    end else begin
      packed_sum = {stage2_sign, magnitude};
    end
  end

  // stage 3 registers
  logic stage3_clk;

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (test_enable),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage2_valid;
    end
  end

  always_ff @(posedge stage3_clk) begin
    sum <= packed_sum;
  end

endmodule

module are_fp32_add (
  input  logic        stage4_clk,
  input  logic        stage5_clk,
  input  logic        stage6_clk,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] sum
);

  // operand registers (stage 4)
  logic [31:0] a;
  logic [31:0] b;

  always_ff @(posedge stage4_clk) begin
    a <= operand_a;
    b <= operand_b;
  end

  // unpack, subnormals take exponent 1
  logic a_exp_zero;
  logic b_exp_zero;
  logic a_exp_max;
  logic b_exp_max;
  logic [7:0] a_exp;
  logic [7:0] b_exp;
  logic [23:0] a_sig;
  logic [23:0] b_sig;

  assign a_exp_zero = a[30:23] == 8'h00;
  assign b_exp_zero = b[30:23] == 8'h00;
  assign a_exp_max = a[30:23] == 8'hff;
  assign b_exp_max = b[30:23] == 8'hff;
  assign a_exp = {a[30:24], a[23] | a_exp_zero};
  assign b_exp = {b[30:24], b[23] | b_exp_zero};
  assign a_sig = {~a_exp_zero, a[22:0]};
  assign b_sig = {~b_exp_zero, b[22:0]};

  // nan and infinity
  logic a_nan;
  logic b_nan;
  logic a_inf;
  logic b_inf;
  logic subtract;
  logic special_nan;
  logic special_inf;

  assign a_nan = a_exp_max & (a[22:0] != 23'd0);
  assign b_nan = b_exp_max & (b[22:0] != 23'd0);
  assign a_inf = a_exp_max & (a[22:0] == 23'd0);
  assign b_inf = b_exp_max & (b[22:0] == 23'd0);
  assign subtract = a[31] ^ b[31];
  assign special_nan = a_nan | b_nan | (a_inf & b_inf & subtract);
  assign special_inf = a_inf | b_inf;

  // order by magnitude, both exponent differences in parallel
  logic a_larger;
  logic [7:0] exp_diff_ab;
  logic [7:0] exp_diff_ba;
  logic big_sign;
  logic [7:0] big_exp;
  logic [23:0] big_sig;
  logic [23:0] small_sig;

  // verilator lint_off UNUSEDSIGNAL
  logic [32:0] magnitude_compare;
  logic [32:0] exp_sub_ab;
  logic [32:0] exp_sub_ba;
  // verilator lint_on UNUSEDSIGNAL

  assign magnitude_compare = prefix_add({1'b0, a[30:0]}, {1'b0, ~b[30:0]}, 1'b1);
  assign exp_sub_ab = prefix_add({24'd0, a_exp}, {24'd0, ~b_exp}, 1'b1);
  assign exp_sub_ba = prefix_add({24'd0, b_exp}, {24'd0, ~a_exp}, 1'b1);
  assign a_larger = magnitude_compare[31];
  assign exp_diff_ab = exp_sub_ab[7:0];
  assign exp_diff_ba = exp_sub_ba[7:0];
  assign big_sign = a_larger ? a[31] : b[31];
  assign big_exp = a_larger ? a_exp : b_exp;
  assign big_sig = a_larger ? a_sig : b_sig;
  assign small_sig = a_larger ? b_sig : a_sig;

  // align with guard, round and sticky
  logic [4:0] shift_ab;
  logic [4:0] shift_ba;
  logic [4:0] shift;
  logic [25:0] shifted;
  logic [23:0] sticky_mask;
  logic sticky;
  logic [26:0] small_aligned;

  assign shift_ab = (exp_diff_ab > 8'd27) ? 5'd27 : exp_diff_ab[4:0];
  assign shift_ba = (exp_diff_ba > 8'd27) ? 5'd27 : exp_diff_ba[4:0];
  assign shift = a_larger ? shift_ab : shift_ba;
  assign shifted = {small_sig, 2'b00} >> shift;

  // sticky from a mask of the bits that leave, in parallel with the shifter
  always_comb begin
    for (int i = 0; i < 24; i++) begin
      sticky_mask[i] = 5'(i + 3) <= shift;
    end
  end

  assign sticky = (small_sig & sticky_mask) != 24'd0;
  assign small_aligned = {shifted, sticky};

  // stage 5
  logic s5_sign;
  logic [7:0] s5_exp;
  logic [23:0] s5_big;
  logic [26:0] s5_small;
  logic s5_subtract;
  logic s5_nan;
  logic s5_inf;

  always_ff @(posedge stage5_clk) begin
    s5_sign <= big_sign;
    s5_exp <= big_exp;
    s5_big <= big_sig;
    s5_small <= small_aligned;
    s5_subtract <= subtract;
    s5_nan <= special_nan;
    s5_inf <= special_inf;
  end

  // significand sum, never negative
  logic [27:0] big_ext;
  logic [27:0] small_ext;
  logic [27:0] addend;
  // verilator lint_off UNUSEDSIGNAL
  logic [32:0] significand_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic [27:0] raw;
  logic carry;
  logic raw_zero;

  assign big_ext = {1'b0, s5_big, 3'b000};
  assign small_ext = {1'b0, s5_small};
  assign addend = small_ext ^ {28{s5_subtract}};
  assign significand_sum = prefix_add({4'd0, big_ext}, {4'd0, addend}, s5_subtract);
  assign raw = significand_sum[27:0];
  assign carry = raw[27];
  assign raw_zero = raw == 28'd0;

  // The marker bit stops the normalization shift where the exponent reaches 1,
  // so a result below the normal range comes out subnormal without a second compare.
  logic [7:0] shift_limit;
  logic [26:0] marker;
  logic [4:0] lz;

  assign shift_limit = s5_exp - 8'd1;
  assign marker = (shift_limit > 8'd26) ? 27'd0 : (27'h4000000 >> shift_limit[4:0]);

  // count leading zeros and shift in the same steps
  logic [26:0] normalized;
  // verilator lint_off UNUSEDSIGNAL
  logic [32:0] exp_shifted;
  // verilator lint_on UNUSEDSIGNAL

  always_comb begin
    logic [31:0] value;
    logic [31:0] detect;
    value = {raw[26:0], 5'b00000};
    detect = {raw[26:0] | marker, 5'b10000};
    for (int level = 4; level >= 0; level--) begin
      lz[level] = (detect >> (32 - (1 << level))) == 32'd0;
      if (lz[level]) begin
        value = value << (1 << level);
        detect = detect << (1 << level);
      end
    end
    normalized = value[31:5];
  end

  // exponent and rounding bits
  logic [7:0] exp_normal;
  logic [7:0] exp_carry;
  logic [30:0] truncated;
  logic round_up;
  logic overflow;

  assign exp_shifted = prefix_add({24'd0, s5_exp}, {24'd0, ~{3'b000, lz}}, 1'b1);
  assign exp_normal = normalized[26] ? exp_shifted[7:0] : 8'h00;
  assign exp_carry = s5_exp + 8'd1;
  assign overflow = carry & (s5_exp == 8'hfe);

  always_comb begin
    if (carry) begin
      truncated = {exp_carry, raw[26:4]};
      round_up = raw[3] & (raw[4] | raw[2] | raw[1] | raw[0]);
    end else begin
      truncated = {exp_normal, normalized[25:3]};
      round_up = normalized[2] & (normalized[3] | normalized[1] | normalized[0]);
    end
  end

  // nan and infinity replace the sum, and an exact zero of a subtraction is +0
  logic result_sign;
  logic [30:0] result_truncated;
  logic result_round;

  always_comb begin
    if (s5_nan) begin
      result_sign = 1'b0;
      result_truncated = {8'hff, 23'h400000};
      result_round = 1'b0;
    end else if (s5_inf | overflow) begin
      result_sign = s5_sign;
      result_truncated = {8'hff, 23'h000000};
      result_round = 1'b0;
    end else begin
      result_sign = s5_sign & ~(s5_subtract & raw_zero);
      result_truncated = truncated;
      result_round = round_up;
    end
  end

  // stage 6
  logic s6_sign;
  logic [30:0] s6_truncated;
  logic s6_round;

  always_ff @(posedge stage6_clk) begin
    s6_sign <= result_sign;
    s6_truncated <= result_truncated;
    s6_round <= result_round;
  end

  // Rounding up increments the whole magnitude, so a carry out of the fraction
  // steps the exponent and the largest finite value rounds to infinity.
  // verilator lint_off UNUSEDSIGNAL
  logic [32:0] rounded;
  // verilator lint_on UNUSEDSIGNAL

  assign rounded = prefix_add({1'b0, s6_truncated}, 32'd0, s6_round);
  assign sum = {s6_sign, rounded[30:0]};

  // Kogge-Stone carries, so that no adder of the loop depends on how synthesis maps arithmetic
  function automatic logic [32:0] prefix_add(input logic [31:0] x, input logic [31:0] y, input logic carry_in);
    logic [32:0] generate_bits;
    logic [32:0] propagate_bits;
    logic [32:0] group_generate;
    logic [32:0] group_propagate;
    logic [32:0] next_generate;
    logic [32:0] next_propagate;
    generate_bits = {x & y, carry_in};
    propagate_bits = {x ^ y, 1'b0};
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    for (int distance = 1; distance < 33; distance = distance * 2) begin
      next_generate = group_generate;
      next_propagate = group_propagate;
      for (int i = distance; i < 33; i++) begin
        next_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - distance]);
        next_propagate[i] = group_propagate[i] & group_propagate[i - distance];
      end
      group_generate = next_generate;
      group_propagate = next_propagate;
    end
    prefix_add = {group_generate[32], propagate_bits[32:1] ^ group_generate[31:0]};
  endfunction

endmodule

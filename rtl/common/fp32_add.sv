// FP32 adder
module fp32_add (
  input  logic        clk,
  input  logic        reset,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        out_valid,
  output logic [31:0] sum
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // Unpack operands
  logic [7:0] exponent_a;
  logic [7:0] exponent_b;
  logic       zero_a;
  logic       zero_b;
  logic       infinity_a;
  logic       infinity_b;
  logic       nan_a;
  logic       nan_b;
  logic       subtract;

  assign exponent_a = a[30:23];
  assign exponent_b = b[30:23];
  assign zero_a = exponent_a == 8'd0;
  assign zero_b = exponent_b == 8'd0;
  assign infinity_a = (exponent_a == 8'hFF) && (a[22:0] == 23'd0);
  assign infinity_b = (exponent_b == 8'hFF) && (b[22:0] == 23'd0);
  assign nan_a = (exponent_a == 8'hFF) && (a[22:0] != 23'd0);
  assign nan_b = (exponent_b == 8'hFF) && (b[22:0] != 23'd0);
  assign subtract = a[31] ^ b[31];

  // Flush subnormal mantissas
  logic [23:0] mantissa_a;
  logic [23:0] mantissa_b;

  assign mantissa_a = zero_a ? 24'd0 : {1'b1, a[22:0]};
  assign mantissa_b = zero_b ? 24'd0 : {1'b1, b[22:0]};

  // Order operands by exponent
  logic [8:0]  difference_ab;
  logic [7:0]  difference_ba;
  logic        swap;
  logic [31:0] larger;
  logic [23:0] mantissa_smaller;

  assign difference_ab = {1'b0, exponent_a} - {1'b0, exponent_b};
  assign difference_ba = exponent_b - exponent_a;
  assign swap = difference_ab[8];
  assign larger = swap ? b : a;
  assign mantissa_smaller = swap ? mantissa_a : mantissa_b;

  // Saturate both shifts and find both sticky bits before the order is known
  logic [4:0]  shift_ab;
  logic [4:0]  shift_ba;
  logic [23:0] below_ab;
  logic [23:0] below_ba;
  logic        sticky;
  logic [4:0]  shift_amount;
  logic        shift_small;

  assign shift_ab = (difference_ab[7:0] > 8'd26) ? 5'd26 : difference_ab[4:0];
  assign shift_ba = (difference_ba > 8'd26) ? 5'd26 : difference_ba[4:0];

  for (genvar i = 0; i < 24; i++) begin : g_below
    assign below_ab[i] = shift_ab > 5'(i + 2);
    assign below_ba[i] = shift_ba > 5'(i + 2);
  end

  assign sticky = swap ? ((mantissa_a & below_ba) != 24'd0) : ((mantissa_b & below_ab) != 24'd0);
  assign shift_amount = swap ? shift_ba : shift_ab;
  assign shift_small = swap ? (difference_ba <= 8'd1) : (difference_ab[7:0] <= 8'd1);

  // Align the smaller operand, keeping guard and round bits above the sticky bit
  logic [25:0] aligned_top;
  logic [26:0] aligned;

  assign aligned_top = {mantissa_smaller, 2'b00} >> shift_amount;
  assign aligned = {aligned_top, sticky} ^ {27{subtract}};

  // Subtract exactly when the exponents differ by at most one
  logic        near;
  logic [24:0] odd_difference;
  logic [23:0] difference_fraction_ab;
  logic [22:0] difference_fraction_ba;
  logic        even_negative;
  logic [22:0] even_difference;
  logic [24:0] near_difference;
  logic        near_sign;

  assign near = subtract && shift_small;
  assign odd_difference = {1'b1, larger[22:0], 1'b0} - {1'b0, mantissa_smaller};
  assign difference_fraction_ab = {1'b0, a[22:0]} - {1'b0, b[22:0]};
  assign difference_fraction_ba = b[22:0] - a[22:0];
  assign even_negative = difference_fraction_ab[23];
  assign even_difference = even_negative ? difference_fraction_ba : difference_fraction_ab[22:0];

  // Equal exponents leave only the fractions, with the sign of the larger one
  always_comb begin
    if (exponent_a[0] ^ exponent_b[0]) begin
      near_difference = odd_difference;
      near_sign = larger[31];
    end else begin
      near_difference = {1'b0, even_difference, 1'b0};
      near_sign = even_negative ? b[31] : a[31];
    end
  end

  // Register the aligned operands
  logic        valid_1;
  logic [22:0] fraction_1;
  logic [26:0] aligned_1;
  logic [24:0] near_difference_1;
  logic [7:0]  exponent_1;
  logic        sign_1;
  logic        subtract_1;
  logic        near_1;
  logic        nan_1;
  logic        infinity_1;
  logic        both_zero_1;
  logic        zero_sign_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      fraction_1 <= larger[22:0];
      aligned_1 <= aligned;
      near_difference_1 <= near_difference;
      exponent_1 <= larger[30:23];
      sign_1 <= near ? near_sign : larger[31];
      subtract_1 <= subtract;
      near_1 <= near;
      nan_1 <= nan_a || nan_b || (infinity_a && infinity_b && subtract);
      infinity_1 <= infinity_a || infinity_b;
      both_zero_1 <= zero_a && zero_b;
      zero_sign_1 <= a[31] && b[31];
    end
  end

  // Add or subtract the aligned operands
  logic [27:0] far_sum;
  logic        far_sum_carry_unused;

  prefix_adder #(
    .WIDTH (28)
  ) u_far_adder (
    .a         ({2'b01, fraction_1, 3'b000}),
    .b         ({subtract_1, aligned_1}),
    .carry_in  (subtract_1),
    .sum       (far_sum),
    .carry_out (far_sum_carry_unused)
  );

  // Round each place that the leading one can take, beside the normalization decision
  logic [22:0] window_fraction [3];
  logic        window_guard [3];
  logic        window_sticky [3];
  logic [22:0] window_rounded [3];
  logic        window_carry [3];

  assign window_fraction[0] = far_sum[24:2];
  assign window_guard[0] = far_sum[1];
  assign window_sticky[0] = far_sum[0];
  assign window_fraction[1] = far_sum[25:3];
  assign window_guard[1] = far_sum[2];
  assign window_sticky[1] = far_sum[1:0] != 2'd0;
  assign window_fraction[2] = far_sum[26:4];
  assign window_guard[2] = far_sum[3];
  assign window_sticky[2] = far_sum[2:0] != 3'd0;

  for (genvar w = 0; w < 3; w++) begin : g_window
    logic [23:0] incremented;
    logic        round_up;

    assign incremented = {1'b0, window_fraction[w]} + 24'd1;
    assign round_up = window_guard[w] && (window_sticky[w] || window_fraction[w][0]);
    assign window_rounded[w] = round_up ? incremented[22:0] : window_fraction[w];
    assign window_carry[w] = round_up && incremented[23];
  end

  // Normalize by one place at most
  logic        far_carry_out;
  logic        far_aligned;
  logic [22:0] far_rounded;
  logic        far_round_carry;

  assign far_carry_out = far_sum[27];
  assign far_aligned = far_sum[26];

  always_comb begin
    if (far_carry_out) begin
      far_rounded = window_rounded[2];
      far_round_carry = window_carry[2];
    end else if (far_aligned) begin
      far_rounded = window_rounded[1];
      far_round_carry = window_carry[1];
    end else begin
      far_rounded = window_rounded[0];
      far_round_carry = window_carry[0];
    end
  end

  // Select the far exponent from its four candidates
  logic [7:0] exponent_down;
  logic [7:0] exponent_up;
  logic [7:0] exponent_up_two;
  logic [7:0] far_exponent;
  logic       far_underflow;
  logic       far_overflow;

  assign exponent_down = exponent_1 - 8'd1;
  assign exponent_up = exponent_1 + 8'd1;
  assign exponent_up_two = exponent_1 + 8'd2;

  always_comb begin
    if (far_carry_out) begin
      far_exponent = far_round_carry ? exponent_up_two : exponent_up;
    end else if (far_aligned) begin
      far_exponent = far_round_carry ? exponent_up : exponent_1;
    end else begin
      far_exponent = far_round_carry ? exponent_1 : exponent_down;
    end
  end

  assign far_underflow = (exponent_1 == 8'd1) && !far_carry_out && !far_aligned && !far_round_carry;
  assign far_overflow = ((exponent_1 == 8'd254) && (far_carry_out || (far_aligned && far_round_carry)))
                     || ((exponent_1 == 8'd253) && far_carry_out && far_round_carry);

  // Normalize the near difference
  logic [4:0]  near_count;
  logic        near_zero;
  logic [22:0] near_shifted;
  logic [1:0]  near_shift_unused;
  logic        near_round_up;
  logic [22:0] near_rounded;
  logic [22:0] near_fraction;
  logic [9:0]  near_exponent;
  logic        near_underflow;

  leading_zero_count u_near_count (
    .value ({near_difference_1, 7'd0}),
    .count (near_count),
    .zero  (near_zero)
  );

  assign {near_shift_unused[1], near_shifted, near_shift_unused[0]} = near_difference_1 << near_count;

  // Only an unshifted difference has a bit to round off, and its fraction is never all ones
  assign near_round_up = near_difference_1[1] && near_difference_1[0];
  assign near_rounded = near_difference_1[23:1] + {22'd0, near_round_up};
  assign near_fraction = (near_count == 5'd0) ? near_rounded : near_shifted;
  assign near_exponent = {2'b00, exponent_1} - {5'd0, near_count};
  assign near_underflow = near_exponent[9] || (near_exponent == 10'd0);

  // Select the result
  logic        early;
  logic [31:0] early_result;
  logic [31:0] near_result;
  logic [31:0] far_result;
  logic [31:0] result;

  assign early = nan_1 || infinity_1 || both_zero_1;

  always_comb begin
    if (nan_1) begin
      early_result = CANONICAL_NAN;
    end else if (infinity_1) begin
      early_result = {sign_1, 8'hFF, 23'd0};
    end else begin
      early_result = {zero_sign_1, 31'd0};
    end
  end

  always_comb begin
    if (near_zero) begin
      near_result = 32'd0;
    end else if (near_underflow) begin
      near_result = {sign_1, 31'd0};
    end else begin
      near_result = {sign_1, near_exponent[7:0], near_fraction};
    end
  end

  always_comb begin
    if (far_overflow) begin
      far_result = {sign_1, 8'hFF, 23'd0};
    end else if (far_underflow) begin
      far_result = {sign_1, 31'd0};
    end else begin
      far_result = {sign_1, far_exponent, far_rounded};
    end
  end

  always_comb begin
    if (early) begin
      result = early_result;
    end else if (near_1) begin
      result = near_result;
    end else begin
      result = far_result;
    end
  end

  // Register the sum
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_1) begin
      sum <= result;
    end
  end

endmodule

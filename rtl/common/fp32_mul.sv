// FP32 multiplier
module fp32_mul (
  input  logic        clk,
  input  logic        reset,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        busy,
  output logic        out_valid,
  output logic [31:0] product
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // Unpack operands
  logic        sign_a;
  logic        sign_b;
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic        zero_a;
  logic        zero_b;
  logic        infinity_a;
  logic        infinity_b;
  logic        nan_a;
  logic        nan_b;
  logic [23:0] mantissa_a;
  logic [23:0] mantissa_b;

  assign sign_a = a[31];
  assign sign_b = b[31];
  assign exponent_a = a[30:23];
  assign exponent_b = b[30:23];
  assign zero_a = exponent_a == 8'd0;
  assign zero_b = exponent_b == 8'd0;
  assign infinity_a = (exponent_a == 8'hFF) && (a[22:0] == 23'd0);
  assign infinity_b = (exponent_b == 8'hFF) && (b[22:0] == 23'd0);
  assign nan_a = (exponent_a == 8'hFF) && (a[22:0] != 23'd0);
  assign nan_b = (exponent_b == 8'hFF) && (b[22:0] != 23'd0);
  assign mantissa_a = {1'b1, a[22:0]};
  assign mantissa_b = {1'b1, b[22:0]};

  // Classify the result
  logic       special_nan;
  logic       special_infinity;
  logic       special_zero;
  logic [9:0] exponent_sum;

  assign special_nan = nan_a || nan_b || (infinity_a && zero_b) || (infinity_b && zero_a);
  assign special_infinity = infinity_a || infinity_b;
  assign special_zero = zero_a || zero_b;
  assign exponent_sum = {2'b00, exponent_a} + {2'b00, exponent_b} - 10'd127;

  // Recode mantissa_b into radix-4 Booth digits
  logic [11:0] digit_one;
  logic [11:0] digit_two;
  logic [11:0] digit_negative;
  logic [24:0] multiplier_bits;

  assign multiplier_bits = {mantissa_b, 1'b0};

  for (genvar j = 0; j < 12; j++) begin : g_booth_digit
    logic high;
    logic middle;
    logic low;

    assign high = multiplier_bits[2*j+2];
    assign middle = multiplier_bits[2*j+1];
    assign low = multiplier_bits[2*j];
    assign digit_one[j] = middle ^ low;
    assign digit_two[j] = (high && !middle && !low) || (!high && middle && low);
    assign digit_negative[j] = high;
  end

  // Select partial products with their sign-extension constants folded in
  logic [47:0] partial [13];

  for (genvar j = 0; j < 12; j++) begin : g_partial
    logic [24:0] magnitude;
    logic [24:0] term;
    logic [47:0] row;

    assign magnitude = ({25{digit_one[j]}} & {1'b0, mantissa_a}) | ({25{digit_two[j]}} & {mantissa_a, 1'b0});
    assign term = magnitude ^ {25{digit_negative[j]}};

    if (j == 0) begin : g_first
      assign row = {20'd0, !digit_negative[0], digit_negative[0], digit_negative[0], term};
    end else if (j < 11) begin : g_middle
      assign row = {{(21-2*j){1'b0}}, 1'b1, !digit_negative[j], term, 1'b0, digit_negative[j-1], {(2*j-2){1'b0}}};
    end else begin : g_last
      assign row = {!digit_negative[j], term, 1'b0, digit_negative[j-1], {(2*j-2){1'b0}}};
    end

    assign partial[j] = row;
  end

  // Add the top digit, which is the hidden bit of mantissa_b, and the last negation
  logic [47:0] top_row;

  always_comb begin
    top_row = 48'd0;
    top_row[47:24] = mantissa_b[23] ? mantissa_a : 24'd0;
    top_row[22] = digit_negative[11];
  end

  assign partial[12] = top_row;

  // Reduce 13 rows to 9
  logic [47:0] level1 [9];

  for (genvar g = 0; g < 4; g++) begin : g_level1
    carry_save_adder #(.WIDTH(48)) u_csa (
      .first  (partial[3*g]),
      .second (partial[3*g+1]),
      .third  (partial[3*g+2]),
      .sum    (level1[2*g]),
      .carry  (level1[2*g+1])
    );
  end

  assign level1[8] = partial[12];

  // Reduce 9 rows to 6
  logic [47:0] level2 [6];

  for (genvar g = 0; g < 3; g++) begin : g_level2
    carry_save_adder #(.WIDTH(48)) u_csa (
      .first  (level1[3*g]),
      .second (level1[3*g+1]),
      .third  (level1[3*g+2]),
      .sum    (level2[2*g]),
      .carry  (level2[2*g+1])
    );
  end

  // Reduce 6 rows to 4
  logic [47:0] level3 [4];

  for (genvar g = 0; g < 2; g++) begin : g_level3
    carry_save_adder #(.WIDTH(48)) u_csa (
      .first  (level2[3*g]),
      .second (level2[3*g+1]),
      .third  (level2[3*g+2]),
      .sum    (level3[2*g]),
      .carry  (level3[2*g+1])
    );
  end

  // Reduce 4 rows to 3
  logic [47:0] level4 [3];

  carry_save_adder #(.WIDTH(48)) u_csa_level4 (
    .first  (level3[0]),
    .second (level3[1]),
    .third  (level3[2]),
    .sum    (level4[0]),
    .carry  (level4[1])
  );

  assign level4[2] = level3[3];

  // Reduce 3 rows to 2
  logic [47:0] sum_row;
  logic [47:0] carry_row;

  carry_save_adder #(.WIDTH(48)) u_csa_level5 (
    .first  (level4[0]),
    .second (level4[1]),
    .third  (level4[2]),
    .sum    (sum_row),
    .carry  (carry_row)
  );

  // Register the carry-save product
  logic        valid_1;
  logic [47:0] sum_row_1;
  logic [47:0] carry_row_1;
  logic [9:0]  exponent_1;
  logic        sign_1;
  logic        nan_1;
  logic        infinity_1;
  logic        zero_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      sum_row_1 <= sum_row;
      carry_row_1 <= carry_row;
      exponent_1 <= exponent_sum;
      sign_1 <= sign_a ^ sign_b;
      nan_1 <= special_nan;
      infinity_1 <= special_infinity;
      zero_1 <= special_zero;
    end
  end

  // Add the two rows
  logic [47:0] full_product;
  logic        product_carry_unused;

  prefix_adder #(
    .WIDTH (48)
  ) u_product_adder (
    .a         (sum_row_1),
    .b         (carry_row_1),
    .carry_in  (1'b0),
    .sum       (full_product),
    .carry_out (product_carry_unused)
  );

  // Round for both places of the leading one beside the add's top bit
  logic        normalize;
  logic        sticky_narrow;
  logic        round_up_narrow;
  logic        round_up_wide;
  logic        ones_narrow;
  logic        ones_wide;
  logic [22:0] mantissa_2;
  logic        round_up_2;
  logic        round_carry;

  assign normalize = full_product[47];
  assign sticky_narrow = full_product[21:0] != 22'd0;
  assign round_up_narrow = full_product[22] && (sticky_narrow || full_product[23]);
  assign round_up_wide = full_product[23] && (sticky_narrow || full_product[22] || full_product[24]);
  assign ones_narrow = full_product[45:23] == 23'h7F_FFFF;
  assign ones_wide = full_product[46:24] == 23'h7F_FFFF;
  assign mantissa_2 = normalize ? full_product[46:24] : full_product[45:23];
  assign round_up_2 = normalize ? round_up_wide : round_up_narrow;
  assign round_carry = normalize ? (round_up_wide && ones_wide) : (round_up_narrow && ones_narrow);

  // Check the exponent range for each carry that normalizing and rounding can add
  logic [9:0] exponent_candidate [3];
  logic [2:0] candidate_underflow;
  logic [2:0] candidate_overflow;
  logic [1:0] exponent_step;
  logic [7:0] exponent_final;
  logic       underflow;
  logic       overflow;

  for (genvar k = 0; k < 3; k++) begin : g_exponent_candidate
    assign exponent_candidate[k] = exponent_1 + 10'(k);
    assign candidate_underflow[k] = exponent_candidate[k][9] || (exponent_candidate[k] == 10'd0);
    assign candidate_overflow[k] = !exponent_candidate[k][9] && (exponent_candidate[k][8:0] >= 9'd255);
  end

  assign exponent_step = {1'b0, normalize} + {1'b0, round_carry};
  assign exponent_final = exponent_candidate[exponent_step][7:0];
  assign underflow = candidate_underflow[exponent_step];
  assign overflow = candidate_overflow[exponent_step];

  // Register the normalized product
  logic        valid_2;
  logic [22:0] fraction_2;
  logic        round_2;
  logic [7:0]  exponent_2;
  logic        underflow_2;
  logic        overflow_2;
  logic        sign_2;
  logic        nan_2;
  logic        infinity_2;
  logic        zero_2;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_1) begin
      fraction_2 <= mantissa_2;
      round_2 <= round_up_2;
      exponent_2 <= exponent_final;
      underflow_2 <= underflow;
      overflow_2 <= overflow;
      sign_2 <= sign_1;
      nan_2 <= nan_1;
      infinity_2 <= infinity_1;
      zero_2 <= zero_1;
    end
  end

  // Round, where a carry out of the fraction leaves it zero
  logic [22:0] rounded;
  logic [31:0] result;

  assign rounded = fraction_2 + {22'd0, round_2};

  always_comb begin
    if (nan_2) begin
      result = CANONICAL_NAN;
    end else if (infinity_2 || (!zero_2 && overflow_2)) begin
      result = {sign_2, 8'hFF, 23'd0};
    end else if (zero_2 || underflow_2) begin
      result = {sign_2, 31'd0};
    end else begin
      result = {sign_2, exponent_2, rounded};
    end
  end

  // Register the product
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_2) begin
      product <= result;
    end
  end

  assign busy = valid_1 || valid_2 || out_valid;

endmodule

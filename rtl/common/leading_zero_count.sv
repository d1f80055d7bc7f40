// Leading zero counter, 32 bits
module leading_zero_count (
  input  logic [31:0] value,
  output logic [4:0]  count,
  output logic        zero
);

  // Count within pairs of bits
  logic [15:0] zero_2;
  logic [0:0]  count_2 [16];

  for (genvar g = 0; g < 16; g++) begin : g_pair
    assign zero_2[g] = !value[2*g+1] && !value[2*g];
    assign count_2[g] = !value[2*g+1];
  end

  // Merge into groups of 4
  logic [7:0] zero_4;
  logic [1:0] count_4 [8];

  for (genvar g = 0; g < 8; g++) begin : g_group4
    assign zero_4[g] = zero_2[2*g+1] && zero_2[2*g];
    assign count_4[g] = zero_2[2*g+1] ? {1'b1, count_2[2*g]} : {1'b0, count_2[2*g+1]};
  end

  // Merge into groups of 8
  logic [3:0] zero_8;
  logic [2:0] count_8 [4];

  for (genvar g = 0; g < 4; g++) begin : g_group8
    assign zero_8[g] = zero_4[2*g+1] && zero_4[2*g];
    assign count_8[g] = zero_4[2*g+1] ? {1'b1, count_4[2*g]} : {1'b0, count_4[2*g+1]};
  end

  // Merge into groups of 16
  logic [1:0] zero_16;
  logic [3:0] count_16 [2];

  for (genvar g = 0; g < 2; g++) begin : g_group16
    assign zero_16[g] = zero_8[2*g+1] && zero_8[2*g];
    assign count_16[g] = zero_8[2*g+1] ? {1'b1, count_8[2*g]} : {1'b0, count_8[2*g+1]};
  end

  // Merge the halves
  assign zero = zero_16[1] && zero_16[0];
  assign count = zero_16[1] ? {1'b1, count_16[0]} : {1'b0, count_16[1]};

endmodule

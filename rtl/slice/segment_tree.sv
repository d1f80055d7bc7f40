// Segmented adder tree
module segment_tree #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                control_valid,
  input  logic [LANES-1:0]    lane_in_row,
  input  logic [LANES-1:0]    lane_empty,
  input  logic [LANES-1:0]    lane_end,
  input  logic [32*LANES-1:0] lane_product,
  output logic                out_valid,
  output logic [32*LANES-1:0] segment_sum
);

  // An absent operand is -0.0, which leaves the other operand unchanged
  localparam logic [31:0] NEGATIVE_ZERO = 32'h8000_0000;

  // Extend the lane flags to four lanes
  logic [3:0] in_row;
  logic [2:0] row_end;
  logic       last_end_unused;

  assign in_row = 4'(lane_in_row);
  assign {last_end_unused, row_end} = 4'(lane_end);

  // Pair the lanes of one row at the first level
  logic merge_low;
  logic merge_high;

  assign merge_low = in_row[0] && in_row[1] && !row_end[0];
  assign merge_high = in_row[2] && in_row[3] && !row_end[2];

  // Find the second level's operands, each at the last lane of its segment
  logic left_at_one;
  logic right_at_two;
  logic left_any;
  logic right_any;
  logic left_open;
  logic merge_middle;

  assign left_at_one = in_row[1];
  assign right_at_two = in_row[2] && !merge_high;
  assign left_any = in_row[0] || in_row[1];
  assign right_any = in_row[2] || in_row[3];
  assign left_open = left_at_one ? !row_end[1] : !row_end[0];
  assign merge_middle = left_any && right_any && left_open;

  // Register the controls, which come a cycle ahead of the products
  logic [4:0] valid_q;
  logic [3:0] in_row_q [3];
  logic [LANES-1:0] empty_q;
  logic       merge_low_q;
  logic       left_at_one_q [3];
  logic       right_at_two_q [5];
  logic       right_any_q [3];
  logic       merge_middle_q [3];
  logic [2:0] adder_valid_unused;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 5'd0;
    end else begin
      valid_q <= {valid_q[3:0], control_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (control_valid) begin
      in_row_q[0] <= in_row;
      empty_q <= lane_empty;
      merge_low_q <= merge_low;
      left_at_one_q[0] <= left_at_one;
      right_at_two_q[0] <= right_at_two;
      right_any_q[0] <= right_any;
      merge_middle_q[0] <= merge_middle;
    end
  end

  for (genvar k = 1; k < 3; k++) begin : g_control
    always_ff @(posedge clk) begin
      if (valid_q[k-1]) begin
        in_row_q[k] <= in_row_q[k-1];
        left_at_one_q[k] <= left_at_one_q[k-1];
        right_at_two_q[k] <= right_at_two_q[k-1];
        right_any_q[k] <= right_any_q[k-1];
        merge_middle_q[k] <= merge_middle_q[k-1];
      end
    end
  end

  for (genvar k = 3; k < 5; k++) begin : g_position_control
    always_ff @(posedge clk) begin
      if (valid_q[k-1]) begin
        right_at_two_q[k] <= right_at_two_q[k-1];
      end
    end
  end

  // Take +0.0 for empty rows
  logic [31:0] value [4];

  for (genvar i = 0; i < 4; i++) begin : g_value
    if (i < LANES) begin : g_lane
      assign value[i] = empty_q[i] ? 32'd0 : lane_product[32*i +: 32];
    end else begin : g_missing
      assign value[i] = NEGATIVE_ZERO;
    end
  end

  // Add lanes 0 and 1, and delay lane 0 beside the adder
  logic [31:0] sum_low;
  logic [31:0] lane0_q [2];

  fp32_add u_add_low (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (valid_q[0] && in_row_q[0][1]),
    .a         (merge_low_q ? value[0] : NEGATIVE_ZERO),
    .b         (value[1]),
    .out_valid (adder_valid_unused[0]),
    .sum       (sum_low)
  );

  always_ff @(posedge clk) begin
    if (valid_q[0] && in_row_q[0][0]) begin
      lane0_q[0] <= value[0];
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q[1] && in_row_q[1][0]) begin
      lane0_q[1] <= lane0_q[0];
    end
  end

  // Add lanes 2 and 3, or delay lane 2 alone with three lanes
  logic [31:0] sum_high;
  logic [31:0] lane2_q [2];

  if (LANES == 4) begin : g_high_pair
    logic merge_high_q;

    always_ff @(posedge clk) begin
      if (control_valid) begin
        merge_high_q <= merge_high;
      end
    end

    fp32_add u_add_high (
      .clk       (clk),
      .reset     (reset),
      .in_valid  (valid_q[0] && in_row_q[0][3]),
      .a         (merge_high_q ? value[2] : NEGATIVE_ZERO),
      .b         (value[3]),
      .out_valid (adder_valid_unused[1]),
      .sum       (sum_high)
    );
  end else begin : g_no_high_pair
    assign sum_high = NEGATIVE_ZERO;
    assign adder_valid_unused[1] = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (valid_q[0] && in_row_q[0][2]) begin
      lane2_q[0] <= value[2];
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q[1] && in_row_q[1][2]) begin
      lane2_q[1] <= lane2_q[0];
    end
  end

  // Add the left half's last segment to the right half's first one
  logic [31:0] left_operand;
  logic [31:0] right_operand;
  logic [31:0] sum_middle;

  assign left_operand = left_at_one_q[2] ? sum_low : lane0_q[1];
  assign right_operand = right_at_two_q[2] ? lane2_q[1] : sum_high;

  fp32_add u_add_middle (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (valid_q[2] && right_any_q[2]),
    .a         (merge_middle_q[2] ? left_operand : NEGATIVE_ZERO),
    .b         (right_operand),
    .out_valid (adder_valid_unused[2]),
    .sum       (sum_middle)
  );

  // Delay the segments that end in lanes 0, 1 and 3 beside the adder
  logic [31:0] position0_q [2];
  logic [31:0] position1_q [2];
  logic [31:0] position3_q [2];

  always_ff @(posedge clk) begin
    if (valid_q[2]) begin
      position0_q[0] <= lane0_q[1];
      position1_q[0] <= sum_low;
      position3_q[0] <= sum_high;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q[3]) begin
      position0_q[1] <= position0_q[0];
      position1_q[1] <= position1_q[0];
      position3_q[1] <= position3_q[0];
    end
  end

  // Place each segment's sum at its last lane
  logic [31:0] position [4];

  assign position[0] = position0_q[1];
  assign position[1] = position1_q[1];
  assign position[2] = sum_middle;
  assign position[3] = right_at_two_q[4] ? position3_q[1] : sum_middle;

  for (genvar i = 0; i < LANES; i++) begin : g_segment_sum
    assign segment_sum[32*i +: 32] = position[i];
  end

  assign out_valid = valid_q[4];

endmodule

// Slot accumulator
module accumulator #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                in_valid,
  input  logic [1:0]          slot,
  input  logic                head_open,
  input  logic                tail_open,
  input  logic [LANES-1:0]    lane_in_row,
  input  logic [LANES-1:0]    lane_start,
  input  logic [LANES-1:0]    lane_end,
  input  logic [32*LANES-1:0] segment_sum,
  output logic [32*LANES-1:0] result
);

  // Find the first row end and the last lane in a row
  logic [LANES-1:0] first_end;
  logic [LANES-1:0] last_in_row;

  for (genvar i = 0; i < LANES; i++) begin : g_find
    if (i == 0) begin : g_first
      assign first_end[i] = lane_end[i];
    end else begin : g_later
      assign first_end[i] = lane_end[i] && (lane_end[i-1:0] == '0);
    end
    if (i == LANES - 1) begin : g_last
      assign last_in_row[i] = lane_in_row[i];
    end else begin : g_earlier
      assign last_in_row[i] = lane_in_row[i] && (lane_in_row[LANES-1:i+1] == '0);
    end
  end

  // Classify the beat for its slot
  logic             any_in_row;
  logic             any_start;
  logic             head_present;
  logic             head_continues;
  logic             tail_new;
  logic [LANES-1:0] head_end_lane;
  logic [LANES-1:0] head_lane;

  assign any_in_row = lane_in_row != '0;
  assign any_start = lane_start != '0;
  assign head_present = head_open && any_in_row;
  assign head_continues = head_present && tail_open && !any_start;
  assign tail_new = tail_open && any_start;
  assign head_end_lane = head_open ? first_end : '0;
  assign head_lane = (lane_end != '0) ? first_end : last_in_row;

  // Select the head and tail segments
  logic [31:0] head_sum;
  logic [31:0] tail_sum;

  always_comb begin
    head_sum = '0;
    tail_sum = '0;
    for (int i = 0; i < LANES; i++) begin
      head_sum = head_sum | ({32{head_lane[i]}} & segment_sum[32*i +: 32]);
      tail_sum = tail_sum | ({32{last_in_row[i]}} & segment_sum[32*i +: 32]);
    end
  end

  // Read the slot's partial sum
  logic [31:0] partial [4];
  logic        operand_valid;
  logic [31:0] operand_partial;
  logic [31:0] operand_head;

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid && head_present;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && head_present) begin
      operand_partial <= partial[slot];
      operand_head <= head_sum;
    end
  end

  // Add the head to the partial sum
  logic        sum_valid;
  logic [31:0] sum;

  fp32_add u_add (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (operand_valid),
    .a         (operand_partial),
    .b         (operand_head),
    .out_valid (sum_valid),
    .sum       (sum)
  );

  // Carry the beat's controls along the adder
  logic [2:0]       valid_q;
  logic [1:0]       slot_q [3];
  logic             continues_q [3];
  logic [LANES-1:0] head_end_lane_q [3];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 3'd0;
    end else begin
      valid_q <= {valid_q[1:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      slot_q[0] <= slot;
      continues_q[0] <= head_continues;
      head_end_lane_q[0] <= head_end_lane;
    end
  end

  for (genvar k = 1; k < 3; k++) begin : g_control
    always_ff @(posedge clk) begin
      if (valid_q[k-1]) begin
        slot_q[k] <= slot_q[k-1];
        continues_q[k] <= continues_q[k-1];
        head_end_lane_q[k] <= head_end_lane_q[k-1];
      end
    end
  end

  // Write a new row's tail at once, or the head's sum when the row goes on. The sum lands at the
  // end of the fourth cycle, so the slot's next beat reads it from the register without a bypass.
  logic write_back;

  assign write_back = valid_q[2] && sum_valid && continues_q[2];

  for (genvar s = 0; s < 4; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (in_valid && tail_new && (slot == 2'(s))) begin
        partial[s] <= tail_sum;
      end else if (write_back && (slot_q[2] == 2'(s))) begin
        partial[s] <= sum;
      end
    end
  end

  // Delay the rows closed in the tree beside the adder
  logic [31:0] closed_q [3][LANES];

  for (genvar i = 0; i < LANES; i++) begin : g_closed
    always_ff @(posedge clk) begin
      if (in_valid && lane_end[i]) begin
        closed_q[0][i] <= segment_sum[32*i +: 32];
      end
    end

    for (genvar k = 1; k < 3; k++) begin : g_stage
      always_ff @(posedge clk) begin
        if (valid_q[k-1]) begin
          closed_q[k][i] <= closed_q[k-1][i];
        end
      end
    end

    assign result[32*i +: 32] = head_end_lane_q[2][i] ? sum : closed_q[2][i];
  end

endmodule

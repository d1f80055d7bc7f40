// Reset synchronizer
module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_n
);

  logic [STAGES-1:0] stage_q;

  // Assert at once, release after STAGES edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= '0;
    end else begin
      stage_q <= {stage_q[STAGES-2:0], 1'b1};
    end
  end

  // Bypass in test mode so that scan controls the reset
  assign reset_n = test_mode ? rst_n : stage_q[STAGES-1];

endmodule

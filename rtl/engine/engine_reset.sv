// Engine resets
module engine_reset #(
  parameter int STRETCH_CYCLES = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic test_mode,
  output logic core_reset_n,
  output logic core_reset,
  output logic apb_reset_n,
  output logic apb_reset
);

  localparam int COUNT_WIDTH = $clog2(STRETCH_CYCLES);

  logic [COUNT_WIDTH-1:0] stretch_q;
  logic                   core_reset_q;

  // Synchronize both resets
  reset_sync u_core_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (core_reset_n)
  );

  reset_sync u_apb_sync (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .reset_n   (apb_reset_n)
  );

  // Stretch the core reset over every reset pipeline register
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      stretch_q <= '0;
      core_reset_q <= 1'b1;
    end else if (core_reset_q) begin
      stretch_q <= stretch_q + 1'b1;
      if (stretch_q == COUNT_WIDTH'(STRETCH_CYCLES - 1)) begin
        core_reset_q <= 1'b0;
      end
    end
  end

  assign core_reset = core_reset_q;
  assign apb_reset = !apb_reset_n;

endmodule

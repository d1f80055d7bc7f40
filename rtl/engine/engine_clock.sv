// Engine-level clock gate
module engine_clock #(
  parameter int UNITS = 4,
  parameter int HOLD_CYCLES = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             transfer,
  input  logic [UNITS-1:0] unit_active,
  output logic             gated_clk,
  output logic             busy
);

  localparam int HOLD_WIDTH = $clog2(HOLD_CYCLES + 1);

  logic                  active_q;
  logic [HOLD_WIDTH-1:0] hold_q;
  logic                  enable;

  // Collect the units' registered activity
  always_ff @(posedge clk) begin
    if (reset) begin
      active_q <= 1'b0;
    end else begin
      active_q <= |unit_active;
    end
  end

  // Keep the gate open for a while after the last activity
  // The hold covers the lag of the units' activity flags, the slices' idle included,
  // so that every beat and pulse inside the gated domain finds its next edge.
  always_ff @(posedge clk) begin
    if (reset || transfer || active_q) begin
      hold_q <= HOLD_WIDTH'(HOLD_CYCLES);
    end else if (hold_q != '0) begin
      hold_q <= hold_q - 1'b1;
    end
  end

  // Open the gate during reset, for a transfer at a pin and while work is in flight
  assign enable = reset || transfer || active_q || hold_q != '0;

  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign busy = active_q;

endmodule

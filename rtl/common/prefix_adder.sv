// Parallel-prefix adder
module prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH);

  // Form bit generate and propagate, with the carry in folded into bit 0
  logic [WIDTH-1:0] propagate_bit;
  logic [WIDTH-1:0] group_generate [LEVELS+1];
  logic [WIDTH-1:0] group_propagate [LEVELS+1];

  assign propagate_bit = a ^ b;
  assign group_generate[0] = (a & b) | {{(WIDTH-1){1'b0}}, propagate_bit[0] & carry_in};
  assign group_propagate[0] = propagate_bit;

  // Combine groups in a Sklansky tree, each upper half taking the carry of its lower half
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      localparam int LOWER = ((i >> (level + 1)) << (level + 1)) + (1 << level) - 1;

      if (((i >> level) & 1) == 1) begin : g_combine
        assign group_generate[level+1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][LOWER]);
        assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][LOWER];
      end else begin : g_pass
        assign group_generate[level+1][i] = group_generate[level][i];
        assign group_propagate[level+1][i] = group_propagate[level][i];
      end
    end
  end

  // Add the carries
  assign sum = propagate_bit ^ {group_generate[LEVELS][WIDTH-2:0], carry_in};
  assign carry_out = group_generate[LEVELS][WIDTH-1];

endmodule

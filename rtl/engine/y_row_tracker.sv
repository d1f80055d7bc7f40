// Written rows of one slice on one y bank
module y_row_tracker (
  input  logic       clk,
  input  logic       reset,
  input  logic       clear,
  input  logic       write,
  input  logic [7:0] write_row,
  input  logic [8:0] query_row,
  output logic       query_written
);

  // Rows below high_q are written except the holes, kept in ascending order.
  // Rows start in row order and a slice holds at most four rows open, one a slot, so
  // at most three rows below the highest written row can still be missing.
  logic [8:0]      high_q;
  logic [2:0][7:0] hole_q;
  logic [1:0]      holes_q;
  logic            extend;
  logic [1:0]      gap;
  logic [2:0]      match;
  logic [2:0][7:0] hole_next;
  logic [2:0][7:0] above;

  assign extend = {1'b0, write_row} >= high_q;
  assign gap = write_row[1:0] - high_q[1:0];

  // Find the hole that a late row fills
  for (genvar i = 0; i < 3; i++) begin : g_match
    assign match[i] = 2'(i) < holes_q && hole_q[i] == write_row;
  end

  // Append the skipped rows, or close the filled hole and move the later ones down
  assign above = {8'd0, hole_q[2:1]};

  for (genvar i = 0; i < 3; i++) begin : g_hole
    always_comb begin
      if (extend) begin
        hole_next[i] = 2'(i) < holes_q ? hole_q[i] : high_q[7:0] + 8'(i) - 8'(holes_q);
      end else if (match[i:0] != '0) begin
        hole_next[i] = above[i];
      end else begin
        hole_next[i] = hole_q[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      high_q <= '0;
      holes_q <= '0;
    end else if (write && extend) begin
      high_q <= {1'b0, write_row} + 9'd1;
      holes_q <= holes_q + gap;
    end else if (write && match != '0) begin
      holes_q <= holes_q - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      hole_q <= hole_next;
    end
  end

  // The drain never passes a hole, so only the lowest hole can match its row
  assign query_written = query_row < high_q && !(holes_q != '0 && {1'b0, hole_q[0]} == query_row);

endmodule

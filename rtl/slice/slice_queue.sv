// Slice input queue
module slice_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  parameter int SLACK = 6
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             ready_next
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]         storage [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer_q;
  logic [POINTER_WIDTH-1:0] read_pointer_q;
  logic [COUNT_WIDTH-1:0]   count_q;

  // Store the incoming entry
  always_ff @(posedge clk) begin
    if (write) begin
      storage[write_pointer_q] <= write_data;
    end
  end

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (write) begin
        write_pointer_q <= (write_pointer_q == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer_q + 1'b1;
      end
      if (read) begin
        read_pointer_q <= (read_pointer_q == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer_q + 1'b1;
      end
      count_q <= count_q + COUNT_WIDTH'(write) - COUNT_WIDTH'(read);
    end
  end

  assign head_valid = count_q != '0;
  assign head_data = storage[read_pointer_q];

  // Offer room only while SLACK entries stay free for entries already in flight
  assign ready_next = (count_q + COUNT_WIDTH'(write)) <= COUNT_WIDTH'(DEPTH - SLACK);

endmodule

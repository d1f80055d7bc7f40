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

  // The head sits in its own register, so that the reader starts from a flop
  localparam int STORE_DEPTH = DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(STORE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]         storage [STORE_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer_q;
  logic [POINTER_WIDTH-1:0] read_pointer_q;
  logic [COUNT_WIDTH-1:0]   stored_q;
  logic                     head_valid_q;
  logic [WIDTH-1:0]         head_q;

  logic refill;
  logic from_store;
  logic bypass;

  // Refill the head from the store, or straight from the input when the store is empty
  assign refill = !head_valid_q || read;
  assign from_store = stored_q != '0;
  assign bypass = refill && !from_store && write;

  always_ff @(posedge clk) begin
    if (refill && (from_store || write)) begin
      head_q <= from_store ? storage[read_pointer_q] : write_data;
    end
  end

  // Store every entry, so that the late read signal enables no storage flop. An entry that
  // goes straight to the head is skipped by advancing both pointers.
  always_ff @(posedge clk) begin
    if (write) begin
      storage[write_pointer_q] <= write_data;
    end
  end

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid_q <= 1'b0;
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      stored_q <= '0;
    end else begin
      if (refill) begin
        head_valid_q <= from_store || write;
      end
      if (write) begin
        write_pointer_q <= (write_pointer_q == POINTER_WIDTH'(STORE_DEPTH - 1)) ? '0 : write_pointer_q + 1'b1;
      end
      if (refill && (from_store || write)) begin
        read_pointer_q <= (read_pointer_q == POINTER_WIDTH'(STORE_DEPTH - 1)) ? '0 : read_pointer_q + 1'b1;
      end
      stored_q <= stored_q + COUNT_WIDTH'(write && !bypass) - COUNT_WIDTH'(refill && from_store);
    end
  end

  assign head_valid = head_valid_q;
  assign head_data = head_q;

  // Offer room only while SLACK entries stay free for entries already in flight
  assign ready_next = (stored_q + COUNT_WIDTH'(head_valid_q) + COUNT_WIDTH'(write)) <= COUNT_WIDTH'(DEPTH - SLACK);

endmodule

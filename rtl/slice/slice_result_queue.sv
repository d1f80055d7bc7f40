// Result queue
module slice_result_queue #(
  parameter int LANES = 4,
  parameter int DEPTH = 24,
  parameter int ROOM_WIDTH = 5
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic [$clog2(LANES+1)-1:0] reserve,
  output logic [ROOM_WIDTH-1:0]      room,
  input  logic [LANES-1:0]           in_valid,
  input  logic [8*LANES-1:0]         in_row,
  input  logic [LANES-1:0]           in_bank,
  input  logic [32*LANES-1:0]        in_data,
  input  logic                       send_ready,
  output logic                       res_valid,
  output logic [7:0]                 res_row,
  output logic                       res_bank,
  output logic [31:0]                res_data,
  output logic                       busy
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int INDEX_WIDTH = $clog2(LANES + 1);
  localparam int POSITION_WIDTH = $clog2(LANES);

  logic [40:0]              storage [DEPTH];
  logic [DEPTH-1:0]         tail_q;
  logic [POINTER_WIDTH-1:0] head_q;
  logic [COUNT_WIDTH-1:0]   count_q;
  logic [ROOM_WIDTH-1:0]    room_q;
  logic [INDEX_WIDTH-1:0]   reserve_q;

  logic [40:0]              packed_entry [LANES];
  logic [LANES-1:0]         packed_valid;
  logic [INDEX_WIDTH-1:0]   arrivals;
  logic                     send;

  // Pack the results in lane order
  always_comb begin
    arrivals = '0;
    for (int m = 0; m < LANES; m++) begin
      packed_entry[m] = '0;
    end
    for (int i = 0; i < LANES; i++) begin
      if (in_valid[i]) begin
        packed_entry[POSITION_WIDTH'(arrivals)] = {in_bank[i], in_row[8*i +: 8], in_data[32*i +: 32]};
        arrivals = arrivals + 1'b1;
      end
    end
  end

  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      packed_valid[m] = arrivals > INDEX_WIDTH'(m);
    end
  end

  // Write them behind the tail, which is one-hot so that each entry's select needs no adder
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int m = 0; m < LANES; m++) begin
        if (tail_q[(e - m + DEPTH) % DEPTH] && packed_valid[m]) begin
          storage[e] <= packed_entry[m];
        end
      end
    end
  end

  assign send = send_ready && (count_q != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_q <= DEPTH'(1);
      head_q <= '0;
      count_q <= '0;
      room_q <= ROOM_WIDTH'(DEPTH);
      reserve_q <= '0;
    end else begin
      tail_q <= rotate(tail_q, arrivals);
      if (send) begin
        head_q <= wrap(head_q, INDEX_WIDTH'(1));
      end
      count_q <= count_q + COUNT_WIDTH'(arrivals) - COUNT_WIDTH'(send);
      reserve_q <= reserve;
      room_q <= room_q - ROOM_WIDTH'(reserve_q) + ROOM_WIDTH'(send);
    end
  end

  // Send one result a cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      {res_bank, res_row, res_data} <= storage[head_q];
    end
  end

  // Take a reservation into the count a cycle late, which keeps the row-length unit's late
  // reserve off the counter, and subtract it from the room offered meanwhile
  assign room = room_q - ROOM_WIDTH'(reserve_q);
  assign busy = (room_q != ROOM_WIDTH'(DEPTH)) || (reserve_q != '0) || res_valid;

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] pointer, input logic [INDEX_WIDTH-1:0] step);
    logic [DEPTH-1:0] result;
    result = pointer;
    for (int k = 0; k < LANES; k++) begin
      if (INDEX_WIDTH'(k) < step) begin
        result = {result[DEPTH-2:0], result[DEPTH-1]};
      end
    end
    return result;
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] wrap(input logic [POINTER_WIDTH-1:0] pointer, input logic [INDEX_WIDTH-1:0] step);
    logic [POINTER_WIDTH:0] sum;
    sum = {1'b0, pointer} + (POINTER_WIDTH+1)'(step);
    if (sum >= (POINTER_WIDTH+1)'(DEPTH)) begin
      sum = sum - (POINTER_WIDTH+1)'(DEPTH);
    end
    return sum[POINTER_WIDTH-1:0];
  endfunction

endmodule

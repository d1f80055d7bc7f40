// Result queue
module slice_result_queue #(
  parameter int LANES = 4,
  parameter int DEPTH = 20,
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

  // The queue is LANES banks of ROWS entries, entry p in bank p mod LANES. The results of one
  // cycle take consecutive entries, so each bank takes one at most and needs one write mux.
  localparam int ROWS = DEPTH / LANES;
  localparam int ROW_WIDTH = $clog2(ROWS);
  localparam int BANK_WIDTH = $clog2(LANES);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int INDEX_WIDTH = $clog2(LANES + 1);

  logic [40:0]            storage [LANES][ROWS];
  logic [BANK_WIDTH-1:0]  tail_bank_q;
  logic [ROW_WIDTH-1:0]   tail_row_q;
  logic [BANK_WIDTH-1:0]  head_bank_q;
  logic [ROW_WIDTH-1:0]   head_row_q;
  logic [COUNT_WIDTH-1:0] count_q;
  logic [ROOM_WIDTH-1:0]  room_q;
  logic [INDEX_WIDTH-1:0] reserve_q;

  logic [40:0]            packed_entry [LANES];
  logic [INDEX_WIDTH-1:0] arrivals;
  logic                   send;
  logic [INDEX_WIDTH:0]   tail_sum;
  logic [LANES-1:0]       bank_write;
  logic [40:0]            bank_data [LANES];
  logic [ROW_WIDTH-1:0]   bank_row [LANES];

  // Pack the results in lane order
  always_comb begin
    arrivals = '0;
    for (int m = 0; m < LANES; m++) begin
      packed_entry[m] = '0;
    end
    for (int i = 0; i < LANES; i++) begin
      if (in_valid[i]) begin
        packed_entry[BANK_WIDTH'(arrivals)] = {in_bank[i], in_row[8*i +: 8], in_data[32*i +: 32]};
        arrivals = arrivals + 1'b1;
      end
    end
  end

  // Give bank b result m = b - tail, in the tail's row or the next one
  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      bank_write[b] = 1'b0;
      bank_data[b] = packed_entry[0];
      bank_row[b] = tail_row_q;
      for (int m = 0; m < LANES; m++) begin
        if ((int'(tail_bank_q) + m) % LANES == b) begin
          bank_write[b] = INDEX_WIDTH'(m) < arrivals;
          bank_data[b] = packed_entry[m];
          bank_row[b] = (int'(tail_bank_q) + m >= LANES) ? next_row(tail_row_q) : tail_row_q;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < LANES; b++) begin
      if (bank_write[b]) begin
        storage[b][bank_row[b]] <= bank_data[b];
      end
    end
  end

  assign send = send_ready && (count_q != '0);
  assign tail_sum = (INDEX_WIDTH+1)'(tail_bank_q) + (INDEX_WIDTH+1)'(arrivals);

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_bank_q <= '0;
      tail_row_q <= '0;
      head_bank_q <= '0;
      head_row_q <= '0;
      count_q <= '0;
      room_q <= ROOM_WIDTH'(DEPTH);
      reserve_q <= '0;
    end else begin
      if (tail_sum >= (INDEX_WIDTH+1)'(LANES)) begin
        tail_bank_q <= BANK_WIDTH'(tail_sum - (INDEX_WIDTH+1)'(LANES));
        tail_row_q <= next_row(tail_row_q);
      end else begin
        tail_bank_q <= BANK_WIDTH'(tail_sum);
      end
      if (send) begin
        if (head_bank_q == BANK_WIDTH'(LANES - 1)) begin
          head_bank_q <= '0;
          head_row_q <= next_row(head_row_q);
        end else begin
          head_bank_q <= head_bank_q + 1'b1;
        end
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
      {res_bank, res_row, res_data} <= storage[head_bank_q][head_row_q];
    end
  end

  // Take a reservation into the count a cycle late, which keeps the row-length unit's late
  // reserve off the counter, and subtract it from the room offered meanwhile
  assign room = room_q - ROOM_WIDTH'(reserve_q);
  assign busy = (room_q != ROOM_WIDTH'(DEPTH)) || (reserve_q != '0) || res_valid;

  function automatic logic [ROW_WIDTH-1:0] next_row(input logic [ROW_WIDTH-1:0] row);
    return (row == ROW_WIDTH'(ROWS - 1)) ? '0 : row + 1'b1;
  endfunction

endmodule

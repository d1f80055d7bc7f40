// Length queue feeder
module slice_feeder (
  input  logic        clk,
  input  logic        reset,
  input  logic        entry_valid,
  input  logic [11:0] entry_length,
  input  logic        entry_last,
  input  logic        entry_empty,
  input  logic        entry_end,
  output logic        entry_read,
  input  logic        window_room,
  input  logic        drop,
  input  logic [1:0]  bank_free,
  output logic        feed_write,
  output logic        feed_end,
  output logic [11:0] feed_length,
  output logic [7:0]  feed_row,
  output logic        feed_bank,
  output logic        credit_wait,
  output logic        wait_bank,
  output logic        row_waiting,
  output logic        err_order
);

  logic       bank_q;
  logic       first_q;
  logic [7:0] row_q;
  logic       row_overflow_q;
  logic [1:0] credit_q [2];

  logic is_row;
  logic is_empty_block;
  logic is_end;
  logic has_credit;
  logic take_row;
  logic take_empty;
  logic take_end;
  logic drop_entry;
  logic spend;
  logic close_block;

  // Classify the queue head
  assign is_row = entry_valid && !entry_empty && !entry_end;
  assign is_empty_block = entry_valid && entry_empty;
  assign is_end = entry_valid && entry_end;

  // Enter a block only with the credit of its bank
  assign has_credit = credit_q[bank_q] != 2'd0;
  assign credit_wait = first_q && (is_row || is_empty_block) && !has_credit && !drop;
  assign wait_bank = bank_q;
  assign row_waiting = is_row;

  // Take, skip or drop the head
  assign take_row = is_row && window_room && (!first_q || has_credit) && !drop;
  assign take_empty = is_empty_block && (!first_q || has_credit) && !drop;
  assign take_end = is_end && window_room;
  assign drop_entry = drop && entry_valid && !entry_end;
  assign entry_read = take_row || take_empty || take_end || drop_entry;

  // Pass rows and pass ends on to the window
  assign feed_write = take_row || take_end;
  assign feed_end = entry_end;
  assign feed_length = entry_length;
  assign feed_row = row_q;
  assign feed_bank = bank_q;

  assign spend = (take_row || take_empty) && first_q;
  assign close_block = (take_row && entry_last) || take_empty;

  // Number rows within the block and alternate the banks
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_q <= 1'b0;
      first_q <= 1'b1;
      row_q <= 8'd0;
      row_overflow_q <= 1'b0;
    end else if (close_block) begin
      bank_q <= !bank_q;
      first_q <= 1'b1;
      row_q <= 8'd0;
      row_overflow_q <= 1'b0;
    end else if (take_row) begin
      first_q <= 1'b0;
      row_q <= row_q + 8'd1;
      if (row_q == 8'd255) begin
        row_overflow_q <= 1'b1;
      end
    end
  end

  // Count credits, so that a drain reported before the block is entered is kept
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q[0] <= 2'd1;
      credit_q[1] <= 2'd1;
    end else begin
      credit_q[0] <= credit_q[0] + 2'(bank_free[0]) - 2'(spend && !bank_q);
      credit_q[1] <= credit_q[1] + 2'(bank_free[1]) - 2'(spend && bank_q);
    end
  end

  // Flag a 257th row and a block left open at the end of a pass
  assign err_order = (take_row && row_overflow_q) || (take_end && !first_q);

endmodule

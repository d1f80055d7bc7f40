// Row-length unit
module slice_row_length #(
  parameter int LANES = 4,
  parameter int XREAD_LATENCY = 3,
  parameter int ROOM_WIDTH = 5
) (
  input  logic                       clk,
  input  logic                       reset,

  input  logic                       beat_ready,
  input  logic                       beat_last,
  input  logic [48*LANES-1:0]        beat_data,
  output logic                       beat_read,
  input  logic [11:0]                col_limit,

  input  logic                       feed_write,
  input  logic                       feed_end,
  input  logic [11:0]                feed_length,
  input  logic [7:0]                 feed_row,
  input  logic                       feed_bank,
  output logic                       window_room,
  output logic                       flush_drop,
  input  logic                       credit_wait,
  input  logic                       wait_bank,
  input  logic                       row_waiting,

  input  logic [ROOM_WIDTH-1:0]      result_room,
  output logic [$clog2(LANES+1)-1:0] result_reserve,

  output logic                       beat_valid,
  output logic [1:0]                 beat_slot,
  output logic                       head_open,
  output logic                       tail_open,
  output logic [LANES-1:0]           lane_nz,
  output logic [LANES-1:0]           lane_empty,
  output logic [LANES-1:0]           lane_start,
  output logic [LANES-1:0]           lane_end,
  output logic [32*LANES-1:0]        lane_value,
  output logic [11*LANES-1:0]        lane_column,
  output logic [8*LANES-1:0]         end_row,
  output logic [LANES-1:0]           end_bank,

  output logic                       err_column,
  output logic                       err_order,
  output logic                       pass_done,
  output logic                       busy
);

  // Saturated lengths: a row with SATURATED or more lanes left cannot end within the beat
  localparam int SATURATED = LANES + 1;
  localparam int CODE_WIDTH = $clog2(SATURATED + 1);
  localparam int INDEX_WIDTH = $clog2(LANES + 1);
  localparam int POSITION_WIDTH = $clog2(LANES);
  localparam int XREAD_WIDTH = $clog2(XREAD_LATENCY + 2);

  typedef enum logic [1:0] {
    RUN,
    PASS_END,
    FLUSH,
    DONE
  } state_t;

  state_t state_q;

  // Window of length entries: the end flags and saturated codes shift with every pop, and the
  // wide fields stay in place in a ring, so that the walk's pop count drives few flops.
  logic                      window_end_q   [LANES];
  logic [CODE_WIDTH-1:0]     window_code_q  [LANES];
  logic [LANES-1:0]          window_valid_q;
  logic [INDEX_WIDTH-1:0]    window_count_q;
  logic [POSITION_WIDTH-1:0] ring_head_q;
  logic [11:0]               ring_length_q  [LANES];
  logic [7:0]                ring_row_q     [LANES];
  logic                      ring_bank_q    [LANES];

  // Slot state
  logic [1:0]                slot_q;
  logic [3:0]                open_q;
  logic [CODE_WIDTH-1:0]     remaining_code_q [4];
  logic [11:0]               remaining_q      [4];
  logic [7:0]                slot_row_q       [4];
  logic                      slot_bank_q      [4];

  // Deferred slot update
  logic                      pending_q;
  logic [1:0]                pending_slot_q;
  logic                      pending_new_q;
  logic [11:0]               pending_base_q;
  logic [INDEX_WIDTH-1:0]    pending_used_q;
  logic [7:0]                pending_row_q;
  logic                      pending_bank_q;

  logic [XREAD_WIDTH-1:0]    xread_q;
  logic                      reported_q;

  // Walk results
  logic                      open;
  logic [CODE_WIDTH-1:0]     remaining;
  logic [LANES:0]            pick;
  logic [INDEX_WIDTH-1:0]    taken;
  logic [POSITION_WIDTH-1:0] source;
  logic                      from_head;
  logic [INDEX_WIDTH-1:0]    used;
  logic                      need_more;
  logic                      pick_valid;
  logic                      pick_end;
  logic [CODE_WIDTH-1:0]     pick_code;
  logic [LANES-1:0]          nz_d;
  logic [LANES-1:0]          empty_d;
  logic [LANES-1:0]          start_d;
  logic [LANES-1:0]          end_d;
  logic [POSITION_WIDTH-1:0] row_source [LANES];
  logic [LANES-1:0]          row_from_head;
  logic [LANES-1:0]          over_limit;
  logic [INDEX_WIDTH-1:0]    beat_lanes;
  logic [INDEX_WIDTH-1:0]    free_lanes;
  logic                      head_ends;
  logic [CODE_WIDTH-1:0]     prefix [LANES+1];
  logic [CODE_WIDTH-1:0]     width;
  logic [CODE_WIDTH:0]       prefix_sum;
  logic [INDEX_WIDTH-1:0]    rows_taken;
  logic [INDEX_WIDTH-1:0]    ends;
  logic                      short_of_rows;
  logic                      meets_end;
  logic                      blocked;

  logic                      consume;
  logic                      present;
  logic                      load;
  logic [INDEX_WIDTH-1:0]    pop;
  logic                      end_found;
  logic [INDEX_WIDTH-1:0]    end_index;
  logic                      start_flush;
  logic                      finish_end;
  logic                      raise_wait;
  logic [11:0]               remaining_next;
  logic [CODE_WIDTH-1:0]     feed_code;
  logic [POSITION_WIDTH-1:0] ring_tail;
  logic [POSITION_WIDTH-1:0] tail_position;

  // Walk the lanes of the beat in order; pick marks the next window entry one-hot
  always_comb begin
    open = open_q[slot_q];
    remaining = remaining_code_q[slot_q];
    pick = (LANES+1)'(1);
    taken = '0;
    source = '0;
    from_head = 1'b1;
    used = '0;
    need_more = 1'b0;
    nz_d = '0;
    empty_d = '0;
    start_d = '0;
    end_d = '0;
    for (int i = 0; i < LANES; i++) begin
      pick_valid = 1'b0;
      pick_end = 1'b0;
      pick_code = '0;
      for (int j = 0; j < LANES; j++) begin
        if (pick[j]) begin
          pick_valid = window_valid_q[j];
          pick_end = window_end_q[j];
          pick_code = window_code_q[j];
        end
      end
      if (!beat_data[48*i+47] && !need_more) begin
        if (open) begin
          nz_d[i] = 1'b1;
          used = used + 1'b1;
          if (remaining == CODE_WIDTH'(1)) begin
            end_d[i] = 1'b1;
            open = 1'b0;
          end else if (remaining != CODE_WIDTH'(SATURATED)) begin
            remaining = remaining - 1'b1;
          end
        end else if (!pick_valid) begin
          need_more = 1'b1;
        end else if (!pick_end) begin
          start_d[i] = 1'b1;
          source = POSITION_WIDTH'(taken);
          from_head = 1'b0;
          pick = pick << 1;
          taken = taken + 1'b1;
          used = INDEX_WIDTH'(1);
          if (pick_code == '0) begin
            empty_d[i] = 1'b1;
            end_d[i] = 1'b1;
          end else if (pick_code == CODE_WIDTH'(1)) begin
            nz_d[i] = 1'b1;
            end_d[i] = 1'b1;
          end else begin
            nz_d[i] = 1'b1;
            open = 1'b1;
            remaining = (pick_code == CODE_WIDTH'(SATURATED)) ? CODE_WIDTH'(SATURATED) : pick_code - 1'b1;
          end
        end
      end
      row_source[i] = source;
      row_from_head[i] = from_head;
    end
  end

  // Compare each column with the tile's column limit
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      over_limit[i] = beat_data[48*i+32 +: 15] >= {3'b000, col_limit};
    end
  end

  // Count the beat's rows, row ends and missing entries from prefix sums of the window's
  // lane counts. This runs beside the lane-by-lane walk and keeps the pop count, which
  // closes the one-cycle loop, off the walk's chain.
  always_comb begin
    beat_lanes = '0;
    for (int i = 0; i < LANES; i++) begin
      beat_lanes = beat_lanes + INDEX_WIDTH'(!beat_data[48*i+47]);
    end
    head_ends = open_q[slot_q] && (remaining_code_q[slot_q] <= CODE_WIDTH'(beat_lanes));
    if (!open_q[slot_q]) begin
      free_lanes = beat_lanes;
    end else if (head_ends) begin
      free_lanes = beat_lanes - INDEX_WIDTH'(remaining_code_q[slot_q]);
    end else begin
      free_lanes = '0;
    end

    prefix[0] = '0;
    for (int j = 0; j < LANES; j++) begin
      width = (window_code_q[j] == '0) ? CODE_WIDTH'(1) : window_code_q[j];
      prefix_sum = {1'b0, prefix[j]} + {1'b0, width};
      prefix[j+1] = (prefix_sum >= (CODE_WIDTH+1)'(SATURATED)) ? CODE_WIDTH'(SATURATED) : prefix_sum[CODE_WIDTH-1:0];
    end

    rows_taken = '0;
    ends = INDEX_WIDTH'(head_ends);
    short_of_rows = 1'b0;
    meets_end = 1'b0;
    blocked = 1'b0;
    for (int j = 0; j < LANES; j++) begin
      if (prefix[j] < CODE_WIDTH'(free_lanes) && !blocked) begin
        if (!window_valid_q[j]) begin
          short_of_rows = 1'b1;
          blocked = 1'b1;
        end else if (window_end_q[j]) begin
          meets_end = 1'b1;
          blocked = 1'b1;
        end else begin
          rows_taken = rows_taken + 1'b1;
          if (prefix[j+1] <= CODE_WIDTH'(free_lanes)) begin
            ends = ends + 1'b1;
          end
        end
      end
    end
  end

  // Take the beat when it has its rows and the result queue has room for its ends
  assign consume = (state_q == RUN) && beat_ready && !short_of_rows && (ROOM_WIDTH'(ends) <= result_room);
  assign present = consume && ((nz_d | empty_d) != '0);
  assign beat_read = consume;
  assign result_reserve = present ? ends : '0;

  // Load the descriptor and the deferred update whenever a beat waits, because the late
  // consume signal would otherwise gate every one of these flops
  assign load = (state_q == RUN) && beat_ready;

  // Find the first pass end in the window
  always_comb begin
    end_found = 1'b0;
    end_index = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (window_end_q[i] && window_valid_q[i]) begin
        end_found = 1'b1;
        end_index = INDEX_WIDTH'(i);
      end
    end
  end

  // Check the pass end
  assign start_flush = (state_q == PASS_END) && ((open_q != 4'd0) || (window_valid_q[0] && !window_end_q[0]) || (!window_valid_q[0] && row_waiting));
  assign finish_end = ((state_q == PASS_END) && !start_flush && window_valid_q[0]) || ((state_q == FLUSH) && end_found);
  assign flush_drop = (state_q == FLUSH) && !end_found;

  // Select how many window entries leave
  always_comb begin
    pop = '0;
    if (state_q == RUN && consume) begin
      pop = rows_taken;
    end else if (state_q == PASS_END && finish_end) begin
      pop = INDEX_WIDTH'(1);
    end else if (state_q == FLUSH) begin
      pop = end_found ? end_index + 1'b1 : window_count_q;
    end
  end

  assign window_room = !window_valid_q[LANES-1];
  assign feed_code = (feed_length >= 12'(SATURATED)) ? CODE_WIDTH'(SATURATED) : CODE_WIDTH'(feed_length);

  // Shift the narrow window and append the feeder's entry
  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (INDEX_WIDTH'(i) + pop < window_count_q) begin
        window_end_q[i] <= window_end_q[POSITION_WIDTH'(INDEX_WIDTH'(i) + pop)];
        window_code_q[i] <= window_code_q[POSITION_WIDTH'(INDEX_WIDTH'(i) + pop)];
      end else if (INDEX_WIDTH'(i) + pop == window_count_q && feed_write) begin
        window_end_q[i] <= feed_end;
        window_code_q[i] <= feed_code;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window_count_q <= '0;
      window_valid_q <= '0;
      ring_head_q <= '0;
    end else begin
      window_count_q <= window_count_q - pop + INDEX_WIDTH'(feed_write);
      for (int i = 0; i < LANES; i++) begin
        window_valid_q[i] <= INDEX_WIDTH'(i) < window_count_q - pop + INDEX_WIDTH'(feed_write);
      end
      ring_head_q <= ring_position(ring_head_q, pop);
    end
  end

  // Write the wide fields behind the last entry, which no pop of this cycle moves
  assign ring_tail = ring_position(ring_head_q, window_count_q);

  always_ff @(posedge clk) begin
    if (feed_write) begin
      ring_length_q[ring_tail] <= feed_length;
      ring_row_q[ring_tail] <= feed_row;
      ring_bank_q[ring_tail] <= feed_bank;
    end
  end

  // Track the pass
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= RUN;
      slot_q <= 2'd0;
      xread_q <= '0;
    end else begin
      if (xread_q != '0) begin
        xread_q <= xread_q - 1'b1;
      end
      case (state_q)
        RUN: begin
          if (consume) begin
            slot_q <= slot_q + 2'd1;
            if (beat_last) begin
              state_q <= PASS_END;
              xread_q <= XREAD_WIDTH'(XREAD_LATENCY + 1);
            end
          end
        end
        PASS_END: begin
          if (start_flush) begin
            state_q <= FLUSH;
          end else if (finish_end) begin
            state_q <= DONE;
          end
        end
        FLUSH: begin
          if (finish_end) begin
            state_q <= DONE;
          end
        end
        DONE: begin
          if (xread_q == '0) begin
            state_q <= RUN;
            slot_q <= 2'd0;
          end
        end
      endcase
    end
  end

  assign pass_done = (state_q == DONE) && (xread_q == '0);

  // Keep each slot's open flag at once
  always_ff @(posedge clk) begin
    if (reset) begin
      open_q <= 4'd0;
    end else if (start_flush) begin
      open_q <= 4'd0;
    end else if (consume) begin
      open_q[slot_q] <= open;
    end
  end

  // Defer the rest of the slot update by a cycle, since a slot is read again four beats later
  // at the earliest. This keeps the 12-bit remaining count off the walk.
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= consume && open;
    end
  end

  assign tail_position = ring_position(ring_head_q, INDEX_WIDTH'(source));

  always_ff @(posedge clk) begin
    if (load) begin
      pending_slot_q <= slot_q;
      pending_new_q <= !from_head;
      pending_base_q <= from_head ? remaining_q[slot_q] : ring_length_q[tail_position];
      pending_used_q <= used;
      pending_row_q <= ring_row_q[tail_position];
      pending_bank_q <= ring_bank_q[tail_position];
    end
  end

  assign remaining_next = pending_base_q - 12'(pending_used_q);

  always_ff @(posedge clk) begin
    if (pending_q) begin
      remaining_q[pending_slot_q] <= remaining_next;
      remaining_code_q[pending_slot_q] <= (remaining_next >= 12'(SATURATED)) ? CODE_WIDTH'(SATURATED) : CODE_WIDTH'(remaining_next);
    end
  end

  always_ff @(posedge clk) begin
    if (pending_q && pending_new_q) begin
      slot_row_q[pending_slot_q] <= pending_row_q;
      slot_bank_q[pending_slot_q] <= pending_bank_q;
    end
  end

  // Register the beat descriptor
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= present;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      beat_slot <= slot_q;
      head_open <= open_q[slot_q];
      tail_open <= open;
      lane_nz <= nz_d;
      lane_empty <= empty_d;
      lane_start <= start_d;
      lane_end <= end_d;
      for (int i = 0; i < LANES; i++) begin
        end_row[8*i +: 8] <= row_from_head[i] ? slot_row_q[slot_q] : ring_row_q[ring_position(ring_head_q, INDEX_WIDTH'(row_source[i]))];
        end_bank[i] <= row_from_head[i] ? slot_bank_q[slot_q] : ring_bank_q[ring_position(ring_head_q, INDEX_WIDTH'(row_source[i]))];
        lane_value[32*i +: 32] <= beat_data[48*i +: 32];
        lane_column[11*i +: 11] <= beat_data[48*i+32 +: 11];
      end
    end
  end

  // Report a wait for a bank that one of the slice's own rows holds, once a wait. The rows are
  // those open in a slot and those that the held beat takes from the window, since a beat that
  // needs more entries takes every one. A row started in the last cycle has its bank in the
  // deferred update still.
  always_comb begin
    raise_wait = 1'b0;
    for (int j = 0; j < LANES; j++) begin
      if (window_valid_q[j] && ring_bank_q[ring_position(ring_head_q, INDEX_WIDTH'(j))] == wait_bank) begin
        raise_wait = 1'b1;
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (pending_q && pending_new_q && pending_slot_q == 2'(s)) begin
        if (open_q[s] && pending_bank_q == wait_bank) begin
          raise_wait = 1'b1;
        end
      end else if (open_q[s] && slot_bank_q[s] == wait_bank) begin
        raise_wait = 1'b1;
      end
    end
    raise_wait = raise_wait && (state_q == RUN) && beat_ready && short_of_rows && credit_wait && !reported_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reported_q <= 1'b0;
    end else begin
      reported_q <= credit_wait && (reported_q || raise_wait);
    end
  end

  assign err_column = present && (((nz_d | empty_d) & over_limit) != '0);
  assign err_order = (consume && meets_end) || start_flush || raise_wait;
  assign busy = (state_q != RUN) || pending_q || beat_valid;

  function automatic logic [POSITION_WIDTH-1:0] ring_position(input logic [POSITION_WIDTH-1:0] base, input logic [INDEX_WIDTH-1:0] step);
    logic [INDEX_WIDTH:0] sum;
    sum = (INDEX_WIDTH+1)'(base) + (INDEX_WIDTH+1)'(step);
    if (sum >= (INDEX_WIDTH+1)'(LANES)) begin
      sum = sum - (INDEX_WIDTH+1)'(LANES);
    end
    return POSITION_WIDTH'(sum);
  endfunction

endmodule

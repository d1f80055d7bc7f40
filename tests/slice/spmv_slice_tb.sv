// Slice unit testbench
`timescale 1ns/1ps

module spmv_slice_tb #(
  parameter int LANES = 4
);

  localparam int SCAN_CHAINS = 8;
  localparam logic [47:0] PAD_LANE = 48'h8000_0000_0000;

  // Clock and ports
  logic clk = 1'b0;
  always #0.588 clk = !clk;

  logic                   rst_n = 1'b0;
  logic                   nz_valid = 1'b0;
  logic                   nz_ready;
  logic                   nz_last = 1'b0;
  logic [48*LANES-1:0]    nz_data = '0;
  logic                   rl_valid = 1'b0;
  logic                   rl_ready;
  logic [11:0]            rl_length = '0;
  logic                   rl_last = 1'b0;
  logic                   rl_empty = 1'b0;
  logic                   rl_end = 1'b0;
  logic [1:0]             bank_free = '0;
  logic                   x_valid = 1'b0;
  logic [7:0]             x_addr = '0;
  logic [255:0]           x_data = '0;
  logic [11:0]            col_limit = '0;
  logic                   res_valid;
  logic                   res_ready = 1'b0;
  logic [7:0]             res_row;
  logic                   res_bank;
  logic [31:0]            res_data;
  logic                   idle;
  logic                   pass_done;
  logic                   err_column;
  logic                   err_order;
  logic [SCAN_CHAINS-1:0] scan_out;

  spmv_slice #(
    .LANES (LANES)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .nz_valid   (nz_valid),
    .nz_ready   (nz_ready),
    .nz_last    (nz_last),
    .nz_data    (nz_data),
    .rl_valid   (rl_valid),
    .rl_ready   (rl_ready),
    .rl_length  (rl_length),
    .rl_last    (rl_last),
    .rl_empty   (rl_empty),
    .rl_end     (rl_end),
    .bank_free  (bank_free),
    .x_valid    (x_valid),
    .x_addr     (x_addr),
    .x_data     (x_data),
    .col_limit  (col_limit),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_row    (res_row),
    .res_bank   (res_bank),
    .res_data   (res_data),
    .idle       (idle),
    .pass_done  (pass_done),
    .err_column (err_column),
    .err_order  (err_order),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // Run settings
  string test_name = "random_mix";
  int    passes = 3;
  int    blocks_per_pass = 5;
  int    max_rows = 20;
  int    length_mode = 0;
  int    pad_percent = 5;
  int    gap_percent = 10;
  int    ready_percent = 80;
  int    ready_latency = 4;
  int    free_delay = 8;
  int    empty_block_percent = 15;
  int    fault = 0;
  bit    inject = 1'b0;
  bit    flush_expected = 1'b0;

  localparam int FAULT_NONE = 0;
  localparam int FAULT_COLUMN = 1;
  localparam int FAULT_LANE_AT_END = 2;
  localparam int FAULT_OPEN_AT_END = 3;
  localparam int FAULT_ENTRY_AT_END = 4;
  localparam int FAULT_ROWS = 5;
  localparam int FAULT_OWN_BANK = 6;

  // Random numbers
  logic [31:0] random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int draw(int n);
    return (n <= 0) ? 0 : int'(next_random() % n);
  endfunction

  // Small nonzero integers as FP32 keep every product and sum exact in any order
  function automatic int small_value();
    int magnitude = 1 + draw(8);
    return draw(2) ? -magnitude : magnitude;
  endfunction

  function automatic logic [31:0] as_float(int value);
    return $shortrealtobits(shortreal'(value));
  endfunction

  function automatic int draw_length();
    case (length_mode)
      0: return (draw(100) < 10) ? 0 : 1 + draw(20);
      1: return 4;
      2: return draw(4);
      default: return 1 + draw(300);
    endcase
  endfunction

  // Generated stream
  int                  row_length[$];
  int                  row_block[$];
  int                  row_number[$];
  int                  row_sum[$];
  int                  entry_kind[$];
  int                  entry_length[$];
  bit                  entry_last[$];
  logic [48*LANES-1:0] beat_lanes[$];
  bit                  beat_last[$];
  int                  tile_beats[$];
  logic [31:0]         tile_word[$];
  int                  tile_first[$];
  logic [31:0]         expect_data[$];
  int                  expect_row[$];
  int                  expect_bank[$];
  int                  expect_block[$];
  int                  block_rows[$];
  int                  block_closer[$];
  int                  expect_column = 0;
  bit                  column_beat[int];
  int                  expect_order = 0;

  localparam int ENTRY_ROW = 0;
  localparam int ENTRY_EMPTY = 1;
  localparam int ENTRY_END = 2;

  function automatic void finish_row(int row);
    expect_data.push_back(as_float(row_sum[row]));
    expect_row.push_back(row_number[row]);
    expect_bank.push_back(row_block[row] % 2);
    expect_block.push_back(row_block[row]);
  endfunction

  // A row of block b may start once every row of the blocks up to b-2 has ended in an
  // earlier beat; the own-bank fault allows the same beat
  function automatic bit may_start(int block, int beat, ref int pending[$], ref int last_end[$]);
    for (int b = 0; b <= block - 2; b++) begin
      if (pending[b] != 0) begin
        return 1'b0;
      end
      if (fault == FAULT_OWN_BANK ? last_end[b] > beat : last_end[b] >= beat) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic make_stream();
    int block = 0;
    int beat = 0;
    int pending[$];
    int last_end[$];
    for (int p = 0; p < passes; p++) begin
      int columns;
      int first_row;
      int next_row;
      int slot_row[4];
      int slot_used[4];
      int beats_in_pass;
      int x_value[];

      // Draw the tile
      tile_beats.push_back(1 + draw(256));
      tile_first.push_back(tile_word.size());
      columns = 8 * tile_beats[p];
      x_value = new[columns];
      for (int c = 0; c < columns; c++) begin
        x_value[c] = small_value();
        tile_word.push_back(as_float(x_value[c]));
      end

      // Draw the blocks and their length entries
      first_row = row_length.size();
      for (int b = 0; b < blocks_per_pass; b++) begin
        int rows;
        if (fault == FAULT_ROWS) begin
          rows = 300;
        end else if (draw(100) < empty_block_percent) begin
          rows = 0;
        end else begin
          rows = 1 + draw(max_rows);
        end
        pending.push_back(rows);
        last_end.push_back(-1);
        block_rows.push_back(rows);
        for (int r = 0; r < rows; r++) begin
          row_length.push_back(draw_length());
          row_block.push_back(block);
          row_number.push_back(r % 256);
          row_sum.push_back(0);
          entry_kind.push_back(ENTRY_ROW);
          entry_length.push_back(row_length[$]);
          entry_last.push_back(r == rows - 1);
        end
        if (rows == 0) begin
          entry_kind.push_back(ENTRY_EMPTY);
          entry_length.push_back(0);
          entry_last.push_back(1'b0);
        end
        block_closer.push_back(entry_kind.size() - 1);
        block++;
      end
      entry_kind.push_back(ENTRY_END);
      entry_length.push_back(0);
      entry_last.push_back(1'b0);

      // Pack the rows into beats as the slice walks them
      for (int s = 0; s < 4; s++) begin
        slot_row[s] = -1;
      end
      next_row = first_row;
      beats_in_pass = 0;
      while (next_row < row_length.size() || slot_row[0] >= 0 || slot_row[1] >= 0 || slot_row[2] >= 0 || slot_row[3] >= 0) begin
        int s = beats_in_pass % 4;
        logic [48*LANES-1:0] lanes;
        for (int i = 0; i < LANES; i++) begin
          logic [47:0] lane = PAD_LANE;
          if (draw(100) < pad_percent) begin
            lane = PAD_LANE;
          end else if (slot_row[s] >= 0) begin
            int value = small_value();
            int column = draw(columns);
            int row = slot_row[s];
            lane = {5'b0, 11'(column), as_float(value)};
            row_sum[row] += value * x_value[column];
            slot_used[s]++;
            if (slot_used[s] == row_length[row]) begin
              finish_row(row);
              pending[row_block[row]]--;
              last_end[row_block[row]] = beat;
              slot_row[s] = -1;
            end
          end else if (next_row < row_length.size() && may_start(row_block[next_row], beat, pending, last_end)) begin
            int row = next_row;
            int value = small_value();
            int column = draw(columns);
            next_row++;
            if (row_length[row] == 0) begin
              lane = {5'b0, 11'd0, as_float(value)};
              finish_row(row);
              pending[row_block[row]]--;
              last_end[row_block[row]] = beat;
            end else begin
              lane = {5'b0, 11'(column), as_float(value)};
              row_sum[row] = value * x_value[column];
              slot_used[s] = 1;
              if (row_length[row] == 1) begin
                finish_row(row);
                pending[row_block[row]]--;
                last_end[row_block[row]] = beat;
              end else begin
                slot_row[s] = row;
              end
            end
          end
          lanes[48*i +: 48] = lane;
        end
        beat_lanes.push_back(lanes);
        beat_last.push_back(1'b0);
        beats_in_pass++;
        beat++;
      end

      // Put faults into the first pass
      if (p == 0) begin
        case (fault)
          FAULT_COLUMN: begin
            for (int k = 0; k < 3; k++) begin
              int b = beat_lanes.size() - 1 - draw(beats_in_pass);
              int i = draw(LANES);
              logic [48*LANES-1:0] lanes = beat_lanes[b];
              if (beats_in_pass > 0 && !lanes[48*i+47] && !lanes[48*i+46]) begin
                lanes[48*i+46] = 1'b1;
                beat_lanes[b] = lanes;
                column_beat[b] = 1'b1;
                expect_column = column_beat.num();
              end
            end
          end
          FAULT_LANE_AT_END: begin
            beat_lanes.push_back('0);
            beat_last.push_back(1'b0);
            beats_in_pass++;
            beat++;
            expect_order = 1;
          end
          FAULT_OPEN_AT_END: begin
            for (int e = entry_kind.size() - 1; e >= 0; e--) begin
              if (entry_kind[e] == ENTRY_ROW) begin
                entry_length[e] += 3;
                break;
              end
            end
          end
          FAULT_ENTRY_AT_END: begin
            entry_kind.insert(entry_kind.size() - 1, ENTRY_ROW);
            entry_length.insert(entry_length.size() - 1, 5);
            entry_last.insert(entry_last.size() - 1, 1'b1);
          end
          default: begin
          end
        endcase
      end

      // Mark the pass end, with one padding beat for a pass without rows
      if (beats_in_pass == 0) begin
        logic [48*LANES-1:0] lanes;
        for (int i = 0; i < LANES; i++) begin
          lanes[48*i +: 48] = PAD_LANE;
        end
        beat_lanes.push_back(lanes);
        beat_last.push_back(1'b0);
        beat++;
      end
      beat_last[$] = 1'b1;
    end
  endtask

  // Bench state
  int errors = 0;
  int cycle = 0;
  int nz_history[8];
  int rl_history[8];
  bit res_history[3];
  int beat_next = 0;
  int entry_next = 0;
  int result_next = 0;
  int pass_next = 0;
  int x_next = 0;
  bit x_loading = 1'b0;
  bit x_loaded = 1'b0;
  int pass_dones = 0;
  int block_received[$];
  int entry_sent[$];
  int free_next = 0;
  int free_wait = 0;
  int first_beat_cycle = -1;
  int last_beat_cycle = 0;
  int nonzeros_sent = 0;
  int column_pulses = 0;
  int order_pulses = 0;
  int reset_cycles = 0;

  task automatic clear_state();
    row_length.delete();
    row_block.delete();
    row_number.delete();
    row_sum.delete();
    entry_kind.delete();
    entry_length.delete();
    entry_last.delete();
    beat_lanes.delete();
    beat_last.delete();
    tile_beats.delete();
    tile_word.delete();
    tile_first.delete();
    expect_data.delete();
    expect_row.delete();
    expect_bank.delete();
    expect_block.delete();
    block_rows.delete();
    block_closer.delete();
    block_received.delete();
    entry_sent.delete();
    expect_column = 0;
    column_beat.delete();
    expect_order = 0;
    beat_next = 0;
    entry_next = 0;
    result_next = 0;
    pass_next = 0;
    x_next = 0;
    x_loading = 1'b0;
    x_loaded = 1'b0;
    pass_dones = 0;
    free_next = 0;
    free_wait = 0;
    first_beat_cycle = -1;
    last_beat_cycle = 0;
    nonzeros_sent = 0;
    column_pulses = 0;
    order_pulses = 0;
  endtask

  // Drive the streams and check the results on every edge
  always @(posedge clk) begin
    cycle++;
    for (int k = 7; k > 0; k--) begin
      nz_history[k] = nz_history[k-1];
      rl_history[k] = rl_history[k-1];
    end
    nz_history[0] = nz_ready;
    rl_history[0] = rl_ready;
    res_history[2] = res_history[1];
    res_history[1] = res_history[0];
    res_history[0] = res_ready;
    reset_cycles = rst_n ? 0 : reset_cycles + 1;

    // Ports stay quiet in reset
    if (!rst_n && reset_cycles > 2 && (nz_ready || rl_ready || res_valid || pass_done || err_column || err_order)) begin
      $display("BENCH ERROR port active in reset at cycle %0d", cycle);
      errors++;
    end

    if (rst_n) begin
      if (err_column) begin
        column_pulses++;
      end
      if (err_order) begin
        order_pulses++;
      end
      if (pass_done) begin
        pass_dones++;
      end

      // Check each result, which the slice sends two cycles after res_ready was seen high
      if (res_valid) begin
        if (!res_history[2]) begin
          $display("BENCH ERROR result at cycle %0d without res_ready two cycles before", cycle);
          errors++;
        end
        if (result_next >= expect_data.size()) begin
          if (!flush_expected) begin
            $display("BENCH ERROR result beyond the %0d expected", expect_data.size());
            errors++;
          end
        end else begin
          if (!flush_expected && (res_row !== 8'(expect_row[result_next]) || res_bank !== 1'(expect_bank[result_next]) || res_data !== expect_data[result_next])) begin
            if (errors < 10) begin
              $display("BENCH ERROR result %0d: row %0d bank %0d data %h, expected row %0d bank %0d data %h",
                       result_next, res_row, res_bank, res_data, expect_row[result_next], expect_bank[result_next], expect_data[result_next]);
            end
            errors++;
          end
          block_received[expect_block[result_next]]++;
          result_next++;
        end
      end

      // Send nonzero beats while nz_ready was high ready_latency cycles ago
      nz_valid <= 1'b0;
      if (nz_valid && nz_last) begin
        x_loaded = 1'b0;
        pass_next++;
      end
      if (x_loaded && beat_next < beat_lanes.size() && nz_history[ready_latency-1] != 0 && draw(100) >= gap_percent && !(nz_valid && nz_last)) begin
        nz_valid <= 1'b1;
        nz_data <= beat_lanes[beat_next];
        nz_last <= beat_last[beat_next];
        if (first_beat_cycle < 0) begin
          first_beat_cycle = cycle;
        end
        last_beat_cycle = cycle;
        for (int i = 0; i < LANES; i++) begin
          nonzeros_sent += beat_lanes[beat_next][48*i+47] ? 0 : 1;
        end
        beat_next++;
      end

      // Load a tile once the previous pass is done and the slice is idle
      x_valid <= 1'b0;
      if (!x_loaded && !x_loading && pass_next < passes && pass_dones == pass_next && idle && !nz_valid) begin
        x_loading = 1'b1;
        x_next = 0;
        col_limit <= 12'(8 * tile_beats[pass_next]);
      end
      if (x_loading) begin
        if (x_next < tile_beats[pass_next]) begin
          if (draw(100) >= 20) begin
            x_valid <= 1'b1;
            x_addr <= 8'(x_next);
            for (int i = 0; i < 8; i++) begin
              x_data[32*i +: 32] <= tile_word[tile_first[pass_next] + 8*x_next + i];
            end
            x_next++;
          end
        end else begin
          x_loading = 1'b0;
          x_loaded = 1'b1;
        end
      end

      // Send length entries while rl_ready was high ready_latency cycles ago
      rl_valid <= 1'b0;
      if (entry_next < entry_kind.size() && rl_history[ready_latency-1] != 0 && draw(100) >= gap_percent) begin
        rl_valid <= 1'b1;
        rl_length <= 12'(entry_length[entry_next]);
        rl_last <= entry_last[entry_next];
        rl_empty <= entry_kind[entry_next] == ENTRY_EMPTY;
        rl_end <= entry_kind[entry_next] == ENTRY_END;
        entry_sent.push_back(cycle);
        entry_next++;
      end

      // Free each bank in block order once the block's results are back and its closing entry was sent
      bank_free <= '0;
      if (free_next < block_rows.size() && block_received[free_next] == block_rows[free_next] && entry_sent.size() > block_closer[free_next]) begin
        if (free_wait >= free_delay) begin
          bank_free <= 2'(1 << (free_next % 2));
          free_next++;
          free_wait = 0;
        end else begin
          free_wait++;
        end
      end

      res_ready <= draw(100) < ready_percent;
    end
  end

  // Drive the reset and the quiet inputs on falling edges, away from the sampling edge
  task automatic apply_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    nz_valid = 1'b0;
    rl_valid = 1'b0;
    x_valid = 1'b0;
    bank_free = '0;
    res_ready = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic start_stream();
    make_stream();
    for (int b = 0; b < block_rows.size(); b++) begin
      block_received.push_back(0);
    end
    if (inject && expect_data.size() > 0) begin
      expect_data[expect_data.size() / 2] ^= 32'h0000_0001;
    end
    $display("[%0d] %s: %0d beats, %0d length entries, %0d results in %0d blocks", cycle, test_name,
             beat_lanes.size(), entry_kind.size(), expect_data.size(), block_rows.size());
  endtask

  task automatic run_stream(int limit, bit stop_on_order, output bit finished);
    int waited = 0;
    finished = 1'b0;
    while (waited < limit) begin
      @(posedge clk);
      waited++;
      if (result_next >= expect_data.size() && pass_dones >= passes && idle && free_next >= block_rows.size()) begin
        finished = 1'b1;
        break;
      end
      if (stop_on_order && order_pulses > 0) begin
        repeat (200) @(posedge clk);
        finished = 1'b1;
        break;
      end
    end
    repeat (10) @(posedge clk);
  endtask

  task automatic run_clean_after_reset();
    bit finished;
    apply_reset(16);
    @(negedge clk);
    rst_n = 1'b0;
    clear_state();
    fault = FAULT_NONE;
    flush_expected = 1'b0;
    start_stream();
    apply_reset(16);
    run_stream(100000, 1'b0, finished);
    if (!finished) begin
      $display("BENCH ERROR stream after reset stopped: %0d of %0d results, %0d of %0d passes", result_next, expect_data.size(), pass_dones, passes);
      errors++;
    end
    if (column_pulses != 0 || order_pulses != 0) begin
      $display("BENCH ERROR error pulses after reset: column %0d, order %0d", column_pulses, order_pulses);
      errors++;
    end
    $display("[%0d] %s: clean stream after reset done, %0d results", cycle, test_name, result_next);
  endtask

  // Runs
  initial begin
    bit finished;
    int seed;
    int reset_at;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    inject = $test$plusargs("inject");
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    case (test_name)
      "random_mix": begin
      end
      "random_long": begin
        length_mode = 3;
        ready_latency = 3;
        passes = 2;
      end
      "short_rows": begin
        length_mode = 2;
        ready_percent = 10;
        gap_percent = 0;
        max_rows = 30;
      end
      "rows4": begin
        length_mode = 1;
        passes = 1;
        blocks_per_pass = 4;
        max_rows = 256;
        pad_percent = 0;
        gap_percent = 0;
        ready_percent = 100;
        empty_block_percent = 0;
      end
      "column": begin
        fault = FAULT_COLUMN;
      end
      "order_lane": begin
        fault = FAULT_LANE_AT_END;
      end
      "order_open": begin
        fault = FAULT_OPEN_AT_END;
        passes = 1;
      end
      "order_entry": begin
        fault = FAULT_ENTRY_AT_END;
        passes = 1;
      end
      "order_rows": begin
        fault = FAULT_ROWS;
        passes = 1;
        blocks_per_pass = 1;
        length_mode = 2;
      end
      "order_bank": begin
        fault = FAULT_OWN_BANK;
        length_mode = 2;
        pad_percent = 0;
        blocks_per_pass = 12;
        max_rows = 6;
        empty_block_percent = 0;
      end
      "reset": begin
      end
      default: begin
        $display("BENCH ERROR unknown test %s", test_name);
        errors++;
      end
    endcase
    flush_expected = (fault == FAULT_OPEN_AT_END) || (fault == FAULT_ENTRY_AT_END) || (fault == FAULT_OWN_BANK);

    start_stream();
    apply_reset(20);
    if (test_name == "reset") begin
      reset_at = 200 + draw(1500);
      repeat (reset_at) @(posedge clk);
      $display("[%0d] reset: core reset in traffic after %0d results", cycle, result_next);
      run_clean_after_reset();
    end else begin
      run_stream(100000, flush_expected, finished);
      if (!finished) begin
        $display("BENCH ERROR stream stopped: %0d of %0d results, %0d of %0d passes, %0d of %0d beats, %0d of %0d entries",
                 result_next, expect_data.size(), pass_dones, passes, beat_next, beat_lanes.size(), entry_next, entry_kind.size());
        errors++;
      end
      $display("[%0d] %s: err_column %0d, err_order %0d, pass_done %0d", cycle, test_name, column_pulses, order_pulses, pass_dones);

      // Compare the error pulses with the fault
      case (fault)
        FAULT_NONE: begin
          if (column_pulses != 0 || order_pulses != 0) begin
            $display("BENCH ERROR unexpected error pulses");
            errors++;
          end
        end
        FAULT_COLUMN: begin
          if (column_pulses != expect_column || order_pulses != 0) begin
            $display("BENCH ERROR expected %0d err_column pulses", expect_column);
            errors++;
          end
        end
        FAULT_LANE_AT_END: begin
          if (column_pulses != 0 || order_pulses != expect_order) begin
            $display("BENCH ERROR expected %0d err_order pulse", expect_order);
            errors++;
          end
        end
        FAULT_OPEN_AT_END, FAULT_ENTRY_AT_END: begin
          if (column_pulses != 0 || order_pulses == 0 || pass_dones != 1) begin
            $display("BENCH ERROR expected err_order and pass_done");
            errors++;
          end
        end
        default: begin
          if (column_pulses != 0 || order_pulses == 0) begin
            $display("BENCH ERROR expected err_order");
            errors++;
          end
        end
      endcase
      if (test_name == "rows4") begin
        real rate;
        rate = real'(nonzeros_sent) / real'(last_beat_cycle - first_beat_cycle + 1);
        $display("FIGURE slice_nz_per_cycle %0.3f", rate);
        if (rate < 0.97 * LANES) begin
          $display("BENCH ERROR rows of four ran at %0.3f nonzeros a cycle", rate);
          errors++;
        end
      end
      if (flush_expected) begin
        run_clean_after_reset();
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

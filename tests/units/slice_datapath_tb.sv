// Slice datapath testbench
`timescale 1ns / 1ps

module slice_datapath_tb
  import slice_datapath_pkg::*;
#(
  parameter int LANES = 4
);

  logic                clk = 1'b0;
  logic                reset = 1'b1;
  logic                beat_valid = 1'b0;
  logic [1:0]          beat_slot = '0;
  logic                head_open = 1'b0;
  logic                tail_open = 1'b0;
  logic [LANES-1:0]    lane_nz = '0;
  logic [LANES-1:0]    lane_empty = '0;
  logic [LANES-1:0]    lane_start = '0;
  logic [LANES-1:0]    lane_end = '0;
  logic [32*LANES-1:0] lane_value = '0;
  logic [11*LANES-1:0] lane_column = '0;
  logic [8*LANES-1:0]  end_row = '0;
  logic [LANES-1:0]    end_bank = '0;
  logic                x_valid = 1'b0;
  logic [7:0]          x_addr = '0;
  logic [255:0]        x_data = '0;
  logic [LANES-1:0]    out_valid;
  logic [8*LANES-1:0]  out_row;
  logic [LANES-1:0]    out_bank;
  logic [32*LANES-1:0] out_data;
  logic                busy;
  logic                xread_done;

  always #0.588 clk = !clk;

  slice_datapath #(
    .LANES (LANES)
  ) dut (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .beat_valid  (beat_valid),
    .beat_slot   (beat_slot),
    .head_open   (head_open),
    .tail_open   (tail_open),
    .lane_nz     (lane_nz),
    .lane_empty  (lane_empty),
    .lane_start  (lane_start),
    .lane_end    (lane_end),
    .lane_value  (lane_value),
    .lane_column (lane_column),
    .end_row     (end_row),
    .end_bank    (end_bank),
    .x_valid     (x_valid),
    .x_addr      (x_addr),
    .x_data      (x_data),
    .out_valid   (out_valid),
    .out_row     (out_row),
    .out_bank    (out_bank),
    .out_data    (out_data),
    .busy        (busy),
    .xread_done  (xread_done)
  );

  int cycle = 0;
  int beat_cycle [$];
  int xread_seen = 0;
  int passed = 0;
  int failed = 0;
  int expected_beat [$];
  int expected_lane [$];
  int expected_row [$];
  int expected_bank [$];
  logic [31:0] expected_data [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    failed++;
    if (failed <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // Check results, their latency and the x read pulses on the falling edge
  always @(negedge clk) begin
    if (!reset) begin
      if (xread_done) begin
        if (xread_seen >= beat_cycle.size() || cycle - beat_cycle[xread_seen] != XREAD_LATENCY) begin
          fail($sformatf("xread_done without a beat presented %0d cycles before", XREAD_LATENCY));
        end
        xread_seen++;
      end
      for (int i = 0; i < LANES; i++) begin
        if (out_valid[i]) begin
          if (expected_beat.size() == 0) begin
            fail($sformatf("unexpected result on lane %0d", i));
          end else begin
            if (expected_lane[0] != i || out_row[8*i +: 8] != 8'(expected_row[0]) || out_bank[i] != 1'(expected_bank[0])
                || out_data[32*i +: 32] !== expected_data[0]
                || cycle - beat_cycle[expected_beat[0]] != DATAPATH_LATENCY) begin
              fail($sformatf("beat %0d lane %0d row %02h bank %0d data %08h after %0d cycles, expected lane %0d row %02h bank %0d data %08h",
                             expected_beat[0], i, out_row[8*i +: 8], out_bank[i], out_data[32*i +: 32],
                             cycle - beat_cycle[expected_beat[0]], expected_lane[0], expected_row[0],
                             expected_bank[0], expected_data[0]));
            end else begin
              passed++;
            end
            void'(expected_beat.pop_front());
            void'(expected_lane.pop_front());
            void'(expected_row.pop_front());
            void'(expected_bank.pop_front());
            void'(expected_data.pop_front());
          end
        end
      end
    end
  end

  initial begin
    string       command_path;
    string       expected_path;
    string       command;
    int          file;
    int          fields;
    int          beat;
    int          lane;
    int          row;
    int          bank;
    logic [31:0] data;
    int          gap;
    int          number;
    logic [31:0] word;
    int          beats;
    int          watchdog;

    // Read the expected results
    if (!$value$plusargs("commands=%s", command_path) || !$value$plusargs("expected=%s", expected_path)) begin
      $display("FAIL give +commands= and +expected=");
      $finish;
    end
    file = $fopen(expected_path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", expected_path);
      $finish;
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %h %d %h\n", beat, lane, row, bank, data);
      if (fields == 5) begin
        expected_beat.push_back(beat);
        expected_lane.push_back(lane);
        expected_row.push_back(row);
        expected_bank.push_back(bank);
        expected_data.push_back(data);
      end else if (fields != -1) begin
        $display("FAIL unparsed line in %s", expected_path);
        $finish;
      end
    end
    $fclose(file);
    $display("read %0d expected results from %s", expected_beat.size(), expected_path);

    // Release reset
    repeat (4) @(negedge clk);
    reset = 1'b0;

    // Play the commands
    file = $fopen(command_path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", command_path);
      $finish;
    end
    beats = 0;
    while ($fscanf(file, "%s", command) == 1) begin
      if (command == "X") begin
        fields = $fscanf(file, "%h", number);
        x_valid = 1'b1;
        x_addr = 8'(number);
        for (int i = 0; i < 8; i++) begin
          fields = $fscanf(file, "%h", word);
          x_data[32*i +: 32] = word;
        end
        @(negedge clk);
        x_valid = 1'b0;
      end else if (command == "B") begin
        fields = $fscanf(file, "%d", gap);
        repeat (gap) @(negedge clk);
        fields = $fscanf(file, "%h", number);
        beat_slot = 2'(number);
        fields = $fscanf(file, "%h", number);
        head_open = 1'(number);
        fields = $fscanf(file, "%h", number);
        tail_open = 1'(number);
        fields = $fscanf(file, "%h", number);
        lane_nz = LANES'(number);
        fields = $fscanf(file, "%h", number);
        lane_empty = LANES'(number);
        fields = $fscanf(file, "%h", number);
        lane_start = LANES'(number);
        fields = $fscanf(file, "%h", number);
        lane_end = LANES'(number);
        fields = $fscanf(file, "%h", number);
        end_bank = LANES'(number);
        for (int i = 0; i < LANES; i++) begin
          fields = $fscanf(file, "%h", word);
          lane_value[32*i +: 32] = word;
        end
        for (int i = 0; i < LANES; i++) begin
          fields = $fscanf(file, "%h", number);
          lane_column[11*i +: 11] = 11'(number);
        end
        for (int i = 0; i < LANES; i++) begin
          fields = $fscanf(file, "%h", number);
          end_row[8*i +: 8] = 8'(number);
        end
        beat_valid = 1'b1;
        beat_cycle.push_back(cycle);
        beats++;
        if (beats % 1000 == 0) begin
          $display("presented %0d beats, %0d results checked, %0d failed", beats, passed, failed);
        end
        @(negedge clk);
        beat_valid = 1'b0;
        lane_value = {LANES{$urandom}};
        lane_column = '1;
      end else if (command == "D") begin
        // Write the next tile in the cycle of the last beat's xread_done
        while (cycle < beat_cycle[beat_cycle.size() - 1] + XREAD_LATENCY) begin
          @(negedge clk);
        end
        if (!xread_done) begin
          fail("no xread_done for the last beat");
        end
      end else begin
        $display("FAIL unknown command %s", command);
        $finish;
      end
    end
    $fclose(file);

    // Drain
    watchdog = 0;
    while ((busy || expected_beat.size() != 0) && watchdog < 100) begin
      @(negedge clk);
      watchdog++;
    end
    repeat (4) @(negedge clk);
    if (expected_beat.size() != 0) begin
      $display("FAIL %0d results missing", expected_beat.size());
      failed += expected_beat.size();
    end
    if (busy) begin
      fail("busy after draining");
    end
    if (xread_seen != beats) begin
      fail($sformatf("%0d xread_done pulses for %0d beats", xread_seen, beats));
    end
    $display("slice datapath, %0d lanes: %0d beats, %0d passed, %0d failed", LANES, beats, passed, failed);
    $finish;
  end

endmodule

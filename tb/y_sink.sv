// y stream sink and checker
`timescale 1ns/1ps

module y_sink #(
  parameter int DEPTH = 8192
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         y_tvalid,
  output logic         y_tready,
  input  logic [127:0] y_tdata,
  input  logic         y_tlast
);

  // Ready patterns
  localparam int ALWAYS_READY = 0;
  localparam int RANDOM_STRETCHES = 1;
  localparam int HELD_LOW = 2;
  localparam int READY_GAPS = 3;

  // Cycles with y_tready low after each beat of the gap pattern
  localparam int GAP_COUNT = 16;
  localparam int GAPS [GAP_COUNT] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 16, 24, 40};

  logic [131:0] expected [DEPTH];
  int expected_count = 0;
  bit check_data = 1'b1;
  string case_name = "";

  // Commands from the test sequence
  int start_token = 0;
  int start_seen = 0;
  int ready_pattern = ALWAYS_READY;

  // State, written only by the clocked block
  int received = 0;
  int block = 0;
  int beat_in_block = 0;
  int low_stretch = 0;
  int gap_index = 0;
  bit pending = 1'b0;
  logic [127:0] pending_data;
  logic pending_last;

  initial y_tready = 1'b0;

  task automatic load(input string name, input string path, input int count, input bit check);
    int handle;
    case_name = name;
    check_data = check;
    if (count < 0 || count > DEPTH) begin
      $display("BENCH FAIL: %s: %0d y beats in the case, outside 0 to %0d", path, count, DEPTH);
      $finish;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("BENCH FAIL: missing case file %s", path);
      $finish;
    end
    $fclose(handle);
    for (int i = 0; i < DEPTH; i++)
      expected[i] = 'x;
    if (count > 0)
      $readmemh(path, expected, 0, count - 1);
    for (int i = 0; i < count; i++)
      if (check && $isunknown(expected[i][128:0])) begin
        $display("BENCH FAIL: %s: line %0d of %0d y beats missing or unreadable", path, i, count);
        $finish;
      end
    expected_count = count;
  endtask

  // Stop checking y for a stream that the test has broken
  task automatic skip_check();
    check_data = 1'b0;
  endtask

  task automatic start();
    start_token++;
  endtask

  // Random y_tready from a seeded generator of its own
  int unsigned random_state = 1;

  task automatic set_seed(input int seed);
    random_state = seed;
  endtask

  function automatic int unsigned next_random(input int unsigned state);
    return state * 1664525 + 1013904223;
  endfunction

  task automatic set_ready(input int with_pattern);
    ready_pattern = with_pattern;
  endtask

  function automatic bit done();
    return start_seen == start_token && received >= expected_count;
  endfunction

  // Name the first differing word of a y beat
  task automatic report_mismatch(input int index, input logic [127:0] data, input logic last);
    logic [127:0] want;
    int word;
    want = expected[index][127:0];
    word = 0;
    for (int i = 3; i >= 0; i--)
      if (data[32*i +: 32] !== want[32*i +: 32])
        word = i;
    $display("BENCH FAIL: %s: y beat %0d (block %0d, rows %0d to %0d) is %h last %b, expected %h last %b; first wrong row %0d: %h, expected %h",
             case_name, index, block, 4 * beat_in_block, 4 * beat_in_block + 3, data, last, want, expected[index][128],
             4 * beat_in_block + word, data[32*word +: 32], want[32*word +: 32]);
    $finish;
  endtask

  always @(posedge clk) begin
    bit moved;
    moved = y_tvalid && y_tready && start_seen > 0;

    // Hold data and last while a beat waits
    if (rst_n && pending) begin
      if (y_tvalid !== 1'b1) begin
        $display("BENCH FAIL: y_tvalid fell at %t while a beat waited for y_tready", $realtime);
        $finish;
      end
      if (y_tdata !== pending_data || y_tlast !== pending_last) begin
        $display("BENCH FAIL: y_tdata or y_tlast changed at %t while a beat waited for y_tready", $realtime);
        $finish;
      end
    end
    pending <= rst_n && y_tvalid === 1'b1 && y_tready === 1'b0;
    pending_data <= y_tdata;
    pending_last <= y_tlast;

    // Compare the beat taken at this edge
    if (moved) begin
      if (received >= expected_count) begin
        if (check_data) begin
          $display("BENCH FAIL: %s: y beat %0d arrived after the %0d expected beats", case_name, received, expected_count);
          $finish;
        end
      end
      else if (check_data && (y_tdata !== expected[received][127:0] || y_tlast !== expected[received][128])) begin
        report_mismatch(received, y_tdata, y_tlast);
      end
      received <= received + 1;
      if (received < expected_count && expected[received][128]) begin
        block <= block + 1;
        beat_in_block <= 0;
      end
      else begin
        beat_in_block <= beat_in_block + 1;
      end
    end

    // Restart on command
    if (start_seen != start_token) begin
      start_seen <= start_token;
      received <= 0;
      block <= 0;
      beat_in_block <= 0;
    end

    // Drive y_tready for the next cycle, low until the first case so that no power-up state is taken
    if (start_token == 0)
      y_tready <= 1'b0;
    else case (ready_pattern)
      HELD_LOW: y_tready <= 1'b0;
      RANDOM_STRETCHES: begin
        random_state <= next_random(random_state);
        if (low_stretch > 0) begin
          low_stretch <= low_stretch - 1;
          y_tready <= 1'b0;
        end
        else if (random_state[31:22] < 3) begin
          low_stretch <= 200 + random_state[19:10];
          y_tready <= 1'b0;
        end
        else begin
          y_tready <= random_state[16];
        end
      end
      READY_GAPS: begin
        if (low_stretch > 0) begin
          low_stretch <= low_stretch - 1;
          y_tready <= 1'b0;
        end
        else if (moved) begin
          low_stretch <= GAPS[gap_index] > 0 ? GAPS[gap_index] - 1 : 0;
          gap_index <= (gap_index + 1) % GAP_COUNT;
          y_tready <= GAPS[gap_index] == 0;
        end
        else begin
          y_tready <= 1'b1;
        end
      end
      default: y_tready <= 1'b1;
    endcase
  end

endmodule

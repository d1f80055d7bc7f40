// AXI4-Stream source
`timescale 1ns/1ps

module stream_source #(
  parameter int DATA_BITS = 256,
  parameter int DEPTH = 4096,
  parameter string NAME = "x"
) (
  input  logic                 clk,
  output logic                 tvalid,
  input  logic                 tready,
  output logic [DATA_BITS-1:0] tdata,
  output logic                 tlast
);

  localparam int WORD_BITS = ((DATA_BITS + 1 + 3) / 4) * 4;

  // Offer patterns
  localparam int BACK_TO_BACK = 0;
  localparam int DUTY_TWO_IN_FIVE = 1;
  localparam int ONE_IN_EIGHT = 2;
  localparam int RANDOM_GAPS = 3;
  localparam int IDLE_GAPS = 4;

  // Idle cycles before each beat of the gap pattern, through the clock gates' hold and past it
  localparam int GAP_COUNT = 16;
  localparam int GAPS [GAP_COUNT] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 16, 24, 40};

  logic [WORD_BITS-1:0] beats [DEPTH];
  int beat_count = 0;

  // Commands from the test sequence, taken at the next clock edge
  int start_token = 0;
  int start_seen = 0;
  int start_pattern = BACK_TO_BACK;
  int stop_token = 0;
  int stop_seen = 0;

  // State, written only by the clocked block
  logic running = 1'b0;
  int pattern = BACK_TO_BACK;
  int gap_left = 0;
  int gap_index = 0;
  int next_beat = 0;
  int accepted = 0;
  longint cycle = 0;
  longint first_cycle = -1;
  longint last_cycle = -1;
  realtime first_time = 0;
  realtime last_time = 0;

  initial begin
    tvalid = 1'b0;
    tdata = '0;
    tlast = 1'b0;
  end

  task automatic load(input string path, input int count);
    int handle;
    if (count < 1 || count > DEPTH) begin
      $display("BENCH FAIL: %s: %0d %s beats in the case, outside 1 to %0d", path, count, NAME, DEPTH);
      $finish;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("BENCH FAIL: missing case file %s", path);
      $finish;
    end
    $fclose(handle);
    for (int i = 0; i < DEPTH; i++)
      beats[i] = 'x;
    $readmemh(path, beats, 0, count - 1);
    for (int i = 0; i < count; i++)
      if ($isunknown(beats[i][DATA_BITS:0])) begin
        $display("BENCH FAIL: %s: line %0d of %0d beats missing or unreadable", path, i, count);
        $finish;
      end
    beat_count = count;
  endtask

  task automatic start(input int offer_pattern);
    start_pattern = offer_pattern;
    start_token++;
  endtask

  task automatic stop();
    stop_token++;
  endtask

  // Random gaps from a seeded generator of its own
  int unsigned random_state = 1;

  task automatic set_seed(input int seed);
    random_state = seed;
  endtask

  // Send every beat with tlast low, for a tile that must end at its 256th beat
  bit drop_last = 1'b0;

  task automatic set_drop_last(input bit drop);
    drop_last = drop;
  endtask

  function automatic bit done();
    return start_seen == start_token && accepted == beat_count;
  endfunction

  function automatic bit offer_now(input int with_pattern, input int at_beat, input longint at_cycle,
                                   input int idle_left);
    if (at_beat >= beat_count)
      return 1'b0;
    case (with_pattern)
      DUTY_TWO_IN_FIVE: return (at_cycle % 5 == 0) || (at_cycle % 5 == 2);
      ONE_IN_EIGHT: return at_cycle % 8 == 0;
      RANDOM_GAPS: return random_state[18:16] > 2;
      IDLE_GAPS: return idle_left == 0;
      default: return 1'b1;
    endcase
  endfunction

  always @(posedge clk) begin
    int beat;
    int use_pattern;
    int idle_left;
    bit moved;
    bit active;

    cycle <= cycle + 1;
    random_state <= random_state * 1664525 + 1013904223;
    beat = next_beat;
    use_pattern = pattern;
    active = running;
    moved = tvalid && tready;

    // Count down the idle cycles, and start the next gap with each beat taken
    idle_left = gap_left > 0 ? gap_left - 1 : 0;
    if (moved && use_pattern == IDLE_GAPS) begin
      idle_left = GAPS[gap_index];
      gap_index <= (gap_index + 1) % GAP_COUNT;
    end

    // Count the beat taken at this edge
    if (moved) begin
      accepted <= accepted + 1;
      if (first_cycle < 0) begin
        first_cycle <= cycle;
        first_time <= $realtime;
      end
      last_cycle <= cycle;
      last_time <= $realtime;
      beat = beat + 1;
    end

    // Restart or stop on command
    if (start_seen != start_token) begin
      start_seen <= start_token;
      running <= 1'b1;
      pattern <= start_pattern;
      use_pattern = start_pattern;
      active = 1'b1;
      accepted <= 0;
      first_cycle <= -1;
      last_cycle <= -1;
      beat = 0;
      moved = 1'b1;
      idle_left = 0;
      gap_index <= random_state[19:16] % GAP_COUNT;
    end
    if (stop_seen != stop_token) begin
      stop_seen <= stop_token;
      running <= 1'b0;
      tvalid <= 1'b0;
    end
    else if (moved || !tvalid) begin
      if (active && offer_now(use_pattern, beat, cycle + 1, idle_left)) begin
        tvalid <= 1'b1;
        tdata <= beats[beat][DATA_BITS-1:0];
        tlast <= beats[beat][DATA_BITS] && !drop_last;
      end
      else begin
        tvalid <= 1'b0;
      end
    end
    next_beat <= beat;
    gap_left <= idle_left;
  end

endmodule

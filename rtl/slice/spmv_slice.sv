// SpMV slice
module spmv_slice
  import slice_datapath_pkg::*;
#(
  parameter int LANES = spmv_config_pkg::LANES,
  parameter int SCAN_CHAINS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   nz_valid,
  output logic                   nz_ready,
  input  logic                   nz_last,
  input  logic [48*LANES-1:0]    nz_data,
  input  logic                   rl_valid,
  output logic                   rl_ready,
  input  logic [11:0]            rl_length,
  input  logic                   rl_last,
  input  logic                   rl_empty,
  input  logic                   rl_end,
  input  logic [1:0]             bank_free,
  input  logic                   x_valid,
  input  logic [7:0]             x_addr,
  input  logic [255:0]           x_data,
  input  logic [11:0]            col_limit,
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [7:0]             res_row,
  output logic                   res_bank,
  output logic [31:0]            res_data,
  output logic                   idle,
  output logic                   pass_done,
  output logic                   err_column,
  output logic                   err_order,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Beats and entries may still arrive for READY_LATENCY cycles after a ready falls. The
  // length queue also covers one round trip, so that rows of four get a length every cycle.
  localparam int READY_LATENCY = 4;
  localparam int QUEUE_SLACK = READY_LATENCY + 2;
  localparam int INGRESS_DEPTH = QUEUE_SLACK + 2;
  localparam int LENGTH_DEPTH = QUEUE_SLACK + READY_LATENCY + 4;

  // The result queue reserves room for every result in flight. A reservation lasts the
  // datapath latency plus three cycles (descriptor, queue write, send), so this depth keeps
  // one row end a cycle flowing with three entries or more to spare. It is a whole number
  // of rows of LANES entries.
  localparam int RESULT_DEPTH = LANES * ((DATAPATH_LATENCY + 6 + LANES - 1) / LANES);
  localparam int ROOM_WIDTH = $clog2(RESULT_DEPTH + 1);
  localparam int INDEX_WIDTH = $clog2(LANES + 1);

  logic reset_q;
  logic reset;
  logic slice_clk;
  logic gate_enable;

  // Port input registers
  logic                nz_valid_q;
  logic                nz_last_q;
  logic [48*LANES-1:0] nz_data_q;
  logic                rl_valid_q;
  logic [11:0]         rl_length_q;
  logic                rl_last_q;
  logic                rl_empty_q;
  logic                rl_end_q;
  logic [1:0]          bank_free_q;
  logic                x_valid_q;
  logic [7:0]          x_addr_q;
  logic [255:0]        x_data_q;
  logic [11:0]         col_limit_q;
  logic                res_ready_q;

  // Queues and feeder
  logic                ingress_valid;
  logic [48*LANES:0]   ingress_head;
  logic                ingress_read;
  logic                ingress_ready;
  logic                length_valid;
  logic [14:0]         length_head;
  logic                length_read;
  logic                length_ready;
  logic                feed_write;
  logic                feed_end;
  logic [11:0]         feed_length;
  logic [7:0]          feed_row;
  logic                feed_bank;
  logic                window_room;
  logic                flush_drop;
  logic                credit_wait;
  logic                wait_bank;
  logic                row_waiting;
  logic                feeder_err_order;

  // Beat descriptor
  logic                beat_valid;
  logic [1:0]          beat_slot;
  logic                head_open;
  logic                tail_open;
  logic [LANES-1:0]    lane_nz;
  logic [LANES-1:0]    lane_empty;
  logic [LANES-1:0]    lane_start;
  logic [LANES-1:0]    lane_end;
  logic [32*LANES-1:0] lane_value;
  logic [11*LANES-1:0] lane_column;
  logic [8*LANES-1:0]  end_row;
  logic [LANES-1:0]    end_bank;

  // Results and status
  logic [LANES-1:0]       out_valid;
  logic [8*LANES-1:0]     out_row;
  logic [LANES-1:0]       out_bank;
  logic [32*LANES-1:0]    out_data;
  logic                   datapath_busy;
  logic [ROOM_WIDTH-1:0]  result_room;
  logic [INDEX_WIDTH-1:0] result_reserve;
  logic                   result_busy;
  logic                   unit_busy;
  logic                   unit_err_column;
  logic                   unit_err_order;
  logic                   unit_pass_done;

  // Register the reset, bypassed in test mode so that scan controls it
  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
  end

  assign reset = test_mode ? !rst_n : reset_q;

  // Register the inputs on the free-running clock
  always_ff @(posedge clk) begin
    if (reset) begin
      nz_valid_q <= 1'b0;
      rl_valid_q <= 1'b0;
      bank_free_q <= 2'd0;
      x_valid_q <= 1'b0;
      res_ready_q <= 1'b0;
    end else begin
      nz_valid_q <= nz_valid;
      rl_valid_q <= rl_valid;
      bank_free_q <= bank_free;
      x_valid_q <= x_valid;
      res_ready_q <= res_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (nz_valid) begin
      nz_last_q <= nz_last;
      nz_data_q <= nz_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rl_valid) begin
      rl_length_q <= rl_length;
      rl_last_q <= rl_last;
      rl_empty_q <= rl_empty;
      rl_end_q <= rl_end;
    end
  end

  always_ff @(posedge clk) begin
    if (x_valid) begin
      x_addr_q <= x_addr;
      x_data_q <= x_data;
    end
  end

  always_ff @(posedge clk) begin
    col_limit_q <= col_limit;
  end

  // Open the slice gate in reset, for new inputs and while work is inside
  assign gate_enable = reset || nz_valid_q || rl_valid_q || x_valid_q || (bank_free_q != 2'd0) || ingress_valid || length_read || unit_busy || datapath_busy || result_busy || !nz_ready || !rl_ready || !idle || pass_done || err_column || err_order;

  clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  // Queue beats and length entries
  slice_queue #(
    .WIDTH (48*LANES+1),
    .DEPTH (INGRESS_DEPTH),
    .SLACK (QUEUE_SLACK)
  ) u_ingress (
    .clk        (slice_clk),
    .reset      (reset),
    .write      (nz_valid_q),
    .write_data ({nz_last_q, nz_data_q}),
    .read       (ingress_read),
    .head_valid (ingress_valid),
    .head_data  (ingress_head),
    .ready_next (ingress_ready)
  );

  slice_queue #(
    .WIDTH (15),
    .DEPTH (LENGTH_DEPTH),
    .SLACK (QUEUE_SLACK)
  ) u_lengths (
    .clk        (slice_clk),
    .reset      (reset),
    .write      (rl_valid_q),
    .write_data ({rl_end_q, rl_empty_q, rl_last_q, rl_length_q}),
    .read       (length_read),
    .head_valid (length_valid),
    .head_data  (length_head),
    .ready_next (length_ready)
  );

  slice_feeder u_feeder (
    .clk          (slice_clk),
    .reset        (reset),
    .entry_valid  (length_valid),
    .entry_length (length_head[11:0]),
    .entry_last   (length_head[12]),
    .entry_empty  (length_head[13]),
    .entry_end    (length_head[14]),
    .entry_read   (length_read),
    .window_room  (window_room),
    .drop         (flush_drop),
    .bank_free    (bank_free_q),
    .feed_write   (feed_write),
    .feed_end     (feed_end),
    .feed_length  (feed_length),
    .feed_row     (feed_row),
    .feed_bank    (feed_bank),
    .credit_wait  (credit_wait),
    .wait_bank    (wait_bank),
    .row_waiting  (row_waiting),
    .err_order    (feeder_err_order)
  );

  // Mark rows on the lanes
  slice_row_length #(
    .LANES         (LANES),
    .XREAD_LATENCY (XREAD_LATENCY),
    .ROOM_WIDTH    (ROOM_WIDTH)
  ) u_row_length (
    .clk            (slice_clk),
    .reset          (reset),
    .beat_ready     (ingress_valid),
    .beat_last      (ingress_head[48*LANES]),
    .beat_data      (ingress_head[48*LANES-1:0]),
    .beat_read      (ingress_read),
    .col_limit      (col_limit_q),
    .feed_write     (feed_write),
    .feed_end       (feed_end),
    .feed_length    (feed_length),
    .feed_row       (feed_row),
    .feed_bank      (feed_bank),
    .window_room    (window_room),
    .flush_drop     (flush_drop),
    .credit_wait    (credit_wait),
    .wait_bank      (wait_bank),
    .row_waiting    (row_waiting),
    .result_room    (result_room),
    .result_reserve (result_reserve),
    .beat_valid     (beat_valid),
    .beat_slot      (beat_slot),
    .head_open      (head_open),
    .tail_open      (tail_open),
    .lane_nz        (lane_nz),
    .lane_empty     (lane_empty),
    .lane_start     (lane_start),
    .lane_end       (lane_end),
    .lane_value     (lane_value),
    .lane_column    (lane_column),
    .end_row        (end_row),
    .end_bank       (end_bank),
    .err_column     (unit_err_column),
    .err_order      (unit_err_order),
    .pass_done      (unit_pass_done),
    .busy           (unit_busy)
  );

  // Multiply and sum
  slice_datapath #(
    .LANES (LANES)
  ) u_datapath (
    .clk         (slice_clk),
    .reset       (reset),
    .scan_en     (scan_en),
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
    .x_valid     (x_valid_q),
    .x_addr      (x_addr_q),
    .x_data      (x_data_q),
    .out_valid   (out_valid),
    .out_row     (out_row),
    .out_bank    (out_bank),
    .out_data    (out_data),
    .busy        (datapath_busy),
    .xread_done  ()
  );

  // Send results
  slice_result_queue #(
    .LANES      (LANES),
    .DEPTH      (RESULT_DEPTH),
    .ROOM_WIDTH (ROOM_WIDTH)
  ) u_results (
    .clk        (slice_clk),
    .reset      (reset),
    .reserve    (result_reserve),
    .room       (result_room),
    .in_valid   (out_valid),
    .in_row     (out_row),
    .in_bank    (out_bank),
    .in_data    (out_data),
    .send_ready (res_ready_q),
    .res_valid  (res_valid),
    .res_row    (res_row),
    .res_bank   (res_bank),
    .res_data   (res_data),
    .busy       (result_busy)
  );

  // Port output registers
  always_ff @(posedge slice_clk) begin
    if (reset) begin
      nz_ready <= 1'b0;
      rl_ready <= 1'b0;
      idle <= 1'b0;
      pass_done <= 1'b0;
      err_column <= 1'b0;
      err_order <= 1'b0;
    end else begin
      nz_ready <= ingress_ready;
      rl_ready <= length_ready;
      idle <= !nz_valid_q && !ingress_valid && !unit_busy && !datapath_busy && !result_busy;
      pass_done <= unit_pass_done;
      err_column <= unit_err_column;
      err_order <= unit_err_order || feeder_err_order;
    end
  end

  assign scan_out = '0;

endmodule

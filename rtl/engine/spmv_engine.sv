// Polmont-SPMV engine
module spmv_engine
  import spmv_config_pkg::LANES;
#(
  parameter int SCAN_CHAINS = 40
) (
  // core clock and reset
  input  logic                   clk,
  input  logic                   rst_n,

  // nonzero stream
  input  logic                   nz_tvalid,
  output logic                   nz_tready,
  input  logic                   nz_tlast,
  input  logic [192*LANES-1:0]   nz_tdata,

  // row-length stream
  input  logic                   rl_tvalid,
  output logic                   rl_tready,
  input  logic                   rl_tlast,
  input  logic [127:0]           rl_tdata,

  // x stream
  input  logic                   x_tvalid,
  output logic                   x_tready,
  input  logic                   x_tlast,
  input  logic [255:0]           x_tdata,

  // y stream
  output logic                   y_tvalid,
  input  logic                   y_tready,
  output logic                   y_tlast,
  output logic [127:0]           y_tdata,

  // APB
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic [11:0]            paddr,
  input  logic                   psel,
  input  logic                   penable,
  input  logic                   pwrite,
  input  logic [31:0]            pwdata,
  output logic [31:0]            prdata,
  output logic                   pready,
  output logic                   pslverr,
  output logic                   irq,

  // test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int SLICES = 4;
  localparam int SLICE_CHAINS = 8;
  localparam int SLICE_WIDTH = 48 * LANES;

  // Beats that may still reach a slice after its nz_ready falls: the one taken at the pins
  // in that edge and two more, through the north band ready register and the nz_tready
  // pin register.
  localparam int NZ_READY_SLACK = 3;

  // Row-length entries that may still reach a slice after its rl_ready falls: the one
  // loaded into the port register in that edge and one more, through the ready register
  // above the slice.
  localparam int RL_READY_SLACK = 2;

  // Result path from a slice's res_* pins to the y RAM write: a north band register, then
  // the west column register that drives the write.
  localparam int RESULT_STAGES = 2;

  // Stages from the y collector's bank_free register to the slice's bank_free pins.
  localparam int BANK_FREE_STAGES = 1;

  // Stages from an x beat at the pins to the slice's x_* pins: the pin register, then the
  // broadcast register above each slice.
  localparam int X_STAGES = 2;

  // Core reset held after the synchronizer releases it; the slice's rst_n register in the
  // north band takes one of these cycles.
  localparam int RESET_STRETCH = 16;

  // Block row counts that the y collector holds; the row-length distributor holds a block's
  // end until a count has room.
  localparam int COUNTED_BLOCKS = 4;

  // Cycles that the engine-level gate stays open after the last activity that it sees. It
  // covers the activity path, four cycles from a unit's flag through the unit's flag
  // register and the activity register to the registered enable, and a slice idle output
  // that lags its inputs by up to four cycles. Each of these registers delays the gate's
  // opening and closing alike, so the gaps between activity flags that the hold bridges are
  // those of an unregistered path, and a beat at a port opens the gate through wake alone.
  localparam int GATE_HOLD = 8;

  logic                        core_reset_n;
  logic                        core_reset;
  logic                        apb_reset_n;
  logic                        apb_reset;
  logic                        engine_clk;
  logic                        busy;
  logic                        enable;
  logic                        gate_open_next;

  logic                        nz_wake;
  logic                        rl_wake;
  logic                        x_wake;
  logic                        nonzero_active;
  logic                        length_active;
  logic                        loader_active;
  logic                        collector_active;
  logic [SLICES-1:0]           return_active;

  logic [SLICES-1:0]           slice_nz_valid;
  logic [SLICES-1:0]           slice_nz_ready;
  logic [SLICES-1:0]           slice_nz_last;
  logic [SLICES*SLICE_WIDTH-1:0] slice_nz_data;
  logic                        lanes_valid;
  logic [SLICES*3-1:0]         lanes;

  logic [SLICES-1:0]           slice_rl_valid;
  logic [SLICES-1:0]           slice_rl_ready;
  logic [SLICES*12-1:0]        slice_rl_length;
  logic [SLICES-1:0]           slice_rl_last;
  logic [SLICES-1:0]           slice_rl_empty;
  logic [SLICES-1:0]           slice_rl_end;
  logic [SLICES-1:0]           block_valid;
  logic [SLICES*9-1:0]         block_rows;
  logic                        length_error;

  logic [SLICES-1:0]           slice_x_valid;
  logic [SLICES*8-1:0]         slice_x_addr;
  logic [SLICES*256-1:0]       slice_x_data;
  logic [SLICES*12-1:0]        slice_col_limit;
  logic                        tile_written;
  logic                        tile_error;
  logic                        pass_end;
  logic                        loading;
  logic                        tile_loaded;

  logic [SLICES-1:0]           slice_res_valid;
  logic [SLICES-1:0]           slice_res_ready;
  logic [SLICES*8-1:0]         slice_res_row;
  logic [SLICES-1:0]           slice_res_bank;
  logic [SLICES*32-1:0]        slice_res_data;
  logic [SLICES-1:0]           slice_idle;
  logic [SLICES-1:0]           slice_pass_done;
  logic [SLICES-1:0]           slice_err_column;
  logic [SLICES-1:0]           slice_err_order;
  logic [SLICES-1:0]           slice_rst_n;
  logic [SLICES*2-1:0]         slice_bank_free;
  logic [SLICES*SLICE_CHAINS-1:0] slice_scan_out;

  logic [SLICES-1:0]           band_pass_done;
  logic [SLICES-1:0]           band_err_column;
  logic [SLICES-1:0]           band_err_order;
  logic [SLICES*2-1:0]         band_bank_free;
  logic [SLICES-1:0]           result_valid;
  logic [SLICES*8-1:0]         result_row;
  logic [SLICES-1:0]           result_bank;
  logic [SLICES*32-1:0]        result_data;
  logic [1:0]                  bank_free;
  logic                        y_sent;

  logic                        reg_valid;
  logic                        reg_write;
  logic [3:0]                  reg_index;
  logic [31:0]                 reg_write_data;
  logic [31:0]                 reg_read_data;
  logic                        irq_core;

  // Resets
  engine_reset #(
    .STRETCH_CYCLES (RESET_STRETCH)
  ) u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .test_mode    (test_mode),
    .core_reset_n (core_reset_n),
    .core_reset   (core_reset),
    .apb_reset_n  (apb_reset_n),
    .apb_reset    (apb_reset)
  );

  // Engine-level clock gate at the clock root
  engine_clock #(
    .UNITS       (4 + SLICES),
    .HOLD_CYCLES (GATE_HOLD)
  ) u_clock (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .wake        (nz_wake || rl_wake || x_wake),
    .unit_active ({nonzero_active, length_active, loader_active, collector_active, return_active}),
    .open_next   (gate_open_next),
    .gated_clk   (engine_clk),
    .busy        (busy)
  );

  // Inbound streams
  nonzero_distributor #(
    .LANES  (LANES),
    .SLICES (SLICES)
  ) u_nonzero (
    .clk            (engine_clk),
    .free_clk       (clk),
    .reset          (core_reset),
    .reset_n        (core_reset_n),
    .enable         (enable),
    .gate_open_next (gate_open_next),
    .nz_tvalid      (nz_tvalid),
    .nz_tready      (nz_tready),
    .nz_tlast       (nz_tlast),
    .nz_tdata       (nz_tdata),
    .tile_written   (tile_written),
    .slice_valid    (slice_nz_valid),
    .slice_last     (slice_nz_last),
    .slice_data     (slice_nz_data),
    .slice_ready    (slice_nz_ready),
    .lanes_valid    (lanes_valid),
    .lanes          (lanes),
    .wake           (nz_wake),
    .active         (nonzero_active)
  );

  row_length_distributor #(
    .SLICES (SLICES),
    .BLOCKS (COUNTED_BLOCKS)
  ) u_row_length (
    .clk            (engine_clk),
    .free_clk       (clk),
    .reset          (core_reset),
    .reset_n        (core_reset_n),
    .enable         (enable),
    .gate_open_next (gate_open_next),
    .rl_tvalid      (rl_tvalid),
    .rl_tready      (rl_tready),
    .rl_tlast       (rl_tlast),
    .rl_tdata       (rl_tdata),
    .slice_valid    (slice_rl_valid),
    .slice_ready    (slice_rl_ready),
    .slice_length   (slice_rl_length),
    .slice_last     (slice_rl_last),
    .slice_empty    (slice_rl_empty),
    .slice_end      (slice_rl_end),
    .bank_free      (band_bank_free),
    .block_valid    (block_valid),
    .block_rows     (block_rows),
    .order_error    (length_error),
    .wake           (rl_wake),
    .active         (length_active)
  );

  x_loader #(
    .SLICES (SLICES)
  ) u_x_loader (
    .clk             (engine_clk),
    .free_clk        (clk),
    .reset           (core_reset),
    .reset_n         (core_reset_n),
    .enable          (enable),
    .gate_open_next  (gate_open_next),
    .x_tvalid        (x_tvalid),
    .x_tready        (x_tready),
    .x_tlast         (x_tlast),
    .x_tdata         (x_tdata),
    .pass_done       (band_pass_done),
    .slice_x_valid   (slice_x_valid),
    .slice_x_addr    (slice_x_addr),
    .slice_x_data    (slice_x_data),
    .slice_col_limit (slice_col_limit),
    .tile_written    (tile_written),
    .tile_error      (tile_error),
    .pass_end        (pass_end),
    .loading         (loading),
    .tile_loaded     (tile_loaded),
    .wake            (x_wake),
    .active          (loader_active)
  );

  // Paths between each slice and the west column
  for (genvar s = 0; s < SLICES; s++) begin : g_return
    slice_return u_return (
      .clk             (engine_clk),
      .free_clk        (clk),
      .reset           (core_reset),
      .res_valid       (slice_res_valid[s]),
      .res_ready       (slice_res_ready[s]),
      .res_row         (slice_res_row[8*s +: 8]),
      .res_bank        (slice_res_bank[s]),
      .res_data        (slice_res_data[32*s +: 32]),
      .idle            (slice_idle[s]),
      .pass_done       (slice_pass_done[s]),
      .err_column      (slice_err_column[s]),
      .err_order       (slice_err_order[s]),
      .slice_reset_n   (slice_rst_n[s]),
      .slice_bank_free (slice_bank_free[2*s +: 2]),
      .bank_free       (bank_free),
      .band_pass_done  (band_pass_done[s]),
      .band_err_column (band_err_column[s]),
      .band_err_order  (band_err_order[s]),
      .band_bank_free  (band_bank_free[2*s +: 2]),
      .result_valid    (result_valid[s]),
      .result_row      (result_row[8*s +: 8]),
      .result_bank     (result_bank[s]),
      .result_data     (result_data[32*s +: 32]),
      .active          (return_active[s])
    );
  end

  // y collector
  y_collector #(
    .SLICES (SLICES),
    .BLOCKS (COUNTED_BLOCKS)
  ) u_y_collector (
    .clk          (engine_clk),
    .free_clk     (clk),
    .reset        (core_reset),
    .reset_n      (core_reset_n),
    .result_valid (result_valid),
    .result_row   (result_row),
    .result_bank  (result_bank),
    .result_data  (result_data),
    .block_valid  (block_valid),
    .block_rows   (block_rows),
    .y_tvalid     (y_tvalid),
    .y_tready     (y_tready),
    .y_tlast      (y_tlast),
    .y_tdata      (y_tdata),
    .bank_free    (bank_free),
    .y_sent       (y_sent),
    .active       (collector_active)
  );

  // Registers and APB
  engine_control #(
    .LANES  (LANES),
    .SLICES (SLICES)
  ) u_control (
    .clk            (clk),
    .reset          (core_reset),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_index      (reg_index),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .pass_end       (pass_end),
    .column_error   (band_err_column),
    .order_error    (band_err_order),
    .length_error   (length_error),
    .tile_error     (tile_error),
    .lanes_valid    (lanes_valid),
    .lanes          (lanes),
    .y_sent         (y_sent),
    .busy           (busy),
    .loading        (loading),
    .tile_loaded    (tile_loaded),
    .enable         (enable),
    .irq            (irq_core)
  );

  apb_bridge u_bridge (
    .pclk           (pclk),
    .apb_reset      (apb_reset),
    .apb_reset_n    (apb_reset_n),
    .paddr          (paddr),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .irq            (irq),
    .clk            (clk),
    .core_reset     (core_reset),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_index      (reg_index),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .irq_core       (irq_core)
  );

  // Slices
  spmv_slice u_slice_0 (
    .clk        (engine_clk),
    .rst_n      (slice_rst_n[0]),
    .nz_valid   (slice_nz_valid[0]),
    .nz_ready   (slice_nz_ready[0]),
    .nz_last    (slice_nz_last[0]),
    .nz_data    (slice_nz_data[SLICE_WIDTH*0 +: SLICE_WIDTH]),
    .rl_valid   (slice_rl_valid[0]),
    .rl_ready   (slice_rl_ready[0]),
    .rl_length  (slice_rl_length[11:0]),
    .rl_last    (slice_rl_last[0]),
    .rl_empty   (slice_rl_empty[0]),
    .rl_end     (slice_rl_end[0]),
    .bank_free  (slice_bank_free[1:0]),
    .x_valid    (slice_x_valid[0]),
    .x_addr     (slice_x_addr[7:0]),
    .x_data     (slice_x_data[255:0]),
    .col_limit  (slice_col_limit[11:0]),
    .res_valid  (slice_res_valid[0]),
    .res_ready  (slice_res_ready[0]),
    .res_row    (slice_res_row[7:0]),
    .res_bank   (slice_res_bank[0]),
    .res_data   (slice_res_data[31:0]),
    .idle       (slice_idle[0]),
    .pass_done  (slice_pass_done[0]),
    .err_column (slice_err_column[0]),
    .err_order  (slice_err_order[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[SLICE_CHAINS*0 +: SLICE_CHAINS]),
    .scan_out   (slice_scan_out[SLICE_CHAINS*0 +: SLICE_CHAINS])
  );

  spmv_slice u_slice_1 (
    .clk        (engine_clk),
    .rst_n      (slice_rst_n[1]),
    .nz_valid   (slice_nz_valid[1]),
    .nz_ready   (slice_nz_ready[1]),
    .nz_last    (slice_nz_last[1]),
    .nz_data    (slice_nz_data[SLICE_WIDTH*1 +: SLICE_WIDTH]),
    .rl_valid   (slice_rl_valid[1]),
    .rl_ready   (slice_rl_ready[1]),
    .rl_length  (slice_rl_length[23:12]),
    .rl_last    (slice_rl_last[1]),
    .rl_empty   (slice_rl_empty[1]),
    .rl_end     (slice_rl_end[1]),
    .bank_free  (slice_bank_free[3:2]),
    .x_valid    (slice_x_valid[1]),
    .x_addr     (slice_x_addr[15:8]),
    .x_data     (slice_x_data[511:256]),
    .col_limit  (slice_col_limit[23:12]),
    .res_valid  (slice_res_valid[1]),
    .res_ready  (slice_res_ready[1]),
    .res_row    (slice_res_row[15:8]),
    .res_bank   (slice_res_bank[1]),
    .res_data   (slice_res_data[63:32]),
    .idle       (slice_idle[1]),
    .pass_done  (slice_pass_done[1]),
    .err_column (slice_err_column[1]),
    .err_order  (slice_err_order[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[SLICE_CHAINS*1 +: SLICE_CHAINS]),
    .scan_out   (slice_scan_out[SLICE_CHAINS*1 +: SLICE_CHAINS])
  );

  spmv_slice u_slice_2 (
    .clk        (engine_clk),
    .rst_n      (slice_rst_n[2]),
    .nz_valid   (slice_nz_valid[2]),
    .nz_ready   (slice_nz_ready[2]),
    .nz_last    (slice_nz_last[2]),
    .nz_data    (slice_nz_data[SLICE_WIDTH*2 +: SLICE_WIDTH]),
    .rl_valid   (slice_rl_valid[2]),
    .rl_ready   (slice_rl_ready[2]),
    .rl_length  (slice_rl_length[35:24]),
    .rl_last    (slice_rl_last[2]),
    .rl_empty   (slice_rl_empty[2]),
    .rl_end     (slice_rl_end[2]),
    .bank_free  (slice_bank_free[5:4]),
    .x_valid    (slice_x_valid[2]),
    .x_addr     (slice_x_addr[23:16]),
    .x_data     (slice_x_data[767:512]),
    .col_limit  (slice_col_limit[35:24]),
    .res_valid  (slice_res_valid[2]),
    .res_ready  (slice_res_ready[2]),
    .res_row    (slice_res_row[23:16]),
    .res_bank   (slice_res_bank[2]),
    .res_data   (slice_res_data[95:64]),
    .idle       (slice_idle[2]),
    .pass_done  (slice_pass_done[2]),
    .err_column (slice_err_column[2]),
    .err_order  (slice_err_order[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[SLICE_CHAINS*2 +: SLICE_CHAINS]),
    .scan_out   (slice_scan_out[SLICE_CHAINS*2 +: SLICE_CHAINS])
  );

  spmv_slice u_slice_3 (
    .clk        (engine_clk),
    .rst_n      (slice_rst_n[3]),
    .nz_valid   (slice_nz_valid[3]),
    .nz_ready   (slice_nz_ready[3]),
    .nz_last    (slice_nz_last[3]),
    .nz_data    (slice_nz_data[SLICE_WIDTH*3 +: SLICE_WIDTH]),
    .rl_valid   (slice_rl_valid[3]),
    .rl_ready   (slice_rl_ready[3]),
    .rl_length  (slice_rl_length[47:36]),
    .rl_last    (slice_rl_last[3]),
    .rl_empty   (slice_rl_empty[3]),
    .rl_end     (slice_rl_end[3]),
    .bank_free  (slice_bank_free[7:6]),
    .x_valid    (slice_x_valid[3]),
    .x_addr     (slice_x_addr[31:24]),
    .x_data     (slice_x_data[1023:768]),
    .col_limit  (slice_col_limit[47:36]),
    .res_valid  (slice_res_valid[3]),
    .res_ready  (slice_res_ready[3]),
    .res_row    (slice_res_row[31:24]),
    .res_bank   (slice_res_bank[3]),
    .res_data   (slice_res_data[127:96]),
    .idle       (slice_idle[3]),
    .pass_done  (slice_pass_done[3]),
    .err_column (slice_err_column[3]),
    .err_order  (slice_err_order[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[SLICE_CHAINS*3 +: SLICE_CHAINS]),
    .scan_out   (slice_scan_out[SLICE_CHAINS*3 +: SLICE_CHAINS])
  );

  // Scan outputs are wired by the flow
  assign scan_out = '0;

endmodule

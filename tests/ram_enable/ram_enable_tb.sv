// RAM enable bench
`timescale 1ns/1ps

module ram_enable_tb;

  localparam int LANES = 4;
  localparam int SLICES = 4;
  localparam int NZ_LANES = LANES * SLICES;
  localparam int BANKS = 2;

  // A cycle counts as idle from this many cycles after the last stream beat. The y RAMs are read
  // before their beat leaves, so no access of a finished case is due after it.
  localparam int IDLE_DELAY = 1;
  localparam int IDLE_WINDOW = 2000;
  localparam longint CYCLE_LIMIT = 200000;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] BRIDGE = 12'h800;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #0.588 clk = ~clk;

  initial begin
    #3.37;
    forever #5.0 pclk = ~pclk;
  end

  // Engine ports
  logic nz_tvalid;
  logic nz_tready;
  logic [NZ_LANES*48-1:0] nz_tdata;
  logic nz_tlast;
  logic rl_tvalid;
  logic rl_tready;
  logic [127:0] rl_tdata;
  logic rl_tlast;
  logic x_tvalid;
  logic x_tready;
  logic [255:0] x_tdata;
  logic x_tlast;
  logic y_tvalid;
  logic y_tready;
  logic [127:0] y_tdata;
  logic y_tlast;
  logic [11:0] paddr;
  logic psel;
  logic penable;
  logic pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;

  spmv_engine dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .nz_tvalid (nz_tvalid),
    .nz_tready (nz_tready),
    .nz_tdata  (nz_tdata),
    .nz_tlast  (nz_tlast),
    .rl_tvalid (rl_tvalid),
    .rl_tready (rl_tready),
    .rl_tdata  (rl_tdata),
    .rl_tlast  (rl_tlast),
    .x_tvalid  (x_tvalid),
    .x_tready  (x_tready),
    .x_tdata   (x_tdata),
    .x_tlast   (x_tlast),
    .y_tvalid  (y_tvalid),
    .y_tready  (y_tready),
    .y_tdata   (y_tdata),
    .y_tlast   (y_tlast),
    .pclk      (pclk),
    .presetn   (presetn),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .irq       (irq),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   ('0),
    .scan_out  ()
  );

  // Fabric, vector unit and host models of the engine bench
  stream_source #(.DATA_BITS(256), .DEPTH(4096), .NAME("x")) x_source (
    .clk(clk), .tvalid(x_tvalid), .tready(x_tready), .tdata(x_tdata), .tlast(x_tlast)
  );

  stream_source #(.DATA_BITS(NZ_LANES * 48), .DEPTH(16384), .NAME("nz")) nz_source (
    .clk(clk), .tvalid(nz_tvalid), .tready(nz_tready), .tdata(nz_tdata), .tlast(nz_tlast)
  );

  stream_source #(.DATA_BITS(128), .DEPTH(8192), .NAME("rl")) rl_source (
    .clk(clk), .tvalid(rl_tvalid), .tready(rl_tready), .tdata(rl_tdata), .tlast(rl_tlast)
  );

  y_sink #(.DEPTH(8192)) y_check (
    .clk(clk), .rst_n(rst_n), .y_tvalid(y_tvalid), .y_tready(y_tready), .y_tdata(y_tdata), .y_tlast(y_tlast)
  );

  apb_master apb (
    .pclk(pclk), .presetn(presetn), .paddr(paddr), .psel(psel), .penable(penable), .pwrite(pwrite),
    .pwdata(pwdata), .prdata(prdata), .pready(pready), .pslverr(pslverr)
  );

  // Probe every x bank and its lane
  logic [BANKS-1:0] x_enable [SLICES][LANES];
  logic             lane_nz_valid [SLICES][LANES];
  logic [10:0]      lane_column [SLICES][LANES];
  logic             lane_x_valid [SLICES][LANES];

`define PROBE_SLICE(S) \
  for (genvar i = 0; i < LANES; i++) begin : g_probe_``S \
    for (genvar k = 0; k < BANKS; k++) begin : g_bank \
      assign x_enable[S][i][k] = dut.u_slice_``S.u_datapath.g_lane[i].u_lane.g_bank[k].u_bank.enable; \
    end \
    assign lane_nz_valid[S][i] = dut.u_slice_``S.u_datapath.g_lane[i].u_lane.nz_valid; \
    assign lane_column[S][i] = dut.u_slice_``S.u_datapath.g_lane[i].u_lane.column; \
    assign lane_x_valid[S][i] = dut.u_slice_``S.u_datapath.g_lane[i].u_lane.x_valid; \
  end

  `PROBE_SLICE(0)
  `PROBE_SLICE(1)
  `PROBE_SLICE(2)
  `PROBE_SLICE(3)

  // Probe every y RAM, even and odd of each slice
  logic [1:0] y_enable [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_probe_y
    assign y_enable[s] = {dut.u_y_collector.g_slice[s].u_odd.enable, dut.u_y_collector.g_slice[s].u_even.enable};
  end

  // Hold one y RAM enabled once the engine is up, to show that the bench sees it
`ifdef FORCE_RAM_ENABLE
  initial begin
    wait (rst_n === 1'b1);
    repeat (100) @(posedge clk);
    $display("[%t] FORCE_RAM_ENABLE: y RAM 0 even forced enabled", $realtime);
    force dut.u_y_collector.g_slice[0].u_even.enable = 1'b1;
  end
`endif

  // Idle: every stream quiet and finished, every expected y beat taken, and no beat for IDLE_DELAY cycles
  longint cycle = 0;
  longint last_beat = 0;
  bit beat;
  bit quiet;
  bit idle;

  assign beat = (nz_tvalid && nz_tready) || (rl_tvalid && rl_tready) || (x_tvalid && x_tready)
                || (y_tvalid && y_tready);
  assign quiet = !nz_tvalid && !rl_tvalid && !x_tvalid && !y_tvalid && x_source.done() && nz_source.done()
                 && rl_source.done() && y_check.done();
  assign idle = rst_n && quiet && !beat && cycle - last_beat > IDLE_DELAY;

  // Count enables in idle cycles and x bank enables without their cause
  longint idle_cycles = 0;
  longint idle_enables = 0;
  longint x_reads = 0;
  longint x_writes = 0;
  longint x_unjustified = 0;
  longint last_enable = -1;
  string first_idle_enable = "";
  string first_unjustified = "";
  logic previous_nz_valid [SLICES][LANES];
  logic [10:0] previous_column [SLICES][LANES];

  always @(posedge clk) begin
    int enabled;
    string name;
    cycle <= cycle + 1;
    if (beat)
      last_beat <= cycle;
    enabled = 0;
    name = "";
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < LANES; i++) begin
        for (int k = 0; k < BANKS; k++) begin
          if (x_enable[s][i][k] !== 1'b0) begin
            enabled++;
            if (name == "")
              name = $sformatf("slice %0d lane %0d x bank %0d", s, i, k);
            if (lane_x_valid[s][i] === 1'b1) begin
              x_writes++;
            end else if (previous_nz_valid[s][i] === 1'b1 && previous_column[s][i][2] == 1'(k)) begin
              x_reads++;
            end else begin
              x_unjustified++;
              if (first_unjustified == "")
                first_unjustified = $sformatf("slice %0d lane %0d x bank %0d at %t", s, i, k, $realtime);
            end
          end
        end
        previous_nz_valid[s][i] <= lane_nz_valid[s][i];
        previous_column[s][i] <= lane_column[s][i];
      end
      for (int k = 0; k < 2; k++) begin
        if (y_enable[s][k] !== 1'b0) begin
          enabled++;
          if (name == "")
            name = $sformatf("slice %0d y RAM %s", s, k ? "odd" : "even");
        end
      end
    end
    if (enabled != 0 && rst_n)
      last_enable <= cycle;
    if (idle) begin
      idle_cycles++;
      if (enabled != 0) begin
        idle_enables++;
        if (first_idle_enable == "")
          first_idle_enable = $sformatf("%s at %t", name, $realtime);
      end
    end
    if (cycle > CYCLE_LIMIT) begin
      $display("RAM_ENABLE FAIL: watchdog at %0d cycles", cycle);
      $finish;
    end
  end

  // APB accesses
  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    bit error;
    bit dropped;
    apb.access(1'b1, address, value, ignored, error, dropped);
    if (error || dropped) begin
      $display("RAM_ENABLE FAIL: write of 0x%03h refused", address);
      $finish;
    end
  endtask

  task automatic take_reset_notice();
    logic [31:0] value;
    bit error;
    bit dropped;
    for (int i = 0; i < 100; i++) begin
      apb.access(1'b0, BRIDGE, 32'h0, value, error, dropped);
      if (!error && !dropped && value[1:0] == 2'b01)
        break;
      if (i == 99) begin
        $display("RAM_ENABLE FAIL: BRIDGE never reported the core reset");
        $finish;
      end
    end
    write_register(BRIDGE, 32'h1);
  endtask

  // Load a case of tests/cases
  logic [31:0] counts [8];

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 8; i++)
      counts[i] = 'x;
    $readmemh({folder, "counts.hex"}, counts);
    for (int i = 0; i < 8; i++)
      if ($isunknown(counts[i])) begin
        $display("RAM_ENABLE FAIL: %scounts.hex missing or unreadable", folder);
        $finish;
      end
    x_source.load({folder, "x.hex"}, counts[0]);
    nz_source.load({folder, "nz.hex"}, counts[1]);
    rl_source.load({folder, "rl.hex"}, counts[2]);
    y_check.load(name, {folder, "y.hex"}, counts[3], counts[7] != 0);
    $display("[%t] case %s: %0d x, %0d nz, %0d rl, %0d y beats, %0d nonzeros", $realtime, name, counts[0],
             counts[1], counts[2], counts[3], counts[4]);
  endtask

  task automatic idle_window(input string label);
    longint window_start;
    window_start = idle_cycles;
    repeat (IDLE_WINDOW) @(posedge clk);
    $display("[%t] %s: %0d idle cycles", $realtime, label, idle_cycles - window_start);
    if (idle_cycles - window_start < IDLE_WINDOW - 100) begin
      $display("RAM_ENABLE FAIL: %s had only %0d idle cycles of %0d", label, idle_cycles - window_start, IDLE_WINDOW);
      $finish;
    end
  endtask

  // Sequence: idle after enable, the case, idle after the case
  string case_name;
  longint reads_before;
  longint case_end;

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "workload";
    $display("[%t] reset", $realtime);
    #30.3;
    presetn = 1'b1;
    #5.1;
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);
    take_reset_notice();
    write_register(CTRL, 32'h1);
    idle_window("idle window after enable");

    // Run the case back to back with y_tready high
    load_case(case_name);
    reads_before = x_reads;
    y_check.start();
    x_source.start(0);
    nz_source.start(0);
    rl_source.start(0);
    while (!(x_source.done() && nz_source.done() && rl_source.done() && y_check.done()))
      @(posedge clk);
    case_end = cycle;
    $display("[%t] case %s done: %0d y beats, %0d x bank reads, %0d x bank write enables", $realtime, case_name,
             y_check.received, x_reads - reads_before, x_writes);
    idle_window("idle window after the case");

    // Report
    $display("FIGURE idle_cycles %0d", idle_cycles);
    $display("FIGURE idle_ram_enables %0d", idle_enables);
    $display("FIGURE x_bank_enables_without_cause %0d", x_unjustified);
    $display("FIGURE x_bank_reads %0d", x_reads);
    $display("FIGURE last_enable_after_case_cycles %0d", last_enable - case_end);
    if (idle_enables != 0)
      $display("RAM_ENABLE MISS: %0d idle cycles with a RAM enabled, first %s", idle_enables, first_idle_enable);
    if (x_unjustified != 0)
      $display("RAM_ENABLE MISS: %0d x bank enables without a valid nonzero or x write, first %s", x_unjustified,
               first_unjustified);
    if (x_reads - reads_before != longint'(counts[4]))
      $display("RAM_ENABLE MISS: %0d x bank reads for the case's %0d nonzeros", x_reads - reads_before, counts[4]);
    if (idle_enables == 0 && x_unjustified == 0 && x_reads - reads_before == longint'(counts[4]))
      $display("RAM_ENABLE PASS");
    else
      $display("RAM_ENABLE FAIL");
    $finish;
  end

endmodule

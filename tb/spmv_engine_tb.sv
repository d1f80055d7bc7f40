// Engine testbench
`timescale 1ns/1ps

module spmv_engine_tb;

  // Register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] ERROR = 12'h008;
  localparam logic [11:0] IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] IRQ_STATUS = 12'h010;
  localparam logic [11:0] PASS_COUNT = 12'h014;
  localparam logic [11:0] NZ_COUNT = 12'h018;
  localparam logic [11:0] Y_COUNT = 12'h01C;
  localparam logic [11:0] PARAMS = 12'h020;
  localparam logic [11:0] BRIDGE = 12'h800;

  // Offer and ready patterns of the stream models
  localparam int BACK_TO_BACK = 0;
  localparam int DUTY_TWO_IN_FIVE = 1;
  localparam int ONE_IN_EIGHT = 2;
  localparam int RANDOM_GAPS = 3;
  localparam int IDLE_GAPS = 4;
  localparam int ALWAYS_READY = 0;
  localparam int RANDOM_STRETCHES = 1;
  localparam int HELD_LOW = 2;
  localparam int READY_GAPS = 3;

  localparam int LANES = spmv_config_pkg::LANES;
  localparam int SLICES = 4;
  localparam int NZ_LANES = LANES * SLICES;

  // Core resets, one a cycle, across a pass of small blocks (reset_core)
  localparam int RESET_SWEEP_CYCLES = 40;

  // Watchdog limits in clk cycles
  localparam int STALL_LIMIT = 20000;
  localparam longint CYCLE_LIMIT = 400000;

  // Clocks and resets
  real period_ns = 1.176;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic test_mode = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Start pclk off any harmonic of clk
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
    .test_mode (test_mode),
    .scan_in   ('0),
    .scan_out  ()
  );

  // Fabric, vector unit and host models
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

  port_monitor monitor (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .nz_tvalid(nz_tvalid), .nz_tready(nz_tready), .nz_tlast(nz_tlast),
    .rl_tvalid(rl_tvalid), .rl_tready(rl_tready),
    .x_tvalid(x_tvalid), .x_tready(x_tready), .x_tlast(x_tlast),
    .y_tvalid(y_tvalid), .y_tready(y_tready), .y_tlast(y_tlast),
    .psel(psel), .pready(pready), .irq(irq)
  );

  // Failure and progress
  string phase = "start";

  task automatic fail(input string reason);
    $display("BENCH FAIL: %s (phase %s, %t)", reason, phase, $realtime);
    $finish;
  endtask

  task automatic begin_phase(input string name);
    phase = name;
    $display("[%t] %s", $realtime, name);
  endtask

  function automatic string stream_state();
    return $sformatf("x %0d/%0d, nz %0d/%0d, rl %0d/%0d, y %0d/%0d beats; readies nz %b rl %b x %b, y_tvalid %b",
                     x_source.accepted, x_source.beat_count, nz_source.accepted, nz_source.beat_count,
                     rl_source.accepted, rl_source.beat_count, y_check.received, y_check.expected_count,
                     nz_tready, rl_tready, x_tready, y_tvalid);
  endfunction

  // Watchdog
  longint cycles = 0;
  longint stall_cycles = 0;
  longint last_handshakes = 0;
  int last_apb_completed = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (monitor.handshakes != last_handshakes || apb.completed != last_apb_completed) begin
      last_handshakes <= monitor.handshakes;
      last_apb_completed <= apb.completed;
      stall_cycles <= 0;
    end
    else begin
      stall_cycles <= stall_cycles + 1;
    end
    if (stall_cycles > STALL_LIMIT)
      fail($sformatf("watchdog: no stream beat or APB access for %0d cycles; %s", STALL_LIMIT, stream_state()));
    if (cycles > CYCLE_LIMIT)
      fail($sformatf("watchdog: run exceeded %0d cycles; %s", CYCLE_LIMIT, stream_state()));
  end

  // APB accesses
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error, output bit dropped);
    apb.access(write, address, write_data, read_data, error, dropped);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    bit error;
    bit dropped;
    apb_access(1'b0, address, 32'h0, value, error, dropped);
    if (error || dropped)
      fail($sformatf("read of 0x%03h ended with %s", address, dropped ? "a dropped access" : "pslverr"));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    bit error;
    bit dropped;
    apb_access(1'b1, address, value, ignored, error, dropped);
    if (error || dropped)
      fail($sformatf("write of 0x%03h ended with %s", address, dropped ? "a dropped access" : "pslverr"));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, address, value, expected));
  endtask

  task automatic expect_bits(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                             input string name);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== expected)
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h under mask 0x%08h", name, address, value,
                     expected, mask));
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Expect every inbound ready low once the engine has idled for a few cycles
  task automatic expect_readies_low(input string reason);
    if ({nz_tready, rl_tready, x_tready} !== 3'b000)
      fail($sformatf("a ready output high while idle %s: nz %b rl %b x %b", reason, nz_tready, rl_tready, x_tready));
    $display("[%t] readies low while idle %s", $realtime, reason);
  endtask

  // Wait for irq to reach a level within a few pclk cycles
  task automatic expect_irq(input logic level, input string reason);
    for (int i = 0; i < 12; i++) begin
      if (irq === level)
        return;
      @(posedge pclk);
    end
    fail($sformatf("irq did not go to %b within 12 pclk cycles: %s", level, reason));
  endtask

  // Wait until the bridge reports a core reset seen and the core out of reset, then clear the notice
  task automatic take_core_reset_notice();
    take_notice(1'b1);
  endtask

  task automatic take_notice(input bit settle);
    logic [31:0] value;
    for (int i = 0; i < 100; i++) begin
      read_register(BRIDGE, value);
      if (value[1:0] == 2'b01)
        break;
      if (i == 99)
        fail($sformatf("BRIDGE reads 0x%08h 100 accesses after a core reset, expected CORE_RESET set and CORE_IN_RESET clear",
                       value));
    end
    write_register(BRIDGE, 32'h1);
    if (settle) begin
      expect_register(BRIDGE, 32'h0, "BRIDGE after clearing CORE_RESET");
      wait_pclk(30);
      expect_register(BRIDGE, 32'h0, "BRIDGE 30 pclk cycles after clearing CORE_RESET with no core reset since");
    end
  endtask

  // Test cases
  string case_name = "";
  logic [31:0] counts [8];
  int case_lanes = 0;
  int case_empty_rows = 0;

  // Totals since the last core reset
  longint total_passes = 0;
  longint total_lanes = 0;
  longint total_y = 0;

  task automatic clear_totals();
    total_passes = 0;
    total_lanes = 0;
    total_y = 0;
  endtask

  task automatic load_case(input string name);
    string folder;
    int handle;
    folder = {LANES == 3 ? "tests/cases/lanes3/" : "tests/cases/", name, "/"};
    case_name = name;

    // Read the case summary
    handle = $fopen({folder, "counts.hex"}, "r");
    if (handle == 0)
      fail({"missing case file ", folder, "counts.hex"});
    $fclose(handle);
    for (int i = 0; i < 8; i++)
      counts[i] = 'x;
    $readmemh({folder, "counts.hex"}, counts);
    for (int i = 0; i < 8; i++)
      if ($isunknown(counts[i]))
        fail($sformatf("%scounts.hex: line %0d missing or unreadable", folder, i));

    // Load the streams and the expected y
    x_source.load({folder, "x.hex"}, counts[0]);
    nz_source.load({folder, "nz.hex"}, counts[1]);
    rl_source.load({folder, "rl.hex"}, counts[2]);
    y_check.load(name, {folder, "y.hex"}, counts[3], counts[7] != 0);

    // Count lanes taken and empty rows from the streams themselves
    case_lanes = 0;
    for (int beat = 0; beat < counts[1]; beat++)
      for (int lane = 0; lane < NZ_LANES; lane++)
        if (!nz_source.beats[beat][48*lane + 47])
          case_lanes++;
    case_empty_rows = 0;
    for (int beat = 0; beat < counts[2]; beat++)
      for (int field = 0; field < 8; field++) begin
        logic [15:0] code;
        code = rl_source.beats[beat][16*field +: 16];
        if (!code[15] && code[11:0] == 12'h0)
          case_empty_rows++;
      end
    if (case_lanes != counts[4] + case_empty_rows)
      fail($sformatf("%s: %0d non-padding lanes in nz.hex, but counts.hex gives %0d nonzeros and rl.hex %0d empty rows",
                     name, case_lanes, counts[4], case_empty_rows));
    $display("[%t] case %s: %0d x, %0d nz, %0d rl, %0d y beats, %0d nonzeros, %0d empty rows, %0d passes, ERROR 0x%0h",
             $realtime, name, counts[0], counts[1], counts[2], counts[3], counts[4], case_empty_rows, counts[5],
             counts[6]);
  endtask

  task automatic start_case(input int x_pattern, input int nz_pattern, input int rl_pattern);
    y_check.start();
    x_source.start(x_pattern);
    nz_source.start(nz_pattern);
    rl_source.start(rl_pattern);
  endtask

  function automatic bit streams_done();
    return x_source.done() && nz_source.done() && rl_source.done();
  endfunction

  // Wait for every beat of the case, then check that no extra y beat follows
  task automatic finish_case(input bit check_counters);
    while (!(streams_done() && y_check.done()))
      @(posedge clk);
    wait_clk(200);
    if (y_check.received != counts[3])
      fail($sformatf("%s: %0d y beats after the case, expected %0d", case_name, y_check.received, counts[3]));
    if (y_tvalid !== 1'b0)
      fail($sformatf("%s: y_tvalid still high after the last expected y beat", case_name));
    total_passes += counts[5];
    total_lanes += case_lanes;
    total_y += counts[3];
    if (check_counters)
      check_case_counters();
    if (y_check.check_data)
      $display("[%t] case %s done: %0d y beats checked", $realtime, case_name, y_check.received);
    else
      $display("[%t] case %s done: %0d y beats counted, not checked", $realtime, case_name, y_check.received);
  endtask

  task automatic check_case_counters();
    expect_register(PASS_COUNT, total_passes[31:0], "PASS_COUNT");
    expect_register(NZ_COUNT, total_lanes[31:0], "NZ_COUNT");
    expect_register(Y_COUNT, total_y[31:0], "Y_COUNT");
    expect_register(ERROR, counts[6], "ERROR");
  endtask

  task automatic run_case(input string name, input int x_pattern, input int nz_pattern, input int rl_pattern);
    load_case(name);
    start_case(x_pattern, nz_pattern, rl_pattern);
    finish_case(1'b1);
  endtask

  function automatic real nz_per_cycle();
    return real'(counts[4]) / real'(nz_source.last_cycle - nz_source.first_cycle + 1);
  endfunction

  // Offer a case from its start with the pass and case totals cleared, as after a core reset
  task automatic restart_case(input string name);
    load_case(name);
    start_case(BACK_TO_BACK, BACK_TO_BACK, BACK_TO_BACK);
    monitor.clear_passes();
    clear_totals();
  endtask

  // Resets
  task automatic reset_both();
    rst_n = 1'b0;
    presetn = 1'b0;
    #30.3;
    presetn = 1'b1;
    #5.1;
    rst_n = 1'b1;
    monitor.clear_passes();
    clear_totals();
  endtask

  // Wait for the engine after reset, take the reset notice and enable it
  task automatic bring_up();
    wait_pclk(4);
    take_core_reset_notice();
    expect_register(CTRL, 32'h0, "CTRL after reset");
  endtask

  task automatic enable_engine();
    write_register(CTRL, 32'h1);
  endtask

  // Runs
  task automatic test_workload();
    real figure;
    begin_phase("workload: bring-up");
    bring_up();
    enable_engine();
    begin_phase("workload: sustained pass, y_tready high");
    load_case("workload");
    start_case(BACK_TO_BACK, BACK_TO_BACK, BACK_TO_BACK);
    finish_case(1'b1);
    figure = nz_per_cycle();
    $display("[%t] workload: %0d nonzeros over %0d cycles", $realtime, counts[4],
             nz_source.last_cycle - nz_source.first_cycle + 1);
    $display("FIGURE nz_per_cycle %0.3f", figure);
    $display("FIGURE workload_start_ns %0.1f", nz_source.first_time);
    $display("FIGURE workload_end_ns %0.1f", nz_source.last_time);
    if (figure < 15.8)
      $display("[%t] workload: nz_per_cycle %0.3f is below the goal of 15.8", $realtime, figure);
  endtask

  task automatic test_idle();
    logic [NZ_LANES*48-1:0] unused;
    logic [2:0] readies;
    logic [127:0] data;
    logic [2:0] flags;
    realtime idle_start;
    begin_phase("idle: bring-up and enable");
    bring_up();
    write_register(IRQ_ENABLE, 32'h3);
    enable_engine();
    y_check.start();
    wait_clk(100);

    // Hold every port still for the idle window
    begin_phase("idle: 4000 cycles without traffic");
    idle_start = $realtime;
    readies = {nz_tready, rl_tready, x_tready};
    data = y_tdata;
    flags = {y_tvalid, y_tlast, irq};
    expect_readies_low("after 100 cycles enabled with nothing offered");
    if (y_tvalid !== 1'b0 || irq !== 1'b0)
      fail("y_tvalid or irq high while idle");
    for (int i = 0; i < 4000; i++) begin
      @(posedge clk);
      if ({nz_tready, rl_tready, x_tready} !== readies)
        fail($sformatf("a ready output changed while idle: nz %b rl %b x %b", nz_tready, rl_tready, x_tready));
      if (y_tdata !== data || {y_tvalid, y_tlast, irq} !== flags)
        fail("y or irq outputs toggled while idle");
    end
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    expect_register(STATUS, 32'h0, "STATUS while idle");
    expect_register(IRQ_STATUS, 32'h0, "IRQ_STATUS while idle");

    begin_phase("idle: short case after the idle window");
    run_case("short", BACK_TO_BACK, BACK_TO_BACK, BACK_TO_BACK);
    expect_bits(IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS.PASS after the case");
    expect_irq(1'b1, "IRQ_STATUS.PASS set and enabled");
    expect_readies_low("after the short case, with every stream done");

    // Offer each beat after 0 to 40 idle cycles, so that the clock gates close and open around it.
    // Only handshakes are counted, never the cycle in which a ready rises.
    begin_phase("idle: x tile alone, each beat after 0 to 40 idle cycles");
    nz_source.stop();
    rl_source.stop();
    wait_clk(2);
    load_case("dr2");
    y_check.set_ready(READY_GAPS);
    y_check.start();
    x_source.start(IDLE_GAPS);
    while (!x_source.done())
      @(posedge clk);
    wait_clk(60);
    begin_phase("idle: nonzero, row-length and y beats after 0 to 40 idle cycles each");
    nz_source.start(IDLE_GAPS);
    rl_source.start(IDLE_GAPS);
    finish_case(1'b1);
    y_check.set_ready(ALWAYS_READY);
  endtask

  task automatic test_duty40();
    begin_phase("duty40: bring-up");
    bring_up();
    enable_engine();
    begin_phase("duty40: workload with two nonzero beats in every five cycles");
    load_case("workload");
    start_case(BACK_TO_BACK, DUTY_TWO_IN_FIVE, BACK_TO_BACK);
    finish_case(1'b1);
    $display("FIGURE nz_per_cycle_duty40 %0.3f", nz_per_cycle());
    $display("FIGURE duty40_start_ns %0.1f", nz_source.first_time);
    $display("FIGURE duty40_end_ns %0.1f", nz_source.last_time);
  endtask

  // Pull rst_n low just after the setup phase of an access that starts now, and hold it
  task automatic core_reset_during_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                          input real low_ns, output bit error);
    logic [31:0] read_data;
    bit dropped;
    fork
      begin
        apb_access(write, address, data, read_data, error, dropped);
      end
      begin
        wait (psel === 1'b1 && penable === 1'b0);
        @(posedge pclk);
        #0.3;
        rst_n = 1'b0;
        #(low_ns);
        rst_n = 1'b1;
      end
    join
    if (dropped)
      fail("access dropped without an APB reset");
  endtask

  task automatic test_reset_core();
    bit error;
    logic [31:0] value;
    bit access_error;
    bit dropped;
    begin_phase("reset_core: bring-up");
    bring_up();
    enable_engine();

    // Reset in mid-traffic with a write pending
    begin_phase("reset_core: core reset in mid-traffic with an IRQ_ENABLE write pending");
    load_case("rows4");
    start_case(BACK_TO_BACK, BACK_TO_BACK, BACK_TO_BACK);
    while (nz_source.accepted < 150)
      @(posedge clk);
    fork
      begin
        logic [31:0] ignored;
        bit write_dropped;
        apb_access(1'b1, IRQ_ENABLE, 32'h3, ignored, error, write_dropped);
      end
      begin
        wait (psel === 1'b1 && penable === 1'b0);
        @(posedge pclk);
        #0.3;
        rst_n = 1'b0;

        // Offer the restarted case in reset, so its first beats stand in the first cycle after it
        #20.0;
        restart_case("rows4");
        #40.0;
        rst_n = 1'b1;
        @(posedge clk);
        if (x_tvalid !== 1'b1 || nz_tvalid !== 1'b1)
          fail("x and nonzero beats not offered in the first cycle after the core reset");
      end
    join
    if (!error)
      fail("write pending across a core reset ended without pslverr");

    // Expect readies low until the engine is enabled again
    begin_phase("reset_core: registers after the reset");
    take_core_reset_notice();
    expect_register(CTRL, 32'h0, "CTRL after a core reset");
    expect_register(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a write lost in a core reset");
    expect_register(ERROR, 32'h0, "ERROR after a core reset");
    expect_register(PASS_COUNT, 32'h0, "PASS_COUNT after a core reset");
    expect_register(NZ_COUNT, 32'h0, "NZ_COUNT after a core reset");
    expect_register(Y_COUNT, 32'h0, "Y_COUNT after a core reset");
    if (x_source.accepted != 0 || nz_source.accepted != 0 || rl_source.accepted != 0)
      fail("a stream beat was taken after a core reset with CTRL.ENABLE clear");

    begin_phase("reset_core: full case from the start after re-enabling");
    enable_engine();
    finish_case(1'b1);

    // Short resets during accesses
    begin_phase("reset_core: 3 ns core reset during an IRQ_ENABLE write");
    core_reset_during_access(1'b1, IRQ_ENABLE, 32'h3, 3.0, access_error);
    if (!access_error)
      fail("write pending across a 3 ns core reset ended without pslverr");
    take_core_reset_notice();
    clear_totals();
    expect_register(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a write pending across a 3 ns core reset");
    expect_register(CTRL, 32'h0, "CTRL after a 3 ns core reset");

    begin_phase("reset_core: 3 ns core reset during a PARAMS read");
    core_reset_during_access(1'b0, PARAMS, 32'h0, 3.0, access_error);
    if (!access_error)
      fail("read pending across a 3 ns core reset ended without pslverr");
    take_core_reset_notice();
    expect_register(PARAMS, {24'h0, 4'(SLICES), 4'(LANES)}, "PARAMS after a 3 ns core reset");

    // Second reset while the bridge still acknowledges the first notice
    for (int delay = 0; delay < 4; delay++) begin
      begin_phase($sformatf("reset_core: 3 ns core reset %0d pclk cycles after clearing the last notice", delay));
      rst_n = 1'b0;
      #3.0;
      rst_n = 1'b1;
      take_notice(1'b0);
      wait_pclk(delay);
      rst_n = 1'b0;
      #3.0;
      rst_n = 1'b1;
      take_core_reset_notice();
    end
    // Second reset while the first notice is still being acknowledged
    for (int step = 0; step < 5; step++) begin
      logic [31:0] value;
      begin_phase($sformatf("reset_core: 3 ns core reset %0d ns after CORE_RESET is seen", 5 * step));
      rst_n = 1'b0;
      #3.0;
      rst_n = 1'b1;
      value = 32'h0;
      while (value[1:0] != 2'b01)
        read_register(BRIDGE, value);
      fork
        write_register(BRIDGE, 32'h1);
        begin
          #(5.0 * step);
          rst_n = 1'b0;
          #3.0;
          rst_n = 1'b1;
        end
      join
      take_core_reset_notice();
    end

    // Start a read in each pclk cycle while the bridge sees the core leave reset, from three cycles
    // after rst_n fell, when the reset has passed the synchronizer. Such a read is never pending across
    // the reset, so it must end at once with pslverr or complete, and never fail after wait states.
    for (int delay = 0; delay < 10; delay++) begin
      logic [31:0] value;
      string outcome;
      begin_phase($sformatf("reset_core: PARAMS read from %0d pclk cycles after a 3 ns core reset", delay + 3));
      @(posedge pclk);
      #1.3;
      rst_n = 1'b0;
      #3.0;
      rst_n = 1'b1;
      wait_pclk(delay + 2);
      #1.0;
      apb_access(1'b0, PARAMS, 32'h0, value, access_error, dropped);
      if (dropped)
        fail("read dropped without an APB reset");
      if (access_error && apb.waits != 0)
        fail($sformatf("read that started after a core reset ended with pslverr after %0d wait states",
                       apb.waits));
      if (!access_error && value !== {24'h0, 4'(SLICES), 4'(LANES)})
        fail($sformatf("PARAMS reads 0x%08h as the core leaves reset", value));
      if (access_error)
        outcome = "pslverr";
      else
        outcome = "OKAY";
      $display("[%t] read ended with %s after %0d wait states", $realtime, outcome, apb.waits);
      take_core_reset_notice();
    end

    // A second core reset while the last notice is acknowledged, and an APB reset that starts before
    // the stretched core reset ends. The notice must wait for the APB side.
    for (int step = 0; step < 40; step++) begin
      real gap_ns;
      real apb_ns;
      gap_ns = 55.0 + 5.0 * (step % 8);
      apb_ns = 4.0 + 3.0 * (step / 8);
      begin_phase($sformatf("reset_core: core resets %0.0f ns apart, APB reset %0.0f ns after the second",
                            gap_ns, apb_ns));
      @(posedge pclk);
      #1.3;
      rst_n = 1'b0;
      #3.0;
      rst_n = 1'b1;
      #(gap_ns - 3.0);
      rst_n = 1'b0;
      #3.0;
      rst_n = 1'b1;
      #(apb_ns);
      presetn = 1'b0;
      #30.0;
      presetn = 1'b1;
      take_notice(step == 39);
    end
    clear_totals();

    // A core reset in each of RESET_SWEEP_CYCLES consecutive cycles of a pass of blocks of one to three
    // rows, a window longer than the time between the blocks' ends in this pass, so that some resets
    // fall as a slice's block ends; then a case of large blocks from the start. The reset must empty
    // every queue (specification, Clocks, resets and modes): a row count of a small block left over
    // from before it would cut the first block of the restarted case short.
    for (int delay = 0; delay < RESET_SWEEP_CYCLES; delay++) begin
      begin_phase($sformatf("reset_core: core reset %0d cycles after the 20th nonzero beat of blocks120, then rows4 from the start",
                            delay));
      enable_engine();
      load_case("blocks120");
      start_case(BACK_TO_BACK, BACK_TO_BACK, BACK_TO_BACK);
      while (nz_source.accepted < 20)
        @(posedge clk);
      wait_clk(delay);
      #0.3;
      rst_n = 1'b0;
      #3.0;
      restart_case("rows4");
      rst_n = 1'b1;
      take_core_reset_notice();
      expect_register(CTRL, 32'h0, "CTRL after a core reset in a pass of small blocks");
      enable_engine();
      finish_case(1'b1);
    end

    // Reset while idle, then an access and a beat in the first cycle after it
    begin_phase("reset_core: core reset while idle, access and beats in the first cycle after it");
    enable_engine();
    wait_clk(200);
    rst_n = 1'b0;
    #17.9;
    restart_case("short");
    #15.0;
    rst_n = 1'b1;
    fork
      begin
        @(posedge clk);
        if (x_tvalid !== 1'b1 || nz_tvalid !== 1'b1 || rl_tvalid !== 1'b1)
          fail("beats not offered in the first cycle after the core reset");
      end
      begin
        apb_access(1'b0, CTRL, 32'h0, value, access_error, dropped);
        if (dropped)
          fail("access in the first pclk cycle after a core reset dropped");
        if (!access_error && value !== 32'h0)
          fail($sformatf("CTRL reads 0x%08h in the first pclk cycle after a core reset", value));
        $display("[%t] access in the first pclk cycle after the core reset ended %s", $realtime,
                 access_error ? "with pslverr" : "OKAY, CTRL 0");
      end
    join
    take_core_reset_notice();
    expect_register(CTRL, 32'h0, "CTRL after a core reset while idle");
    if (x_source.accepted != 0 || nz_source.accepted != 0 || rl_source.accepted != 0)
      fail("a stream beat was taken after a core reset with CTRL.ENABLE clear");
    enable_engine();
    finish_case(1'b1);
  endtask

  task automatic test_reset_apb();
    logic [31:0] value;
    bit error;
    bit dropped;
    int nz_before;
    int first_pass_beats;
    begin_phase("reset_apb: bring-up");
    bring_up();
    write_register(IRQ_ENABLE, 32'h1);
    enable_engine();

    begin_phase("reset_apb: two passes, wait for the first pass interrupt");
    load_case("reload");
    start_case(BACK_TO_BACK, BACK_TO_BACK, BACK_TO_BACK);
    while (irq !== 1'b1)
      @(posedge pclk);
    first_pass_beats = nz_source.accepted;

    // Reset the APB side during a read in the second pass
    begin_phase("reset_apb: APB reset in mid-traffic during a PASS_COUNT read");
    while (nz_source.accepted < first_pass_beats + 20)
      @(posedge clk);
    nz_before = nz_source.accepted;
    fork
      begin
        apb_access(1'b0, PASS_COUNT, 32'h0, value, error, dropped);
        if (!dropped)
          fail("access across an APB reset was not dropped");
      end
      begin
        wait (psel === 1'b1 && penable === 1'b0);
        @(posedge pclk);
        #2.0;
        presetn = 1'b0;
        #35.0;
        if (nz_source.accepted == nz_before && !nz_source.done())
          fail("nonzero stream stopped during an APB reset");
        presetn = 1'b1;
      end
    join

    // Access in the first pclk cycle after the reset
    begin_phase("reset_apb: access in the first pclk cycle after the APB reset");
    expect_register(CTRL, 32'h1, "CTRL after an APB reset");
    expect_register(IRQ_ENABLE, 32'h1, "IRQ_ENABLE after an APB reset");
    expect_register(BRIDGE, 32'h0, "BRIDGE after an APB reset alone");
    expect_irq(1'b1, "IRQ_STATUS.PASS kept over an APB reset");

    begin_phase("reset_apb: second pass completes");
    finish_case(1'b1);
  endtask

  // Break a loaded case on purpose
  task automatic set_lane_column(input int beat, input int lane, input logic [14:0] column);
    nz_source.beats[beat][48*lane + 32 +: 15] = column;
  endtask

  function automatic int first_nonzero_lane(input int beat);
    for (int lane = 0; lane < NZ_LANES; lane++)
      if (!nz_source.beats[beat][48*lane + 47])
        return lane;
    return -1;
  endfunction

  // Give a slice's last row one nonzero more than the stream carries
  task automatic lengthen_last_row(input int slice);
    for (int beat = counts[2] - 1; beat >= 0; beat--)
      for (int field = 2 * slice + 1; field >= 2 * slice; field--) begin
        logic [15:0] code;
        code = rl_source.beats[beat][16*field +: 16];
        if (!code[15] && code[11:0] >= 12'd1 && code[11:0] < 12'h800) begin
          rl_source.beats[beat][16*field +: 16] = code + 16'd1;
          return;
        end
      end
    fail($sformatf("%s: slice %0d has no row to lengthen", case_name, slice));
  endtask

  // Turn a padding lane after a slice's last row in the pass's last beat into a nonzero
  task automatic unpad_after_last_row(input int slice);
    int beat;
    int last_used;
    beat = counts[1] - 1;
    last_used = -1;
    for (int lane = 0; lane < LANES; lane++)
      if (!nz_source.beats[beat][48*(LANES*slice + lane) + 47])
        last_used = lane;
    if (last_used == LANES - 1)
      fail($sformatf("%s: slice %0d has no padding after its last row in the last beat", case_name, slice));
    nz_source.beats[beat][48*(LANES*slice + last_used + 1) +: 48] = {1'b0, 15'd0, 32'h3F80_0000};
  endtask

  // Put a code into one of a slice's unused row-length fields
  task automatic replace_unused_field(input int slice, input int from_beat, input logic [15:0] code);
    for (int beat = from_beat; beat < counts[2]; beat++)
      for (int field = 2 * slice; field <= 2 * slice + 1; field++)
        if (rl_source.beats[beat][16*field +: 16] == 16'h8000) begin
          rl_source.beats[beat][16*field +: 16] = code;
          return;
        end
    fail($sformatf("%s: slice %0d has no unused row-length field", case_name, slice));
  endtask

  // Add a row of one nonzero in the first unused field after a slice's last entry of the pass
  task automatic add_row_after_last(input int slice);
    int unused_beat;
    int unused_field;
    unused_beat = -1;
    unused_field = -1;
    for (int beat = counts[2] - 1; beat >= 0; beat--)
      for (int field = 2 * slice + 1; field >= 2 * slice; field--) begin
        if (rl_source.beats[beat][16*field +: 16] == 16'h8000) begin
          unused_beat = beat;
          unused_field = field;
        end
        else begin
          if (unused_beat < 0)
            fail($sformatf("%s: slice %0d has no unused field after its last entry", case_name, slice));
          rl_source.beats[unused_beat][16*unused_field +: 16] = 16'h0001;
          return;
        end
      end
  endtask

  // Append row-length beats that give one slice rows of one nonzero after its last entry of the
  // pass, two fields a beat, so that its end-of-pass entry comes only after them
  task automatic append_rows_after_last(input int slice, input int rows);
    int beat;
    logic [127:0] data;
    beat = counts[2];
    rl_source.beats[beat - 1][128] = 1'b0;
    for (int row = 0; row < rows; row += 2) begin
      data = {8{16'h8000}};
      data[32*slice +: 16] = 16'h0001;
      if (row + 1 < rows)
        data[32*slice + 16 +: 16] = 16'h0001;
      rl_source.beats[beat] = '0;
      rl_source.beats[beat][127:0] = data;
      beat++;
    end
    rl_source.beats[beat - 1][128] = 1'b1;
    rl_source.beat_count = beat;
  endtask

  task automatic wait_for_passes(input int passes, input string reason);
    logic [31:0] value;
    for (int i = 0; i < 200; i++) begin
      read_register(PASS_COUNT, value);
      if (value == passes)
        return;
    end
    fail($sformatf("PASS_COUNT reads %0d after %s, expected %0d", value, reason, passes));
  endtask

  // Clear an engine stopped by a broken stream
  task automatic recover_with_core_reset();
    rst_n = 1'b0;
    #25.0;
    x_source.stop();
    nz_source.stop();
    rl_source.stop();
    monitor.clear_passes();
    clear_totals();
    #5.0;
    rst_n = 1'b1;
    take_core_reset_notice();
  endtask

  task automatic wait_for_error(input logic [31:0] flags, input string reason);
    logic [31:0] value;
    for (int i = 0; i < 200; i++) begin
      read_register(ERROR, value);
      if ((value & flags) == flags)
        return;
    end
    fail($sformatf("ERROR reads 0x%08h after %s, expected flags 0x%08h", value, reason, flags));
  endtask

  logic [11:0] unmapped [6] = '{12'h024, 12'h040, 12'h7FC, 12'h804, 12'h900, 12'hFFC};
  int trailing_rows [3] = '{2, 3, 6};

  task automatic test_apb();
    logic [31:0] value;
    bit error;
    bit dropped;
    logic [31:0] params;
    params = {24'h0, 4'(SLICES), 4'(LANES)};
    begin_phase("apb: reset values");
    wait_pclk(4);
    for (int i = 0; i < 100; i++) begin
      read_register(BRIDGE, value);
      if (value[1] == 1'b0)
        break;
    end
    if (value[1] !== 1'b0 || value[31:2] !== '0)
      fail($sformatf("BRIDGE reads 0x%08h after reset", value));
    $display("[%t] BRIDGE reads 0x%08h after reset", $realtime, value);
    take_core_reset_notice();
    expect_register(CTRL, 32'h0, "CTRL reset value");
    expect_register(STATUS, 32'h0, "STATUS reset value");
    expect_register(ERROR, 32'h0, "ERROR reset value");
    expect_register(IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
    expect_register(IRQ_STATUS, 32'h0, "IRQ_STATUS reset value");
    expect_register(PASS_COUNT, 32'h0, "PASS_COUNT reset value");
    expect_register(NZ_COUNT, 32'h0, "NZ_COUNT reset value");
    expect_register(Y_COUNT, 32'h0, "Y_COUNT reset value");
    expect_register(PARAMS, params, "PARAMS");
    if (irq !== 1'b0)
      fail("irq high after reset");

    begin_phase("apb: read-write and read-only fields");
    write_register(CTRL, 32'hFFFF_FFFF);
    expect_register(CTRL, 32'h1, "CTRL after writing all ones");
    write_register(CTRL, 32'h0);
    expect_register(CTRL, 32'h0, "CTRL after writing zero");
    write_register(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(IRQ_ENABLE, 32'h3, "IRQ_ENABLE after writing all ones");
    write_register(IRQ_ENABLE, 32'h2);
    expect_register(IRQ_ENABLE, 32'h2, "IRQ_ENABLE after writing 2");
    write_register(IRQ_ENABLE, 32'h0);
    write_register(STATUS, 32'hFFFF_FFFF);
    write_register(PASS_COUNT, 32'hFFFF_FFFF);
    write_register(NZ_COUNT, 32'hFFFF_FFFF);
    write_register(Y_COUNT, 32'hFFFF_FFFF);
    write_register(PARAMS, 32'hFFFF_FFFF);
    write_register(ERROR, 32'hFFFF_FFFF);
    write_register(IRQ_STATUS, 32'hFFFF_FFFF);
    expect_register(STATUS, 32'h0, "STATUS after a write");
    expect_register(PASS_COUNT, 32'h0, "PASS_COUNT after a write");
    expect_register(NZ_COUNT, 32'h0, "NZ_COUNT after a write");
    expect_register(Y_COUNT, 32'h0, "Y_COUNT after a write");
    expect_register(PARAMS, params, "PARAMS after a write");
    expect_register(ERROR, 32'h0, "ERROR after writing ones with no flag set");
    expect_register(IRQ_STATUS, 32'h0, "IRQ_STATUS after writing ones with no flag set");
    expect_register(PARAMS | 12'h3, params, "PARAMS at a byte address with bits 1:0 set");

    // Unmapped addresses
    begin_phase("apb: unmapped addresses end with pslverr");
    foreach (unmapped[i]) begin
      apb_access(1'b1, unmapped[i], 32'hFFFF_FFFF, value, error, dropped);
      if (!error)
        fail($sformatf("write to unmapped address 0x%03h ended without pslverr", unmapped[i]));
      apb_access(1'b0, unmapped[i], 32'h0, value, error, dropped);
      if (!error || value !== 32'h0)
        fail($sformatf("read of unmapped address 0x%03h gave 0x%08h, pslverr %b", unmapped[i], value, error));
    end
    expect_register(CTRL, 32'h0, "CTRL after writes to unmapped addresses");
    expect_register(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after writes to unmapped addresses");
    expect_register(BRIDGE, 32'h0, "BRIDGE after writes to unmapped addresses");

    // Status through a slow tile load
    begin_phase("apb: STATUS through a slow tile load and a pass");
    enable_engine();
    load_case("workload");
    y_check.start();
    x_source.start(ONE_IN_EIGHT);
    while (x_source.accepted < 16)
      @(posedge clk);
    expect_bits(STATUS, 32'h6, 32'h4, "STATUS.LOADING and TILE_LOADED while the tile loads");
    while (!x_source.done())
      @(posedge clk);
    wait_clk(50);
    expect_bits(STATUS, 32'h6, 32'h2, "STATUS.LOADING and TILE_LOADED after the tile");
    if (nz_tready !== 1'b0 && nz_tready !== 1'b1)
      fail("nz_tready unknown after the tile");
    nz_source.start(BACK_TO_BACK);
    rl_source.start(BACK_TO_BACK);
    while (nz_source.accepted < 200)
      @(posedge clk);
    expect_bits(STATUS, 32'h3, 32'h3, "STATUS.BUSY and TILE_LOADED in the pass");
    finish_case(1'b1);
    expect_register(STATUS, 32'h0, "STATUS after the pass");

    // Pass interrupt
    begin_phase("apb: pass interrupt and W1C");
    expect_register(IRQ_STATUS, 32'h1, "IRQ_STATUS after a pass");
    if (irq !== 1'b0)
      fail("irq high with IRQ_ENABLE clear");
    write_register(IRQ_ENABLE, 32'h1);
    expect_irq(1'b1, "IRQ_STATUS.PASS with IRQ_ENABLE.PASS set");
    write_register(IRQ_STATUS, 32'h0);
    expect_register(IRQ_STATUS, 32'h1, "IRQ_STATUS after writing zero");
    write_register(IRQ_STATUS, 32'h2);
    expect_register(IRQ_STATUS, 32'h1, "IRQ_STATUS after writing 1 to the clear ERROR bit");
    write_register(IRQ_STATUS, 32'h1);
    expect_register(IRQ_STATUS, 32'h0, "IRQ_STATUS after writing 1 to PASS");
    expect_irq(1'b0, "IRQ_STATUS.PASS cleared");

    // Column error
    begin_phase("apb: COLUMN error from the errors case");
    write_register(IRQ_ENABLE, 32'h2);
    load_case("errors");
    start_case(BACK_TO_BACK, BACK_TO_BACK, BACK_TO_BACK);
    while (!streams_done())
      @(posedge clk);
    for (int i = 0; i < 100; i++) begin
      read_register(PASS_COUNT, value);
      if (value == total_passes + counts[5])
        break;
      if (i == 99)
        fail($sformatf("PASS_COUNT reads %0d after the errors case, expected %0d", value, total_passes + counts[5]));
    end
    total_passes += counts[5];
    total_lanes += case_lanes;
    expect_register(ERROR, counts[6], "ERROR after the errors case");
    expect_register(NZ_COUNT, total_lanes[31:0], "NZ_COUNT after the errors case");
    expect_register(IRQ_STATUS, 32'h3, "IRQ_STATUS after the errors case");
    expect_irq(1'b1, "IRQ_STATUS.ERROR with IRQ_ENABLE.ERROR set");
    write_register(ERROR, ~counts[6]);
    expect_register(ERROR, counts[6], "ERROR after writing ones to the clear flags");
    write_register(ERROR, counts[6]);
    expect_register(ERROR, 32'h0, "ERROR after writing its flags back");
    write_register(IRQ_STATUS, 32'h2);
    expect_register(IRQ_STATUS, 32'h1, "IRQ_STATUS after clearing ERROR");
    expect_irq(1'b0, "IRQ_STATUS.ERROR cleared");
    write_register(IRQ_STATUS, 32'h1);
    while (!y_check.done())
      @(posedge clk);
    wait_clk(200);
    total_y += y_check.received;
    expect_register(Y_COUNT, total_y[31:0], "Y_COUNT after the errors case");

    // Tile error, with y still checked
    begin_phase("apb: TILE error from a 256-beat tile without x_tlast");
    load_case("rows4");
    x_source.set_drop_last(1'b1);
    start_case(BACK_TO_BACK, BACK_TO_BACK, BACK_TO_BACK);
    finish_case(1'b0);
    x_source.set_drop_last(1'b0);
    expect_register(ERROR, 32'h4, "ERROR after a 256-beat tile without x_tlast");
    expect_register(PASS_COUNT, total_passes[31:0], "PASS_COUNT after the TILE case");
    expect_register(NZ_COUNT, total_lanes[31:0], "NZ_COUNT after the TILE case");
    expect_register(Y_COUNT, total_y[31:0], "Y_COUNT after the TILE case");
    expect_register(IRQ_STATUS, 32'h3, "IRQ_STATUS after the TILE case");
    write_register(ERROR, 32'h4);
    write_register(IRQ_STATUS, 32'h3);
    expect_register(ERROR, 32'h0, "ERROR after clearing TILE");

    // Column errors at the column limit and in the reserved bits
    begin_phase("apb: COLUMN error from a column equal to the column limit");
    load_case("short");
    set_lane_column(0, first_nonzero_lane(0), 15'(8 * counts[0]));
    y_check.skip_check();
    start_case(BACK_TO_BACK, BACK_TO_BACK, BACK_TO_BACK);
    finish_case(1'b0);
    expect_register(ERROR, 32'h1, "ERROR after a column equal to the column limit");
    expect_register(NZ_COUNT, total_lanes[31:0], "NZ_COUNT after the column error");
    write_register(ERROR, 32'h1);

    begin_phase("apb: COLUMN error from a reserved column bit");
    load_case("short");
    set_lane_column(counts[1] / 2, first_nonzero_lane(counts[1] / 2), 15'h4000);
    y_check.skip_check();
    start_case(BACK_TO_BACK, BACK_TO_BACK, BACK_TO_BACK);
    finish_case(1'b0);
    expect_register(ERROR, 32'h1, "ERROR after a column with bit 46 set");
    expect_register(PASS_COUNT, total_passes[31:0], "PASS_COUNT after the column errors");
    write_register(ERROR, 32'h1);
    write_register(IRQ_STATUS, 32'h3);
    expect_irq(1'b0, "IRQ_STATUS cleared after the column errors");

    // Order error, then a core reset to recover
    begin_phase("apb: ORDER error from the order case");
    load_case("order");
    start_case(BACK_TO_BACK, BACK_TO_BACK, BACK_TO_BACK);
    for (int i = 0; i < 200; i++) begin
      read_register(ERROR, value);
      if ((value & counts[6]) == counts[6])
        break;
      if (i == 199)
        fail($sformatf("ERROR reads 0x%08h after the order case, expected 0x%08h", value, counts[6]));
    end
    wait_clk(500);
    expect_register(ERROR, counts[6], "ERROR after the order case");
    expect_bits(IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS.ERROR after the order case");
    expect_irq(1'b1, "IRQ_STATUS.ERROR from ORDER");

    begin_phase("apb: core reset clears every engine register");
    rst_n = 1'b0;
    #25.0;
    x_source.stop();
    nz_source.stop();
    rl_source.stop();
    monitor.clear_passes();
    clear_totals();
    rst_n = 1'b1;
    take_core_reset_notice();
    expect_register(CTRL, 32'h0, "CTRL after a core reset");
    expect_register(STATUS, 32'h0, "STATUS after a core reset");
    expect_register(ERROR, 32'h0, "ERROR after a core reset");
    expect_register(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a core reset");
    expect_register(IRQ_STATUS, 32'h0, "IRQ_STATUS after a core reset");
    expect_register(PASS_COUNT, 32'h0, "PASS_COUNT after a core reset");
    expect_register(NZ_COUNT, 32'h0, "NZ_COUNT after a core reset");
    expect_register(Y_COUNT, 32'h0, "Y_COUNT after a core reset");
    expect_irq(1'b0, "engine registers reset");
    enable_engine();
    run_case("short", BACK_TO_BACK, BACK_TO_BACK, BACK_TO_BACK);

    // Broken streams that must raise ORDER, one slice at a time
    for (int slice = 0; slice < SLICES; slice++) begin
      begin_phase($sformatf("apb: ORDER from malformed row-length codes of slice %0d in unused fields, y checked", slice));
      load_case("dr2");
      replace_unused_field(slice, 0, 16'h8002);
      replace_unused_field(slice, counts[2] / 2, 16'h0801);
      start_case(BACK_TO_BACK, BACK_TO_BACK, BACK_TO_BACK);
      finish_case(1'b0);
      expect_register(ERROR, 32'h2, "ERROR after malformed row-length codes");
      expect_register(PASS_COUNT, total_passes[31:0], "PASS_COUNT after malformed row-length codes");
      expect_register(NZ_COUNT, total_lanes[31:0], "NZ_COUNT after malformed row-length codes");
      expect_register(Y_COUNT, total_y[31:0], "Y_COUNT after malformed row-length codes");
      recover_with_core_reset();
      enable_engine();

      begin_phase($sformatf("apb: ORDER from a nonzero lane of slice %0d after the end of the pass, y checked", slice));
      load_case("dr2");
      unpad_after_last_row(slice);
      start_case(BACK_TO_BACK, BACK_TO_BACK, BACK_TO_BACK);
      finish_case(1'b0);
      expect_register(ERROR, 32'h2, "ERROR after a nonzero lane after the last row");
      expect_register(PASS_COUNT, total_passes[31:0], "PASS_COUNT after a nonzero lane after the last row");
      recover_with_core_reset();
      enable_engine();

      begin_phase($sformatf("apb: ORDER from a row of slice %0d still open at the end of the pass", slice));
      load_case("dr2");
      lengthen_last_row(slice);
      y_check.skip_check();
      start_case(BACK_TO_BACK, BACK_TO_BACK, BACK_TO_BACK);
      wait_for_error(32'h2, "a row longer than its nonzeros");
      wait_for_passes(1, "a row longer than its nonzeros");
      recover_with_core_reset();
      enable_engine();

      begin_phase($sformatf("apb: ORDER from a row entry of slice %0d in place of the end of the pass", slice));
      load_case("workload");
      add_row_after_last(slice);
      y_check.skip_check();
      start_case(BACK_TO_BACK, BACK_TO_BACK, BACK_TO_BACK);
      wait_for_error(32'h2, "a row entry in place of the end of the pass");
      wait_for_passes(1, "a row entry in place of the end of the pass");
      recover_with_core_reset();
      enable_engine();

      // Place the end of the pass behind two and three waiting rows, and behind more rows
      // than the slice's window holds, so that the slice must drop entries to reach it
      foreach (trailing_rows[k]) begin
        begin_phase($sformatf("apb: ORDER from %0d row entries of slice %0d before the end of the pass",
                              trailing_rows[k], slice));
        load_case("rows4");
        append_rows_after_last(slice, trailing_rows[k]);
        y_check.skip_check();
        start_case(BACK_TO_BACK, BACK_TO_BACK, BACK_TO_BACK);
        wait_for_error(32'h2, $sformatf("%0d row entries before the end of the pass", trailing_rows[k]));
        wait_for_passes(1, $sformatf("%0d row entries before the end of the pass", trailing_rows[k]));
        recover_with_core_reset();
        enable_engine();
      end
    end

    begin_phase("apb: clean case after the broken streams");
    run_case("short", BACK_TO_BACK, BACK_TO_BACK, BACK_TO_BACK);
  endtask

  task automatic test_short();
    int short_lengths[4] = '{0, 1, 2, 3};
    begin_phase("short: bring-up");
    bring_up();
    enable_engine();
    begin_phase("short: empty rows and blocks of 1, 5 and 1,001 rows");
    run_case("short", BACK_TO_BACK, BACK_TO_BACK, BACK_TO_BACK);
    begin_phase("short: banded matrix with an empty block, then an empty pass");
    run_case("banded", BACK_TO_BACK, BACK_TO_BACK, BACK_TO_BACK);
    begin_phase("short: padding on any lane and inside open rows, then row ends on every lane after an open row");
    run_case("padding", BACK_TO_BACK, BACK_TO_BACK, BACK_TO_BACK);
    begin_phase("short: a row on every lane of a beat, then the slot's next row in the next beat");
    run_case("full_beat", BACK_TO_BACK, BACK_TO_BACK, BACK_TO_BACK);
    begin_phase("short: 12 blocks of one row in slice 0");
    run_case("blocks12", BACK_TO_BACK, BACK_TO_BACK, BACK_TO_BACK);
    begin_phase("short: 200 blocks of one row");
    run_case("blocks200", BACK_TO_BACK, BACK_TO_BACK, BACK_TO_BACK);
    begin_phase("short: 120 blocks of one to three rows");
    run_case("blocks120", BACK_TO_BACK, BACK_TO_BACK, BACK_TO_BACK);

    // Rows a slice takes a cycle over the nonzero stream's window, one y beat a row of each slice
    foreach (short_lengths[index]) begin
      string name;
      name = $sformatf("rows%0d", short_lengths[index]);
      begin_phase($sformatf("short: 4,000 rows of %0d nonzeros", short_lengths[index]));
      run_case(name, BACK_TO_BACK, BACK_TO_BACK, BACK_TO_BACK);
      $display("FIGURE results_per_cycle_%s %0.3f", name,
               real'(counts[3]) / real'(nz_source.last_cycle - nz_source.first_cycle + 1));
    end

    // Reset synchronizers bypassed, as in scan test
    begin_phase("short: test_mode high, both resets applied at the pins, short case again");
    test_mode = 1'b1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #40.3;
    presetn = 1'b1;
    #6.1;
    rst_n = 1'b1;
    monitor.clear_passes();
    clear_totals();
    bring_up();
    enable_engine();
    run_case("short", BACK_TO_BACK, BACK_TO_BACK, BACK_TO_BACK);
  endtask

  task automatic test_backpressure();
    begin_phase("backpressure: bring-up");
    bring_up();
    enable_engine();
    y_check.set_ready(RANDOM_STRETCHES);
    begin_phase("backpressure: long rows and rows of one nonzero, random y_tready");
    run_case("long", BACK_TO_BACK, BACK_TO_BACK, BACK_TO_BACK);
    begin_phase("backpressure: 64 and 4 nonzero rows without the permutation, random y_tready");
    run_case("dr1", BACK_TO_BACK, BACK_TO_BACK, BACK_TO_BACK);
    begin_phase("backpressure: long rows, random gaps on every inbound stream and random y_tready");
    run_case("long", RANDOM_GAPS, RANDOM_GAPS, RANDOM_GAPS);
    begin_phase("backpressure: short rows and small blocks, one row-length beat in eight cycles, random y_tready");
    run_case("short", BACK_TO_BACK, RANDOM_GAPS, ONE_IN_EIGHT);
    begin_phase("backpressure: banded matrix and an empty pass, random y_tready");
    run_case("banded", BACK_TO_BACK, BACK_TO_BACK, BACK_TO_BACK);
    begin_phase("backpressure: 120 blocks of one to three rows, random gaps and random y_tready");
    run_case("blocks120", RANDOM_GAPS, RANDOM_GAPS, RANDOM_GAPS);
  endtask

  task automatic test_reload();
    begin_phase("reload: bring-up");
    bring_up();
    enable_engine();
    begin_phase("reload: nonzeros offered before the first tile");
    load_case("reload");
    y_check.start();
    nz_source.start(BACK_TO_BACK);
    rl_source.start(BACK_TO_BACK);
    wait_clk(100);
    if (nz_source.accepted != 0)
      fail("nonzero beat taken before any tile");
    begin_phase("reload: two passes with the next tile and nonzeros offered at once");
    x_source.start(BACK_TO_BACK);
    finish_case(1'b1);
  endtask

  // Give every nonzero and every x word one value, so that every row of the case has one expected result
  task automatic set_uniform_values(input logic [31:0] value, input logic [31:0] x_word, input logic [31:0] y_word);
    for (int beat = 0; beat < counts[1]; beat++)
      for (int lane = 0; lane < NZ_LANES; lane++)
        if (!nz_source.beats[beat][48*lane + 47])
          nz_source.beats[beat][48*lane +: 32] = value;
    for (int beat = 0; beat < counts[0]; beat++)
      for (int word = 0; word < 8; word++)
        x_source.beats[beat][32*word +: 32] = x_word;
    for (int beat = 0; beat < counts[3]; beat++)
      for (int word = 0; word < 4; word++)
        y_check.expected[beat][32*word +: 32] = y_word;
  endtask

  task automatic run_uniform_case(input string name, input logic [31:0] value, input logic [31:0] x_word,
                                  input logic [31:0] y_word);
    load_case(name);
    if (case_empty_rows != 0)
      fail({name, ": uniform values need a case without empty rows"});
    set_uniform_values(value, x_word, y_word);
    start_case(BACK_TO_BACK, BACK_TO_BACK, BACK_TO_BACK);
    finish_case(1'b1);
  endtask

  task automatic test_review();
    begin_phase("review: bring-up");
    bring_up();
    enable_engine();
    begin_phase("review: blocks of 16, 4 and empty rows, then accumulator and tree closes");
    run_case("dr2", BACK_TO_BACK, BACK_TO_BACK, BACK_TO_BACK);
    begin_phase("review: rows of exactly four nonzeros");
    run_case("rows4", BACK_TO_BACK, BACK_TO_BACK, BACK_TO_BACK);
    $display("FIGURE nz_per_cycle_rows4 %0.3f", nz_per_cycle());
    begin_phase("review: product ties and carries on every lane, sums at every alignment through every adder");
    run_case("arithmetic", BACK_TO_BACK, BACK_TO_BACK, BACK_TO_BACK);

    // Special values with one result for every row
    begin_phase("review: products at 2^254 round to infinity");
    run_uniform_case("rows4", 32'h7F00_0000, 32'h7F00_0000, 32'h7F80_0000);
    begin_phase("review: products that reach 2^128 in normalization round to infinity");
    run_uniform_case("rows4", 32'h5F40_0000, 32'h5FC0_0000, 32'h7F80_0000);
    begin_phase("review: products that reach 2^128 in rounding round to infinity");
    run_uniform_case("rows4", 32'h7F7F_FFFF, 32'h3F80_0001, 32'h7F80_0000);
    begin_phase("review: products at 2^-127 flush to +0.0");
    run_uniform_case("rows4", 32'h2000_0000, 32'h1F80_0000, 32'h0000_0000);
    begin_phase("review: a negative subnormal x flushes to -0.0, and sums of -0.0 stay -0.0");
    run_uniform_case("rows4", 32'h7E80_0000, 32'h8040_0000, 32'h8000_0000);
    begin_phase("review: infinity times zero gives the quiet NaN");
    run_uniform_case("rows4", 32'hFF80_0000, 32'h0000_0000, 32'h7FC0_0000);
    begin_phase("review: a NaN nonzero gives the quiet NaN");
    run_uniform_case("rows4", 32'hFFC1_2345, 32'h3F80_0000, 32'h7FC0_0000);
    begin_phase("review: rows of 2^-126 sum without loss");
    run_uniform_case("rows4", 32'h0080_0000, 32'h3F80_0000, 32'h0180_0000);
  endtask

  task automatic test_disable();
    int x_taken;
    int nz_taken;
    int rl_taken;
    int y_before;
    logic [31:0] value;
    begin_phase("disable: bring-up");
    bring_up();
    enable_engine();
    begin_phase("disable: workload, CTRL.ENABLE cleared in mid-pass");
    load_case("workload");
    start_case(BACK_TO_BACK, BACK_TO_BACK, BACK_TO_BACK);
    while (nz_source.accepted < 600)
      @(posedge clk);
    y_check.set_ready(HELD_LOW);
    write_register(CTRL, 32'h0);
    wait_clk(2);

    // Expect the readies low and the y stream drained
    begin_phase("disable: readies low, work in flight drains");
    x_taken = x_source.accepted;
    nz_taken = nz_source.accepted;
    rl_taken = rl_source.accepted;
    wait_clk(40);
    y_check.set_ready(ALWAYS_READY);
    for (int i = 0; i < 3000; i++) begin
      @(posedge clk);
      if (nz_tready !== 1'b0 || rl_tready !== 1'b0 || x_tready !== 1'b0)
        fail($sformatf("ready high with CTRL.ENABLE clear: nz %b rl %b x %b", nz_tready, rl_tready, x_tready));
      if (i > 1000 && y_tvalid !== 1'b0)
        fail("y_tvalid still high 1,000 cycles after CTRL.ENABLE was cleared");
    end
    if (x_source.accepted != x_taken || nz_source.accepted != nz_taken || rl_source.accepted != rl_taken)
      fail("stream beat taken with CTRL.ENABLE clear");
    y_before = y_check.received;
    read_register(STATUS, value);
    $display("[%t] disabled: %0d nonzero beats and %0d y beats taken, STATUS 0x%0h", $realtime, nz_taken, y_before,
             value);
    expect_bits(STATUS, 32'h2, 32'h2, "STATUS.TILE_LOADED while disabled in mid-pass");
    expect_register(CTRL, 32'h0, "CTRL while disabled");

    begin_phase("disable: enable again, the pass completes");
    enable_engine();
    finish_case(1'b1);
  endtask

  // Run selection
  initial begin
    string test;
    int seed;
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    y_check.set_seed(seed);
    x_source.set_seed(seed + 1);
    nz_source.set_seed(seed + 2);
    rl_source.set_seed(seed + 3);
    $display("[%t] test %s, seed %0d, clk period %0.3f ns", $realtime, test, seed, period_ns);
    reset_both();
    case (test)
      "workload": test_workload();
      "idle": test_idle();
      "duty40": test_duty40();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "apb": test_apb();
      "short": test_short();
      "backpressure": test_backpressure();
      "reload": test_reload();
      "review": test_review();
      "disable": test_disable();
      default: fail({"unknown test ", test});
    endcase
    $display("FIGURE cycles %0d", cycles);
    $display("BENCH PASS");
    $finish;
  end

endmodule

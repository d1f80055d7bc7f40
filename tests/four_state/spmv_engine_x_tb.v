// Four-state reset check of the engine
`timescale 1ns/1ps

module spmv_engine_x_tb;

  reg clk;
  reg pclk;
  reg rst_n;
  reg presetn;

  // Inbound streams and APB held idle
  reg nz_tvalid;
  reg [767:0] nz_tdata;
  reg nz_tlast;
  reg rl_tvalid;
  reg [127:0] rl_tdata;
  reg rl_tlast;
  reg x_tvalid;
  reg [255:0] x_tdata;
  reg x_tlast;
  reg y_tready;
  reg [11:0] paddr;
  reg psel;
  reg penable;
  reg pwrite;
  reg [31:0] pwdata;

  wire nz_tready;
  wire rl_tready;
  wire x_tready;
  wire y_tvalid;
  wire [127:0] y_tdata;
  wire y_tlast;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire irq;

  integer failures;
  integer checks;
  integer waits;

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
    .scan_in   (1'b0),
    .scan_out  ()
  );

  // Clocks, pclk off any harmonic of clk
  initial begin
    clk = 1'b0;
    forever #0.588 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.37;
    forever #5.0 pclk = ~pclk;
  end

  // Count unknown or floating control outputs
  task check_controls;
    begin
      checks = checks + 1;
      if (^{nz_tready, rl_tready, x_tready, y_tvalid, y_tlast, pready, pslverr, irq} === 1'bx) begin
        if (failures < 10)
          $display("four_state: X or Z at %0.1f ns: nz_tready %b rl_tready %b x_tready %b y_tvalid %b y_tlast %b pready %b pslverr %b irq %b",
                   $realtime, nz_tready, rl_tready, x_tready, y_tvalid, y_tlast, pready, pslverr, irq);
        failures = failures + 1;
      end
    end
  endtask

  initial begin
    failures = 0;
    checks = 0;
    rst_n = 1'b0;
    presetn = 1'b0;
    nz_tvalid = 1'b0;
    nz_tdata = 768'h0;
    nz_tlast = 1'b0;
    rl_tvalid = 1'b0;
    rl_tdata = 128'h0;
    rl_tlast = 1'b0;
    x_tvalid = 1'b0;
    x_tdata = 256'h0;
    x_tlast = 1'b0;
    y_tready = 1'b1;
    paddr = 12'h0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = 32'h0;

    // Release both resets
    $display("four_state: resets asserted");
    #60.3;
    presetn = 1'b1;
    #7.1;
    rst_n = 1'b1;
    $display("four_state: resets released at %0.1f ns", $realtime);

    // Let the stretched core reset and the synchronizers finish
    repeat (48) @(posedge clk);

    // Check every clk cycle for 400 cycles
    $display("four_state: checking control outputs for 400 clk cycles");
    repeat (400) begin
      @(posedge clk);
      #0.2;
      check_controls;
    end

    // Read PARAMS over APB and check the response
    $display("four_state: reading PARAMS over APB");
    @(posedge pclk);
    #1.0;
    paddr = 12'h020;
    psel = 1'b1;
    @(posedge pclk);
    #1.0;
    penable = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (pready !== 1'b1 && waits < 200) begin
      check_controls;
      waits = waits + 1;
      @(posedge pclk);
    end
    if (pready !== 1'b1) begin
      $display("four_state: no pready within 200 pclk cycles, pready %b", pready);
      failures = failures + 1;
    end
    else if (^{pslverr, prdata} === 1'bx) begin
      $display("four_state: pslverr %b prdata %h unknown at pready", pslverr, prdata);
      failures = failures + 1;
    end
    else begin
      $display("four_state: PARAMS reads %h, pslverr %b", prdata, pslverr);
    end
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
    repeat (20) begin
      @(posedge clk);
      #0.2;
      check_controls;
    end

    if (failures == 0)
      $display("FOUR_STATE PASS: %0d checks", checks);
    else
      $display("FOUR_STATE FAIL: %0d of %0d checks found an unknown control output", failures, checks);
    $finish;
  end

endmodule

// APB3 master
`timescale 1ns/1ps

module apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int WAIT_LIMIT = 400;

  // Commands from the test sequence
  int request_token = 0;
  int request_seen = 0;
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;

  // Results, written only by the clocked block
  int completed = 0;
  logic [31:0] result_data = '0;
  bit result_error = 1'b0;
  bit result_dropped = 1'b0;
  int waits = 0;

  initial begin
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
  end

  // Run one access from the next pclk edge and wait for its end. An APB reset drops it.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                        output logic [31:0] read_data, output bit error, output bit dropped);
    int done_before;
    done_before = completed;
    request_write = write;
    request_address = address;
    request_data = write_data;
    request_token++;
    while (completed == done_before)
      @(posedge pclk);
    read_data = result_data;
    error = result_error;
    dropped = result_dropped;
  endtask

  // Sample and drive only at pclk edges, as the bridge does
  always @(posedge pclk) begin
    if (psel && (!presetn)) begin
      psel <= 1'b0;
      penable <= 1'b0;
      result_data <= '0;
      result_error <= 1'b0;
      result_dropped <= 1'b1;
      completed <= completed + 1;
    end
    else if (psel && !penable) begin
      penable <= 1'b1;
      waits <= 0;
    end
    else if (psel && penable) begin
      if ($isunknown(pready)) begin
        $display("BENCH FAIL: pready is unknown in an access to 0x%03h at %t", paddr, $realtime);
        $finish;
      end
      if (pready) begin
        if ($isunknown(pslverr) || (!pwrite && $isunknown(prdata))) begin
          $display("BENCH FAIL: pslverr or prdata unknown in an access to 0x%03h at %t", paddr, $realtime);
          $finish;
        end
        result_data <= pwrite ? 32'h0 : prdata;
        result_error <= pslverr;
        result_dropped <= 1'b0;
        psel <= 1'b0;
        penable <= 1'b0;
        completed <= completed + 1;
      end
      else begin
        waits <= waits + 1;
        if (waits > WAIT_LIMIT) begin
          $display("BENCH FAIL: no pready within %0d pclk cycles of an access to 0x%03h at %t", WAIT_LIMIT, paddr,
                   $realtime);
          $finish;
        end
      end
    end
    else if (request_seen != request_token) begin
      request_seen <= request_token;
      paddr <= request_address;
      pwrite <= request_write;
      pwdata <= request_write ? request_data : 32'h0;
      psel <= 1'b1;
      penable <= 1'b0;
    end
  end

endmodule

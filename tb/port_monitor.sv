// Engine port rule monitor
`timescale 1ns/1ps

module port_monitor (
  input logic clk,
  input logic rst_n,
  input logic pclk,
  input logic presetn,
  input logic nz_tvalid,
  input logic nz_tready,
  input logic nz_tlast,
  input logic rl_tvalid,
  input logic rl_tready,
  input logic x_tvalid,
  input logic x_tready,
  input logic x_tlast,
  input logic y_tvalid,
  input logic y_tready,
  input logic y_tlast,
  input logic psel,
  input logic pready,
  input logic irq
);

  // Cycles after a reset edge before outputs are judged
  localparam int CORE_SETTLE = 24;
  localparam int APB_SETTLE = 4;

  int core_cycles_since_release = 0;
  int core_cycles_in_reset = 0;
  int apb_cycles_since_release = 0;
  int apb_cycles_in_reset = 0;
  bit core_released_once = 1'b0;
  bit apb_released_once = 1'b0;

  int tiles_loaded = 0;
  int passes_sent = 0;
  int tile_beats = 0;
  longint handshakes = 0;

  // Clear the pass counts after a core reset
  int clear_token = 0;
  int clear_seen = 0;

  task automatic clear_passes();
    clear_token++;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      core_cycles_since_release <= 0;
      core_cycles_in_reset <= core_cycles_in_reset + 1;
    end
    else begin
      core_cycles_in_reset <= 0;
      core_cycles_since_release <= core_cycles_since_release + 1;
      if (core_cycles_since_release == CORE_SETTLE)
        core_released_once <= 1'b1;
    end

    // Check clk-domain control outputs for X
    if (core_released_once && $isunknown({nz_tready, rl_tready, x_tready, y_tvalid})) begin
      $display("BENCH FAIL: unknown control output after reset at %t: nz_tready %b rl_tready %b x_tready %b y_tvalid %b",
               $realtime, nz_tready, rl_tready, x_tready, y_tvalid);
      $finish;
    end
    if (core_released_once && y_tvalid === 1'b1 && $isunknown(y_tlast)) begin
      $display("BENCH FAIL: y_tlast unknown with y_tvalid high at %t", $realtime);
      $finish;
    end

    // Refuse transfers in a core reset after the first. The reset synchronizer and the port registers take
    // the first two edges.
    if (core_released_once && !rst_n && core_cycles_in_reset >= 2) begin
      if ((nz_tvalid && nz_tready) || (rl_tvalid && rl_tready) || (x_tvalid && x_tready) || y_tvalid) begin
        $display("BENCH FAIL: a stream moved in core reset at %t: nz_tready %b rl_tready %b x_tready %b y_tvalid %b",
                 $realtime, nz_tready, rl_tready, x_tready, y_tvalid);
        $finish;
      end
    end

    // Keep passes and tiles in order
    if (clear_seen != clear_token) begin
      clear_seen <= clear_token;
      tiles_loaded <= 0;
      passes_sent <= 0;
      tile_beats <= 0;
    end
    else if (rst_n) begin
      if (x_tvalid && x_tready) begin
        if (tiles_loaded != passes_sent) begin
          $display("BENCH FAIL: x beat taken at %t while pass %0d was running", $realtime, passes_sent);
          $finish;
        end
        if (x_tlast || tile_beats == 255) begin
          tiles_loaded <= tiles_loaded + 1;
          tile_beats <= 0;
        end
        else begin
          tile_beats <= tile_beats + 1;
        end
      end
      if (nz_tvalid && nz_tready) begin
        if (tiles_loaded <= passes_sent) begin
          $display("BENCH FAIL: nonzero beat taken at %t before the tile of pass %0d was loaded", $realtime, passes_sent);
          $finish;
        end
        if (nz_tlast)
          passes_sent <= passes_sent + 1;
      end
    end

    if ((nz_tvalid && nz_tready) || (rl_tvalid && rl_tready) || (x_tvalid && x_tready) || (y_tvalid && y_tready))
      handshakes <= handshakes + 1;
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_cycles_since_release <= 0;
      apb_cycles_in_reset <= apb_cycles_in_reset + 1;
    end
    else begin
      apb_cycles_in_reset <= 0;
      apb_cycles_since_release <= apb_cycles_since_release + 1;
      if (apb_cycles_since_release == APB_SETTLE)
        apb_released_once <= 1'b1;
    end

    // Check pclk-domain control outputs for X
    if (apb_released_once && $isunknown({pready, irq})) begin
      $display("BENCH FAIL: unknown control output after reset at %t: pready %b irq %b", $realtime, pready, irq);
      $finish;
    end

    // Hold irq low and refuse accesses in APB reset
    if (apb_released_once && !presetn && apb_cycles_in_reset >= 2) begin
      if (irq !== 1'b0) begin
        $display("BENCH FAIL: irq is %b in APB reset at %t", irq, $realtime);
        $finish;
      end
      if (psel && pready) begin
        $display("BENCH FAIL: pready high in APB reset at %t", $realtime);
        $finish;
      end
    end
  end

endmodule

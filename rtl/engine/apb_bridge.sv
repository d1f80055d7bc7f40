// APB bridge
module apb_bridge (
  // APB slave side
  input  logic        pclk,
  input  logic        apb_reset,
  input  logic        apb_reset_n,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // core side
  input  logic        clk,
  input  logic        core_reset,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [3:0]  reg_index,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data,
  input  logic        irq_core
);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    WAIT    = 2'd1,
    RESPOND = 2'd2
  } state_t;

  localparam logic [9:0] BRIDGE_INDEX = 10'h200;
  localparam logic [9:0] LAST_INDEX = 10'h008;

  state_t      state_q;
  logic        request_q;
  logic [3:0]  index_q;
  logic        write_q;
  logic [31:0] write_data_q;
  logic [31:0] prdata_q;
  logic        pready_q;
  logic        pslverr_q;
  logic        notice_ack_q;
  logic        core_reset_seen_q;
  logic        irq_q;
  logic        ack_sync;
  logic        notice_sync;
  logic        in_reset_sync;
  logic        irq_sync;
  logic        new_notice;
  logic        abort;
  logic        bridge_access;
  logic        engine_access;
  logic        clear_seen;

  logic        request_sync;
  logic        notice_ack_sync;
  logic        ack_q;
  logic        request_low_q;
  logic        notice_q;
  logic        notice_ack_low_q;
  logic [31:0] response_q;
  logic        take;

  // Bring the core's handshake, notice and reset into pclk
  sync_bit u_ack_sync (
    .clk      (pclk),
    .data_in  (ack_q),
    .data_out (ack_sync)
  );

  sync_bit u_notice_sync (
    .clk      (pclk),
    .data_in  (notice_q),
    .data_out (notice_sync)
  );

  sync_bit u_in_reset_sync (
    .clk      (pclk),
    .data_in  (core_reset),
    .data_out (in_reset_sync)
  );

  sync_bit u_irq_sync (
    .clk      (pclk),
    .data_in  (irq_core),
    .data_out (irq_sync)
  );

  // Decode the address
  assign bridge_access = paddr[11:2] == BRIDGE_INDEX;
  assign engine_access = paddr[11:2] <= LAST_INDEX;

  // A core reset, seen directly or by its notice, ends the pending access
  assign new_notice = notice_sync && !notice_ack_q;
  assign abort = new_notice || in_reset_sync;
  assign clear_seen = state_q == IDLE && psel && bridge_access && pwrite && pwdata[0];

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      notice_ack_q <= 1'b0;
      core_reset_seen_q <= 1'b0;
      irq_q <= 1'b0;
    end else begin
      notice_ack_q <= notice_sync && !in_reset_sync;
      irq_q <= irq_sync;
      if (abort) begin
        core_reset_seen_q <= 1'b1;
      end else if (clear_seen) begin
        core_reset_seen_q <= 1'b0;
      end
    end
  end

  // Serve one access at a time; raise the request once the last acknowledge has fallen
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      state_q <= IDLE;
      request_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (psel) begin
            if (bridge_access) begin
              state_q <= RESPOND;
              pready_q <= 1'b1;
              pslverr_q <= 1'b0;
              prdata_q <= pwrite ? 32'd0 : {30'd0, in_reset_sync, core_reset_seen_q};
            end else if (!engine_access || in_reset_sync) begin
              state_q <= RESPOND;
              pready_q <= 1'b1;
              pslverr_q <= 1'b1;
              prdata_q <= '0;
            end else begin
              state_q <= WAIT;
            end
          end
        end
        WAIT: begin
          if (abort) begin
            state_q <= RESPOND;
            request_q <= 1'b0;
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            prdata_q <= '0;
          end else if (!request_q && !ack_sync) begin
            request_q <= 1'b1;
          end else if (request_q && ack_sync) begin
            state_q <= RESPOND;
            request_q <= 1'b0;
            pready_q <= 1'b1;
            pslverr_q <= 1'b0;
            prdata_q <= write_q ? 32'd0 : response_q;
          end
        end
        default: begin
          state_q <= IDLE;
          pready_q <= 1'b0;
          pslverr_q <= 1'b0;
        end
      endcase
    end
  end

  // Hold the access for the core while the request is up
  always_ff @(posedge pclk) begin
    if (state_q == IDLE && psel) begin
      index_q <= paddr[5:2];
      write_q <= pwrite;
      write_data_q <= pwdata;
    end
  end

  assign prdata = prdata_q;
  assign pready = pready_q && apb_reset_n;
  assign pslverr = pslverr_q;
  assign irq = irq_q && apb_reset_n;

  // Core side: take a request only after the request line was seen low since reset
  sync_bit u_request_sync (
    .clk      (clk),
    .data_in  (request_q),
    .data_out (request_sync)
  );

  sync_bit u_notice_ack_sync (
    .clk      (clk),
    .data_in  (notice_ack_q),
    .data_out (notice_ack_sync)
  );

  assign take = request_sync && request_low_q && !ack_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ack_q <= 1'b0;
      request_low_q <= 1'b0;
    end else begin
      if (!request_sync) begin
        ack_q <= 1'b0;
        request_low_q <= 1'b1;
      end else if (take) begin
        ack_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      response_q <= reg_read_data;
    end
  end

  assign reg_valid = take;
  assign reg_write = write_q;
  assign reg_index = index_q;
  assign reg_write_data = write_data_q;

  // Raise the notice in every core reset and hold it until pclk acknowledges it
  always_ff @(posedge clk) begin
    if (core_reset) begin
      notice_q <= 1'b1;
      notice_ack_low_q <= 1'b0;
    end else begin
      if (!notice_ack_sync) begin
        notice_ack_low_q <= 1'b1;
      end
      if (notice_ack_low_q && notice_ack_sync) begin
        notice_q <= 1'b0;
      end
    end
  end

endmodule

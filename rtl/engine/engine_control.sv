// Engine control and registers
module engine_control #(
  parameter int LANES = 4,
  parameter int SLICES = 4
) (
  input  logic                 clk,
  input  logic                 reset,

  // register access
  input  logic                 reg_valid,
  input  logic                 reg_write,
  input  logic [3:0]           reg_index,
  input  logic [31:0]          reg_write_data,
  output logic [31:0]          reg_read_data,

  // events from the units
  input  logic                 pass_end,
  input  logic [SLICES-1:0]    column_error,
  input  logic [SLICES-1:0]    order_error,
  input  logic                 length_error,
  input  logic                 tile_error,
  input  logic                 lanes_valid,
  input  logic [SLICES*3-1:0]  lanes,
  input  logic                 y_sent,

  // status
  input  logic                 busy,
  input  logic                 loading,
  input  logic                 tile_loaded,

  output logic                 enable,
  output logic                 irq
);

  localparam logic [3:0] CTRL = 4'h0;
  localparam logic [3:0] STATUS = 4'h1;
  localparam logic [3:0] ERROR = 4'h2;
  localparam logic [3:0] IRQ_ENABLE = 4'h3;
  localparam logic [3:0] IRQ_STATUS = 4'h4;
  localparam logic [3:0] PASS_COUNT = 4'h5;
  localparam logic [3:0] NZ_COUNT = 4'h6;
  localparam logic [3:0] Y_COUNT = 4'h7;

  logic        pass_end_q;
  logic [2:0]  raise_q;
  logic        lanes_valid_q;
  logic [4:0]  lanes_sum;
  logic [4:0]  lanes_q;
  logic        y_sent_q;
  logic [2:0]  status_q;
  logic        enable_q;
  logic [2:0]  error_q;
  logic [1:0]  irq_enable_q;
  logic [1:0]  irq_status_q;
  logic [31:0] pass_count_q;
  logic [31:0] nz_count_q;
  logic [31:0] y_count_q;
  logic        irq_q;
  logic        write;

  // Register the events where they reach the west column
  always_comb begin
    lanes_sum = '0;
    for (int s = 0; s < SLICES; s++) begin
      lanes_sum = lanes_sum + 5'(lanes[3*s +: 3]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pass_end_q <= 1'b0;
      raise_q <= '0;
      lanes_valid_q <= 1'b0;
      y_sent_q <= 1'b0;
      status_q <= '0;
    end else begin
      pass_end_q <= pass_end;
      raise_q <= {tile_error, (|order_error) || length_error, |column_error};
      lanes_valid_q <= lanes_valid;
      y_sent_q <= y_sent;
      status_q <= {loading, tile_loaded, busy};
    end
  end

  always_ff @(posedge clk) begin
    if (lanes_valid) begin
      lanes_q <= lanes_sum;
    end
  end

  // Write the control registers; a flag raised in the cycle of its clear stays set
  assign write = reg_valid && reg_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q <= 1'b0;
      error_q <= '0;
      irq_enable_q <= '0;
      irq_status_q <= '0;
    end else begin
      if (write && reg_index == CTRL) begin
        enable_q <= reg_write_data[0];
      end
      if (write && reg_index == IRQ_ENABLE) begin
        irq_enable_q <= reg_write_data[1:0];
      end
      error_q <= raise_q | (error_q & ~(write && reg_index == ERROR ? reg_write_data[2:0] : 3'd0));
      irq_status_q[0] <= pass_end_q || (irq_status_q[0] && !(write && reg_index == IRQ_STATUS && reg_write_data[0]));
      irq_status_q[1] <= raise_q != '0 || (irq_status_q[1] && !(write && reg_index == IRQ_STATUS && reg_write_data[1]));
    end
  end

  // Count passes, non-padding lanes and y beats
  always_ff @(posedge clk) begin
    if (reset) begin
      pass_count_q <= '0;
      nz_count_q <= '0;
      y_count_q <= '0;
    end else begin
      if (pass_end_q) begin
        pass_count_q <= pass_count_q + 1'b1;
      end
      if (lanes_valid_q) begin
        nz_count_q <= nz_count_q + 32'(lanes_q);
      end
      if (y_sent_q) begin
        y_count_q <= y_count_q + 1'b1;
      end
    end
  end

  // Read back; the bridge passes no index above PARAMS
  always_comb begin
    case (reg_index)
      CTRL:       reg_read_data = {31'd0, enable_q};
      STATUS:     reg_read_data = {29'd0, status_q};
      ERROR:      reg_read_data = {29'd0, error_q};
      IRQ_ENABLE: reg_read_data = {30'd0, irq_enable_q};
      IRQ_STATUS: reg_read_data = {30'd0, irq_status_q};
      PASS_COUNT: reg_read_data = pass_count_q;
      NZ_COUNT:   reg_read_data = nz_count_q;
      Y_COUNT:    reg_read_data = y_count_q;
      default:    reg_read_data = {24'd0, 4'(SLICES), 4'(LANES)};
    endcase
  end

  // Raise the interrupt for an enabled status bit
  always_ff @(posedge clk) begin
    if (reset) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= (irq_status_q & irq_enable_q) != '0;
    end
  end

  assign enable = enable_q;
  assign irq = irq_q;

endmodule

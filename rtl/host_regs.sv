// Global registers on clk_core: chip identity, soft reset, interrupt status and enable, the saturating error
// and discard counters, and a scratch word. Reads answer the cycle after the read strobe, as on a pair's
// register bus, and a read of a counter clears it without losing an event of the same cycle.
module host_regs (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             global_wr,
  input  logic             global_rd,
  input  logic [3:0]       global_addr,
  input  logic [15:0]      global_wdata,
  output logic [15:0]      global_rdata,

  input  logic [1:0]       pair_rst_n,
  input  logic [1:0]       state_change,
  input  logic [1:0]       strobe_lost,
  input  logic [2:0]       packet_error_delta,
  input  logic [1:0][2:0]  discard_delta,
  input  logic [1:0]       rx_overflow,

  output logic [1:0]       soft_reset_request,
  output logic             irq
);

  localparam logic [15:0] CHIP_ID = 16'hC125;

  localparam logic [3:0] ADDR_CHIP_ID = 4'h0;
  localparam logic [3:0] ADDR_SOFT_RESET = 4'h1;
  localparam logic [3:0] ADDR_IRQ_STATUS = 4'h2;
  localparam logic [3:0] ADDR_IRQ_ENABLE = 4'h3;
  localparam logic [3:0] ADDR_PACKET_ERRORS = 4'h4;
  localparam logic [3:0] ADDR_DISCARD_P0 = 4'h5;
  localparam logic [3:0] ADDR_DISCARD_P1 = 4'h6;
  localparam logic [3:0] ADDR_RX_OVERFLOW_P0 = 4'h7;
  localparam logic [3:0] ADDR_RX_OVERFLOW_P1 = 4'h8;
  localparam logic [3:0] ADDR_SCRATCH = 4'h9;

  logic [4:0]        irq_status;
  logic [4:0]        irq_enable;
  logic [4:0]        irq_set;
  logic [4:0]        irq_clear;
  logic [1:0]        strobe_lost_q;
  logic [15:0]       scratch;

  // counters: 0 packet errors, 1 and 2 discards, 3 and 4 receive overflows
  logic [4:0][15:0]  count;
  logic [4:0][2:0]   count_delta;
  logic [4:0]        count_clear;

  assign count_delta[0] = packet_error_delta;
  assign count_delta[1] = discard_delta[0];
  assign count_delta[2] = discard_delta[1];
  assign count_delta[3] = {2'b00, rx_overflow[0]};
  assign count_delta[4] = {2'b00, rx_overflow[1]};

  assign count_clear[0] = global_rd && global_addr == ADDR_PACKET_ERRORS;
  assign count_clear[1] = global_rd && global_addr == ADDR_DISCARD_P0;
  assign count_clear[2] = global_rd && global_addr == ADDR_DISCARD_P1;
  assign count_clear[3] = global_rd && global_addr == ADDR_RX_OVERFLOW_P0;
  assign count_clear[4] = global_rd && global_addr == ADDR_RX_OVERFLOW_P1;

  for (genvar index = 0; index < 5; index++) begin : g_count
    logic [16:0] sum;

    assign sum = {1'b0, count[index]} + {14'd0, count_delta[index]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[index] <= '0;
      end else if (count_clear[index]) begin
        count[index] <= {13'd0, count_delta[index]};
      end else if (sum[16]) begin
        count[index] <= 16'hFFFF;
      end else begin
        count[index] <= sum[15:0];
      end
    end
  end

  // interrupts
  assign irq_set[1:0] = state_change;
  assign irq_set[3:2] = strobe_lost & ~strobe_lost_q;
  assign irq_set[4] = packet_error_delta != 3'd0;
  assign irq_clear = global_wr && global_addr == ADDR_IRQ_STATUS ? global_wdata[4:0] : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_lost_q <= 2'b00;
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      strobe_lost_q <= strobe_lost;
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq <= |(irq_status & irq_enable);
    end
  end

  // writable registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
      scratch <= '0;
      soft_reset_request <= 2'b00;
    end else begin
      soft_reset_request <= 2'b00;
      if (global_wr && global_addr == ADDR_SOFT_RESET) begin
        soft_reset_request <= global_wdata[1:0];
      end
      if (global_wr && global_addr == ADDR_IRQ_ENABLE) begin
        irq_enable <= global_wdata[4:0];
      end
      if (global_wr && global_addr == ADDR_SCRATCH) begin
        scratch <= global_wdata;
      end
    end
  end

  // read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      global_rdata <= '0;
    end else if (global_rd) begin
      case (global_addr)
        ADDR_CHIP_ID: global_rdata <= CHIP_ID;
        ADDR_SOFT_RESET: global_rdata <= {14'd0, ~pair_rst_n};
        ADDR_IRQ_STATUS: global_rdata <= {11'd0, irq_status};
        ADDR_IRQ_ENABLE: global_rdata <= {11'd0, irq_enable};
        ADDR_PACKET_ERRORS: global_rdata <= count[0];
        ADDR_DISCARD_P0: global_rdata <= count[1];
        ADDR_DISCARD_P1: global_rdata <= count[2];
        ADDR_RX_OVERFLOW_P0: global_rdata <= count[3];
        ADDR_RX_OVERFLOW_P1: global_rdata <= count[4];
        ADDR_SCRATCH: global_rdata <= scratch;
        default: global_rdata <= '0;
      endcase
    end
  end

endmodule

// Transmit symbol strobe of one pair. As STU-C the strobe comes from a free-running count of symbol_period
// cycles. As STU-R each receive NCO tick schedules a strobe after a delay that converts the tick's fractional
// position (nco_fraction) into clk_core cycles, so strobes are evenly spaced although the ticks come 91 or 137
// cycles apart. The free-running count carries the STU-R strobe until the first tick and after ticks stop.
module tx_timing
  import cierzo_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        role,
  input  logic [15:0] symbol_period,
  input  logic        nco_symbol_tick,
  input  logic [7:0]  nco_fraction,

  output logic        strobe_next,
  output logic        tx_strobe
);

  // One AFE sample interval is 140 / 3.072 = 45.573 clk_core cycles, and 5833 / 2^15 is that over 256 to
  // within the rounding of every fraction.
  localparam logic [12:0] FRACTION_SCALE = 13'd5833;

  // Skip a tick strobe closer than this to the previous strobe, so every pass still finds a whole symbol.
  localparam logic [15:0] MIN_SPACING = 16'd90;

  logic [15:0] period;
  logic [15:0] period_q;
  logic [15:0] free_limit;
  logic [15:0] lost_limit;
  logic [15:0] since_strobe;
  logic        tick_q;
  logic [7:0]  fraction_q;
  logic        product_valid;
  logic [20:0] product;
  logic        delay_valid;
  logic [5:0]  delay;
  logic        countdown_active;
  logic [5:0]  countdown;
  logic        locked;
  logic        free_fire;
  logic        tick_fire;
  logic        lost_fire;
  logic        fire;

  // period limits
  always_comb begin
    if (symbol_period < 16'(SYMBOL_PERIOD_DEFAULT)) begin
      period = 16'(SYMBOL_PERIOD_DEFAULT);
    end else begin
      period = symbol_period;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_q <= 16'(SYMBOL_PERIOD_DEFAULT);
      free_limit <= 16'(SYMBOL_PERIOD_DEFAULT - 1);
      lost_limit <= 16'(SYMBOL_PERIOD_DEFAULT + SYMBOL_PERIOD_DEFAULT / 2 - 1);
    end else begin
      period_q <= period;
      free_limit <= period_q - 16'd1;
      lost_limit <= period_q + {1'b0, period_q[15:1]} - 16'd1;
    end
  end

  // fraction to cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_q <= 1'b0;
      fraction_q <= '0;
      product_valid <= 1'b0;
      product <= '0;
      delay_valid <= 1'b0;
      delay <= '0;
    end else begin
      tick_q <= nco_symbol_tick & role;
      fraction_q <= nco_fraction;
      product_valid <= tick_q;
      product <= fraction_q * FRACTION_SCALE;
      delay_valid <= product_valid;
      delay <= 6'((product + 21'd16384) >> 15);
    end
  end

  // tick countdown
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      countdown_active <= 1'b0;
      countdown <= '0;
    end else if (delay_valid && role) begin
      countdown_active <= 1'b1;
      countdown <= delay;
    end else if (countdown_active) begin
      countdown_active <= (countdown != 6'd0);
      countdown <= countdown - 6'd1;
    end
  end

  // strobe sources
  assign free_fire = !locked && (since_strobe >= free_limit);
  assign tick_fire = role && countdown_active && (countdown == 6'd0) && (since_strobe >= MIN_SPACING - 16'd1);
  assign lost_fire = locked && (since_strobe >= lost_limit);
  assign fire = free_fire | tick_fire | lost_fire;

  // Lock is taken when a tick's delay is loaded and dropped after one and a half periods without a tick
  // strobe, which then fires once and hands over to the free-running count.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
    end else if (!role) begin
      locked <= 1'b0;
    end else if (delay_valid) begin
      locked <= 1'b1;
    end else if (lost_fire) begin
      locked <= 1'b0;
    end
  end

  // The strobe leaves two flops after the decision, so the preparation enables all start from a flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_strobe <= '0;
      strobe_next <= 1'b0;
      tx_strobe <= 1'b0;
    end else begin
      strobe_next <= fire;
      tx_strobe <= strobe_next;
      if (fire) begin
        since_strobe <= '0;
      end else if (since_strobe != 16'hFFFF) begin
        since_strobe <= since_strobe + 16'd1;
      end
    end
  end

endmodule

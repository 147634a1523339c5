// Datapath of one receive phase during an echo pass. Each cycle it takes one
// word of the phase SRAM, adds the delayed LMS update mu * e * x(k+d) to the
// active tap (or applies the clear, warm or save copy of a flag pass), hands
// the new word back for the write-back four cycles after the read, and
// accumulates new tap times x(k) into the echo estimate.
module ec_lms
  import cierzo_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // pass settings, held for the whole pass
  input  logic signed [SIGNAL_W-1:0] error,
  input  logic [3:0]                 step_shift,
  input  logic                       clear_mode,
  input  logic                       warm_mode,
  input  logic                       save_mode,

  // SRAM word k, the cycle after its read
  input  logic [31:0]                read_data,
  output logic [31:0]                read_word,

  // history entry k + d, in the read cycle of word k
  input  logic [TX_SYMBOL_W-1:0]     update_symbol,

  // history entry k, four cycles after the read
  input  logic [TX_SYMBOL_W-1:0]     tap_symbol,

  // write-back word, four cycles after the read
  output logic [31:0]                write_data,

  // estimate accumulator
  input  logic                       accumulate_start,
  input  logic                       accumulate_enable,
  output logic [SIGNAL_W-1:0]        estimate
);

  logic [TX_SYMBOL_W-1:0]      update_symbol_q;
  logic signed [27:0]          update_product;
  logic [31:0]                 word_delayed;
  logic signed [27:0]          update_half;
  logic signed [17:0]          update_delta;
  logic signed [18:0]          tap_sum;
  logic signed [15:0]          tap_updated;
  logic signed [15:0]          active_next;
  logic signed [15:0]          active_q;
  logic signed [27:0]          estimate_product;
  logic [16:0]                 accumulator_low;
  logic signed [16:0]          accumulator_high;
  logic                        accumulator_carry;
  logic [17:0]                 low_sum;
  logic signed [16:0]          high_addend;
  logic signed [33:0]          accumulator;
  logic signed [19:0]          accumulator_scaled;

  // SRAM read data straight into a flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
      word_delayed <= '0;
      update_symbol_q <= '0;
    end else begin
      read_word <= read_data;
      word_delayed <= read_word;
      update_symbol_q <= update_symbol;
    end
  end

  // e * x(k+d), ready with word_delayed
  ec_multiplier u_update_multiplier (
    .clk         (clk),
    .rst_n       (rst_n),
    .coefficient (error),
    .symbol      ($signed(update_symbol_q)),
    .product     (update_product)
  );

  // The update is e x / 2^(6 + s). At the transmit power of 2^20 (2-PAM of +-1024, and about that for
  // precoded data) this is a normalized step of 2^-s, a time constant of 2^s symbols. The error comes back
  // two to four symbols after its estimate, and with that delay 64 taps diverged at a step of 2^-6, so s
  // should stay at 8 or above. s = 0 freezes the taps.
  // The update is rounded, shifting one place short and adding the last bit back. A plain floor pulls every
  // tap down by half a unit a symbol. Updates beyond 18 bits are clamped, which saturates the tap anyway.
  assign update_half = update_product >>> (5'd5 + 5'(step_shift));

  always_comb begin
    if (step_shift == 4'd0) begin
      update_delta = '0;
    end else if (update_half > 28'sd262141) begin
      update_delta = 18'sd131071;
    end else if (update_half < -28'sd262143) begin
      update_delta = -18'sd131071;
    end else begin
      update_delta = 18'((update_half + 28'sd1) >>> 1);
    end
  end

  assign tap_sum = 19'(signed'(word_delayed[15:0])) + 19'(update_delta);

  // saturate to 16 bits
  always_comb begin
    if (tap_sum > 19'sd32767) begin
      tap_updated = 16'sd32767;
    end else if (tap_sum < -19'sd32768) begin
      tap_updated = -16'sd32768;
    end else begin
      tap_updated = tap_sum[15:0];
    end
  end

  // new active tap by pass kind
  always_comb begin
    if (clear_mode) begin
      active_next = '0;
    end else if (warm_mode) begin
      active_next = signed'(word_delayed[31:16]);
    end else if (save_mode) begin
      active_next = signed'(word_delayed[15:0]);
    end else begin
      active_next = tap_updated;
    end
  end

  // write-back word, the mask picks the half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
      active_q <= '0;
    end else begin
      write_data <= {word_delayed[15:0], active_next};
      active_q <= active_next;
    end
  end

  // new tap times x(k)
  ec_multiplier u_estimate_multiplier (
    .clk         (clk),
    .rst_n       (rst_n),
    .coefficient (active_q),
    .symbol      ($signed(tap_symbol)),
    .product     (estimate_product)
  );

  // The accumulator runs in two 17-bit halves, the carry of the lower half
  // entering the upper half one cycle later. Once accumulate_enable drops, the
  // last carry is added in the next cycle. The lower half starts at 2^13 so
  // that the shift by 14 below rounds.
  assign low_sum = {1'b0, accumulator_low} + {1'b0, estimate_product[16:0]};
  assign high_addend = accumulate_enable ? 17'($signed(estimate_product[27:17])) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_low <= '0;
      accumulator_high <= '0;
      accumulator_carry <= 1'b0;
    end else if (accumulate_start) begin
      accumulator_low <= 17'd8192;
      accumulator_high <= '0;
      accumulator_carry <= 1'b0;
    end else begin
      if (accumulate_enable) begin
        accumulator_low <= low_sum[16:0];
      end
      accumulator_carry <= accumulate_enable && low_sum[17];
      accumulator_high <= accumulator_high + high_addend + 17'(accumulator_carry);
    end
  end

  // A tap of 1.0 (Q1.14) carries one transmit unit into one residual unit,
  // hence the shift by 14.
  assign accumulator = {accumulator_high, accumulator_low};
  assign accumulator_scaled = accumulator[33:14];

  // saturate to 16 bits
  always_comb begin
    if (accumulator_scaled[19:15] == '0 || accumulator_scaled[19:15] == '1) begin
      estimate = accumulator_scaled[15:0];
    end else if (accumulator_scaled[19]) begin
      estimate = 16'h8000;
    end else begin
      estimate = 16'h7FFF;
    end
  end

endmodule

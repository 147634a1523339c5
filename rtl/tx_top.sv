// Transmit symbol path of one pair. Every strobe latches the mode of the next symbol and starts a four-cycle
// preparation (payload bits, scrambler, trellis encoder and mapper, or tone sample) into x_next. When the
// next strobe fires, tx_symbol is loaded from x_next, less the rounded precoder sum in data mode, so the word
// is registered and valid in the tx_strobe cycle. Exchange bits go through the 2-PAM training scrambler, which
// runs on from the training, so the line carries no long runs of one level.
module tx_top
  import cierzo_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // control from the sequencer
  input  logic [2:0]             tx_mode,
  input  logic                   role,
  input  logic                   pam32,
  input  logic [15:0]            symbol_period,
  input  logic [2:0]             tone_carrier,
  input  logic [15:0]            dpsk_bits,
  input  logic                   dpsk_send,
  output logic                   dpsk_busy,

  // STU-R transmit timing from the receive NCO
  input  logic                   nco_symbol_tick,
  input  logic [7:0]             nco_fraction,

  // coefficient exchange bits, one a symbol in TX_EXCHANGE
  input  logic                   exchange_bit,
  input  logic                   exchange_valid,
  output logic                   exchange_take,

  // payload nibbles from the host FIFO
  input  logic [3:0]             tx_payload_data,
  input  logic                   tx_payload_valid,
  output logic                   tx_payload_take,

  // precoder feedback from the DFE SRAM pass
  input  logic [TX_SYMBOL_W+3:0] precoder_sum,
  input  logic                   precoder_sum_valid,

  // symbol out
  output logic                   tx_strobe,
  output logic [TX_SYMBOL_W-1:0] tx_symbol
);

  localparam logic [TX_SYMBOL_W-1:0] PAM2_PLUS = 12'd1024;
  localparam logic [TX_SYMBOL_W-1:0] PAM2_MINUS = -12'd1024;

  logic                   strobe_next;
  logic [3:0]             prep_stage;
  logic [2:0]             symbol_mode;
  logic [2:0]             last_mode;
  logic                   restart;
  logic                   data_symbol;
  logic [2:0]             bit_count;
  logic [7:0]             payload_bits;
  logic [3:0]             payload_count;
  logic                   refill;
  logic [3:0]             refill_nibble;
  logic [3:0]             scrambler_in;
  logic [3:0]             scrambled;
  logic [TX_SYMBOL_W-1:0] level_word;
  logic [TX_SYMBOL_W-1:0] tone_sample;
  logic [TX_SYMBOL_W-1:0] x_next;
  logic [TX_SYMBOL_W:0]   sum_hold;
  logic                   sum_held;
  logic [TX_SYMBOL_W:0]   sum_used;
  logic [TX_SYMBOL_W-1:0] feedback;
  logic                   unused_sum_bits;

  tx_timing u_timing (
    .clk             (clk),
    .rst_n           (rst_n),
    .role            (role),
    .symbol_period   (symbol_period),
    .nco_symbol_tick (nco_symbol_tick),
    .nco_fraction    (nco_fraction),
    .strobe_next     (strobe_next),
    .tx_strobe       (tx_strobe)
  );

  tx_tone u_tone (
    .clk          (clk),
    .rst_n        (rst_n),
    .symbol_step  (strobe_next),
    .tone_carrier (tone_carrier),
    .dpsk_bits    (dpsk_bits),
    .dpsk_send    (dpsk_send),
    .dpsk_busy    (dpsk_busy),
    .tone_sample  (tone_sample)
  );

  // symbol mode and preparation steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prep_stage <= '0;
      symbol_mode <= TX_SILENT;
      last_mode <= TX_SILENT;
    end else begin
      prep_stage <= {prep_stage[2:0], strobe_next};
      if (strobe_next) begin
        symbol_mode <= tx_mode;
        last_mode <= symbol_mode;
      end
    end
  end

  // The scrambler starts from zero on entry to 2-PAM as well as to data mode, because a state left at all ones
  // would hold the constant-one training input at +1.
  assign restart = (symbol_mode != last_mode) && ((symbol_mode == TX_DATA) || (symbol_mode == TX_PAM2));
  assign data_symbol = (symbol_mode == TX_DATA);

  always_comb begin
    if ((symbol_mode == TX_PAM2) || (symbol_mode == TX_EXCHANGE)) begin
      bit_count = 3'd1;
    end else if (!data_symbol) begin
      bit_count = 3'd0;
    end else if (pam32) begin
      bit_count = 3'd4;
    end else begin
      bit_count = 3'd3;
    end
  end

  // Payload bits wait in a buffer of up to seven, next bit in bit 7. When the FIFO is empty a zero nibble
  // goes in its place, so idle stays nibble-aligned in the far end's receive stream in TC-PAM16 too.
  assign refill = prep_stage[0] && data_symbol && (restart || (payload_count < 4'(bit_count)));
  assign refill_nibble = tx_payload_valid ? tx_payload_data : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_bits <= '0;
      payload_count <= '0;
      tx_payload_take <= 1'b0;
    end else begin
      tx_payload_take <= refill && tx_payload_valid;
      if (refill && restart) begin
        payload_bits <= {refill_nibble, 4'd0};
        payload_count <= 4'd4;
      end else if (refill) begin
        payload_bits <= payload_bits | ({refill_nibble, 4'd0} >> payload_count);
        payload_count <= payload_count + 4'd4;
      end else if (prep_stage[1] && data_symbol) begin
        payload_bits <= payload_bits << bit_count;
        payload_count <= payload_count - 4'(bit_count);
      end
    end
  end

  // scrambler, trellis and mapper
  // 2-PAM training scrambles ones. An exchange symbol scrambles the frame bit, or a one while the frame waits
  // for its next word.
  always_comb begin
    if (data_symbol) begin
      scrambler_in = payload_bits[7:4];
    end else if ((symbol_mode == TX_EXCHANGE) && exchange_valid) begin
      scrambler_in = {exchange_bit, 3'b000};
    end else begin
      scrambler_in = 4'b1000;
    end
  end

  tx_scrambler u_scrambler (
    .clk       (clk),
    .rst_n     (rst_n),
    .role      (role),
    .clear     (prep_stage[0] && restart),
    .step      (prep_stage[1] && (bit_count != 3'd0)),
    .bit_count (bit_count),
    .in_bits   (scrambler_in),
    .out_bits  (scrambled)
  );

  tx_trellis u_trellis (
    .clk        (clk),
    .rst_n      (rst_n),
    .pam32      (pam32),
    .clear      (prep_stage[0] && restart && data_symbol),
    .step       (prep_stage[2] && data_symbol),
    .in_bits    (scrambled),
    .level_word (level_word)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_next <= '0;
    end else if (prep_stage[3]) begin
      case (symbol_mode)
        TX_TONE: x_next <= tone_sample;
        TX_PAM2, TX_EXCHANGE: x_next <= scrambled[3] ? PAM2_PLUS : PAM2_MINUS;
        TX_DATA: x_next <= level_word;
        default: x_next <= '0;
      endcase
    end
  end

  // precoder sum of the coming symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_hold <= '0;
      sum_held <= 1'b0;
    end else if (strobe_next) begin
      sum_held <= 1'b0;
    end else if (precoder_sum_valid) begin
      sum_hold <= precoder_sum[TX_SYMBOL_W+3:3];
      sum_held <= 1'b1;
    end
  end

  always_comb begin
    if (precoder_sum_valid) begin
      sum_used = precoder_sum[TX_SYMBOL_W+3:3];
    end else if (sum_held) begin
      sum_used = sum_hold;
    end else begin
      sum_used = '0;
    end
  end

  // Rounding half up needs only bit 3 of the fraction.
  assign unused_sum_bits = ^precoder_sum[2:0];

  // round(sum / 16), taken modulo 2^12 like the result
  assign feedback = sum_used[TX_SYMBOL_W:1] + {{(TX_SYMBOL_W-1){1'b0}}, sum_used[0]};

  // symbol out
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_symbol <= '0;
      exchange_take <= 1'b0;
    end else begin
      exchange_take <= prep_stage[1] && (symbol_mode == TX_EXCHANGE) && exchange_valid;
      if (strobe_next) begin
        tx_symbol <= data_symbol ? x_next - feedback : x_next;
      end
    end
  end

endmodule

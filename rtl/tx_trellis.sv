// Trellis encoder and TC-PAM mapper. The coded bit b (bit 3 of the step) passes the 16-state rate-1/2 code
// with generators 23 and 35 octal to give the subset q, and the uncoded bits u below it pick the point
// i = 4u + q. The word is the level 2i - (N-1) at the transmit scale: x64 in TC-PAM32, x128 in TC-PAM16.
module tx_trellis
  import cierzo_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   pam32,
  input  logic                   clear,
  input  logic                   step,
  input  logic [3:0]             in_bits,
  output logic [TX_SYMBOL_W-1:0] level_word
);

  // encoder state, bit 0 = newest coded bit
  logic [3:0]             state;
  logic                   coded;
  logic                   y0;
  logic                   y1;
  logic [4:0]             point;
  logic [TX_SYMBOL_W-1:0] word;

  assign coded = in_bits[3];
  assign y0 = coded ^ state[2] ^ state[3];
  assign y1 = coded ^ state[0] ^ state[1] ^ state[3];

  // point index and level
  always_comb begin
    if (pam32) begin
      point = {in_bits[2:0], y1, y0};
      word = {point, 7'd0} - 12'd1984;
    end else begin
      point = {1'b0, in_bits[2:1], y1, y0};
      word = {point[3:0], 8'd0} - 12'd1920;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
      level_word <= '0;
    end else if (clear) begin
      state <= '0;
    end else if (step) begin
      state <= {state[2:0], coded};
      level_word <= word;
    end
  end

endmodule

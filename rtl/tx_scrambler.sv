// Self-synchronizing transmit scrambler, up to four bits a step, first bit in bit 3. STU-C sends
// out(n) = in(n) ^ out(n-18) ^ out(n-23) and STU-R sends out(n) = in(n) ^ out(n-5) ^ out(n-23). The shortest
// tap is five bits back, so the four bits of a step never depend on each other.
module tx_scrambler (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       role,
  input  logic       clear,
  input  logic       step,
  input  logic [2:0] bit_count,
  input  logic [3:0] in_bits,
  output logic [3:0] out_bits
);

  // history, bit 0 = newest output
  logic [22:0] history;
  logic [22:0] history_next;
  logic [3:0]  scrambled;

  always_comb begin
    history_next = history;
    scrambled = '0;
    for (int i = 0; i < 4; i++) begin
      if (3'(i) < bit_count) begin
        if (role) begin
          scrambled[3 - i] = in_bits[3 - i] ^ history_next[4] ^ history_next[22];
        end else begin
          scrambled[3 - i] = in_bits[3 - i] ^ history_next[17] ^ history_next[22];
        end
        history_next = {history_next[21:0], scrambled[3 - i]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
      out_bits <= '0;
    end else if (clear) begin
      history <= '0;
    end else if (step) begin
      history <= history_next;
      out_bits <= scrambled;
    end
  end

endmodule

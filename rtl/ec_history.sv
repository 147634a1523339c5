// Transmit history of one pair: the last HISTORY_DEPTH transmit words in flops,
// newest in entry 0. The shift register runs on a clock gated by tx_strobe, so it
// moves once a symbol. Two read ports serve the precoder pass, which reads entries
// 2k and 2k+1 together, and one serves the echo pass, which reads one entry a cycle.
module ec_history
  import cierzo_pkg::*;
#(
  parameter int PASS_SPAN = 71,
  parameter int PASS_OFFSET = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   tx_strobe,
  input  logic [TX_SYMBOL_W-1:0] tx_symbol,

  // precoder pass
  input  logic [6:0]             precoder_addr_a,
  input  logic [6:0]             precoder_addr_b,
  output logic [TX_SYMBOL_W-1:0] precoder_data_a,
  output logic [TX_SYMBOL_W-1:0] precoder_data_b,

  // echo pass, entries PASS_OFFSET to PASS_OFFSET+PASS_SPAN-1 at addresses from 0, zero above
  input  logic [6:0]             pass_addr,
  output logic [TX_SYMBOL_W-1:0] pass_data
);

  logic                   shift_clk;
  logic [TX_SYMBOL_W-1:0] history [HISTORY_DEPTH];
  logic [TX_SYMBOL_W-1:0] pass_window [HISTORY_DEPTH];
  logic [TX_SYMBOL_W-1:0] even_entries [HISTORY_DEPTH/2];
  logic [TX_SYMBOL_W-1:0] odd_entries [HISTORY_DEPTH/2];

  cell_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (tx_strobe),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  // shift register
  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < HISTORY_DEPTH; i++) begin
        history[i] <= '0;
      end
    end else begin
      history[0] <= tx_symbol;
      for (int i = 1; i < HISTORY_DEPTH; i++) begin
        history[i] <= history[i-1];
      end
    end
  end

  // precoder reads
  // Port a only ever reads even entries and port b odd ones, so each select spans half the history.
  always_comb begin
    for (int i = 0; i < HISTORY_DEPTH / 2; i++) begin
      even_entries[i] = history[2*i];
      odd_entries[i] = history[2*i+1];
    end
  end

  assign precoder_data_a = even_entries[precoder_addr_a[6:1]];
  assign precoder_data_b = odd_entries[precoder_addr_b[6:1]];

  // echo pass read
  always_comb begin
    for (int i = 0; i < HISTORY_DEPTH; i++) begin
      pass_window[i] = '0;
    end
    for (int i = 0; i < PASS_SPAN; i++) begin
      pass_window[i] = history[i + PASS_OFFSET];
    end
  end

  assign pass_data = pass_window[pass_addr];

endmodule

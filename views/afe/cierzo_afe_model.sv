// Behavioural model of the line front end, with the line, far end and echo of line_pkg
`timescale 1ns / 1ps

module cierzo_afe (
  output wire        afe_clk,
  input  wire        afe_ref,

  output wire [13:0] afe_rx_data_p0,
  output wire        afe_rx_strobe_p0,
  input  wire [11:0] afe_tx_data_p0,
  input  wire        afe_tx_strobe_p0,
  input  wire [3:0]  afe_pga_gain_p0,
  input  wire        afe_en_p0,

  output wire [13:0] afe_rx_data_p1,
  output wire        afe_rx_strobe_p1,
  input  wire [11:0] afe_tx_data_p1,
  input  wire        afe_tx_strobe_p1,
  input  wire [3:0]  afe_pga_gain_p1,
  input  wire        afe_en_p1,

  inout  wire        line_txp_p0,
  inout  wire        line_txn_p0,
  inout  wire        line_rxp_p0,
  inout  wire        line_rxn_p0,
  inout  wire        line_txp_p1,
  inout  wire        line_txn_p1,
  inout  wire        line_rxp_p1,
  inout  wire        line_rxn_p1,
  inout  wire        afe_rbias,
  inout  wire        avdd_p0,
  inout  wire        avss_p0,
  inout  wire        avdd_p1,
  inout  wire        avss_p1,
  inout  wire        avdd_com,
  inout  wire        avss_com
);

  // receive and transmit timing at the pins, ns
  localparam real RX_VALID_NS = 11.0;
  localparam real TX_SETUP_NS = 13.0;

  // sample cycle of 12 afe_clk periods, pair 1 five cycles after pair 0
  localparam int SAMPLE_CYCLES = 12;
  localparam int PAIR1_OFFSET = 5;

  assign afe_clk = afe_ref;

  logic [13:0] rx_data [2];
  logic        rx_strobe [2];
  int          cycle = 0;

  initial begin
    rx_data[0] = '0;
    rx_data[1] = '0;
    rx_strobe[0] = 1'b0;
    rx_strobe[1] = 1'b0;
  end

  assign afe_rx_data_p0 = rx_data[0];
  assign afe_rx_strobe_p0 = rx_strobe[0];
  assign afe_rx_data_p1 = rx_data[1];
  assign afe_rx_strobe_p1 = rx_strobe[1];

  // receive samples
  always @(posedge afe_clk) begin
    real edge_time;
    logic [13:0] sample [2];
    logic strobe [2];
    edge_time = $realtime;
    for (int pair = 0; pair < 2; pair++) begin
      strobe[pair] = ((cycle + (pair == 1 ? SAMPLE_CYCLES - PAIR1_OFFSET : 0)) % SAMPLE_CYCLES == 0) &&
                     !line_pkg::strobe_stop[pair];
      sample[pair] = rx_data[pair];
      if (strobe[pair]) begin
        sample[pair] = line_pkg::rx_sample(pair, edge_time);
        if (!(pair == 0 ? afe_en_p0 : afe_en_p1)) sample[pair] = '0;
      end
    end
    cycle = (cycle + 1) % SAMPLE_CYCLES;
    #(RX_VALID_NS);
    for (int pair = 0; pair < 2; pair++) begin
      rx_strobe[pair] = strobe[pair];
      rx_data[pair] = sample[pair];
    end
  end

  // transmit words, with the setup time checked at the taking edge
  realtime tx_change [2] = '{0.0, 0.0};

  always @(afe_tx_data_p0 or afe_tx_strobe_p0) tx_change[0] = $realtime;
  always @(afe_tx_data_p1 or afe_tx_strobe_p1) tx_change[1] = $realtime;

  always @(posedge afe_clk) begin
    if (afe_tx_strobe_p0 === 1'b1) take(0, afe_tx_data_p0, afe_en_p0);
    if (afe_tx_strobe_p1 === 1'b1) take(1, afe_tx_data_p1, afe_en_p1);
  end

  task automatic take(input int pair, input logic [11:0] word, input logic enable);
    if ($realtime - tx_change[pair] < TX_SETUP_NS && $realtime > 0)
      $error("AFE pair %0d: transmit word changed %.3f ns before the afe_clk edge", pair, $realtime - tx_change[pair]);
    if ($isunknown(word))
      $error("AFE pair %0d: unknown transmit word at the strobe", pair);
    if (enable === 1'b1)
      line_pkg::tx_word(pair, $signed(word), $realtime);
  endtask

endmodule

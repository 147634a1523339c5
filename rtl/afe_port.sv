// AFE boundary of one pair. The receive strobe goes straight through a synchronizer into clk_core, and the
// sample word, which the AFE holds until its next strobe, is captured on the detected edge, so there is no
// afe_clk register on the receive side. Transmit symbols cross to afe_clk by a toggle handshake and leave from
// afe_clk registers together with the static controls. Every AFE-bound pin is forced to its reset value while
// test_mode is high, because those registers shift scan data in test mode.
module afe_port
  import cierzo_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   afe_clk,
  input  logic                   afe_rst_n,
  input  logic                   test_mode,

  // AFE pins
  input  logic [RX_SAMPLE_W-1:0] afe_rx_data,
  input  logic                   afe_rx_strobe,
  output logic [TX_SYMBOL_W-1:0] afe_tx_data,
  output logic                   afe_tx_strobe,
  output logic [3:0]             afe_pga_gain,
  output logic                   afe_en,

  // clk_core side
  output logic [RX_SAMPLE_W-1:0] rx_sample,
  output logic                   rx_sample_valid,
  output logic                   strobe_lost,
  input  logic [TX_SYMBOL_W-1:0] tx_symbol,
  input  logic                   tx_symbol_valid,
  input  logic [3:0]             pga_gain,
  input  logic                   afe_enable
);

  // receive strobe synchronizer
  logic strobe_sync;
  logic strobe_seen;
  logic strobe_edge;

  cell_sync #(
    .WIDTH (1)
  ) u_strobe_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (afe_rx_strobe),
    .sync_out (strobe_sync)
  );

  assign strobe_edge = strobe_sync & ~strobe_seen;

  // sample capture
  // afe_rx_data is taken without its own synchronizer. It has been stable for at least 11 ns plus two
  // clk_core cycles when the edge is seen and holds for the whole sample interval after that.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_seen <= 1'b0;
      rx_sample <= '0;
      rx_sample_valid <= 1'b0;
    end else begin
      strobe_seen <= strobe_sync;
      rx_sample_valid <= strobe_edge;
      if (strobe_edge) begin
        rx_sample <= afe_rx_data;
      end
    end
  end

  // strobe watchdog
  logic [7:0] strobe_silence;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_silence <= '0;
      strobe_lost <= 1'b0;
    end else if (strobe_edge) begin
      strobe_silence <= '0;
      strobe_lost <= 1'b0;
    end else if (strobe_silence == 8'hFF) begin
      strobe_lost <= 1'b1;
    end else begin
      strobe_silence <= strobe_silence + 8'd1;
    end
  end

  // transmit word and toggle, clk_core side
  logic [TX_SYMBOL_W-1:0] tx_hold;
  logic                   tx_toggle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_hold <= '0;
      tx_toggle <= 1'b0;
    end else if (tx_symbol_valid) begin
      tx_hold <= tx_symbol;
      tx_toggle <= ~tx_toggle;
    end
  end

  // controls and toggle into afe_clk
  logic                   toggle_sync;
  logic                   toggle_seen;
  logic [4:0]             control_sync;
  logic [4:0]             control_last;
  logic [TX_SYMBOL_W-1:0] tx_data_reg;
  logic                   tx_strobe_reg;
  logic [3:0]             pga_gain_reg;
  logic                   afe_en_reg;

  cell_sync #(
    .WIDTH (1)
  ) u_toggle_sync (
    .clk      (afe_clk),
    .rst_n    (afe_rst_n),
    .async_in (tx_toggle),
    .sync_out (toggle_sync)
  );

  cell_sync #(
    .WIDTH (5)
  ) u_control_sync (
    .clk      (afe_clk),
    .rst_n    (afe_rst_n),
    .async_in ({afe_enable, pga_gain}),
    .sync_out (control_sync)
  );

  // afe_clk output registers
  // tx_hold is read here without a synchronizer. It was written before the toggle and stays put for a whole
  // symbol, far longer than the three afe_clk cycles the toggle needs to arrive.
  // The PGA code and enable are taken only once two synchronized samples agree, so a code that changes while
  // it crosses never reaches the pins half updated.
  always_ff @(posedge afe_clk or negedge afe_rst_n) begin
    if (!afe_rst_n) begin
      toggle_seen <= 1'b0;
      control_last <= '0;
      tx_data_reg <= '0;
      tx_strobe_reg <= 1'b0;
      pga_gain_reg <= '0;
      afe_en_reg <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
      control_last <= control_sync;
      tx_strobe_reg <= toggle_sync ^ toggle_seen;
      if (toggle_sync ^ toggle_seen) begin
        tx_data_reg <= tx_hold;
      end
      if (control_sync == control_last) begin
        pga_gain_reg <= control_sync[3:0];
        afe_en_reg <= control_sync[4];
      end
    end
  end

  // test mode forcing
  // The gates sit after the registers, not in front of them, because in shift mode the registers themselves
  // carry scan data.
  assign afe_tx_data = test_mode ? '0 : tx_data_reg;
  assign afe_tx_strobe = tx_strobe_reg & ~test_mode;
  assign afe_pga_gain = test_mode ? 4'd0 : pga_gain_reg;
  assign afe_en = afe_en_reg & ~test_mode;

endmodule

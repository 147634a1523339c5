// Unit bench for afe_port: sample capture, strobe watchdog, transmit handshake, static controls, test mode
module rx_afe_port_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cierzo_pkg::*;

  logic clk = 1'b0;
  logic afe_clk = 1'b0;
  logic rst_n = 1'b0;
  logic afe_rst_n = 1'b0;

  always #3.571 clk = ~clk;
  always #13.563 afe_clk = ~afe_clk;

  logic                   test_mode = 1'b0;
  logic [RX_SAMPLE_W-1:0] afe_rx_data = '0;
  logic                   afe_rx_strobe = 1'b0;
  logic [TX_SYMBOL_W-1:0] afe_tx_data;
  logic                   afe_tx_strobe;
  logic [3:0]             afe_pga_gain;
  logic                   afe_en;
  logic [RX_SAMPLE_W-1:0] rx_sample;
  logic                   rx_sample_valid;
  logic                   strobe_lost;
  logic [TX_SYMBOL_W-1:0] tx_symbol = '0;
  logic                   tx_symbol_valid = 1'b0;
  logic [3:0]             pga_gain = 4'd0;
  logic                   afe_enable = 1'b0;

  afe_port u_afe_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .afe_clk         (afe_clk),
    .afe_rst_n       (afe_rst_n),
    .test_mode       (test_mode),
    .afe_rx_data     (afe_rx_data),
    .afe_rx_strobe   (afe_rx_strobe),
    .afe_tx_data     (afe_tx_data),
    .afe_tx_strobe   (afe_tx_strobe),
    .afe_pga_gain    (afe_pga_gain),
    .afe_en          (afe_en),
    .rx_sample       (rx_sample),
    .rx_sample_valid (rx_sample_valid),
    .strobe_lost     (strobe_lost),
    .tx_symbol       (tx_symbol),
    .tx_symbol_valid (tx_symbol_valid),
    .pga_gain        (pga_gain),
    .afe_enable      (afe_enable)
  );

  int failures = 0;

  // AFE receive side, 12 afe_clk cycles a sample while running
  bit                     afe_running = 1'b1;
  int                     afe_count = 0;
  logic [RX_SAMPLE_W-1:0] sent_samples [$];

  always @(posedge afe_clk) begin
    if (afe_running && afe_count == 11) begin
      afe_count = 0;
      #11;
      afe_rx_data = RX_SAMPLE_W'($urandom);
      sent_samples.push_back(afe_rx_data);
      afe_rx_strobe = 1'b1;
    end else begin
      if (afe_count == 0) begin
        #11;
        afe_rx_strobe = 1'b0;
      end
      afe_count = afe_running ? afe_count + 1 : 1;
    end
  end

  // captured samples must match, in order
  int  captured = 0;
  int  since_sample = 0;
  int  lost_at = -1;

  always @(posedge clk) begin
    if (rx_sample_valid) begin
      if (rx_sample != sent_samples.pop_front()) begin
        $display("sample %0d captured wrong", captured);
        failures++;
      end
      captured++;
      since_sample = 0;
    end else begin
      since_sample++;
    end
    if (strobe_lost && lost_at < 0) begin
      lost_at = since_sample;
    end
  end

  // transmit words seen at the AFE, one afe_clk cycle of strobe each
  logic [TX_SYMBOL_W-1:0] sent_symbols [$];
  int                     delivered = 0;
  bit                     strobe_seen_last = 1'b0;

  always @(posedge afe_clk) begin
    if (afe_tx_strobe) begin
      if (strobe_seen_last) begin
        $display("transmit strobe longer than one afe_clk cycle");
        failures++;
      end
      if (afe_tx_data != sent_symbols.pop_front()) begin
        $display("transmit word %0d wrong", delivered);
        failures++;
      end
      delivered++;
    end
    strobe_seen_last = afe_tx_strobe;
  end

  task automatic send_symbols(int count);
    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      tx_symbol = TX_SYMBOL_W'($urandom);
      tx_symbol_valid = 1'b1;
      sent_symbols.push_back(tx_symbol);
      @(negedge clk);
      tx_symbol_valid = 1'b0;
      repeat (89) @(negedge clk);
    end
  endtask

  // pins held at reset values while test mode is on
  bit watch_test = 1'b0;

  always @(afe_tx_data or afe_tx_strobe or afe_pga_gain or afe_en) begin
    if (watch_test && (afe_tx_data != '0 || afe_tx_strobe || afe_pga_gain != 4'd0 || afe_en)) begin
      $display("AFE pin moved in test mode");
      failures++;
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    afe_rst_n = 1'b1;

    // static controls
    pga_gain = 4'd11;
    afe_enable = 1'b1;
    repeat (20) @(posedge clk);
    if (afe_pga_gain != 4'd11 || !afe_en) begin
      $display("static controls did not reach the pins");
      failures++;
    end

    // transmit while receiving
    send_symbols(40);
    repeat (40) @(posedge clk);
    if (delivered != 40 || captured < 70) begin
      $display("delivered %0d transmit words, captured %0d samples", delivered, captured);
      failures++;
    end

    // watchdog
    if (strobe_lost) begin
      $display("strobe lost while strobes run");
      failures++;
    end
    afe_running = 1'b0;
    repeat (400) @(posedge clk);
    if (!strobe_lost || lost_at < 255 || lost_at > 258) begin
      $display("watchdog rose %0d cycles after the last sample", lost_at);
      failures++;
    end
    afe_running = 1'b1;
    repeat (60) @(posedge clk);
    if (strobe_lost) begin
      $display("strobe lost did not fall at the next strobe");
      failures++;
    end

    // test mode
    test_mode = 1'b1;
    #1;
    watch_test = 1'b1;
    if (afe_tx_data != '0 || afe_tx_strobe || afe_pga_gain != 4'd0 || afe_en) begin
      $display("AFE pins not at reset values in test mode");
      failures++;
    end
    send_symbols(5);
    repeat (20) @(posedge clk);
    watch_test = 1'b0;
    test_mode = 1'b0;

    $display("captured %0d samples, delivered %0d transmit words, watchdog after %0d cycles", captured,
             delivered, lost_at);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

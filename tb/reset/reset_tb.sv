// Four-state start: no control output of the chip may be unknown once the shortest chip reset is over
`timescale 1ns / 1ps

module reset_tb;

  localparam real CLK_CORE_NS = 7.142;
  localparam real HCLK_NS = 40.0;
  localparam real AFE_REF_NS = 27.126;
  localparam real RESET_NS = 2 * HCLK_NS;

  // The reset is held from power-up, and the check starts once every domain's two-flop synchronizer has
  // released (two hclk edges, with margin).
  localparam real SETTLE_NS = 4 * HCLK_NS;
  localparam real RUN_NS = 10000.0;

  logic       clk_core = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic       hclk = 1'b0;
  logic [3:0] hi_data = 4'd0;
  logic       hi_valid = 1'b0;
  logic       hi_start = 1'b0;
  logic       afe_ref_clock = 1'b0;

  wire       irq;
  wire [1:0] led_link;
  wire [3:0] ho_data;
  wire       ho_valid;
  wire       ho_start;
  wire       hi_ready;
  wire       afe_ref = afe_ref_clock;
  wire       line_txp_p0, line_txn_p0, line_rxp_p0, line_rxn_p0;
  wire       line_txp_p1, line_txn_p1, line_rxp_p1, line_rxn_p1;
  wire       afe_rbias, avdd_p0, avss_p0, avdd_p1, avss_p1, avdd_com, avss_com;

  cierzo_chip dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .irq         (irq),
    .led_link    (led_link),
    .hclk        (hclk),
    .hi_data     (hi_data),
    .hi_valid    (hi_valid),
    .hi_start    (hi_start),
    .ho_data     (ho_data),
    .ho_valid    (ho_valid),
    .ho_start    (ho_start),
    .hi_ready    (hi_ready),
    .line_txp_p0 (line_txp_p0),
    .line_txn_p0 (line_txn_p0),
    .line_rxp_p0 (line_rxp_p0),
    .line_rxn_p0 (line_rxn_p0),
    .line_txp_p1 (line_txp_p1),
    .line_txn_p1 (line_txn_p1),
    .line_rxp_p1 (line_rxp_p1),
    .line_rxn_p1 (line_rxn_p1),
    .afe_ref     (afe_ref),
    .afe_rbias   (afe_rbias),
    .avdd_p0     (avdd_p0),
    .avss_p0     (avss_p0),
    .avdd_p1     (avdd_p1),
    .avss_p1     (avss_p1),
    .avdd_com    (avdd_com),
    .avss_com    (avss_com)
  );

  always #(CLK_CORE_NS / 2) clk_core = ~clk_core;
  always #(HCLK_NS / 2) hclk = ~hclk;
  always #(AFE_REF_NS / 2) afe_ref_clock = ~afe_ref_clock;

  // control outputs at the pads and every AFE-bound pin
  wire [9:0] chip_outputs = {irq, led_link, hi_ready, ho_valid, ho_start, ho_data};
  wire [35:0] afe_pins = {
    dut.u_afe.afe_tx_data_p0, dut.u_afe.afe_tx_strobe_p0, dut.u_afe.afe_pga_gain_p0, dut.u_afe.afe_en_p0,
    dut.u_afe.afe_tx_data_p1, dut.u_afe.afe_tx_strobe_p1, dut.u_afe.afe_pga_gain_p1, dut.u_afe.afe_en_p1
  };
  logic checking = 1'b0;
  int   unknowns = 0;
  int   samples = 0;

  task automatic look(string when);
    samples++;
    if ($isunknown({chip_outputs, afe_pins})) begin
      unknowns++;
      if (unknowns <= 8)
        $error("%s at %.3f ns: unknown output (irq %b, led_link %b, hi_ready %b, ho_valid %b, ho_start %b, %s)",
               when, $realtime, irq, led_link, hi_ready, ho_valid, ho_start,
               $sformatf("ho_data %b, AFE %b", ho_data, afe_pins));
    end
  endtask

  always @(chip_outputs or afe_pins) if (checking) look("change");
  always @(posedge clk_core) if (checking) look("clk_core");
  always @(posedge hclk) if (checking) look("hclk");
  always @(posedge afe_ref_clock) if (checking) look("afe_ref");

  // The AFE model samples the line model at every strobe, which loops without a symbol period, so both pairs
  // get the line model's default quiet line.
  initial begin
    line_pkg::set_defaults(0);
    line_pkg::set_defaults(1);
  end

  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    #(SETTLE_NS);
    checking = 1'b1;
    look("release");
    #(RUN_NS);
    checking = 1'b0;
    $display("%0d samples after reset, %0d with an unknown output", samples, unknowns);
    if (unknowns == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule

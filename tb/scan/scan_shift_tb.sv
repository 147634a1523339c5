// Scan shift through the four chains of the placed netlist, with the AFE pins held
`timescale 1ns / 1ps

module scan_shift_tb;

  // SCAN_LENGTH and SCAN_INVERTED, found in the netlist
  `include "scan_chains.svh"

  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int FLUSH_BITS = 64;

  logic       clk_core = 1'b0;
  logic       rst_n = 1'b1;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic       hclk = 1'b0;
  logic [3:0] hi_data = 4'd0;
  logic       hi_valid = 1'b0;
  logic       hi_start = 1'b0;
  logic       afe_ref_drive = 1'b0;

  wire       irq;
  wire [1:0] led_link;
  wire [3:0] ho_data;
  wire       ho_valid;
  wire       ho_start;
  wire       hi_ready;
  wire       afe_ref = afe_ref_drive;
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

  // Only clk_core runs: in test mode it must clock every flop, so hclk and afe_ref stay low.
  always #(SHIFT_PERIOD_NS / 2) clk_core = ~clk_core;

  // AFE-bound pins
  wire [35:0] afe_pins = {
    dut.u_afe.afe_tx_data_p0, dut.u_afe.afe_tx_strobe_p0, dut.u_afe.afe_pga_gain_p0, dut.u_afe.afe_en_p0,
    dut.u_afe.afe_tx_data_p1, dut.u_afe.afe_tx_strobe_p1, dut.u_afe.afe_pga_gain_p1, dut.u_afe.afe_en_p1
  };
  logic [35:0] afe_held;
  logic        afe_armed = 1'b0;
  int          afe_changes = 0;

  always @(afe_pins) begin
    if (afe_armed && afe_pins !== afe_held) begin
      afe_changes++;
      if (afe_changes <= 4) $error("AFE pins changed during shift at %0t: %h, held %h", $time, afe_pins, afe_held);
    end
  end

  int longest;
  int shifts;
  int first;
  logic expected;
  bit pattern [4][$];
  int errors [4];
  int compared [4];

  initial begin
    longest = 0;
    for (int chain = 0; chain < 4; chain++) begin
      if (SCAN_LENGTH[chain] < 1) $fatal(1, "chain %0d has no flops", chain);
      if (SCAN_LENGTH[chain] > longest) longest = SCAN_LENGTH[chain];
    end
    shifts = longest + FLUSH_BITS;

    // a different draw on each chain, so that crossed chains show
    for (int chain = 0; chain < 4; chain++) begin
      pattern[chain].push_back(1'b0);
      for (int shift = 1; shift <= shifts; shift++) pattern[chain].push_back(1'($urandom));
    end

    // Inputs change on the falling edge and outputs are read there, half a period away from the shift edge.
    @(negedge clk_core);
    afe_held = afe_pins;
    if ($isunknown(afe_held)) $error("AFE pins unknown in shift mode: %b", afe_held);
    afe_armed = 1'b1;
    for (int chain = 0; chain < 4; chain++) hi_data[chain] = pattern[chain][1];

    for (int shift = 1; shift <= shifts; shift++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < 4; chain++) begin
        first = shift - SCAN_LENGTH[chain] + 1;
        if (first >= 1) begin
          expected = pattern[chain][first] ^ SCAN_INVERTED[chain];
          compared[chain]++;
          if (ho_data[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 4)
              $error("chain %0d: bit %0d came out as %b after %0d shifts, expected %b", chain, first,
                     ho_data[chain], shift, expected);
          end
        end
        if (shift < shifts) hi_data[chain] = pattern[chain][shift + 1];
      end
    end

    for (int chain = 0; chain < 4; chain++)
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, SCAN_LENGTH[chain], compared[chain],
               errors[chain]);
    $display("AFE pins: %0d changes during %0d shifts", afe_changes, shifts);
    if (afe_changes == 0 && errors[0] + errors[1] + errors[2] + errors[3] == 0 && !$isunknown(afe_held))
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule

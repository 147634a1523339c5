module cierzo_chip (
  // control, west
  input  wire       clk_core,
  input  wire       rst_n,
  input  wire       test_mode,
  input  wire       scan_en,
  output wire       irq,
  output wire [1:0] led_link,

  // host, north
  input  wire       hclk,
  input  wire [3:0] hi_data,
  input  wire       hi_valid,
  input  wire       hi_start,
  output wire [3:0] ho_data,
  output wire       ho_valid,
  output wire       ho_start,
  output wire       hi_ready,

  // line front end, south and east
  input  wire       afe_ref,
  inout  wire       line_txp_p0,
  inout  wire       line_txn_p0,
  inout  wire       line_rxp_p0,
  inout  wire       line_rxn_p0,
  inout  wire       line_txp_p1,
  inout  wire       line_txn_p1,
  inout  wire       line_rxp_p1,
  inout  wire       line_rxn_p1,
  inout  wire       afe_rbias,
  inout  wire       avdd_p0,
  inout  wire       avss_p0,
  inout  wire       avdd_p1,
  inout  wire       avss_p1,
  inout  wire       avdd_com,
  inout  wire       avss_com
);

  // core side of the pads
  wire       core_clk;
  wire       core_rst_n;
  wire       core_test_mode;
  wire       core_scan_en;
  wire       core_irq;
  wire [1:0] core_led_link;
  wire       core_hclk;
  wire [3:0] core_hi_data;
  wire       core_hi_valid;
  wire       core_hi_start;
  wire [3:0] core_ho_data;
  wire       core_ho_valid;
  wire       core_ho_start;
  wire       core_hi_ready;
  wire       core_afe_ref;

  // AFE digital interface
  wire        afe_clk;
  wire [13:0] afe_rx_data_p0;
  wire        afe_rx_strobe_p0;
  wire [11:0] afe_tx_data_p0;
  wire        afe_tx_strobe_p0;
  wire [3:0]  afe_pga_gain_p0;
  wire        afe_en_p0;
  wire [13:0] afe_rx_data_p1;
  wire        afe_rx_strobe_p1;
  wire [11:0] afe_tx_data_p1;
  wire        afe_tx_strobe_p1;
  wire [3:0]  afe_pga_gain_p1;
  wire        afe_en_p1;

  // control pads
  sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core), .p2c(core_clk));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));
  sg13g2_IOPadOut16mA u_pad_irq (.pad(irq), .c2p(core_irq));
  sg13g2_IOPadOut16mA u_pad_led_link0 (.pad(led_link[0]), .c2p(core_led_link[0]));
  sg13g2_IOPadOut16mA u_pad_led_link1 (.pad(led_link[1]), .c2p(core_led_link[1]));

  // host pads
  sg13g2_IOPadIn u_pad_hclk (.pad(hclk), .p2c(core_hclk));
  sg13g2_IOPadIn u_pad_hi_data0 (.pad(hi_data[0]), .p2c(core_hi_data[0]));
  sg13g2_IOPadIn u_pad_hi_data1 (.pad(hi_data[1]), .p2c(core_hi_data[1]));
  sg13g2_IOPadIn u_pad_hi_data2 (.pad(hi_data[2]), .p2c(core_hi_data[2]));
  sg13g2_IOPadIn u_pad_hi_data3 (.pad(hi_data[3]), .p2c(core_hi_data[3]));
  sg13g2_IOPadIn u_pad_hi_valid (.pad(hi_valid), .p2c(core_hi_valid));
  sg13g2_IOPadIn u_pad_hi_start (.pad(hi_start), .p2c(core_hi_start));
  sg13g2_IOPadOut16mA u_pad_ho_data0 (.pad(ho_data[0]), .c2p(core_ho_data[0]));
  sg13g2_IOPadOut16mA u_pad_ho_data1 (.pad(ho_data[1]), .c2p(core_ho_data[1]));
  sg13g2_IOPadOut16mA u_pad_ho_data2 (.pad(ho_data[2]), .c2p(core_ho_data[2]));
  sg13g2_IOPadOut16mA u_pad_ho_data3 (.pad(ho_data[3]), .c2p(core_ho_data[3]));
  sg13g2_IOPadOut16mA u_pad_ho_valid (.pad(ho_valid), .c2p(core_ho_valid));
  sg13g2_IOPadOut16mA u_pad_ho_start (.pad(ho_start), .c2p(core_ho_start));
  sg13g2_IOPadOut16mA u_pad_hi_ready (.pad(hi_ready), .c2p(core_hi_ready));

  // line front end pads
  sg13g2_IOPadAnalog u_pad_line_txp_p0 (.pad(line_txp_p0), .padres());
  sg13g2_IOPadAnalog u_pad_line_txn_p0 (.pad(line_txn_p0), .padres());
  sg13g2_IOPadAnalog u_pad_line_rxp_p0 (.pad(line_rxp_p0), .padres());
  sg13g2_IOPadAnalog u_pad_line_rxn_p0 (.pad(line_rxn_p0), .padres());
  sg13g2_IOPadAnalog u_pad_line_txp_p1 (.pad(line_txp_p1), .padres());
  sg13g2_IOPadAnalog u_pad_line_txn_p1 (.pad(line_txn_p1), .padres());
  sg13g2_IOPadAnalog u_pad_line_rxp_p1 (.pad(line_rxp_p1), .padres());
  sg13g2_IOPadAnalog u_pad_line_rxn_p1 (.pad(line_rxn_p1), .padres());
  sg13g2_IOPadIn u_pad_afe_ref (.pad(afe_ref), .p2c(core_afe_ref));
  sg13g2_IOPadAnalog u_pad_afe_rbias (.pad(afe_rbias), .padres());
  sg13g2_IOPadAnalog u_pad_avdd_p0 (.pad(avdd_p0), .padres());
  sg13g2_IOPadAnalog u_pad_avss_p0 (.pad(avss_p0), .padres());
  sg13g2_IOPadAnalog u_pad_avdd_p1 (.pad(avdd_p1), .padres());
  sg13g2_IOPadAnalog u_pad_avss_p1 (.pad(avss_p1), .padres());
  sg13g2_IOPadAnalog u_pad_avdd_com (.pad(avdd_com), .padres());
  sg13g2_IOPadAnalog u_pad_avss_com (.pad(avss_com), .padres());

  // supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd3 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd4 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd5 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd6 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss4 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss5 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss6 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd3 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd4 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd5 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd6 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss3 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss4 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss5 ();

  // line front end
  cierzo_afe u_afe (
    .afe_clk          (afe_clk),
    .afe_rx_data_p0   (afe_rx_data_p0),
    .afe_rx_strobe_p0 (afe_rx_strobe_p0),
    .afe_tx_data_p0   (afe_tx_data_p0),
    .afe_tx_strobe_p0 (afe_tx_strobe_p0),
    .afe_pga_gain_p0  (afe_pga_gain_p0),
    .afe_en_p0        (afe_en_p0),
    .afe_rx_data_p1   (afe_rx_data_p1),
    .afe_rx_strobe_p1 (afe_rx_strobe_p1),
    .afe_tx_data_p1   (afe_tx_data_p1),
    .afe_tx_strobe_p1 (afe_tx_strobe_p1),
    .afe_pga_gain_p1  (afe_pga_gain_p1),
    .afe_en_p1        (afe_en_p1),
    .line_txp_p0      (line_txp_p0),
    .line_txn_p0      (line_txn_p0),
    .line_rxp_p0      (line_rxp_p0),
    .line_rxn_p0      (line_rxn_p0),
    .line_txp_p1      (line_txp_p1),
    .line_txn_p1      (line_txn_p1),
    .line_rxp_p1      (line_rxp_p1),
    .line_rxn_p1      (line_rxn_p1),
    .afe_ref          (core_afe_ref),
    .afe_rbias        (afe_rbias),
    .avdd_p0          (avdd_p0),
    .avss_p0          (avss_p0),
    .avdd_p1          (avdd_p1),
    .avss_p1          (avss_p1),
    .avdd_com         (avdd_com),
    .avss_com         (avss_com)
  );

  // digital core
  cierzo_core u_core (
    .clk_core         (core_clk),
    .rst_n            (core_rst_n),
    .test_mode        (core_test_mode),
    .scan_en          (core_scan_en),
    .irq              (core_irq),
    .led_link         (core_led_link),
    .hclk             (core_hclk),
    .hi_data          (core_hi_data),
    .hi_valid         (core_hi_valid),
    .hi_start         (core_hi_start),
    .ho_data          (core_ho_data),
    .ho_valid         (core_ho_valid),
    .ho_start         (core_ho_start),
    .hi_ready         (core_hi_ready),
    .afe_clk          (afe_clk),
    .afe_rx_data_p0   (afe_rx_data_p0),
    .afe_rx_strobe_p0 (afe_rx_strobe_p0),
    .afe_tx_data_p0   (afe_tx_data_p0),
    .afe_tx_strobe_p0 (afe_tx_strobe_p0),
    .afe_pga_gain_p0  (afe_pga_gain_p0),
    .afe_en_p0        (afe_en_p0),
    .afe_rx_data_p1   (afe_rx_data_p1),
    .afe_rx_strobe_p1 (afe_rx_strobe_p1),
    .afe_tx_data_p1   (afe_tx_data_p1),
    .afe_tx_strobe_p1 (afe_tx_strobe_p1),
    .afe_pga_gain_p1  (afe_pga_gain_p1),
    .afe_en_p1        (afe_en_p1)
  );

endmodule

module cierzo_core (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        irq,
  output logic [1:0]  led_link,

  input  logic        hclk,
  input  logic [3:0]  hi_data,
  input  logic        hi_valid,
  input  logic        hi_start,
  output logic [3:0]  ho_data,
  output logic        ho_valid,
  output logic        ho_start,
  output logic        hi_ready,

  input  logic        afe_clk,
  input  logic [13:0] afe_rx_data_p0,
  input  logic        afe_rx_strobe_p0,
  output logic [11:0] afe_tx_data_p0,
  output logic        afe_tx_strobe_p0,
  output logic [3:0]  afe_pga_gain_p0,
  output logic        afe_en_p0,
  input  logic [13:0] afe_rx_data_p1,
  input  logic        afe_rx_strobe_p1,
  output logic [11:0] afe_tx_data_p1,
  output logic        afe_tx_strobe_p1,
  output logic [3:0]  afe_pga_gain_p1,
  output logic        afe_en_p1
);

  // clocks and resets
  logic       afe_clk_muxed;
  logic       hclk_muxed;
  logic       core_rst_n;
  logic       hclk_rst_n;
  logic [1:0] pair_rst_n;
  logic [1:0] pair_afe_rst_n;
  logic [1:0] hclk_pair_rst_n;
  logic [1:0] soft_reset_request;

  // host to pairs
  logic [1:0]       data_mode;
  logic [1:0]       state_change;
  logic [1:0]       strobe_lost;
  logic [1:0][3:0]  tx_payload_data;
  logic [1:0]       tx_payload_valid;
  logic [1:0]       tx_payload_take;
  logic [1:0][3:0]  rx_payload_data;
  logic [1:0]       rx_payload_valid;
  logic [1:0]       reg_wr;
  logic [1:0]       reg_rd;
  logic [5:0]       reg_addr;
  logic [15:0]      reg_wdata;
  logic [1:0][15:0] reg_rdata;
  logic [1:0]       mem_req;
  logic             mem_we;
  logic [1:0]       mem_ram;
  logic [7:0]       mem_addr;
  logic [31:0]      mem_wdata;
  logic [1:0]       mem_ack;
  logic [1:0][31:0] mem_rdata;

  // host output before the scan mux
  logic [3:0] host_ho_data;
  logic [3:0] scan_out;

  clock_reset u_clock_reset (
    .clk_core           (clk_core),
    .afe_clk_in         (afe_clk),
    .hclk_in            (hclk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .soft_reset_request (soft_reset_request),
    .afe_clk            (afe_clk_muxed),
    .hclk               (hclk_muxed),
    .core_rst_n         (core_rst_n),
    .hclk_rst_n         (hclk_rst_n),
    .pair_rst_n         (pair_rst_n),
    .pair_afe_rst_n     (pair_afe_rst_n),
    .hclk_pair_rst_n    (hclk_pair_rst_n)
  );

  host_top u_host (
    .hclk               (hclk_muxed),
    .hclk_rst_n         (hclk_rst_n),
    .hclk_pair_rst_n    (hclk_pair_rst_n),
    .hi_data            (hi_data),
    .hi_valid           (hi_valid),
    .hi_start           (hi_start),
    .hi_ready           (hi_ready),
    .ho_data            (host_ho_data),
    .ho_valid           (ho_valid),
    .ho_start           (ho_start),
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .pair_rst_n         (pair_rst_n),
    .soft_reset_request (soft_reset_request),
    .irq                (irq),
    .data_mode          (data_mode),
    .state_change       (state_change),
    .strobe_lost        (strobe_lost),
    .tx_payload_data    (tx_payload_data),
    .tx_payload_valid   (tx_payload_valid),
    .tx_payload_take    (tx_payload_take),
    .rx_payload_data    (rx_payload_data),
    .rx_payload_valid   (rx_payload_valid),
    .reg_wr             (reg_wr),
    .reg_rd             (reg_rd),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .mem_req            (mem_req),
    .mem_we             (mem_we),
    .mem_ram            (mem_ram),
    .mem_addr           (mem_addr),
    .mem_wdata          (mem_wdata),
    .mem_ack            (mem_ack),
    .mem_rdata          (mem_rdata)
  );

  pair_top u_pair0 (
    .clk              (clk_core),
    .rst_n            (pair_rst_n[0]),
    .afe_clk          (afe_clk_muxed),
    .afe_rst_n        (pair_afe_rst_n[0]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .afe_rx_data      (afe_rx_data_p0),
    .afe_rx_strobe    (afe_rx_strobe_p0),
    .afe_tx_data      (afe_tx_data_p0),
    .afe_tx_strobe    (afe_tx_strobe_p0),
    .afe_pga_gain     (afe_pga_gain_p0),
    .afe_en           (afe_en_p0),
    .reg_wr           (reg_wr[0]),
    .reg_rd           (reg_rd[0]),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata[0]),
    .host_mem_req     (mem_req[0]),
    .host_mem_we      (mem_we),
    .host_mem_ram     (mem_ram),
    .host_mem_addr    (mem_addr),
    .host_mem_wdata   (mem_wdata),
    .host_mem_ack     (mem_ack[0]),
    .host_mem_rdata   (mem_rdata[0]),
    .tx_payload_data  (tx_payload_data[0]),
    .tx_payload_valid (tx_payload_valid[0]),
    .tx_payload_take  (tx_payload_take[0]),
    .rx_payload_data  (rx_payload_data[0]),
    .rx_payload_valid (rx_payload_valid[0]),
    .data_mode        (data_mode[0]),
    .state_change     (state_change[0]),
    .strobe_lost      (strobe_lost[0])
  );

  pair_top u_pair1 (
    .clk              (clk_core),
    .rst_n            (pair_rst_n[1]),
    .afe_clk          (afe_clk_muxed),
    .afe_rst_n        (pair_afe_rst_n[1]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .afe_rx_data      (afe_rx_data_p1),
    .afe_rx_strobe    (afe_rx_strobe_p1),
    .afe_tx_data      (afe_tx_data_p1),
    .afe_tx_strobe    (afe_tx_strobe_p1),
    .afe_pga_gain     (afe_pga_gain_p1),
    .afe_en           (afe_en_p1),
    .reg_wr           (reg_wr[1]),
    .reg_rd           (reg_rd[1]),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata[1]),
    .host_mem_req     (mem_req[1]),
    .host_mem_we      (mem_we),
    .host_mem_ram     (mem_ram),
    .host_mem_addr    (mem_addr),
    .host_mem_wdata   (mem_wdata),
    .host_mem_ack     (mem_ack[1]),
    .host_mem_rdata   (mem_rdata[1]),
    .tx_payload_data  (tx_payload_data[1]),
    .tx_payload_valid (tx_payload_valid[1]),
    .tx_payload_take  (tx_payload_take[1]),
    .rx_payload_data  (rx_payload_data[1]),
    .rx_payload_valid (rx_payload_valid[1]),
    .data_mode        (data_mode[1]),
    .state_change     (state_change[1]),
    .strobe_lost      (strobe_lost[1])
  );

  assign led_link = data_mode;

  // Scan chains leave on the host output nibble. The stitcher replaces each tie with the last flop of its chain.
  for (genvar chain = 0; chain < 4; chain++) begin : g_scan_out
    cell_tie_low u_scan_tie (
      .low (scan_out[chain])
    );

    cell_scan_mux u_scan_mux (
      .func_in     (host_ho_data[chain]),
      .scan_in     (scan_out[chain]),
      .select_scan (test_mode),
      .out         (ho_data[chain])
    );
  end

endmodule

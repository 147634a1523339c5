module host_top
  import cierzo_pkg::*;
(
  // host clock domain
  input  logic              hclk,
  input  logic              hclk_rst_n,
  input  logic [1:0]        hclk_pair_rst_n,
  input  logic [3:0]        hi_data,
  input  logic              hi_valid,
  input  logic              hi_start,
  output logic              hi_ready,
  output logic [3:0]        ho_data,
  output logic              ho_valid,
  output logic              ho_start,

  // clk_core domain
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1:0]        pair_rst_n,
  output logic [1:0]        soft_reset_request,
  output logic              irq,

  // per pair
  input  logic [1:0]        data_mode,
  input  logic [1:0]        state_change,
  input  logic [1:0]        strobe_lost,

  output logic [1:0][3:0]   tx_payload_data,
  output logic [1:0]        tx_payload_valid,
  input  logic [1:0]        tx_payload_take,
  input  logic [1:0][3:0]   rx_payload_data,
  input  logic [1:0]        rx_payload_valid,

  output logic [1:0]        reg_wr,
  output logic [1:0]        reg_rd,
  output logic [5:0]        reg_addr,
  output logic [15:0]       reg_wdata,
  input  logic [1:0][15:0]  reg_rdata,

  output logic [1:0]        mem_req,
  output logic              mem_we,
  output logic [1:0]        mem_ram,
  output logic [7:0]        mem_addr,
  output logic [31:0]       mem_wdata,
  input  logic [1:0]        mem_ack,
  input  logic [1:0][31:0]  mem_rdata
);
endmodule

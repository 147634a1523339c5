module mem_arbiter
  import cierzo_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // sequencer, served first
  input  logic        seq_req,
  input  logic        seq_we,
  input  logic [1:0]  seq_ram,
  input  logic [7:0]  seq_addr,
  input  logic [31:0] seq_wdata,
  output logic        seq_ack,
  output logic [31:0] seq_rdata,

  // host
  input  logic        host_req,
  input  logic        host_we,
  input  logic [1:0]  host_ram,
  input  logic [7:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic [31:0] host_rdata,

  // echo SRAMs
  output logic        ec_req,
  output logic        ec_we,
  output logic [1:0]  ec_ram,
  output logic [7:0]  ec_addr,
  output logic [31:0] ec_wdata,
  input  logic        ec_ack,
  input  logic [31:0] ec_rdata,

  // DFE SRAM
  output logic        dfe_req,
  output logic        dfe_we,
  output logic [7:0]  dfe_addr,
  output logic [31:0] dfe_wdata,
  input  logic        dfe_ack,
  input  logic [31:0] dfe_rdata
);
endmodule

// Routes the sequencer's and the host's memory accesses of one pair to the
// echo SRAMs (RAM 0 and 1, in ec_top) and the DFE SRAM (RAM 2, in eq_top).
// The sequencer reaches the DFE SRAM alone and wins a tie there, while the host
// reaches all three, so the two can be served in parallel on different targets.
// The requesters hold their fields until ack, so the granted ones pass straight
// through; RAM 3 does not exist and acks the cycle after the request with 0.
module mem_arbiter
  import cierzo_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // sequencer, DFE SRAM only, served first
  input  logic        seq_req,
  input  logic        seq_we,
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

  logic seq_waiting;
  logic host_waiting;
  logic seq_new;
  logic host_new;

  logic ec_busy;
  logic dfe_busy;
  logic dfe_host;
  logic host_none_ack;

  logic host_to_ec;
  logic host_to_dfe;
  logic host_to_none;
  logic grant_ec_host;
  logic grant_dfe_seq;
  logic grant_dfe_host;

  logic seq_on_dfe;
  logic host_on_dfe;

  // new requests by target
  assign seq_new = seq_req && !seq_waiting;
  assign host_new = host_req && !host_waiting;

  assign host_to_ec = host_new && !host_ram[1];
  assign host_to_dfe = host_new && host_ram == RAM_DFE;
  assign host_to_none = host_new && host_ram == 2'd3;

  // grants, sequencer first on the DFE SRAM
  assign grant_ec_host = host_to_ec && !ec_busy;
  assign grant_dfe_seq = seq_new && !dfe_busy;
  assign grant_dfe_host = host_to_dfe && !dfe_busy && !seq_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ec_busy <= 1'b0;
      dfe_busy <= 1'b0;
      dfe_host <= 1'b0;
      host_none_ack <= 1'b0;
      seq_waiting <= 1'b0;
      host_waiting <= 1'b0;
    end else begin
      // echo channel
      if (grant_ec_host) begin
        ec_busy <= 1'b1;
      end else if (ec_ack) begin
        ec_busy <= 1'b0;
      end

      // DFE channel
      if (grant_dfe_seq || grant_dfe_host) begin
        dfe_busy <= 1'b1;
        dfe_host <= grant_dfe_host;
      end else if (dfe_ack) begin
        dfe_busy <= 1'b0;
      end

      // RAM 3
      host_none_ack <= host_to_none;

      // one access outstanding per requester
      if (grant_dfe_seq) begin
        seq_waiting <= 1'b1;
      end else if (seq_ack) begin
        seq_waiting <= 1'b0;
      end
      if (grant_ec_host || grant_dfe_host || host_to_none) begin
        host_waiting <= 1'b1;
      end else if (host_ack) begin
        host_waiting <= 1'b0;
      end
    end
  end

  // granted fields
  assign ec_req = ec_busy;
  assign ec_we = host_we;
  assign ec_ram = host_ram;
  assign ec_addr = host_addr;
  assign ec_wdata = host_wdata;

  assign dfe_req = dfe_busy;
  assign dfe_we = dfe_host ? host_we : seq_we;
  assign dfe_addr = dfe_host ? host_addr : seq_addr;
  assign dfe_wdata = dfe_host ? host_wdata : seq_wdata;

  // acks and read data back to the owner
  assign seq_on_dfe = dfe_busy && !dfe_host;
  assign host_on_dfe = dfe_busy && dfe_host;

  assign seq_ack = seq_on_dfe && dfe_ack;
  assign host_ack = (ec_busy && ec_ack) || (host_on_dfe && dfe_ack) || host_none_ack;

  assign seq_rdata = seq_on_dfe ? dfe_rdata : '0;

  always_comb begin
    host_rdata = '0;
    if (ec_busy) begin
      host_rdata = ec_rdata;
    end else if (host_on_dfe) begin
      host_rdata = dfe_rdata;
    end
  end

endmodule

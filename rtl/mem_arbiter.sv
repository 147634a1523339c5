// Routes the sequencer's and the host's memory accesses of one pair to the
// echo SRAMs (RAM 0 and 1, in ec_top) and the DFE SRAM (RAM 2, in eq_top).
// Each target serves one access at a time and the sequencer wins a tie, so
// the two requesters can be served in parallel on different targets. The
// requesters hold their fields until ack, so the granted ones pass straight
// through; RAM 3 does not exist and acks the cycle after the request with 0.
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

  logic seq_waiting;
  logic host_waiting;
  logic seq_new;
  logic host_new;

  logic ec_busy;
  logic ec_host;
  logic dfe_busy;
  logic dfe_host;
  logic seq_none_ack;
  logic host_none_ack;

  logic seq_to_ec;
  logic seq_to_dfe;
  logic seq_to_none;
  logic host_to_ec;
  logic host_to_dfe;
  logic host_to_none;
  logic grant_ec_seq;
  logic grant_ec_host;
  logic grant_dfe_seq;
  logic grant_dfe_host;

  logic seq_on_ec;
  logic seq_on_dfe;
  logic host_on_ec;
  logic host_on_dfe;

  // new requests by target
  assign seq_new = seq_req && !seq_waiting;
  assign host_new = host_req && !host_waiting;

  assign seq_to_ec = seq_new && !seq_ram[1];
  assign seq_to_dfe = seq_new && seq_ram == RAM_DFE;
  assign seq_to_none = seq_new && seq_ram == 2'd3;
  assign host_to_ec = host_new && !host_ram[1];
  assign host_to_dfe = host_new && host_ram == RAM_DFE;
  assign host_to_none = host_new && host_ram == 2'd3;

  // grants, sequencer first
  assign grant_ec_seq = seq_to_ec && !ec_busy;
  assign grant_ec_host = host_to_ec && !ec_busy && !seq_to_ec;
  assign grant_dfe_seq = seq_to_dfe && !dfe_busy;
  assign grant_dfe_host = host_to_dfe && !dfe_busy && !seq_to_dfe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ec_busy <= 1'b0;
      ec_host <= 1'b0;
      dfe_busy <= 1'b0;
      dfe_host <= 1'b0;
      seq_none_ack <= 1'b0;
      host_none_ack <= 1'b0;
      seq_waiting <= 1'b0;
      host_waiting <= 1'b0;
    end else begin
      // echo channel
      if (grant_ec_seq || grant_ec_host) begin
        ec_busy <= 1'b1;
        ec_host <= grant_ec_host;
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
      seq_none_ack <= seq_to_none;
      host_none_ack <= host_to_none;

      // one access outstanding per requester
      if (grant_ec_seq || grant_dfe_seq || seq_to_none) begin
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
  assign ec_we = ec_host ? host_we : seq_we;
  assign ec_ram = ec_host ? host_ram : seq_ram;
  assign ec_addr = ec_host ? host_addr : seq_addr;
  assign ec_wdata = ec_host ? host_wdata : seq_wdata;

  assign dfe_req = dfe_busy;
  assign dfe_we = dfe_host ? host_we : seq_we;
  assign dfe_addr = dfe_host ? host_addr : seq_addr;
  assign dfe_wdata = dfe_host ? host_wdata : seq_wdata;

  // acks and read data back to the owner
  assign seq_on_ec = ec_busy && !ec_host;
  assign seq_on_dfe = dfe_busy && !dfe_host;
  assign host_on_ec = ec_busy && ec_host;
  assign host_on_dfe = dfe_busy && dfe_host;

  assign seq_ack = (seq_on_ec && ec_ack) || (seq_on_dfe && dfe_ack) || seq_none_ack;
  assign host_ack = (host_on_ec && ec_ack) || (host_on_dfe && dfe_ack) || host_none_ack;

  always_comb begin
    seq_rdata = '0;
    if (seq_on_ec) begin
      seq_rdata = ec_rdata;
    end else if (seq_on_dfe) begin
      seq_rdata = dfe_rdata;
    end
    host_rdata = '0;
    if (host_on_ec) begin
      host_rdata = ec_rdata;
    end else if (host_on_dfe) begin
      host_rdata = dfe_rdata;
    end
  end

endmodule

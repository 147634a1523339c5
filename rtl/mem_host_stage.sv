// Register stage at the pair for the host's memory accesses. The host's
// configuration logic sits in its own band, a millimetre or more from the
// pair's SRAMs, so the request is registered here and the answer on its way
// back, and neither crosses the die within the cycle that reaches the SRAM.
module mem_host_stage (
  input  logic        clk,
  input  logic        rst_n,

  // from and to the host
  input  logic        host_req,
  input  logic        host_we,
  input  logic [1:0]  host_ram,
  input  logic [7:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_ack,
  output logic [31:0] host_rdata,

  // to and from the pair's arbiter
  output logic        pair_req,
  output logic        pair_we,
  output logic [1:0]  pair_ram,
  output logic [7:0]  pair_addr,
  output logic [31:0] pair_wdata,
  input  logic        pair_ack,
  input  logic [31:0] pair_rdata
);

  logic request_held;
  logic answered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_held <= 1'b0;
      pair_we <= 1'b0;
      pair_ram <= '0;
      pair_addr <= '0;
      pair_wdata <= '0;
      answered <= 1'b0;
      host_ack <= 1'b0;
      host_rdata <= '0;
    end else begin
      request_held <= host_req;
      pair_we <= host_we;
      pair_ram <= host_ram;
      pair_addr <= host_addr;
      pair_wdata <= host_wdata;

      // The host keeps its request up for two cycles after the arbiter's ack, until the registered ack has
      // reached it and its dropped request has come back through this stage, so those copies are masked.
      if (pair_ack) begin
        answered <= 1'b1;
      end else if (!request_held) begin
        answered <= 1'b0;
      end

      host_ack <= pair_ack;
      host_rdata <= pair_rdata;
    end
  end

  assign pair_req = request_held && !answered;

endmodule

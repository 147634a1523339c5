// Two-port 256x32 SRAM on one clock. Port A reads, port B writes through the bit mask. The macro has no
// collision handling, so the two ports must never address one word in the same cycle.
module sram_2p_256x32 (
  input  logic        clk,

  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,

  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask
);

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (read_enable),
    .A_ADDR      (read_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (32'd0),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write_enable),
    .B_WEN       (write_enable),
    .B_REN       (1'b0),
    .B_ADDR      (write_addr),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        (write_mask),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // same-word collision
  always_ff @(posedge clk) begin
    assert (!(read_enable && write_enable && read_addr == write_addr))
      else $error("sram_2p_256x32: read and write of word %0d in one cycle", read_addr);
  end

endmodule

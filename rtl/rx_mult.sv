// Signed multiplier in two pipeline stages. The first stage forms the products of a with the upper and the
// lower part of b, the second adds them and keeps OUT_W bits of the sum from bit OUT_LSB up. The stages load
// only on enable and the cycle after, so a shared multiplier holds still between its rounds.
module rx_mult #(
  parameter int A_W = 16,
  parameter int B_W = 16,
  parameter int LOW_W = 8,
  parameter int OUT_LSB = 0,
  parameter int OUT_W = A_W + B_W - OUT_LSB
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    enable,
  input  logic signed [A_W-1:0]   a,
  input  logic signed [B_W-1:0]   b,
  output logic signed [OUT_W-1:0] product
);

  localparam int HIGH_W = B_W - LOW_W;

  logic signed [HIGH_W-1:0]       b_high;
  logic signed [LOW_W:0]          b_low;
  logic signed [A_W+HIGH_W-1:0]   part_high;
  logic signed [A_W+LOW_W:0]      part_low;
  logic signed [A_W+B_W-1:0]      sum;
  logic                           enable_q;

  assign b_high = b[B_W-1:LOW_W];
  assign b_low = {1'b0, b[LOW_W-1:0]};

  // partial products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_high <= '0;
      part_low <= '0;
      enable_q <= 1'b0;
    end else begin
      enable_q <= enable;
      if (enable) begin
        part_high <= a * b_high;
        part_low <= a * b_low;
      end
    end
  end

  // final sum
  assign sum = $signed({part_high, {LOW_W{1'b0}}}) + (A_W+B_W)'(part_low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else if (enable_q) begin
      product <= OUT_W'(sum >>> OUT_LSB);
    end
  end

endmodule

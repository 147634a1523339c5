// Signed multiplier in two pipeline stages. The first stage forms the products of a with each chunk of b,
// the second adds the shifted chunk products.
module eq_multiplier #(
  parameter int A_W = 16,
  parameter int B_W = 16,
  parameter int CHUNK_W = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic signed [A_W-1:0]      a,
  input  logic signed [B_W-1:0]      b,
  output logic signed [A_W+B_W-1:0]  product
);

  localparam int CHUNKS = B_W / CHUNK_W;
  localparam int PART_W = A_W + CHUNK_W + 1;

  logic signed [PART_W-1:0]  part_next [CHUNKS];
  logic signed [PART_W-1:0]  part [CHUNKS];
  logic signed [A_W+B_W-1:0] sum;

  // Every chunk but the top one is unsigned.
  always_comb begin
    for (int c = 0; c < CHUNKS; c++) begin
      if (c == CHUNKS - 1) begin
        part_next[c] = a * $signed(b[c*CHUNK_W +: CHUNK_W]);
      end else begin
        part_next[c] = a * $signed({1'b0, b[c*CHUNK_W +: CHUNK_W]});
      end
    end
  end

  always_comb begin
    sum = '0;
    for (int c = 0; c < CHUNKS; c++) begin
      sum = sum + ((A_W+B_W)'(part[c]) <<< (c * CHUNK_W));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHUNKS; c++) begin
        part[c] <= '0;
      end
      product <= '0;
    end else begin
      for (int c = 0; c < CHUNKS; c++) begin
        part[c] <= part_next[c];
      end
      product <= sum;
    end
  end

endmodule

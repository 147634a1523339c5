// Packs received payload bits into nibbles, the first bit into bit 3.
module eq_packer (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       start,
  input  logic       bit_in,
  input  logic       bit_valid,

  output logic [3:0] nibble,
  output logic       nibble_valid
);

  logic [2:0] collected;
  logic [1:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collected <= '0;
      count <= '0;
      nibble <= '0;
      nibble_valid <= 1'b0;
    end else begin
      nibble_valid <= 1'b0;
      if (start) begin
        count <= '0;
      end else if (bit_valid) begin
        count <= count + 2'd1;
        collected <= {collected[1:0], bit_in};
        if (count == 2'd3) begin
          nibble <= {collected, bit_in};
          nibble_valid <= 1'b1;
        end
      end
    end
  end

endmodule

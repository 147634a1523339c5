// Signed 16 x 12 product in two pipeline stages. The first stage multiplies the
// coefficient by each 3-bit group of the symbol (the top group signed). The
// second stage reduces the four shifted partial products to two with
// carry-save adders and adds those in two 14-bit halves, the upper half
// computed for both carries, so that no carry chain runs longer than 14 bits.
module ec_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] coefficient,
  input  logic signed [11:0] symbol,
  output logic signed [27:0] product
);

  logic signed [19:0] group_product [4];
  logic [27:0]        term [4];
  logic [27:0]        save_sum;
  logic [27:0]        save_carry;
  logic [27:0]        final_sum;
  logic [27:0]        final_carry;
  logic [14:0]        low_half;
  logic [13:0]        high_half_carry0;
  logic [13:0]        high_half_carry1;

  // partial products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        group_product[i] <= '0;
      end
    end else begin
      group_product[0] <= 20'(coefficient * $signed({1'b0, symbol[2:0]}));
      group_product[1] <= 20'(coefficient * $signed({1'b0, symbol[5:3]}));
      group_product[2] <= 20'(coefficient * $signed({1'b0, symbol[8:6]}));
      group_product[3] <= 20'(coefficient * $signed(symbol[11:9]));
    end
  end

  // four terms to two
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      term[i] = 28'(group_product[i]) << (3 * i);
    end
    save_sum = term[0] ^ term[1] ^ term[2];
    save_carry = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;
    final_sum = save_sum ^ save_carry ^ term[3];
    final_carry = ((save_sum & save_carry) | (save_sum & term[3]) | (save_carry & term[3])) << 1;
  end

  // carry-select add
  assign low_half = {1'b0, final_sum[13:0]} + {1'b0, final_carry[13:0]};
  assign high_half_carry0 = final_sum[27:14] + final_carry[27:14];
  assign high_half_carry1 = final_sum[27:14] + final_carry[27:14] + 14'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= {low_half[14] ? high_half_carry1 : high_half_carry0, low_half[13:0]};
    end
  end

endmodule

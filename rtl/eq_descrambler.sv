// Serializes each decoded symbol (coded bit, then the uncoded bits from the top) and descrambles the bits
// with the far end's polynomial.
module eq_descrambler (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       start,
  input  logic       role,
  input  logic       pam32,
  input  logic       symbol_bit,
  input  logic [2:0] symbol_uncoded,
  input  logic       symbol_valid,

  output logic       bit_out,
  output logic       bit_valid
);

  logic [3:0]  pending_bits;
  logic [2:0]  pending_count;
  logic [22:0] received;
  logic        line_bit;
  logic        feedback_bit;

  // serializer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_bits <= '0;
      pending_count <= '0;
    end else if (start) begin
      pending_count <= '0;
    end else if (symbol_valid) begin
      pending_bits <= pam32 ? {symbol_bit, symbol_uncoded} : {symbol_bit, symbol_uncoded[1:0], 1'b0};
      pending_count <= pam32 ? 3'd4 : 3'd3;
    end else if (pending_count != 3'd0) begin
      pending_bits <= {pending_bits[2:0], 1'b0};
      pending_count <= pending_count - 3'd1;
    end
  end

  // STU-C receives the STU-R polynomial (taps 5 and 23), STU-R the STU-C one (taps 18 and 23)
  assign line_bit = pending_bits[3];
  assign feedback_bit = role ? received[17] : received[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received <= '0;
      bit_out <= 1'b0;
      bit_valid <= 1'b0;
    end else if (start) begin
      received <= '0;
      bit_valid <= 1'b0;
    end else begin
      bit_valid <= (pending_count != 3'd0);
      if (pending_count != 3'd0) begin
        received <= {received[21:0], line_bit};
        bit_out <= line_bit ^ feedback_bit ^ received[22];
      end
    end
  end

endmodule

// Asynchronous assert, synchronous release. In test mode the raw reset passes straight through so that
// scan controls every flop's reset.
module cell_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The bypass is a fixed cell: built of gates, synthesis merges it with the synchronizer's own reset and
  // the raw reset then reaches every flop in functional mode too.
  (* dont_touch = "true" *)
  sg13g2_mux2_2 u_bypass (
    .A0 (stage2),
    .A1 (async_rst_n),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule

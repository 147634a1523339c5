// Clock muxes and reset synchronizers for the three domains, and the self-clearing soft reset of each pair.
// In test mode the afe_clk and hclk domains run on the clk_core pad and every reset comes straight from rst_n.
module clock_reset
  import cierzo_pkg::*;
(
  input  logic       clk_core,
  input  logic       afe_clk_in,
  input  logic       hclk_in,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic [1:0] soft_reset_request,

  output logic       afe_clk,
  output logic       hclk,
  output logic       core_rst_n,
  output logic       hclk_rst_n,
  output logic [1:0] pair_rst_n,
  output logic [1:0] pair_afe_rst_n,
  output logic [1:0] hclk_pair_rst_n
);

  localparam int COUNT_W = $clog2(SOFT_RESET_CYCLES + 1);

  // test clock muxes
  cell_clock_mux u_afe_clk_mux (
    .clk_func    (afe_clk_in),
    .clk_test    (clk_core),
    .select_test (test_mode),
    .clk_out     (afe_clk)
  );

  cell_clock_mux u_hclk_mux (
    .clk_func    (hclk_in),
    .clk_test    (clk_core),
    .select_test (test_mode),
    .clk_out     (hclk)
  );

  // chip resets
  cell_reset_sync u_core_rst_sync (
    .clk         (clk_core),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  cell_reset_sync u_hclk_rst_sync (
    .clk         (hclk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (hclk_rst_n)
  );

  // soft reset of each pair
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic [COUNT_W-1:0] soft_count;
    logic               soft_active;
    logic               pair_async_rst_n;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        soft_count <= '0;
      end else if (soft_reset_request[pair]) begin
        soft_count <= COUNT_W'(SOFT_RESET_CYCLES);
      end else if (soft_count != '0) begin
        soft_count <= soft_count - 1'b1;
      end
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        soft_active <= 1'b0;
      end else begin
        soft_active <= soft_reset_request[pair] || soft_count > COUNT_W'(1);
      end
    end

    // Scan shifts through soft_active, so test mode takes the pair reset from rst_n alone.
    assign pair_async_rst_n = test_mode ? rst_n : (rst_n && !soft_active);

    cell_reset_sync u_core_sync (
      .clk         (clk_core),
      .async_rst_n (pair_async_rst_n),
      .test_mode   (test_mode),
      .rst_n       (pair_rst_n[pair])
    );

    cell_reset_sync u_afe_sync (
      .clk         (afe_clk),
      .async_rst_n (pair_async_rst_n),
      .test_mode   (test_mode),
      .rst_n       (pair_afe_rst_n[pair])
    );

    cell_reset_sync u_hclk_sync (
      .clk         (hclk),
      .async_rst_n (pair_async_rst_n),
      .test_mode   (test_mode),
      .rst_n       (hclk_pair_rst_n[pair])
    );
  end

endmodule

// Carries event pulses from hclk into clk_core as a Gray-coded count. The clk_core side compares the
// synchronized count with the value it saw last and gives the difference as event_delta, one cycle later.
module host_event_cross (
  input  logic       hclk,
  input  logic       hclk_rst_n,
  input  logic       event_pulse,

  input  logic       clk,
  input  logic       rst_n,
  output logic [2:0] event_delta
);

  logic [2:0] source_bin;
  logic [2:0] source_bin_next;
  logic [2:0] source_gray;
  logic [2:0] seen_gray;
  logic [2:0] seen_bin;
  logic [2:0] last_bin;

  // hclk count
  assign source_bin_next = source_bin + 1'b1;

  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      source_bin <= '0;
      source_gray <= '0;
    end else if (event_pulse) begin
      source_bin <= source_bin_next;
      source_gray <= source_bin_next ^ (source_bin_next >> 1);
    end
  end

  // clk_core difference
  cell_sync #(
    .WIDTH (3)
  ) u_count_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (source_gray),
    .sync_out (seen_gray)
  );

  assign seen_bin[2] = seen_gray[2];
  assign seen_bin[1] = seen_gray[2] ^ seen_gray[1];
  assign seen_bin[0] = seen_gray[2] ^ seen_gray[1] ^ seen_gray[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_bin <= '0;
      event_delta <= '0;
    end else begin
      last_bin <= seen_bin;
      event_delta <= seen_bin - last_bin;
    end
  end

endmodule

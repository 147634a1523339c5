// Asynchronous FIFO between two clocks, with Gray-coded pointers that cross through cell_sync. Words are held
// in flops. The read side shows its oldest word in an output register (read_valid, read_data) that read_take
// pops, so a FIFO holds 2^ADDR_W words plus the one in that register. read_level counts both.
module host_fifo #(
  parameter int WIDTH = 4,
  parameter int ADDR_W = 6
) (
  input  logic              write_clk,
  input  logic              write_rst_n,
  input  logic              write_en,
  input  logic [WIDTH-1:0]  write_data,
  output logic              write_full,

  input  logic              read_clk,
  input  logic              read_rst_n,
  input  logic              read_take,
  output logic              read_valid,
  output logic [WIDTH-1:0]  read_data,
  output logic [ADDR_W:0]   read_level
);

  localparam int DEPTH = 1 << ADDR_W;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [ADDR_W:0] write_bin;
  logic [ADDR_W:0] write_gray;
  logic [ADDR_W:0] write_bin_next;
  logic [ADDR_W:0] read_gray_sync;
  logic            write_accept;

  logic [ADDR_W:0] read_bin;
  logic [ADDR_W:0] read_gray;
  logic [ADDR_W:0] read_bin_next;
  logic [ADDR_W:0] write_gray_sync;
  logic [ADDR_W:0] write_bin_sync;
  logic [ADDR_W:0] stored;
  logic            read_empty;
  logic            read_load;

  // write side
  assign write_full = write_gray == {~read_gray_sync[ADDR_W:ADDR_W-1], read_gray_sync[ADDR_W-2:0]};
  assign write_accept = write_en && !write_full;
  assign write_bin_next = write_bin + 1'b1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      storage[write_bin[ADDR_W-1:0]] <= write_data;
    end
  end

  cell_sync #(
    .WIDTH (ADDR_W + 1)
  ) u_read_pointer_sync (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_sync)
  );

  // read side
  cell_sync #(
    .WIDTH (ADDR_W + 1)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .rst_n    (read_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_sync)
  );

  for (genvar bit_index = 0; bit_index <= ADDR_W; bit_index++) begin : g_gray_to_bin
    assign write_bin_sync[bit_index] = ^write_gray_sync[ADDR_W:bit_index];
  end

  assign stored = write_bin_sync - read_bin;
  assign read_empty = read_gray == write_gray_sync;
  assign read_load = !read_empty && (!read_valid || read_take);
  assign read_bin_next = read_bin + 1'b1;
  assign read_level = stored + {{ADDR_W{1'b0}}, read_valid};

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
      read_data <= '0;
    end else if (read_load) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
      read_valid <= 1'b1;
      read_data <= storage[read_bin[ADDR_W-1:0]];
    end else if (read_take) begin
      read_valid <= 1'b0;
    end
  end

endmodule

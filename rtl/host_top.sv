// Host interface. Inbound packets are decoded on hclk, payload crosses to each pair's transmit path in that
// pair's own FIFO, and register and memory requests cross in a configuration FIFO to an executor on clk_core.
// Replies and received payload come back through their own FIFOs to an outbound packet sender on hclk.
module host_top
  import cierzo_pkg::*;
(
  // host clock domain
  input  logic              hclk,
  input  logic              hclk_rst_n,
  input  logic [1:0]        hclk_pair_rst_n,
  input  logic [3:0]        hi_data,
  input  logic              hi_valid,
  input  logic              hi_start,
  output logic              hi_ready,
  output logic [3:0]        ho_data,
  output logic              ho_valid,
  output logic              ho_start,

  // clk_core domain
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1:0]        pair_rst_n,
  output logic [1:0]        soft_reset_request,
  output logic              irq,

  // per pair
  input  logic [1:0]        data_mode,
  input  logic [1:0]        state_change,
  input  logic [1:0]        strobe_lost,

  output logic [1:0][3:0]   tx_payload_data,
  output logic [1:0]        tx_payload_valid,
  input  logic [1:0]        tx_payload_take,
  input  logic [1:0][3:0]   rx_payload_data,
  input  logic [1:0]        rx_payload_valid,

  output logic [1:0]        reg_wr,
  output logic [1:0]        reg_rd,
  output logic [5:0]        reg_addr,
  output logic [15:0]       reg_wdata,
  input  logic [1:0][15:0]  reg_rdata,

  output logic [1:0]        mem_req,
  output logic              mem_we,
  output logic [1:0]        mem_ram,
  output logic [7:0]        mem_addr,
  output logic [31:0]       mem_wdata,
  input  logic [1:0]        mem_ack,
  input  logic [1:0][31:0]  mem_rdata
);

  logic [1:0]       pair_accept;
  logic [1:0]       tx_full;
  logic [1:0]       tx_write;
  logic [3:0]       tx_data;
  logic [1:0][6:0]  unused_tx_level;

  logic [1:0]       rx_full;
  logic [1:0]       rx_valid;
  logic [1:0][3:0]  rx_data;
  logic [1:0][6:0]  rx_level;
  logic [1:0]       rx_take;
  logic [1:0]       rx_overflow;

  logic             request_full;
  logic             request_write;
  logic [44:0]      request_in;
  logic             request_valid;
  logic [44:0]      request_out;
  logic             request_take;
  logic [3:0]       unused_request_level;

  logic             reply_full;
  logic             reply_write;
  logic [35:0]      reply_in;
  logic             reply_valid;
  logic [35:0]      reply_out;
  logic             reply_take;
  logic [2:0]       unused_reply_level;

  logic [1:0]       discard;
  logic             packet_error;
  logic [2:0]       packet_error_delta;
  logic [1:0][2:0]  discard_delta;

  logic             global_wr;
  logic             global_rd;
  logic [3:0]       global_addr;
  logic [15:0]      global_wdata;
  logic [15:0]      global_rdata;

  // inbound packets
  host_rx_packet u_rx_packet (
    .hclk          (hclk),
    .hclk_rst_n    (hclk_rst_n),
    .hi_data       (hi_data),
    .hi_valid      (hi_valid),
    .hi_start      (hi_start),
    .hi_ready      (hi_ready),
    .pair_accept   (pair_accept),
    .tx_full       (tx_full),
    .tx_write      (tx_write),
    .tx_data       (tx_data),
    .request_full  (request_full),
    .request_write (request_write),
    .request_data  (request_in),
    .discard       (discard),
    .packet_error  (packet_error)
  );

  // payload FIFOs of each pair, both sides in the pair's reset
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    // The sync is reset with the pair, so payload is discarded from the moment the pair reset asserts.
    cell_sync u_data_mode_sync (
      .clk      (hclk),
      .rst_n    (hclk_pair_rst_n[pair]),
      .async_in (data_mode[pair]),
      .sync_out (pair_accept[pair])
    );

    host_fifo #(
      .WIDTH  (4),
      .ADDR_W (6)
    ) u_tx_fifo (
      .write_clk   (hclk),
      .write_rst_n (hclk_pair_rst_n[pair]),
      .write_en    (tx_write[pair]),
      .write_data  (tx_data),
      .write_full  (tx_full[pair]),
      .read_clk    (clk),
      .read_rst_n  (pair_rst_n[pair]),
      .read_take   (tx_payload_take[pair]),
      .read_valid  (tx_payload_valid[pair]),
      .read_data   (tx_payload_data[pair]),
      .read_level  (unused_tx_level[pair])
    );

    host_fifo #(
      .WIDTH  (4),
      .ADDR_W (6)
    ) u_rx_fifo (
      .write_clk   (clk),
      .write_rst_n (pair_rst_n[pair]),
      .write_en    (rx_payload_valid[pair]),
      .write_data  (rx_payload_data[pair]),
      .write_full  (rx_full[pair]),
      .read_clk    (hclk),
      .read_rst_n  (hclk_pair_rst_n[pair]),
      .read_take   (rx_take[pair]),
      .read_valid  (rx_valid[pair]),
      .read_data   (rx_data[pair]),
      .read_level  (rx_level[pair])
    );

    // receive overflow, counted in the chip reset domain
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rx_overflow[pair] <= 1'b0;
      end else begin
        rx_overflow[pair] <= rx_payload_valid[pair] && rx_full[pair];
      end
    end

    host_event_cross u_discard_cross (
      .hclk        (hclk),
      .hclk_rst_n  (hclk_rst_n),
      .event_pulse (discard[pair]),
      .clk         (clk),
      .rst_n       (rst_n),
      .event_delta (discard_delta[pair])
    );
  end

  host_event_cross u_packet_error_cross (
    .hclk        (hclk),
    .hclk_rst_n  (hclk_rst_n),
    .event_pulse (packet_error),
    .clk         (clk),
    .rst_n       (rst_n),
    .event_delta (packet_error_delta)
  );

  // configuration requests and replies
  host_fifo #(
    .WIDTH  (45),
    .ADDR_W (3)
  ) u_request_fifo (
    .write_clk   (hclk),
    .write_rst_n (hclk_rst_n),
    .write_en    (request_write),
    .write_data  (request_in),
    .write_full  (request_full),
    .read_clk    (clk),
    .read_rst_n  (rst_n),
    .read_take   (request_take),
    .read_valid  (request_valid),
    .read_data   (request_out),
    .read_level  (unused_request_level)
  );

  host_fifo #(
    .WIDTH  (36),
    .ADDR_W (2)
  ) u_reply_fifo (
    .write_clk   (clk),
    .write_rst_n (rst_n),
    .write_en    (reply_write),
    .write_data  (reply_in),
    .write_full  (reply_full),
    .read_clk    (hclk),
    .read_rst_n  (hclk_rst_n),
    .read_take   (reply_take),
    .read_valid  (reply_valid),
    .read_data   (reply_out),
    .read_level  (unused_reply_level)
  );

  host_config u_config (
    .clk           (clk),
    .rst_n         (rst_n),
    .request_valid (request_valid),
    .request_data  (request_out),
    .request_take  (request_take),
    .reply_full    (reply_full),
    .reply_write   (reply_write),
    .reply_data    (reply_in),
    .global_wr     (global_wr),
    .global_rd     (global_rd),
    .global_addr   (global_addr),
    .global_wdata  (global_wdata),
    .global_rdata  (global_rdata),
    .pair_rst_n    (pair_rst_n),
    .reg_wr        (reg_wr),
    .reg_rd        (reg_rd),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .mem_req       (mem_req),
    .mem_we        (mem_we),
    .mem_ram       (mem_ram),
    .mem_addr      (mem_addr),
    .mem_wdata     (mem_wdata),
    .mem_ack       (mem_ack),
    .mem_rdata     (mem_rdata)
  );

  host_regs u_regs (
    .clk                (clk),
    .rst_n              (rst_n),
    .global_wr          (global_wr),
    .global_rd          (global_rd),
    .global_addr        (global_addr),
    .global_wdata       (global_wdata),
    .global_rdata       (global_rdata),
    .pair_rst_n         (pair_rst_n),
    .state_change       (state_change),
    .strobe_lost        (strobe_lost),
    .packet_error_delta (packet_error_delta),
    .discard_delta      (discard_delta),
    .rx_overflow        (rx_overflow),
    .soft_reset_request (soft_reset_request),
    .irq                (irq)
  );

  // outbound packets
  host_tx_packet u_tx_packet (
    .hclk        (hclk),
    .hclk_rst_n  (hclk_rst_n),
    .reply_valid (reply_valid),
    .reply_data  (reply_out),
    .reply_take  (reply_take),
    .rx_valid    (rx_valid),
    .rx_data     (rx_data),
    .rx_level    (rx_level),
    .rx_take     (rx_take),
    .ho_data     (ho_data),
    .ho_valid    (ho_valid),
    .ho_start    (ho_start)
  );

endmodule

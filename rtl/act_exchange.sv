// Coefficient exchange of one pair. The transmit side reads the local DFE taps
// (words 0 to 63 of the DFE RAM) one word ahead of the bit stream, rounds each
// tap to 10 bits and sends the frame of sync word and 128 taps over and over;
// the transmit path scrambles the frame bits with the 2-PAM training scrambler.
// The receive side descrambles the training decisions with the far end's
// polynomial, finds the far end's sync word, writes its taps back at full
// scale into words 64 to 127 and accepts the frame once the next sync follows.
module act_exchange
  import cierzo_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        role,

  input  logic        active,
  output logic        rx_done,
  output logic        tx_done,

  output logic        exchange_bit,
  output logic        exchange_valid,
  input  logic        exchange_take,

  input  logic        rx_bit,
  input  logic        rx_bit_valid,

  output logic        mem_req,
  output logic        mem_we,
  output logic [7:0]  mem_addr,
  output logic [31:0] mem_wdata,
  input  logic        mem_ack,
  // Rounding to 10 bits drops the low five bits of each tap.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] mem_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam logic [15:0] SYNC_WORD = 16'h1ACF;
  localparam logic [4:0]  SYNC_BITS = 5'd16;
  localparam logic [4:0]  WORD_BITS = 5'd20;
  localparam logic [7:0]  FAR_TAPS_BASE = 8'd64;

  // A frame is only accepted when the next sync follows it, and the far end
  // may still be training when we start. We keep sending until three syncs
  // have gone out that began after we accepted a far frame. The far receiver
  // was searching by then, so it gets two whole frames to catch one.
  localparam logic [1:0]  SYNCS_AFTER_FAR = 2'd3;

  typedef enum logic [1:0] {
    RX_SEARCH,
    RX_COLLECT,
    RX_VERIFY,
    RX_DONE
  } rx_state_t;

  // 10-bit tap: add bit 5 to round, saturate the one positive overflow
  function automatic logic [9:0] quantize(input logic [10:0] upper);
    logic [10:0] rounded;
    rounded = {upper[10], upper[10:1]} + {10'd0, upper[0]};
    if (rounded[10:9] == 2'b01) begin
      return 10'h1FF;
    end
    return rounded[9:0];
  endfunction

  // transmit side
  logic [19:0] tx_shift;
  logic [4:0]  tx_bits_left;
  logic        tx_sending_sync;
  logic [5:0]  tx_word;
  logic        tx_loaded;
  logic [10:0] tx_next_low;
  logic [10:0] tx_next_high;
  logic        tx_next_valid;
  logic [5:0]  fetch_word;
  logic        sync_armed;
  logic [1:0]  sync_count;
  logic        last_bit;
  logic        frame_end;
  logic        sync_sent;
  logic        need_word;

  // receive side
  logic [22:0] rx_line;
  logic        rx_plain;
  rx_state_t   rx_state;
  logic [14:0] rx_window;
  logic [15:0] rx_window_next;
  logic        rx_sync_match;
  logic [18:0] rx_pair;
  logic [19:0] rx_pair_next;
  logic [4:0]  rx_bit_count;
  logic [5:0]  rx_word;
  logic [31:0] write_data;
  logic [5:0]  write_word;
  logic        write_pending;
  logic        pair_complete;

  // memory port
  logic        read_wanted;
  logic        write_in_flight;

  assign last_bit = (tx_bits_left == 5'd1);
  assign frame_end = exchange_take && last_bit && !tx_sending_sync && (tx_word == 6'd63);
  assign need_word = !tx_loaded || (exchange_take && last_bit && !frame_end);

  assign exchange_bit = tx_shift[19];
  assign exchange_valid = active && tx_loaded;
  assign tx_done = (sync_count == SYNCS_AFTER_FAR);

  // frame transmitter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_shift <= {SYNC_WORD, 4'd0};
      tx_bits_left <= SYNC_BITS;
      tx_sending_sync <= 1'b1;
      tx_word <= 6'd0;
      tx_loaded <= 1'b1;
    end else if (!active) begin
      tx_shift <= {SYNC_WORD, 4'd0};
      tx_bits_left <= SYNC_BITS;
      tx_sending_sync <= 1'b1;
      tx_word <= 6'd0;
      tx_loaded <= 1'b1;
    end else if (frame_end) begin
      tx_shift <= {SYNC_WORD, 4'd0};
      tx_bits_left <= SYNC_BITS;
      tx_sending_sync <= 1'b1;
    end else if (need_word && tx_next_valid) begin
      tx_shift <= {quantize(tx_next_low), quantize(tx_next_high)};
      tx_bits_left <= WORD_BITS;
      tx_sending_sync <= 1'b0;
      tx_loaded <= 1'b1;
      if (tx_sending_sync) begin
        tx_word <= 6'd0;
      end else begin
        tx_word <= tx_word + 6'd1;
      end
    end else if (need_word) begin
      tx_loaded <= 1'b0;
    end else if (exchange_take) begin
      tx_shift <= {tx_shift[18:0], 1'b0};
      tx_bits_left <= tx_bits_left - 5'd1;
    end
  end

  // syncs sent since a far frame was accepted
  assign sync_sent = exchange_take && last_bit && tx_sending_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_armed <= 1'b0;
      sync_count <= 2'd0;
    end else if (!active) begin
      sync_armed <= 1'b0;
      sync_count <= 2'd0;
    end else begin
      if (frame_end) begin
        sync_armed <= (rx_state == RX_DONE);
      end
      if (sync_sent && sync_armed && !tx_done) begin
        sync_count <= sync_count + 2'd1;
      end
    end
  end

  // Self-synchronizing descrambler of the training decisions. It runs in every training phase, so it is in
  // step when the far end's first frame begins. STU-C receives the STU-R polynomial (taps 5 and 23), STU-R the
  // STU-C one (taps 18 and 23).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_line <= '0;
    end else if (rx_bit_valid) begin
      rx_line <= {rx_line[21:0], rx_bit};
    end
  end

  assign rx_plain = rx_bit ^ (role ? rx_line[17] : rx_line[4]) ^ rx_line[22];

  // frame receiver
  assign rx_window_next = {rx_window[14:0], rx_plain};
  assign rx_sync_match = (rx_window_next == SYNC_WORD);
  assign rx_pair_next = {rx_pair[18:0], rx_plain};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_state <= RX_SEARCH;
      rx_window <= 15'd0;
      rx_pair <= 19'd0;
      rx_bit_count <= 5'd0;
      rx_word <= 6'd0;
    end else if (!active) begin
      rx_state <= RX_SEARCH;
      rx_window <= 15'd0;
      rx_pair <= 19'd0;
      rx_bit_count <= 5'd0;
      rx_word <= 6'd0;
    end else if (rx_bit_valid) begin
      rx_window <= rx_window_next[14:0];
      rx_pair <= rx_pair_next[18:0];
      rx_bit_count <= rx_bit_count + 5'd1;
      case (rx_state)
        RX_SEARCH: begin
          if (rx_sync_match) begin
            rx_state <= RX_COLLECT;
            rx_bit_count <= 5'd0;
            rx_word <= 6'd0;
          end
        end
        RX_COLLECT: begin
          if (rx_bit_count == WORD_BITS - 5'd1) begin
            rx_bit_count <= 5'd0;
            rx_word <= rx_word + 6'd1;
            if (rx_word == 6'd63) begin
              rx_state <= RX_VERIFY;
            end
          end
        end
        RX_VERIFY: begin
          if ((rx_bit_count == SYNC_BITS - 5'd1) && rx_sync_match) begin
            rx_state <= RX_DONE;
          end else if (rx_bit_count == SYNC_BITS - 5'd1) begin
            rx_state <= RX_SEARCH;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign rx_done = (rx_state == RX_DONE) && !write_pending;

  // Each tap pair goes out as one word, the earlier tap in the low half. The
  // next word is 20 symbols away, so one buffer is enough.
  assign pair_complete = active && rx_bit_valid && (rx_state == RX_COLLECT) && (rx_bit_count == WORD_BITS - 5'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= 32'd0;
      write_word <= 6'd0;
      write_pending <= 1'b0;
    end else if (pair_complete) begin
      write_data <= {rx_pair_next[9:0], 6'd0, rx_pair_next[19:10], 6'd0};
      write_word <= rx_word;
      write_pending <= 1'b1;
    end else if (mem_ack && mem_we) begin
      write_pending <= 1'b0;
    end else if (!active && !write_in_flight) begin
      write_pending <= 1'b0;
    end
  end

  // memory port, one request at a time, held until ack
  assign read_wanted = active && !tx_next_valid;
  assign write_in_flight = mem_req && mem_we;
  assign mem_wdata = write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_req <= 1'b0;
      mem_we <= 1'b0;
      mem_addr <= 8'd0;
    end else if (mem_req) begin
      if (mem_ack) begin
        mem_req <= 1'b0;
      end
    end else if (write_pending && active) begin
      mem_req <= 1'b1;
      mem_we <= 1'b1;
      mem_addr <= FAR_TAPS_BASE + {2'd0, write_word};
    end else if (read_wanted) begin
      mem_req <= 1'b1;
      mem_we <= 1'b0;
      mem_addr <= {2'd0, fetch_word};
    end
  end

  // Read data goes straight into flops, keeping the bits that survive the
  // rounding of each tap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_next_low <= 11'd0;
      tx_next_high <= 11'd0;
      tx_next_valid <= 1'b0;
      fetch_word <= 6'd0;
    end else if (mem_req && mem_ack && !mem_we) begin
      tx_next_low <= mem_rdata[15:5];
      tx_next_high <= mem_rdata[31:21];
      tx_next_valid <= active;
      fetch_word <= active ? fetch_word + 6'd1 : 6'd0;
    end else if (!active) begin
      tx_next_valid <= 1'b0;
      fetch_word <= 6'd0;
    end else if (need_word && !frame_end) begin
      tx_next_valid <= 1'b0;
    end
  end

endmodule

// Outbound packet sender on hclk. Between packets it picks, in turn, the next reply or a pair whose receive
// FIFO holds a whole packet of 8 nibbles, and then sends that packet without a break. A pair reset in the
// middle of a payload packet empties its FIFO, and the packet is finished with zero nibbles.
module host_tx_packet (
  input  logic            hclk,
  input  logic            hclk_rst_n,

  // reply: [35:34] kind (0 register read, 1 memory read, 2 write acknowledge), [33:32] status, [31:0] data
  input  logic            reply_valid,
  input  logic [35:0]     reply_data,
  output logic            reply_take,

  input  logic [1:0]      rx_valid,
  input  logic [1:0][3:0] rx_data,
  input  logic [1:0][6:0] rx_level,
  output logic [1:0]      rx_take,

  output logic [3:0]      ho_data,
  output logic            ho_valid,
  output logic            ho_start
);

  localparam logic [6:0] PACKET_NIBBLES = 7'd8;

  // sources in turn: 0 reply, 1 pair 0, 2 pair 1
  logic [2:0]  ready;
  logic [1:0]  last_source;
  logic [1:0]  next_source;
  logic        next_found;

  logic        sending;
  logic        sending_payload;
  logic        payload_pair;
  logic [3:0]  remaining;
  logic [35:0] shift;
  logic [3:0]  reply_type;
  logic [3:0]  reply_nibbles;
  logic [35:0] reply_shift;

  assign ready[0] = reply_valid;
  assign ready[1] = rx_level[0] >= PACKET_NIBBLES;
  assign ready[2] = rx_level[1] >= PACKET_NIBBLES;

  always_comb begin
    next_found = 1'b1;
    next_source = 2'd0;
    case (last_source)
      2'd0: begin
        if (ready[1]) begin
          next_source = 2'd1;
        end else if (ready[2]) begin
          next_source = 2'd2;
        end else if (ready[0]) begin
          next_source = 2'd0;
        end else begin
          next_found = 1'b0;
        end
      end
      2'd1: begin
        if (ready[2]) begin
          next_source = 2'd2;
        end else if (ready[0]) begin
          next_source = 2'd0;
        end else if (ready[1]) begin
          next_source = 2'd1;
        end else begin
          next_found = 1'b0;
        end
      end
      default: begin
        if (ready[0]) begin
          next_source = 2'd0;
        end else if (ready[1]) begin
          next_source = 2'd1;
        end else if (ready[2]) begin
          next_source = 2'd2;
        end else begin
          next_found = 1'b0;
        end
      end
    endcase
  end

  // reply framing
  always_comb begin
    case (reply_data[35:34])
      2'd0: begin
        reply_type = 4'hA;
        reply_nibbles = 4'd5;
        reply_shift = {2'b00, reply_data[33:32], reply_data[15:0], 16'h0000};
      end
      2'd1: begin
        reply_type = 4'hB;
        reply_nibbles = 4'd9;
        reply_shift = {2'b00, reply_data[33:32], reply_data[31:0]};
      end
      default: begin
        reply_type = 4'hC;
        reply_nibbles = 4'd1;
        reply_shift = {2'b00, reply_data[33:32], 32'h0000_0000};
      end
    endcase
  end

  // pops
  assign reply_take = !sending && next_found && next_source == 2'd0;

  always_comb begin
    rx_take = 2'b00;
    if (sending && sending_payload) begin
      rx_take[payload_pair] = 1'b1;
    end
  end

  // output nibbles
  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      last_source <= 2'd2;
      sending <= 1'b0;
      sending_payload <= 1'b0;
      payload_pair <= 1'b0;
      remaining <= '0;
      shift <= '0;
      ho_data <= '0;
      ho_valid <= 1'b0;
      ho_start <= 1'b0;
    end else if (!sending) begin
      ho_valid <= next_found;
      ho_start <= next_found;
      ho_data <= '0;
      if (next_found) begin
        last_source <= next_source;
        sending <= 1'b1;
        sending_payload <= next_source != 2'd0;
        payload_pair <= next_source == 2'd2;
        if (next_source == 2'd0) begin
          ho_data <= reply_type;
          remaining <= reply_nibbles;
          shift <= reply_shift;
        end else begin
          ho_data <= {3'b100, next_source == 2'd2};
          remaining <= 4'd8;
        end
      end
    end else begin
      ho_valid <= 1'b1;
      ho_start <= 1'b0;
      remaining <= remaining - 1'b1;
      shift <= {shift[31:0], 4'h0};
      if (remaining == 4'd1) begin
        sending <= 1'b0;
      end
      if (!sending_payload) begin
        ho_data <= shift[35:32];
      end else if (rx_valid[payload_pair]) begin
        ho_data <= rx_data[payload_pair];
      end else begin
        ho_data <= 4'h0;
      end
    end
  end

endmodule

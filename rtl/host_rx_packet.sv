// Inbound packet decoder on hclk. It follows the header of each packet nibble by nibble, writes payload into
// the pair's transmit FIFO or discards and counts it when the pair is not accepting, and pushes register and
// memory requests into the configuration FIFO. hi_ready falls only for a full transmit FIFO of an accepting pair
// and for a full configuration FIFO on the nibble that completes a request.
module host_rx_packet (
  input  logic        hclk,
  input  logic        hclk_rst_n,

  input  logic [3:0]  hi_data,
  input  logic        hi_valid,
  input  logic        hi_start,
  output logic        hi_ready,

  input  logic [1:0]  pair_accept,
  input  logic [1:0]  tx_full,
  output logic [1:0]  tx_write,
  output logic [3:0]  tx_data,

  // request: [44] memory, [43] read, [42] pair, [41:40] RAM, [39:32] address, [31:0] data
  input  logic        request_full,
  output logic        request_write,
  output logic [44:0] request_data,

  output logic [1:0]  discard,
  output logic        packet_error
);

  typedef enum logic [2:0] {
    IDLE,
    SKIP,
    LENGTH,
    PAYLOAD,
    SELECT,
    ADDRESS,
    DATA
  } state_t;

  state_t      state;
  logic        running;
  logic        pair;
  logic        memory;
  logic        read;
  logic [2:0]  field_count;
  logic [7:0]  payload_count;
  logic [2:0]  select;
  logic [7:0]  address;
  logic [31:0] data;

  logic        take;
  logic        field_last;
  logic        request_last;
  logic        payload_stall;
  logic        request_stall;
  logic        in_packet;
  logic [7:0]  address_next;
  logic [31:0] data_next;

  // ready
  assign field_last = field_count == 3'd0;
  assign request_last = field_last && ((state == ADDRESS && read) || state == DATA);
  assign payload_stall = state == PAYLOAD && pair_accept[pair] && tx_full[pair];
  assign request_stall = request_last && request_full;
  assign hi_ready = running && !payload_stall && !request_stall;
  assign take = hi_valid && hi_ready;
  assign in_packet = state != IDLE && state != SKIP;

  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // payload routing
  assign tx_data = hi_data;

  always_comb begin
    tx_write = 2'b00;
    discard = 2'b00;
    if (take && !hi_start && state == PAYLOAD) begin
      if (pair_accept[pair]) begin
        tx_write[pair] = 1'b1;
      end else begin
        discard[pair] = 1'b1;
      end
    end
  end

  // requests
  assign address_next = {address[3:0], hi_data};
  assign data_next = {data[27:0], hi_data};
  assign request_write = take && !hi_start && request_last;
  assign request_data = state == DATA ? {memory, read, select, address, data_next} : {memory, read, select, address_next, data};

  // errors: unknown type, RAM 3, or a packet cut short by a new start
  always_comb begin
    packet_error = 1'b0;
    if (take && hi_start) begin
      packet_error = in_packet || hi_data > 4'h5;
    end else if (take && state == SELECT) begin
      packet_error = hi_data[1:0] == 2'd3;
    end
  end

  // header and field walk
  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      state <= IDLE;
      pair <= 1'b0;
      memory <= 1'b0;
      read <= 1'b0;
      field_count <= '0;
      payload_count <= '0;
      select <= '0;
      address <= '0;
      data <= '0;
    end else if (take && hi_start) begin
      pair <= hi_data[0];
      memory <= hi_data[2];
      read <= hi_data[0];
      field_count <= 3'd1;
      select <= '0;
      address <= '0;
      data <= '0;
      case (hi_data)
        4'h0, 4'h1: state <= LENGTH;
        4'h2, 4'h3: state <= ADDRESS;
        4'h4, 4'h5: state <= SELECT;
        default: state <= SKIP;
      endcase
    end else if (take) begin
      case (state)
        LENGTH: begin
          payload_count <= {payload_count[3:0], hi_data};
          field_count <= field_count - 1'b1;
          if (field_last) begin
            state <= PAYLOAD;
          end
        end
        PAYLOAD: begin
          payload_count <= payload_count - 1'b1;
          if (payload_count == 8'd0) begin
            state <= IDLE;
          end
        end
        SELECT: begin
          select <= {hi_data[3], hi_data[1:0]};
          field_count <= 3'd1;
          if (hi_data[1:0] == 2'd3) begin
            state <= SKIP;
          end else begin
            state <= ADDRESS;
          end
        end
        ADDRESS: begin
          address <= address_next;
          field_count <= field_count - 1'b1;
          if (field_last && read) begin
            state <= IDLE;
          end else if (field_last) begin
            state <= DATA;
            field_count <= memory ? 3'd7 : 3'd3;
          end
        end
        DATA: begin
          data <= data_next;
          field_count <= field_count - 1'b1;
          if (field_last) begin
            state <= IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule

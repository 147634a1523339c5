// Host side of the nibble interface: packet driver, reply and payload monitor
`timescale 1ns / 1ps

package host_pkg;

  typedef struct packed {
    logic [3:0]  kind;
    logic [3:0]  status;
    logic [31:0] data;
  } reply_t;

endpackage

module host_bfm
  import host_pkg::*;
(
  input  logic       hclk,
  input  logic       rst_n,
  output logic [3:0] hi_data,
  output logic       hi_valid,
  output logic       hi_start,
  input  logic       hi_ready,
  input  logic [3:0] ho_data,
  input  logic       ho_valid,
  input  logic       ho_start
);

  // pin timing against hclk: inputs 2 to 18 ns after the edge, outputs valid 20 ns after it
  localparam real DRIVE_NS = 10.0;
  localparam real SAMPLE_NS = 30.0;
  localparam int REPLY_TIMEOUT_CYCLES = 2000;

  // inbound nibbles, bit 4 marks the first of a packet
  logic [4:0] send_queue [$];
  int unsigned gap_percent = 0;
  int unsigned gap_seed = 1;
  bit  ready_seen = 0;
  bit  in_reset_seen = 0;
  longint nibbles_taken = 0;
  longint ready_low_cycles = 0;
  int  ready_low_run = 0;
  int  ready_low_longest = 0;
  int  taken_in_reset = 0;

  // outbound packets
  reply_t reply_queue [$];
  logic [3:0] rx_nibbles [2][$];
  realtime rx_nibble_time [2][$];
  int  protocol_errors = 0;
  string last_protocol_error = "";
  bit  in_packet = 0;
  logic [3:0] packet_kind;
  int  packet_need;
  logic [3:0] packet_body [9];
  int  packet_fill;
  bit  config_busy = 0;
  int  reply_timeouts = 0;

  initial begin
    hi_data = 4'h0;
    hi_valid = 1'b0;
    hi_start = 1'b0;
  end

  function automatic int reply_length(logic [3:0] kind);
    case (kind)
      4'h8, 4'h9: return 8;
      4'hA: return 5;
      4'hB: return 9;
      4'hC: return 1;
      default: return -1;
    endcase
  endfunction

  function automatic bit draw_gap();
    if (gap_percent == 0) return 0;
    gap_seed = gap_seed * 32'd1103515245 + 32'd12345;
    return ((gap_seed >> 16) % 100) < gap_percent;
  endfunction

  // drop whatever is queued or half received, as a host does across a chip reset
  function automatic void abandon();
    send_queue.delete();
    reply_queue.delete();
    in_packet = 0;
  endfunction

  function automatic void protocol_error(string text);
    protocol_errors++;
    last_protocol_error = text;
    $display("host: %s at %0t", text, $realtime);
  endfunction

  // driver and monitor, one pass per hclk cycle
  always @(posedge hclk) begin
    if (hi_valid && ready_seen && rst_n) begin
      nibbles_taken++;
      if (send_queue.size() > 0) void'(send_queue.pop_front());
    end
    if (hi_valid && ready_seen && !rst_n) taken_in_reset++;

    #(DRIVE_NS);
    if (send_queue.size() > 0 && !draw_gap()) begin
      hi_valid = 1'b1;
      hi_start = send_queue[0][4];
      hi_data = send_queue[0][3:0];
    end else begin
      hi_valid = 1'b0;
      hi_start = 1'b0;
      hi_data = 4'h0;
    end

    #(SAMPLE_NS - DRIVE_NS);
    ready_seen = (hi_ready === 1'b1);
    if (!ready_seen) begin
      ready_low_cycles++;
      ready_low_run++;
      if (ready_low_run > ready_low_longest && rst_n) ready_low_longest = ready_low_run;
    end else begin
      ready_low_run = 0;
    end
    if (!rst_n) begin
      if (ready_seen) in_reset_seen = 1;
      in_packet = 0;
    end else if (ho_valid === 1'b1) begin
      take_outbound();
    end else if (ho_valid !== 1'b0) begin
      protocol_error("ho_valid unknown");
    end
  end

  task automatic take_outbound();
    if (ho_start === 1'b1) begin
      if (in_packet) protocol_error($sformatf("outbound packet %h cut by a new start", packet_kind));
      packet_kind = ho_data;
      packet_need = reply_length(ho_data);
      packet_fill = 0;
      in_packet = packet_need > 0;
      if (packet_need < 0) protocol_error($sformatf("unknown outbound type %h", ho_data));
      return;
    end
    if (!in_packet) begin
      protocol_error("outbound nibble outside a packet");
      return;
    end
    packet_body[packet_fill] = ho_data;
    packet_fill++;
    if (packet_fill < packet_need) return;
    in_packet = 0;
    if (packet_kind == 4'h8 || packet_kind == 4'h9) begin
      for (int k = 0; k < 8; k++) begin
        rx_nibbles[packet_kind[0]].push_back(packet_body[k]);
        rx_nibble_time[packet_kind[0]].push_back($realtime);
      end
    end else begin
      reply_t reply;
      reply.kind = packet_kind;
      reply.status = packet_body[0];
      reply.data = '0;
      for (int k = 1; k < packet_need; k++) reply.data = {reply.data[27:0], packet_body[k]};
      reply_queue.push_back(reply);
    end
  endtask

  // requests
  task automatic post(input logic [3:0] nibbles [], input bit with_start = 1);
    for (int k = 0; k < nibbles.size(); k++) send_queue.push_back({k == 0 && with_start, nibbles[k]});
  endtask

  task automatic wait_reply(output reply_t reply);
    int waited = 0;
    while (reply_queue.size() == 0 && waited < REPLY_TIMEOUT_CYCLES) begin
      @(posedge hclk);
      waited++;
    end
    if (reply_queue.size() == 0) begin
      reply_timeouts++;
      reply.kind = 4'hF;
      reply.status = 4'hF;
      reply.data = '0;
      $display("host: no reply after %0d hclk cycles at %0t", REPLY_TIMEOUT_CYCLES, $realtime);
      return;
    end
    reply = reply_queue.pop_front();
  endtask

  task automatic lock();
    while (config_busy) @(posedge hclk);
    config_busy = 1;
  endtask

  task automatic unlock();
    config_busy = 0;
  endtask

  function automatic void push_field(ref logic [3:0] nibbles [$], input logic [31:0] value, input int count);
    for (int k = count - 1; k >= 0; k--) nibbles.push_back(value[4 * k +: 4]);
  endfunction

  task automatic post_reg_write(input logic [7:0] address, input logic [15:0] data);
    logic [3:0] nibbles [$];
    nibbles.push_back(4'h2);
    push_field(nibbles, address, 2);
    push_field(nibbles, data, 4);
    post(nibbles);
  endtask

  task automatic post_reg_read(input logic [7:0] address);
    logic [3:0] nibbles [$];
    nibbles.push_back(4'h3);
    push_field(nibbles, address, 2);
    post(nibbles);
  endtask

  task automatic post_mem_write(input int pair, input int ram, input logic [7:0] address, input logic [31:0] data);
    logic [3:0] nibbles [$];
    nibbles.push_back(4'h4);
    nibbles.push_back({pair[0], 1'b0, ram[1:0]});
    push_field(nibbles, address, 2);
    push_field(nibbles, data, 8);
    post(nibbles);
  endtask

  task automatic post_mem_read(input int pair, input int ram, input logic [7:0] address);
    logic [3:0] nibbles [$];
    nibbles.push_back(4'h5);
    nibbles.push_back({pair[0], 1'b0, ram[1:0]});
    push_field(nibbles, address, 2);
    post(nibbles);
  endtask

  task automatic post_payload(input int pair, input logic [3:0] payload [$]);
    logic [3:0] nibbles [$];
    nibbles.push_back(pair[0] ? 4'h1 : 4'h0);
    push_field(nibbles, payload.size() - 1, 2);
    foreach (payload[k]) nibbles.push_back(payload[k]);
    post(nibbles);
  endtask

  // single accesses, served one at a time so that each call site stays small
  localparam int OP_REG_WRITE = 2;
  localparam int OP_REG_READ = 3;
  localparam int OP_MEM_WRITE = 4;
  localparam int OP_MEM_READ = 5;

  typedef struct packed {
    logic [3:0]  op;
    logic [3:0]  pair;
    logic [3:0]  ram;
    logic [7:0]  address;
    logic [31:0] data;
  } request_t;

  request_t requests [$];
  reply_t results [$];
  int issued = 0;
  int served = 0;

  initial begin
    request_t request;
    reply_t reply;
    forever begin
      while (requests.size() == 0) @(posedge hclk);
      request = requests.pop_front();
      lock();
      case (request.op)
        OP_REG_WRITE: post_reg_write(request.address, request.data[15:0]);
        OP_REG_READ: post_reg_read(request.address);
        OP_MEM_WRITE: post_mem_write(request.pair, request.ram, request.address, request.data);
        default: post_mem_read(request.pair, request.ram, request.address);
      endcase
      wait_reply(reply);
      unlock();
      results.push_back(reply);
      served++;
    end
  end

  task automatic transact(input int op, input int pair, input int ram, input logic [7:0] address,
                          input logic [31:0] data, output reply_t reply);
    int ticket;
    ticket = issued;
    issued++;
    requests.push_back({4'(op), 4'(pair), 4'(ram), address, data});
    while (served <= ticket) @(posedge hclk);
    reply = results.pop_front();
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [15:0] data, output logic [3:0] status);
    reply_t reply;
    transact(OP_REG_WRITE, 0, 0, address, {16'h0, data}, reply);
    status = reply.kind == 4'hC ? reply.status : 4'hE;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [3:0] status, output logic [15:0] data);
    reply_t reply;
    transact(OP_REG_READ, 0, 0, address, 32'h0, reply);
    status = reply.kind == 4'hA ? reply.status : 4'hE;
    data = reply.data[15:0];
  endtask

  task automatic mem_write(input int pair, input int ram, input logic [7:0] address, input logic [31:0] data,
                           output logic [3:0] status);
    reply_t reply;
    transact(OP_MEM_WRITE, pair, ram, address, data, reply);
    status = reply.kind == 4'hC ? reply.status : 4'hE;
  endtask

  task automatic mem_read(input int pair, input int ram, input logic [7:0] address, output logic [3:0] status,
                          output logic [31:0] data);
    reply_t reply;
    transact(OP_MEM_READ, pair, ram, address, 32'h0, reply);
    status = reply.kind == 4'hB ? reply.status : 4'hE;
    data = reply.data;
  endtask

endmodule

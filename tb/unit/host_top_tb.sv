// Unit testbench of host_top with simple pair models and a host that drives and reads the packet pins.
module host_top_tb;
  import cierzo_pkg::*;

  localparam int PAIR_REGS = 22;

  // clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #3.571ns clk = ~clk;
  always #20ns hclk = ~hclk;

  // resets, built like the chip's clock_reset
  logic       chip_rst_n = 1'b1;
  logic [1:0] pair_hold = 2'b00;
  logic       rst_n;
  logic       hclk_rst_n;
  logic [1:0] pair_rst_n;
  logic [1:0] hclk_pair_rst_n;
  logic [1:0] soft_reset_request;

  cell_reset_sync u_core_rst_sync (
    .clk         (clk),
    .async_rst_n (chip_rst_n),
    .test_mode   (1'b0),
    .rst_n       (rst_n)
  );

  cell_reset_sync u_hclk_rst_sync (
    .clk         (hclk),
    .async_rst_n (chip_rst_n),
    .test_mode   (1'b0),
    .rst_n       (hclk_rst_n)
  );

  for (genvar pair = 0; pair < 2; pair++) begin : g_reset
    logic [5:0] soft_count;
    logic       soft_active;
    logic       pair_async_rst_n;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        soft_count <= '0;
        soft_active <= 1'b0;
      end else begin
        if (soft_reset_request[pair]) begin
          soft_count <= 6'(SOFT_RESET_CYCLES);
        end else if (soft_count != '0) begin
          soft_count <= soft_count - 1'b1;
        end
        soft_active <= soft_reset_request[pair] || soft_count > 6'd1;
      end
    end

    assign pair_async_rst_n = chip_rst_n && !soft_active && !pair_hold[pair];

    cell_reset_sync u_core_sync (
      .clk         (clk),
      .async_rst_n (pair_async_rst_n),
      .test_mode   (1'b0),
      .rst_n       (pair_rst_n[pair])
    );

    cell_reset_sync u_hclk_sync (
      .clk         (hclk),
      .async_rst_n (pair_async_rst_n),
      .test_mode   (1'b0),
      .rst_n       (hclk_pair_rst_n[pair])
    );
  end

  // design under test
  logic [3:0]       hi_data = 4'h0;
  logic             hi_valid = 1'b0;
  logic             hi_start = 1'b0;
  logic             hi_ready;
  logic [3:0]       ho_data;
  logic             ho_valid;
  logic             ho_start;
  logic             irq;
  logic [1:0]       data_mode;
  logic [1:0]       state_change = 2'b00;
  logic [1:0]       strobe_lost = 2'b00;
  logic [1:0][3:0]  tx_payload_data;
  logic [1:0]       tx_payload_valid;
  logic [1:0]       tx_payload_take;
  logic [1:0][3:0]  rx_payload_data = '0;
  logic [1:0]       rx_payload_valid = 2'b00;
  logic [1:0]       reg_wr;
  logic [1:0]       reg_rd;
  logic [5:0]       reg_addr;
  logic [15:0]      reg_wdata;
  logic [1:0][15:0] reg_rdata;
  logic [1:0]       mem_req;
  logic             mem_we;
  logic [1:0]       mem_ram;
  logic [7:0]       mem_addr;
  logic [31:0]      mem_wdata;
  logic [1:0]       mem_ack;
  logic [1:0][31:0] mem_rdata;

  host_top u_dut (
    .hclk               (hclk),
    .hclk_rst_n         (hclk_rst_n),
    .hclk_pair_rst_n    (hclk_pair_rst_n),
    .hi_data            (hi_data),
    .hi_valid           (hi_valid),
    .hi_start           (hi_start),
    .hi_ready           (hi_ready),
    .ho_data            (ho_data),
    .ho_valid           (ho_valid),
    .ho_start           (ho_start),
    .clk                (clk),
    .rst_n              (rst_n),
    .pair_rst_n         (pair_rst_n),
    .soft_reset_request (soft_reset_request),
    .irq                (irq),
    .data_mode          (data_mode),
    .state_change       (state_change),
    .strobe_lost        (strobe_lost),
    .tx_payload_data    (tx_payload_data),
    .tx_payload_valid   (tx_payload_valid),
    .tx_payload_take    (tx_payload_take),
    .rx_payload_data    (rx_payload_data),
    .rx_payload_valid   (rx_payload_valid),
    .reg_wr             (reg_wr),
    .reg_rd             (reg_rd),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .mem_req            (mem_req),
    .mem_we             (mem_we),
    .mem_ram            (mem_ram),
    .mem_addr           (mem_addr),
    .mem_wdata          (mem_wdata),
    .mem_ack            (mem_ack),
    .mem_rdata          (mem_rdata)
  );

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("%0t: FAIL %s", $time, message);
    end
  endtask

  // pair models: registers, memory, data mode and transmit take
  logic [1:0]      mode_load = 2'b00;
  logic [1:0]      mode_value = 2'b00;
  int              take_period [2] = '{20, 20};
  int              ack_delay [2] = '{3, 3};
  bit              never_ack [2] = '{0, 0};
  logic [3:0]      taken [2][$];
  logic [15:0]     pair_regs [2][PAIR_REGS];
  logic [31:0]     pair_mem [2][3][256];

  for (genvar pair = 0; pair < 2; pair++) begin : g_model
    logic        mode;
    logic [15:0] rdata;
    logic        ack;
    logic [31:0] mem_word;
    logic        take;
    int          take_count;
    int          ack_count;
    bit          ack_done;

    assign data_mode[pair] = mode;
    assign reg_rdata[pair] = rdata;
    assign mem_ack[pair] = ack;
    assign mem_rdata[pair] = mem_word;
    assign tx_payload_take[pair] = take;

    always_ff @(posedge clk or negedge pair_rst_n[pair]) begin
      if (!pair_rst_n[pair]) begin
        mode <= 1'b0;
      end else if (mode_load[pair]) begin
        mode <= mode_value[pair];
      end
    end

    always @(posedge clk or negedge pair_rst_n[pair]) begin
      if (!pair_rst_n[pair]) begin
        rdata <= '0;
        for (int index = 0; index < PAIR_REGS; index++) begin
          pair_regs[pair][index] = 16'(index);
        end
      end else begin
        if (reg_wr[pair] && int'(reg_addr) < PAIR_REGS) begin
          pair_regs[pair][int'(reg_addr)] = reg_wdata;
        end
        if (reg_rd[pair] && int'(reg_addr) < PAIR_REGS) begin
          rdata <= pair_regs[pair][int'(reg_addr)];
        end
      end
    end

    always @(posedge clk or negedge pair_rst_n[pair]) begin
      if (!pair_rst_n[pair]) begin
        ack <= 1'b0;
        mem_word <= '0;
        ack_count = 0;
        ack_done = 0;
      end else begin
        ack <= 1'b0;
        if (!mem_req[pair]) begin
          ack_count = 0;
          ack_done = 0;
        end else if (!ack_done && !never_ack[pair]) begin
          ack_count++;
          if (ack_count >= ack_delay[pair]) begin
            ack_done = 1;
            ack <= 1'b1;
            if (mem_we) begin
              pair_mem[pair][mem_ram][mem_addr] = mem_wdata;
            end else begin
              mem_word <= pair_mem[pair][mem_ram][mem_addr];
            end
          end
        end
      end
    end

    always @(posedge clk or negedge pair_rst_n[pair]) begin
      if (!pair_rst_n[pair]) begin
        take <= 1'b0;
        take_count = 0;
      end else begin
        if (take && tx_payload_valid[pair]) begin
          taken[pair].push_back(tx_payload_data[pair]);
        end
        take <= 1'b0;
        if (mode && take_period[pair] > 0) begin
          take_count++;
          if (take_count >= take_period[pair]) begin
            take_count = 0;
            take <= 1'b1;
          end
        end
      end
    end

    // nothing reaches a pair in reset
    always @(posedge clk) begin
      if (rst_n && !pair_rst_n[pair]) begin
        check(!tx_payload_valid[pair], "transmit payload offered by a pair FIFO in reset");
        check(!reg_wr[pair] && !reg_rd[pair], "register strobe to a pair in reset");
      end
    end
  end

  always @(negedge hclk) begin
    if (!hclk_rst_n) begin
      check(!hi_ready, "hi_ready high during the hclk reset");
    end
  end

  // pair reset pulses
  int pair_resets [2] = '{0, 0};
  int hclk_pair_resets [2] = '{0, 0};
  int soft_length = 0;

  for (genvar pair = 0; pair < 2; pair++) begin : g_reset_count
    always @(negedge pair_rst_n[pair]) begin
      pair_resets[pair]++;
    end

    always @(negedge hclk_pair_rst_n[pair]) begin
      hclk_pair_resets[pair]++;
    end
  end

  always @(posedge clk) begin
    if (!pair_rst_n[0]) begin
      soft_length++;
    end
  end

  // outbound packet monitor
  typedef struct {
    logic [3:0]  kind;
    logic [3:0]  status;
    logic [31:0] data;
  } reply_t;

  reply_t     replies [$];
  logic [3:0] received [2][$];
  logic [3:0] packet [$];
  int         packet_length;
  int         payload_packets [2] = '{0, 0};

  function automatic int expected_length(input logic [3:0] kind);
    case (kind)
      4'h8, 4'h9: return 9;
      4'hA: return 6;
      4'hB: return 10;
      4'hC: return 2;
      default: return 0;
    endcase
  endfunction

  always @(posedge hclk) begin
    if (!hclk_rst_n) begin
      packet.delete();
    end else if (ho_valid) begin
      if (ho_start) begin
        check(packet.size() == 0, "outbound packet cut by a new start");
        packet.delete();
        packet_length = expected_length(ho_data);
        check(packet_length != 0, $sformatf("outbound packet of unknown type %h", ho_data));
      end else begin
        check(packet.size() != 0, "outbound nibble outside a packet");
      end
      packet.push_back(ho_data);
      if (packet.size() == packet_length) begin
        if (packet[0] == 4'h8 || packet[0] == 4'h9) begin
          payload_packets[packet[0][0]]++;
          for (int index = 1; index < 9; index++) begin
            received[packet[0][0]].push_back(packet[index]);
          end
        end else begin
          reply_t reply;
          reply.kind = packet[0];
          reply.status = packet[1];
          reply.data = '0;
          for (int index = 2; index < packet_length; index++) begin
            reply.data = {reply.data[27:0], packet[index]};
          end
          replies.push_back(reply);
        end
        packet.delete();
      end
    end else begin
      check(packet.size() == 0, "outbound packet with a gap");
    end
  end

  // host side
  int ready_low_cycles = 0;

  always @(posedge hclk) begin
    if (hclk_rst_n && hi_valid && !hi_ready) begin
      ready_low_cycles++;
    end
  end

  task automatic send_nibble(input logic [3:0] nibble, input bit start);
    @(negedge hclk);
    hi_data = nibble;
    hi_start = start;
    hi_valid = 1'b1;
    do begin
      @(posedge hclk);
    end while (!hi_ready);
  endtask

  task automatic host_idle();
    @(negedge hclk);
    hi_valid = 1'b0;
    hi_start = 1'b0;
  endtask

  task automatic send_packet(input logic [3:0] nibbles [$]);
    foreach (nibbles[index]) begin
      send_nibble(nibbles[index], index == 0);
    end
    host_idle();
  endtask

  task automatic send_payload(input int pair, input logic [3:0] nibbles [$]);
    logic [7:0] length;
    length = 8'(nibbles.size() - 1);
    send_nibble(4'(pair), 1'b1);
    send_nibble(length[7:4], 1'b0);
    send_nibble(length[3:0], 1'b0);
    foreach (nibbles[index]) begin
      send_nibble(nibbles[index], 1'b0);
    end
    host_idle();
  endtask

  task automatic wait_reply(output reply_t reply);
    int waited;
    waited = 0;
    while (replies.size() == 0 && waited < 2000) begin
      @(posedge hclk);
      waited++;
    end
    check(replies.size() != 0, "no reply");
    if (replies.size() != 0) begin
      reply = replies.pop_front();
    end else begin
      reply.kind = 4'h0;
      reply.status = 4'hF;
      reply.data = '0;
    end
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [15:0] value, input logic [3:0] status);
    reply_t reply;
    send_packet('{4'h2, address[7:4], address[3:0], value[15:12], value[11:8], value[7:4], value[3:0]});
    wait_reply(reply);
    check(reply.kind == 4'hC && reply.status == status,
          $sformatf("register write %h: reply %h status %0d", address, reply.kind, reply.status));
  endtask

  task automatic reg_read(input logic [7:0] address, input logic [3:0] status, output logic [15:0] value);
    reply_t reply;
    send_packet('{4'h3, address[7:4], address[3:0]});
    wait_reply(reply);
    check(reply.kind == 4'hA && reply.status == status,
          $sformatf("register read %h: reply %h status %0d", address, reply.kind, reply.status));
    value = reply.data[15:0];
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [15:0] expected);
    logic [15:0] value;
    reg_read(address, 4'd0, value);
    check(value == expected, $sformatf("register %h read %h, expected %h", address, value, expected));
  endtask

  task automatic mem_write(input logic [3:0] select, input logic [7:0] address, input logic [31:0] value,
                           input logic [3:0] status);
    reply_t reply;
    send_packet('{4'h4, select, address[7:4], address[3:0], value[31:28], value[27:24], value[23:20],
                  value[19:16], value[15:12], value[11:8], value[7:4], value[3:0]});
    wait_reply(reply);
    check(reply.kind == 4'hC && reply.status == status,
          $sformatf("memory write %h/%h: reply %h status %0d", select, address, reply.kind, reply.status));
  endtask

  task automatic mem_read(input logic [3:0] select, input logic [7:0] address, input logic [3:0] status,
                          output logic [31:0] value);
    reply_t reply;
    send_packet('{4'h5, select, address[7:4], address[3:0]});
    wait_reply(reply);
    check(reply.kind == 4'hB && reply.status == status,
          $sformatf("memory read %h/%h: reply %h status %0d", select, address, reply.kind, reply.status));
    value = reply.data;
  endtask

  task automatic set_mode(input int pair, input bit value);
    @(negedge clk);
    mode_load[pair] = 1'b1;
    mode_value[pair] = value;
    @(negedge clk);
    mode_load[pair] = 1'b0;
  endtask

  task automatic push_received(input int pair, input int count, input int gap);
    for (int index = 0; index < count; index++) begin
      @(negedge clk);
      rx_payload_valid[pair] = 1'b1;
      rx_payload_data[pair] = 4'(index);
      @(negedge clk);
      rx_payload_valid[pair] = 1'b0;
      repeat (gap) @(negedge clk);
    end
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  // tests
  logic [15:0] value16;
  logic [31:0] value32;
  logic [3:0]  nibbles [$];
  reply_t      reply;
  int          accepted;
  int          overflow;

  // The reset falls after time 0 so that every flop sees its edge from a random start state.
  initial begin
    #1ns;
    chip_rst_n = 1'b0;
    hclk_cycles(4);
    chip_rst_n = 1'b1;
    hclk_cycles(4);

    // global registers
    reg_expect(8'h00, 16'hC125);
    reg_write(8'h09, 16'hA5C3, 4'd0);
    reg_expect(8'h09, 16'hA5C3);
    reg_write(8'h00, 16'h1234, 4'd0);
    reg_expect(8'h00, 16'hC125);
    reg_expect(8'h01, 16'h0000);
    reg_read(8'h0A, 4'd2, value16);
    check(value16 == 16'h0000, "bad global address gives data");
    reg_read(8'h3F, 4'd2, value16);
    reg_read(8'hC0, 4'd2, value16);
    reg_write(8'hFF, 16'h0001, 4'd2);

    // pair registers
    reg_write(8'h42, 16'h0063, 4'd0);
    reg_expect(8'h42, 16'h0063);
    reg_write(8'h95, 16'hBEEF, 4'd0);
    reg_expect(8'h95, 16'hBEEF);
    reg_expect(8'h55, 16'h0015);
    check(pair_regs[0][5'h15] == 16'h0015, "pair 1 write landed in pair 0");
    reg_read(8'h56, 4'd2, value16);
    reg_write(8'hBF, 16'h0000, 4'd2);

    // memory
    mem_write(4'hA, 8'h7F, 32'hDEAD_BEEF, 4'd0);
    mem_write(4'h1, 8'h00, 32'h0123_4567, 4'd0);
    mem_read(4'hA, 8'h7F, 4'd0, value32);
    check(value32 == 32'hDEAD_BEEF, $sformatf("memory pair 1 dfe 7F read %h", value32));
    mem_read(4'h1, 8'h00, 4'd0, value32);
    check(value32 == 32'h0123_4567, $sformatf("memory pair 0 ec1 00 read %h", value32));
    check(pair_mem[1][2][8'h7F] == 32'hDEAD_BEEF, "memory write went to the wrong pair or RAM");

    // malformed packets: a stray nibble between packets is ignored, RAM 3, unknown type and cut short count
    send_nibble(4'h6, 1'b0);
    host_idle();
    send_packet('{4'h5, 4'h3, 4'h0, 4'h0});
    send_packet('{4'h7, 4'h1, 4'h2});
    send_packet('{4'h3, 4'h0});
    reg_expect(8'h09, 16'hA5C3);
    hclk_cycles(20);
    check(replies.size() == 0, "reply to a malformed packet");
    reg_expect(8'h04, 16'd3);
    reg_expect(8'h04, 16'd0);

    // interrupts
    check(!irq, "irq without an enable");
    reg_write(8'h03, 16'h001F, 4'd0);
    hclk_cycles(2);
    check(irq, "packet error does not raise irq");
    reg_expect(8'h02, 16'h0010);
    reg_write(8'h02, 16'h0010, 4'd0);
    hclk_cycles(2);
    check(!irq, "irq stays after the status is cleared");
    @(negedge clk);
    state_change[1] = 1'b1;
    strobe_lost[0] = 1'b1;
    @(negedge clk);
    state_change[1] = 1'b0;
    hclk_cycles(2);
    check(irq, "state change and strobe lost do not raise irq");
    reg_expect(8'h02, 16'h0006);
    reg_write(8'h02, 16'h0006, 4'd0);
    reg_expect(8'h02, 16'h0000);
    strobe_lost[0] = 1'b0;
    reg_write(8'h03, 16'h0000, 4'd0);

    // requests back to back, replies in order
    for (int index = 0; index < 10; index++) begin
      logic [7:0] address;
      address = index % 2 == 0 ? 8'h09 : 8'h40 + 8'(index);
      send_packet('{4'h3, address[7:4], address[3:0]});
    end
    for (int index = 0; index < 10; index++) begin
      wait_reply(reply);
      check(reply.kind == 4'hA && reply.status == 4'd0, "queued read reply");
      if (index % 2 == 0) begin
        check(reply.data[15:0] == 16'hA5C3, $sformatf("queued read %0d gave %h", index, reply.data[15:0]));
      end else begin
        check(reply.data[15:0] == 16'(index), $sformatf("queued read %0d gave %h", index, reply.data[15:0]));
      end
    end

    // payload for a pair out of data mode is discarded and counted
    nibbles = {};
    for (int index = 0; index < 10; index++) begin
      nibbles.push_back(4'(index));
    end
    send_payload(0, nibbles);
    send_payload(1, nibbles);
    send_payload(1, nibbles);
    reg_expect(8'h05, 16'd10);
    reg_expect(8'h06, 16'd20);
    reg_expect(8'h05, 16'd0);

    // payload in data mode: the host waits for space, nothing is lost
    set_mode(0, 1'b1);
    hclk_cycles(4);
    ready_low_cycles = 0;
    nibbles = {};
    for (int index = 0; index < 300; index++) begin
      nibbles.push_back(4'($urandom));
    end
    send_payload(0, nibbles[0:99]);
    send_payload(0, nibbles[100:199]);
    send_payload(0, nibbles[200:299]);
    check(ready_low_cycles > 0, "hi_ready never fell for a full transmit FIFO");
    while (taken[0].size() < 300 && tx_payload_valid[0] !== 1'b0) begin
      hclk_cycles(10);
    end
    hclk_cycles(20);
    check(taken[0].size() == 300, $sformatf("pair 0 took %0d of 300 nibbles", taken[0].size()));
    for (int index = 0; index < 300 && index < taken[0].size(); index++) begin
      check(taken[0][index] == nibbles[index], $sformatf("payload nibble %0d", index));
    end
    reg_expect(8'h05, 16'd0);
    taken[0].delete();

    // a pair that leaves data mode with a full FIFO releases the host port
    take_period[0] = 0;
    nibbles = {};
    for (int index = 0; index < 100; index++) begin
      nibbles.push_back(4'(index));
    end
    ready_low_cycles = 0;
    fork
      send_payload(0, nibbles);
      begin
        while (ready_low_cycles < 50) begin
          @(posedge hclk);
        end
        set_mode(0, 1'b0);
      end
    join
    reg_read(8'h05, 4'd0, value16);
    accepted = 100 - int'(value16);
    check(accepted >= 64 && accepted <= 66, $sformatf("%0d nibbles entered a 64-nibble FIFO", accepted));
    check(tx_payload_valid[0] === 1'b1, "FIFO lost its words when data mode ended");

    // the soft reset clears both sides of the pair FIFOs
    pair_resets = '{0, 0};
    hclk_pair_resets = '{0, 0};
    soft_length = 0;
    reg_write(8'h01, 16'h0001, 4'd0);
    hclk_cycles(12);
    check(pair_resets[0] == 1 && hclk_pair_resets[0] == 1 && pair_resets[1] == 0, "soft reset of pair 0");
    check(soft_length >= SOFT_RESET_CYCLES, $sformatf("soft reset of %0d cycles", soft_length));
    reg_expect(8'h01, 16'h0000);
    check(tx_payload_valid[0] === 1'b0, "transmit FIFO kept words across the soft reset");

    // accesses to a pair in reset complete at once
    pair_hold[0] = 1'b1;
    reg_expect(8'h01, 16'h0001);
    reg_write(8'h40, 16'h0001, 4'd1);
    mem_read(4'h0, 8'h00, 4'd1, value32);
    check(value32 == 32'h0, "memory read of a pair in reset gives data");
    reg_read(8'h41, 4'd1, value16);
    check(value16 == 16'h0, "register read of a pair in reset gives data");
    pair_hold[0] = 1'b0;
    reg_expect(8'h40, 16'h0000);
    take_period[0] = 20;
    set_mode(0, 1'b1);
    hclk_cycles(4);
    send_payload(0, nibbles[0:9]);
    hclk_cycles(200);
    check(taken[0].size() == 10, $sformatf("pair 0 took %0d of 10 nibbles after reset", taken[0].size()));
    for (int index = 0; index < 10 && index < taken[0].size(); index++) begin
      check(taken[0][index] == nibbles[index], $sformatf("payload nibble %0d after reset", index));
    end
    taken[0].delete();

    // a pair reset in the middle of a blocked packet releases the host port
    take_period[0] = 0;
    ready_low_cycles = 0;
    fork
      send_payload(0, nibbles);
      begin
        while (ready_low_cycles < 20) begin
          @(posedge hclk);
        end
        pair_hold[0] = 1'b1;
      end
    join
    hclk_cycles(4);
    pair_hold[0] = 1'b0;
    reg_read(8'h05, 4'd0, value16);
    check(100 - int'(value16) >= 64 && 100 - int'(value16) <= 66, "discards during a pair reset");
    check(tx_payload_valid[0] === 1'b0, "transmit FIFO kept words across the pair reset");
    take_period[0] = 20;

    // a memory access that waits when its pair enters reset ends with status 1
    never_ack[0] = 1;
    fork
      mem_read(4'h2, 8'h10, 4'd1, value32);
      begin
        hclk_cycles(30);
        pair_hold[0] = 1'b1;
        hclk_cycles(4);
        pair_hold[0] = 1'b0;
      end
    join
    never_ack[0] = 0;
    hclk_cycles(4);
    mem_read(4'h2, 8'h10, 4'd0, value32);

    // received payload leaves in packets of 8
    push_received(0, 20, 10);
    hclk_cycles(20);
    check(received[0].size() == 16, $sformatf("pair 0 sent %0d received nibbles, expected 16", received[0].size()));
    for (int index = 0; index < 16 && index < received[0].size(); index++) begin
      check(received[0][index] == 4'(index), $sformatf("received nibble %0d", index));
    end
    push_received(0, 4, 0);
    hclk_cycles(20);
    check(received[0].size() == 24, "leftover received nibbles not sent");
    for (int index = 16; index < 24 && index < received[0].size(); index++) begin
      check(received[0][index] == (index < 20 ? 4'(index) : 4'(index - 20)), "leftover received nibble");
    end

    // receive overflow is counted
    fork
      push_received(1, 200, 0);
      mem_write(4'h8, 8'h01, 32'h1111_2222, 4'd0);
    join
    hclk_cycles(100);
    reg_read(8'h08, 4'd0, value16);
    overflow = int'(value16);
    check(overflow > 0, "no receive overflow counted");
    check(200 - overflow - received[1].size() >= 0 && 200 - overflow - received[1].size() < 8,
          $sformatf("receive pair 1: %0d sent, %0d dropped", received[1].size(), overflow));
    reg_expect(8'h07, 16'd0);

    // chip reset in the middle of a packet
    take_period[0] = 0;
    fork
      begin
        fork
          send_payload(0, nibbles);
          push_received(0, 30, 2);
        join_none
        hclk_cycles(40);
        disable fork;
      end
    join
    chip_rst_n = 1'b0;
    hi_valid = 1'b0;
    rx_payload_valid = 2'b00;
    hclk_cycles(2);
    chip_rst_n = 1'b1;
    hclk_cycles(4);
    replies.delete();
    reg_expect(8'h09, 16'h0000);
    reg_expect(8'h05, 16'h0000);
    reg_expect(8'h04, 16'h0000);
    check(tx_payload_valid[0] === 1'b0, "transmit FIFO kept words across the chip reset");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("timeout");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

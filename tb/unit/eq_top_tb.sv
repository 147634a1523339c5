// Unit testbench of the equalizer
`timescale 1ns/1ps
module eq_top_tb;
  import cierzo_pkg::*;

  localparam real PERIOD = 7.142;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  logic [SIGNAL_W-1:0]    eq_sample = '0;
  logic                   eq_sample_valid = 1'b0;
  logic                   eq_sample_phase = 1'b0;
  logic [1:0]             rx_mode = RX_IDLE;
  logic                   role = 1'b0;
  logic                   pam32 = 1'b1;
  logic [3:0]             ffe_step = '0;
  logic [3:0]             dfe_step = '0;
  logic                   adapt_guard = 1'b0;
  logic                   far_data;
  logic                   dfe_clear_request = 1'b0;
  logic                   dfe_clear_done;
  logic                   tx_strobe = 1'b0;
  logic                   precoder_enable = 1'b0;
  logic [6:0]             hist_addr_a;
  logic [6:0]             hist_addr_b;
  logic [TX_SYMBOL_W-1:0] hist_data_a;
  logic [TX_SYMBOL_W-1:0] hist_data_b;
  logic [TX_SYMBOL_W+3:0] precoder_sum;
  logic                   precoder_sum_valid;
  logic                   rx_bit;
  logic                   rx_bit_valid;
  logic [3:0]             rx_payload_data;
  logic                   rx_payload_valid;
  logic [15:0]            eq_mse;
  logic [SIGNAL_W-1:0]    echo_error;
  logic                   echo_error_valid;
  logic                   eq_lock;
  logic [7:0]             pass_cycles;
  logic                   pass_cycles_valid;
  logic                   mem_req = 1'b0;
  logic                   mem_we = 1'b0;
  logic [7:0]             mem_addr = '0;
  logic [31:0]            mem_wdata = '0;
  logic                   mem_ack;
  logic [31:0]            mem_rdata;

  int failures = 0;

  always #(PERIOD / 2.0) clk = ~clk;

  eq_top dut (.*);

  // transmit history, read combinationally like the echo canceller's
  logic [TX_SYMBOL_W-1:0] history [128];
  assign hist_data_a = history[hist_addr_a];
  assign hist_data_b = history[hist_addr_b];

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      failures++;
      $display("FAIL %s", what);
    end
  endtask

  // memory access port
  task automatic mem_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(posedge clk);
    mem_req <= 1'b1;
    mem_we <= write;
    mem_addr <= address;
    mem_wdata <= data;
    do @(posedge clk); while (!mem_ack);
    read_data = mem_rdata;
    mem_req <= 1'b0;
  endtask

  task automatic mem_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    mem_access(1'b1, address, data, unused);
  endtask

  task automatic mem_read(input logic [7:0] address, output logic [31:0] data);
    mem_access(1'b0, address, '0, data);
  endtask

  // pass monitor and port collisions
  int pass_count = 0;
  int pass_largest = 0;
  always @(posedge clk) begin
    if (pass_cycles_valid) begin
      pass_count++;
      if (int'(pass_cycles) > pass_largest) pass_largest = int'(pass_cycles);
      if (pass_cycles != 8'd64) begin
        failures++;
        $display("FAIL pass of %0d cycles", pass_cycles);
      end
    end
    if (dut.ram_read_enable && dut.ram_write_enable && dut.ram_read_addr == dut.ram_write_addr) begin
      failures++;
      $display("FAIL both ports on word %0d", dut.ram_read_addr);
    end
  end

  // symbol source: two samples a symbol, 44 to 51 cycles apart
  task automatic send_symbol(input logic signed [15:0] on_time, input logic signed [15:0] middle);
    int gap;
    gap = 43 + ($urandom % 8);
    @(posedge clk);
    eq_sample <= on_time;
    eq_sample_phase <= 1'b0;
    eq_sample_valid <= 1'b1;
    @(posedge clk);
    eq_sample_valid <= 1'b0;
    repeat (gap) @(posedge clk);
    eq_sample <= middle;
    eq_sample_phase <= 1'b1;
    eq_sample_valid <= 1'b1;
    @(posedge clk);
    eq_sample_valid <= 1'b0;
    repeat (gap) @(posedge clk);
  endtask

  function automatic int noise(input int amplitude);
    return int'($urandom % (2 * amplitude + 1)) - amplitude;
  endfunction

  // 2-PAM training data
  localparam int TRAIN_SYMBOLS = 1800;
  localparam int SETTLE_SYMBOLS = 300;
  localparam real H1 = 0.25;
  localparam real H2 = -0.125;
  bit train_bits [TRAIN_SYMBOLS + 4];
  int train_received = 0;
  int train_errors = 0;
  bit training_check = 1'b0;

  function automatic int on_time_level(input int n);
    real value;
    value = 0.0;
    if (n >= 0) value += train_bits[n] ? 1.0 : -1.0;
    if (n >= 1) value += H1 * (train_bits[n-1] ? 1.0 : -1.0);
    if (n >= 2) value += H2 * (train_bits[n-2] ? 1.0 : -1.0);
    return int'(value * 8192.0);
  endfunction

  // The output of the symbol closed by phase-1 sample n is centred on the on-time sample of symbol n-3.
  always @(posedge clk) begin
    if (rx_bit_valid && training_check) begin
      if (train_received >= SETTLE_SYMBOLS) begin
        if (rx_bit != train_bits[train_received - 3]) train_errors++;
      end
      train_received++;
    end
  end

  // trellis-coded far end
  logic [22:0] scrambler = '0;
  logic [3:0]  encoder = '0;
  bit          payload_sent [$];
  logic [3:0]  nibbles_received [$];

  always @(posedge clk) begin
    if (rx_payload_valid) nibbles_received.push_back(rx_payload_data);
  end

  function automatic bit scramble(input bit payload);
    bit out;
    // the far end of an STU-C is an STU-R, and the other way round
    out = payload ^ (role ? scrambler[17] : scrambler[4]) ^ scrambler[22];
    scrambler = {scrambler[21:0], out};
    return out;
  endfunction

  function automatic int data_level(input bit wide);
    bit b;
    int u;
    bit payload;
    bit y0;
    bit y1;
    int point;
    payload = 1'($urandom);
    payload_sent.push_back(payload);
    b = scramble(payload);
    u = 0;
    for (int k = 0; k < (wide ? 3 : 2); k++) begin
      payload = 1'($urandom);
      payload_sent.push_back(payload);
      u = 2 * u + int'(scramble(payload));
    end
    y0 = b ^ encoder[2] ^ encoder[3];
    y1 = b ^ encoder[0] ^ encoder[1] ^ encoder[3];
    encoder = {encoder[2:0], b};
    point = 4 * u + 2 * int'(y1) + int'(y0);
    return wide ? (2 * point - 31) * 1024 : (2 * point - 15) * 2048;
  endfunction

  task automatic run_data(input bit wide, input int symbols, input int noise_amplitude, input bit check_mse);
    int levels [$];
    int checked;
    int mismatches;
    int beyond;
    scrambler = '0;
    encoder = '0;
    payload_sent.delete();
    nibbles_received.delete();
    pam32 = wide;
    for (int n = 0; n < symbols; n++) levels.push_back(data_level(wide));

    // The output lags the on-time sample by three symbols, so data mode starts three symbols in. Noise past
    // half a level step makes a plain slicer miss, which the trellis code has to correct.
    beyond = 0;
    for (int n = 0; n < symbols + 3; n++) begin
      int value;
      int disturbance;
      disturbance = noise(noise_amplitude);
      if (disturbance > (wide ? 1024 : 2048) || disturbance < (wide ? -1024 : -2048)) beyond++;
      value = (n < symbols) ? levels[n] + disturbance : 0;
      if (n == 3) rx_mode = RX_DATA;
      // The equalizer doubles its output in data mode, so the sample carries half the level scale.
      send_symbol(16'(value / 2), 16'(0));
    end
    repeat (200) @(posedge clk);

    // everything but the symbols still in the traceback comes out
    checked = 0;
    mismatches = 0;
    for (int k = 0; k < nibbles_received.size(); k++) begin
      logic [3:0] expected;
      if (4 * k + 3 >= payload_sent.size()) break;
      expected = {payload_sent[4*k], payload_sent[4*k+1], payload_sent[4*k+2], payload_sent[4*k+3]};
      if (nibbles_received[k] != expected) mismatches++;
      checked++;
    end
    $display("data %s: %0d symbols, %0d past half a step, %0d nibbles checked, %0d wrong",
             wide ? "PAM32" : "PAM16", symbols, beyond, checked, mismatches);
    check(checked >= ((symbols - 27) * (wide ? 4 : 3)) / 4, "data nibble count");
    check(mismatches == 0, "data payload");
    if (check_mse) check(eq_mse < 16'd400, $sformatf("data mse %0d", eq_mse));
    rx_mode = RX_IDLE;
    repeat (300) @(posedge clk);
  endtask

  initial begin
    logic [31:0] word;
    logic [31:0] taps [64];
    longint expected_sum;
    int valid_cycle;

    for (int i = 0; i < 128; i++) history[i] = 12'($urandom);
    for (int i = 0; i < TRAIN_SYMBOLS + 4; i++) train_bits[i] = 1'($urandom);

    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // memory port: fill both ranges, then clear the DFE range
    for (int k = 0; k < 128; k++) mem_write(8'(k), 32'hdead_0000 + 32'(k));
    mem_read(8'd5, word);
    check(word == 32'hdead_0005, "memory read back");
    check(!dfe_clear_done, "clear done before any clear");
    @(posedge clk);
    dfe_clear_request <= 1'b1;
    @(posedge clk);
    dfe_clear_request <= 1'b0;
    wait (dfe_clear_done);
    for (int k = 0; k < 64; k++) begin
      mem_read(8'(k), word);
      check(word == 32'd0, $sformatf("word %0d cleared", k));
    end
    mem_read(8'd64, word);
    check(word == 32'hdead_0040, "precoder range kept by the clear");
    check(pass_count == 1, "clear pass reported");

    // precoder pass against the history
    for (int k = 0; k < 64; k++) begin
      taps[k] = $urandom;
      mem_write(8'(64 + k), taps[k]);
    end
    expected_sum = 0;
    for (int k = 0; k < 64; k++) begin
      expected_sum += longint'($signed(taps[k][15:0])) * longint'($signed(history[2*k]));
      expected_sum += longint'($signed(taps[k][31:16])) * longint'($signed(history[2*k+1]));
    end
    precoder_enable = 1'b1;
    @(posedge clk);
    tx_strobe <= 1'b1;
    @(posedge clk);
    tx_strobe <= 1'b0;

    // a read and a write that arrive during the pass wait for it
    fork
      mem_read(8'd127, word);
      begin
        valid_cycle = 0;
        while (!precoder_sum_valid) begin
          @(posedge clk);
          valid_cycle++;
        end
      end
    join
    check(word == taps[63], "read during a pass");
    check(precoder_sum == 16'(expected_sum >>> 10), $sformatf("precoder sum %h, expected %h", precoder_sum,
                                                               16'(expected_sum >>> 10)));
    check(valid_cycle < 80, $sformatf("precoder sum after %0d cycles", valid_cycle));
    $display("precoder sum %h after %0d cycles", precoder_sum, valid_cycle);
    precoder_enable = 1'b0;
    mem_write(8'd70, 32'h0);
    check(pass_count == 2, "precoder pass reported");

    // 2-PAM training, DFE alone first
    rx_mode = RX_PAM2;
    dfe_step = 4'd8;
    ffe_step = 4'd0;
    training_check = 1'b1;
    for (int n = 0; n < TRAIN_SYMBOLS; n++) begin
      int middle;
      middle = (on_time_level(n) + on_time_level(n + 1)) / 2;
      send_symbol(16'(on_time_level(n) + noise(200)), 16'(middle));
      if (n == 1000) begin
        mem_read(8'd0, word);
        $display("DFE taps 0 and 1 after 1000 symbols: %0d %0d", $signed(word[15:0]), $signed(word[31:16]));
        check($signed(word[15:0]) > 3700 && $signed(word[15:0]) < 4500, "DFE tap 0 near 0.25");
        check($signed(word[31:16]) < -1700 && $signed(word[31:16]) > -2400, "DFE tap 1 near -0.125");
        dfe_step = 4'd9;
        ffe_step = 4'd4;
      end
      // a freeze within an update round
      if (n == TRAIN_SYMBOLS - 40) begin
        fork
          begin
            logic signed [COEF_W-1:0] coef_before [FFE_TAPS];
            int change;
            int largest;
            wait (dut.u_ffe.state == 3'd2);
            @(negedge clk);
            coef_before = dut.u_ffe.coef;
            wait (dut.u_ffe.state == 3'd3);
            ffe_step = 4'd0;
            wait (dut.u_ffe.state == 3'd0);
            largest = 0;
            for (int k = 0; k < FFE_TAPS; k++) begin
              change = $signed(dut.u_ffe.coef[k]) - $signed(coef_before[k]);
              if (change < 0) change = -change;
              if (change > largest) largest = change;
            end
            $display("FFE frozen in an update round, largest tap change %0d", largest);
            check(largest < 64, "an update round keeps the step of its error");
          end
        join_none
      end
      if (n == 1200) begin
        fork
          begin
            int passes_before;
            wait (dut.u_pass.pass_active);
            passes_before = pass_count;
            mem_write(8'd100, 32'h1234_5678);
            check(pass_count == passes_before + 1, "write during a DFE pass waits for its end");
          end
        join_none
      end
    end
    training_check = 1'b0;
    $display("training: %0d decisions, %0d wrong, mse %0d, lock %0d, passes %0d", train_received, train_errors,
             eq_mse, eq_lock, pass_count);
    check(train_received == TRAIN_SYMBOLS, "one decision a symbol");
    check(train_errors == 0, "training decisions");
    check(eq_lock, "equalizer lock");
    check(pass_count >= TRAIN_SYMBOLS, "a DFE pass a symbol");
    mem_read(8'd100, word);
    check(word == 32'h1234_5678, "write during a pass lands");

    // coded data, with noise and the fold
    rx_mode = RX_IDLE;
    dfe_step = 4'd0;
    ffe_step = 4'd0;
    repeat (300) @(posedge clk);
    run_data(1'b1, 300, 400, 1'b1);
    run_data(1'b0, 400, 2400, 1'b0);
    role = 1'b1;
    run_data(1'b1, 200, 600, 1'b0);

    // Guard in the exchange, on the training line: the equalizer adapts on 2-PAM, stops at the first decision more than half a level
    // off, and reports the far end's data at the eighth. The far end's data here is uniform over twice the 2-PAM
    // range, as a precoded signal is.
    rx_mode = RX_EXCHANGE;
    dfe_step = 4'd9;
    ffe_step = 4'd9;
    for (int n = 0; n < 201; n++) train_bits[n] = 1'($urandom);
    for (int n = 0; n < 200; n++) begin
      // the guard rises once the delay line holds 2-PAM only
      if (n == 20) adapt_guard = 1'b1;
      send_symbol(16'(on_time_level(n)), 16'((on_time_level(n) + on_time_level(n + 1)) / 2));
    end
    $display("guard: far_data %0d ffe frozen %0d dfe frozen %0d off-level count %0d", far_data, dut.u_ffe.frozen, dut.u_pass.frozen, dut.off_level_count);
    check(!far_data && !dut.u_ffe.frozen && !dut.u_pass.frozen, "guarded equalizer adapts on 2-PAM");
    begin
      logic signed [COEF_W-1:0] coef_held [FFE_TAPS];
      logic [31:0] dfe_held;
      int changed;
      bit held_seen;
      held_seen = 1'b0;
      fork
        begin
          wait (dut.off_level);
          wait (dut.u_ffe.state == 3'd0);
          @(negedge clk);
          coef_held = dut.u_ffe.coef;
          held_seen = 1'b1;
        end
      join_none
      for (int n = 0; n < 40; n++) begin
        send_symbol(16'(int'($urandom % 32768) - 16384), 16'(int'($urandom % 32768) - 16384));
      end
      check(far_data, "far end data reported");
      check(held_seen, "far end data decision seen");
      mem_read(8'd0, dfe_held);
      for (int n = 0; n < 40; n++) begin
        send_symbol(16'(int'($urandom % 32768) - 16384), 16'(int'($urandom % 32768) - 16384));
      end
      wait (dut.u_ffe.state == 3'd0);
      @(negedge clk);
      changed = 0;
      for (int k = 0; k < FFE_TAPS; k++) if (dut.u_ffe.coef[k] != coef_held[k]) changed++;
      check(changed == 0, "FFE holds from the first decision off the 2-PAM levels");
      mem_read(8'd0, word);
      check(word == dfe_held, "DFE holds on the far end's data");
    end
    adapt_guard = 1'b0;
    repeat (4) @(posedge clk);
    check(!far_data, "far end data flag drops with the guard");

    $display("pass monitor largest %0d", pass_largest);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failures", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(PERIOD * 1200000);
    $display("timeout");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

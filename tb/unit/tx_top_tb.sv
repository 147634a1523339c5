// Unit testbench of the transmit symbol path, checked symbol by symbol against a bit-serial model.

module tx_top_tb;
  import cierzo_pkg::*;

  localparam real AFE_INTERVAL = 140.0 / 3.072;
  localparam int LOCK_OFFSET = 6;
  localparam int BIT_SYMBOLS = 357;

  logic                   clk;
  logic                   rst_n;
  logic [2:0]             tx_mode;
  logic                   role;
  logic                   pam32;
  logic [15:0]            symbol_period;
  logic [2:0]             tone_carrier;
  logic [15:0]            dpsk_bits;
  logic                   dpsk_send;
  logic                   dpsk_busy;
  logic                   nco_symbol_tick;
  logic [7:0]             nco_fraction;
  logic                   exchange_bit;
  logic                   exchange_valid;
  logic                   exchange_take;
  logic [3:0]             tx_payload_data;
  logic                   tx_payload_valid;
  logic                   tx_payload_take;
  logic [TX_SYMBOL_W+3:0] precoder_sum;
  logic                   precoder_sum_valid;
  logic                   tx_strobe;
  logic [TX_SYMBOL_W-1:0] tx_symbol;

  tx_top dut (.*);

  initial clk = 1'b0;
  always #5 clk = ~clk;

  int  errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("FAIL at cycle %0d: %s", cycle, what);
  endtask

  // payload FIFO
  logic [3:0] payload_mem [0:4095];
  int         payload_read = 0;
  int         payload_write = 0;
  int         payload_takes = 0;

  assign tx_payload_valid = (payload_read < payload_write);
  assign tx_payload_data = payload_mem[payload_read % 4096];

  always @(posedge clk) begin
    if (tx_payload_take) begin
      if (!tx_payload_valid) fail("payload take while FIFO empty");
      payload_read <= payload_read + 1;
      payload_takes <= payload_takes + 1;
    end
  end

  // exchange source, a bit a take, valid dropped now and then
  logic [15:0] exchange_lfsr = 16'hACE1;
  int          exchange_takes = 0;
  int          exchange_gap = 0;

  always @(posedge clk) begin
    if (exchange_take) begin
      exchange_takes <= exchange_takes + 1;
      exchange_lfsr <= {exchange_lfsr[14:0], exchange_lfsr[15] ^ exchange_lfsr[13] ^ exchange_lfsr[12] ^ exchange_lfsr[10]};
      exchange_bit <= exchange_lfsr[0];
    end
    if (tx_strobe && exchange_gap != 0) exchange_valid <= ($urandom_range(0, 4) != 0);
  end

  // precoder sums, one a symbol at a random place, sometimes in the strobe's own decision cycle
  int  precoder_mode = 0;
  int  precoder_delay = -1;
  int  since_strobe = 0;

  always @(posedge clk) begin
    precoder_sum_valid <= 1'b0;
    if (tx_strobe) begin
      since_strobe <= 1;
      if (precoder_mode == 0 || $urandom_range(0, 5) == 0) begin
        precoder_delay <= -1;
      end else if (precoder_mode == 2 && $urandom_range(0, 2) == 0) begin
        precoder_delay <= int'(symbol_period) - 2;
      end else begin
        precoder_delay <= $urandom_range(1, 88);
      end
    end else begin
      since_strobe <= since_strobe + 1;
      if (since_strobe == precoder_delay) begin
        precoder_sum_valid <= 1'b1;
        precoder_sum <= 16'($urandom);
      end
    end
  end

  // model
  logic [2:0]  model_mode = TX_SILENT;
  logic [2:0]  model_last = TX_SILENT;
  logic [22:0] model_scrambler = '0;
  logic [3:0]  model_trellis = '0;
  bit          model_bits [$];
  logic [15:0] model_phase = '0;
  bit          model_busy = 0;
  int          model_dpsk_symbols = 0;
  logic [15:0] model_dpsk_bits = '0;
  bit          model_invert = 0;
  int          model_takes = 0;
  int          pending = 0;
  bit          pending_tone = 0;
  int          expected = 0;
  bit          expected_tone = 0;
  bit          expect_check = 0;
  logic [15:0] model_sum = '0;
  bit          model_sum_valid = 0;
  int          symbols_checked = 0;
  int          busy_symbols = 0;
  int          symbol_value = 0;

  function automatic bit scramble(input bit in_bit);
    bit out_bit;
    if (role) out_bit = in_bit ^ model_scrambler[4] ^ model_scrambler[22];
    else out_bit = in_bit ^ model_scrambler[17] ^ model_scrambler[22];
    model_scrambler = {model_scrambler[21:0], out_bit};
    return out_bit;
  endfunction

  function automatic int tone_level(input logic [15:0] phase, input bit invert);
    real angle;
    real value;
    angle = 2.0 * 3.141592653589793 * (real'(phase[15:8]) + 0.5) / 256.0;
    value = 1024.0 * $sin(angle);
    if (invert) value = -value;
    return int'(value);
  endfunction

  function automatic int wrap12(input int value);
    logic signed [11:0] wrapped;
    wrapped = 12'(value);
    return int'(wrapped);
  endfunction

  // symbol prepared after each strobe
  task automatic model_prepare();
    bit restart;
    int need;
    bit coded;
    int uncoded;
    bit y0;
    bit y1;
    int point;
    restart = (model_mode != model_last) && (model_mode == TX_DATA || model_mode == TX_PAM2);
    if (restart) model_scrambler = '0;
    pending_tone = 0;
    case (model_mode)
      TX_PAM2: pending = scramble(1'b1) ? 1024 : -1024;
      // The exchange bit is scrambled when the transmit path takes it, two cycles after the strobe.
      TX_EXCHANGE: pending = 0;
      TX_TONE: begin
        pending = tone_level(model_phase, model_invert);
        pending_tone = 1;
      end
      TX_DATA: begin
        need = pam32 ? 4 : 3;
        if (restart) begin
          model_trellis = '0;
          model_bits.delete();
        end
        if (model_bits.size() < need) begin
          for (int i = 3; i >= 0; i--) model_bits.push_back(tx_payload_valid ? tx_payload_data[i] : 1'b0);
          if (tx_payload_valid) model_takes++;
        end
        coded = scramble(model_bits.pop_front());
        uncoded = 0;
        for (int i = 1; i < need; i++) uncoded = 2 * uncoded + int'(scramble(model_bits.pop_front()));
        y0 = coded ^ model_trellis[2] ^ model_trellis[3];
        y1 = coded ^ model_trellis[0] ^ model_trellis[1] ^ model_trellis[3];
        model_trellis = {model_trellis[2:0], coded};
        point = 4 * uncoded + 2 * int'(y1) + int'(y0);
        if (pam32) pending = (2 * point - 31) * 64;
        else pending = (2 * point - 15) * 128;
      end
      default: pending = 0;
    endcase
  endtask

  function automatic logic [15:0] tone_increment(input logic [2:0] carrier);
    real frequency;
    frequency = (8.0 + 4.0 * real'(carrier)) * 4000.0;
    return 16'(longint'($floor(frequency * 98.0 / 140.0e6 * 65536.0 + 0.5)));
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      model_mode = TX_SILENT;
      model_last = TX_SILENT;
    end else begin
      if (dpsk_busy != model_busy) fail("dpsk_busy differs from the model");

      if (tx_strobe) begin
        if (expect_check) begin
          symbols_checked++;
          symbol_value = int'($signed(tx_symbol));
          if (expected_tone) begin
            if (symbol_value > expected + 1 || symbol_value < expected - 1)
              fail($sformatf("tone sample %0d, expected %0d", symbol_value, expected));
          end else if (symbol_value != expected) begin
            fail($sformatf("mode %0d symbol %0d, expected %0d", model_last, symbol_value, expected));
          end
        end
        model_prepare();
      end

      // exchange bit, or a one while the frame waits, through the training scrambler
      if (dut.prep_stage[1] && (model_mode == TX_EXCHANGE)) begin
        pending = scramble(exchange_valid ? exchange_bit : 1'b1) ? 1024 : -1024;
      end

      if (dut.strobe_next) begin
        case (model_mode)
          TX_DATA: begin
            if (precoder_sum_valid) expected = wrap12(pending - ((int'($signed(precoder_sum)) + 8) >>> 4));
            else if (model_sum_valid) expected = wrap12(pending - ((int'($signed(model_sum)) + 8) >>> 4));
            else expected = pending;
          end
          default: expected = pending;
        endcase
        expected_tone = (model_mode == TX_TONE) && pending_tone;
        expect_check = 1;
        model_sum_valid = 0;
        model_last = model_mode;
        model_mode = tx_mode;

        model_phase = model_phase + tone_increment(tone_carrier);
        if (model_busy) begin
          model_dpsk_symbols++;
          busy_symbols++;
          if (model_dpsk_symbols % BIT_SYMBOLS == 0) begin
            if (model_dpsk_symbols == 20 * BIT_SYMBOLS) begin
              model_busy = 0;
            end else if (model_dpsk_symbols / BIT_SYMBOLS >= 4) begin
              model_invert ^= model_dpsk_bits[model_dpsk_symbols / BIT_SYMBOLS - 4];
            end
          end
        end
      end else if (precoder_sum_valid) begin
        model_sum = precoder_sum;
        model_sum_valid = 1;
      end

      if (dpsk_send && !model_busy) begin
        model_busy = 1;
        model_dpsk_symbols = 0;
        model_dpsk_bits = dpsk_bits;
      end
    end
  end

  // strobe spacing
  longint last_strobe = -1;
  int     spacing = 0;
  int     expected_spacing = 0;

  always @(negedge clk) begin
    if (tx_strobe) begin
      if (last_strobe >= 0) spacing = int'(cycle - last_strobe);
      last_strobe = cycle;
      if (expected_spacing != 0 && spacing != expected_spacing)
        fail($sformatf("strobe spacing %0d, expected %0d", spacing, expected_spacing));
    end
  end

  // STU-R receive NCO, ticking at AFE sample times
  bit     ticks_on = 0;
  real    rx_symbol_cycles = 98.0 * (1.0 + 100.0e-6);
  real    next_boundary = 0.0;
  real    next_sample = 0.0;
  longint tick_cycle [$];
  int     tick_delay [$];
  int     tick_checks = 0;
  int     spacing_min = 1000;
  int     spacing_max = 0;
  bit     check_ticks = 0;

  always @(posedge clk) begin
    nco_symbol_tick <= 1'b0;
    if (ticks_on && real'(cycle) >= next_sample) begin
      if (next_boundary < next_sample) begin
        nco_symbol_tick <= 1'b1;
        nco_fraction <= 8'(int'($floor((next_boundary - (next_sample - AFE_INTERVAL)) / AFE_INTERVAL * 256.0)));
        next_boundary = next_boundary + rx_symbol_cycles;
      end
      next_sample = next_sample + AFE_INTERVAL;
    end
  end

  always @(posedge clk) begin
    if (nco_symbol_tick) begin
      tick_cycle.push_back(cycle);
      tick_delay.push_back(int'($floor(real'(nco_fraction) * AFE_INTERVAL / 256.0 + 0.5)) + LOCK_OFFSET);
    end
    if (tx_strobe && check_ticks) begin
      while (tick_cycle.size() > 0 && tick_cycle[0] + longint'(tick_delay[0]) < cycle) begin
        void'(tick_cycle.pop_front());
        void'(tick_delay.pop_front());
      end
      if (tick_cycle.size() == 0 || tick_cycle[0] + longint'(tick_delay[0]) != cycle) begin
        fail("STU-R strobe not at its tick plus the converted delay");
      end else begin
        tick_checks++;
      end
      if (spacing < spacing_min) spacing_min = spacing;
      if (spacing > spacing_max) spacing_max = spacing;
    end
  end

  task automatic wait_strobes(input int count);
    repeat (count) begin
      @(negedge clk);
      while (!tx_strobe) @(negedge clk);
    end
  endtask

  task automatic fill_payload(input int count);
    for (int i = 0; i < count; i++) begin
      payload_mem[payload_write % 4096] = 4'($urandom);
      payload_write++;
    end
  endtask

  int takes_before;

  initial begin
    rst_n = 1'b0;
    tx_mode = TX_SILENT;
    role = 1'b0;
    pam32 = 1'b1;
    symbol_period = 16'd98;
    tone_carrier = 3'd0;
    dpsk_bits = '0;
    dpsk_send = 1'b0;
    nco_symbol_tick = 1'b0;
    nco_fraction = '0;
    exchange_bit = 1'b0;
    exchange_valid = 1'b0;
    precoder_sum = '0;
    precoder_sum_valid = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // STU-C counter, silent
    wait_strobes(2);
    expected_spacing = 98;
    wait_strobes(5);
    expected_spacing = 0;
    symbol_period = 16'd50;
    wait_strobes(2);
    expected_spacing = 98;
    wait_strobes(4);
    expected_spacing = 0;
    symbol_period = 16'd130;
    wait_strobes(2);
    expected_spacing = 130;
    wait_strobes(4);
    expected_spacing = 0;
    symbol_period = 16'd98;
    wait_strobes(2);
    expected_spacing = 98;

    // 2-PAM training
    tx_mode = TX_PAM2;
    wait_strobes(200);

    // tones and a DPSK send
    tx_mode = TX_TONE;
    tone_carrier = 3'd3;
    wait_strobes(50);
    tone_carrier = 3'd7;
    wait_strobes(20);
    dpsk_bits = 16'hB5C3;
    dpsk_send = 1'b1;
    @(negedge clk);
    dpsk_send = 1'b0;
    @(negedge clk);
    while (dpsk_busy) @(negedge clk);
    if (busy_symbols != 20 * BIT_SYMBOLS) fail($sformatf("DPSK send lasted %0d symbols", busy_symbols));
    wait_strobes(20);

    // coefficient exchange, with gaps in exchange_valid
    tx_mode = TX_EXCHANGE;
    exchange_valid = 1'b1;
    exchange_bit = 1'b1;
    wait_strobes(40);
    exchange_gap = 1;
    wait_strobes(60);
    if (exchange_takes < 60) fail("too few exchange takes");

    // data, TC-PAM32, payload gaps and precoder sums
    tx_mode = TX_DATA;
    precoder_mode = 2;
    takes_before = payload_takes;
    for (int block = 0; block < 12; block++) begin
      fill_payload(24);
      wait_strobes(30);
    end
    wait_strobes(2);
    if (payload_takes == takes_before) fail("no payload taken in TC-PAM32");

    // data again from 2-PAM, TC-PAM16
    tx_mode = TX_PAM2;
    wait_strobes(10);
    pam32 = 1'b0;
    tx_mode = TX_DATA;
    for (int block = 0; block < 12; block++) begin
      fill_payload(17);
      wait_strobes(30);
    end
    wait_strobes(2);

    // STU-R: free-running until ticks arrive, then locked to them
    precoder_mode = 1;
    tx_mode = TX_SILENT;
    wait_strobes(3);
    role = 1'b1;
    wait_strobes(2);
    expected_spacing = 98;
    wait_strobes(5);
    expected_spacing = 0;
    next_sample = real'(cycle) + 3.0;
    next_boundary = real'(cycle) + 60.0;
    ticks_on = 1;
    wait_strobes(4);
    check_ticks = 1;
    tx_mode = TX_PAM2;
    wait_strobes(100);
    pam32 = 1'b1;
    tx_mode = TX_DATA;
    for (int block = 0; block < 8; block++) begin
      fill_payload(26);
      wait_strobes(25);
    end
    rx_symbol_cycles = 98.0 * (1.0 - 100.0e-6);
    wait_strobes(200);
    if (tick_checks < 400) fail($sformatf("only %0d locked strobes checked", tick_checks));
    if (spacing_min < 97 || spacing_max > 99)
      fail($sformatf("locked strobe spacing %0d..%0d", spacing_min, spacing_max));

    // ticks stop: one strobe at 1.5 periods, then the free-running count
    check_ticks = 0;
    ticks_on = 0;
    wait_strobes(1);
    if (spacing != 147) wait_strobes(1);
    if (spacing != 147) fail($sformatf("spacing after the last tick %0d, expected 147", spacing));
    expected_spacing = 98;
    wait_strobes(5);
    expected_spacing = 0;

    if (model_takes != payload_takes) fail($sformatf("payload takes %0d, model %0d", payload_takes, model_takes));
    $display("symbols checked %0d, locked strobes %0d (spacing %0d..%0d), payload nibbles %0d, exchange bits %0d",
             symbols_checked, tick_checks, spacing_min, spacing_max, payload_takes, exchange_takes);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #200ms;
    $display("timeout");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

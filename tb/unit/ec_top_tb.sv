// Unit testbench of the echo canceller against a symbol-level model of its passes, handoff and memory port.

module ec_top_tb;
  import cierzo_pkg::*;

  localparam int LEAD = 10;
  localparam int OWNED_CYCLES = ECHO_TAPS + 4;
  localparam int FREE_AFTER = LEAD + OWNED_CYCLES + 1;

  logic                   clk;
  logic                   rst_n;
  logic                   scan_en;
  logic                   tx_strobe;
  logic [TX_SYMBOL_W-1:0] tx_symbol;
  logic [6:0]             hist_addr_a;
  logic [6:0]             hist_addr_b;
  logic [TX_SYMBOL_W-1:0] hist_data_a;
  logic [TX_SYMBOL_W-1:0] hist_data_b;
  logic                   rx_symbol_start;
  logic [SIGNAL_W-1:0]    echo_p0;
  logic [SIGNAL_W-1:0]    echo_p1;
  logic [SIGNAL_W-1:0]    residual;
  logic                   residual_valid;
  logic                   residual_phase;
  logic [3:0]             echo_step;
  logic                   echo_decided = 1'b0;
  logic [SIGNAL_W-1:0]    decided_error = '0;
  logic                   decided_error_valid = 1'b0;
  logic                   clear_request;
  logic                   save_request;
  logic                   warm_request;
  logic                   clear_done;
  logic                   warm_done;
  logic                   converged_valid;
  logic [7:0]             pass_cycles;
  logic                   pass_cycles_valid;
  logic                   mem_req;
  logic                   mem_we;
  logic [1:0]             mem_ram;
  logic [7:0]             mem_addr;
  logic [31:0]            mem_wdata;
  logic                   mem_ack;
  logic [31:0]            mem_rdata;

  ec_top dut (.*);

  initial begin
    clk = 1'b0;
    forever #3.571 clk = !clk;
  end

  // model state
  int          errors;
  int          cycle;
  int          symbol_number;
  int          symbols [int];
  int          active [2][ECHO_TAPS];
  int          converged [2][ECHO_TAPS];
  bit          converged_known;
  int          estimates [2][int];
  int          ready_cycle;
  bit          clear_pending;
  bit          warm_pending;
  bit          save_pending;
  bit          model_converged;
  int          converged_cycle;
  int          last_strobe;
  int          passes;
  int          handoffs;
  int          live_handoffs;
  int          updates;
  int          total_passes;
  int          checked_reads;

  // per phase: latest residual not yet used by a pass
  bit          error_fresh [2];
  int          error_value [2];
  int          error_symbol [2];

  // receive symbol bookkeeping
  int          rx_symbol;
  int          rx_handed [int];
  bit          rx_valid [int];
  bit          rx_send [int];

  // traffic settings
  int          tx_period;
  int          tx_countdown;
  int          rx_period;
  int          rx_countdown;
  bit          traffic;
  bit          residuals_on;
  int          late_phase1;
  bit          far_echo;
  int          line_echo [ECHO_TAPS];
  int          near0 [3];
  int          held1 [2];
  int          held1_symbol [2];
  bit          held1_valid [2];
  int          pending_residual_cycle [2][$];
  int          pending_residual_symbol [2][$];

  // commands from the test sequence, taken by the cycle process
  bit          command_valid;
  int          command_at;
  bit          command_we;
  int          command_ram;
  int          command_addr;
  logic [31:0] command_data;
  bit          request_post [3];
  int          step_post;
  bit          decided_post;

  // memory port driver
  bit          access_active;
  logic [31:0] access_mask;
  int          access_expected;
  int          access_start;
  bit          access_we;
  int          access_ram;
  int          access_addr;
  logic [31:0] access_data;
  int          access_ack_expected;
  logic [31:0] access_seen;

  function automatic int history_x(int n);
    return symbols.exists(n) ? symbols[n] : 0;
  endfunction

  // phase-1 step: the residual carries the far end's signal once the decided error drives phase 0
  function automatic int phase_step(int p, int s);
    if (p == 1 && echo_decided) begin
      return s + 3 > 15 ? 15 : s + 3;
    end
    return s;
  endfunction

  // far end's signal at receive symbol t: two tones and some white noise, uncorrelated with our symbols
  function automatic int far_signal(real t);
    return int'(2800.0 * $sin(0.5 * t + 0.3) + 1800.0 * $sin(1.3 * t + 1.1)) + int'($urandom % 1024) - 512;
  endfunction

  // line echo of phase 1 for the estimate handed with symbol n
  function automatic int phase1_echo(int n);
    longint sum;
    sum = 8192;
    for (int k = 0; k < ECHO_TAPS; k++) begin
      sum += longint'(line_echo[k]) * longint'(history_x(n - 1 - k - ECHO_LATENCY));
    end
    return int'(sum >>> 14);
  endfunction

  function automatic int saturate16(longint v);
    if (v > 32767) begin
      return 32767;
    end
    if (v < -32768) begin
      return -32768;
    end
    return int'(v);
  endfunction

  function automatic bit owned(int c);
    return passes > 0 && c >= last_strobe + 1 && c < last_strobe + FREE_AFTER;
  endfunction

  function automatic logic [31:0] model_word(int ram, int addr);
    logic [15:0] low;
    logic [15:0] high;
    low = 16'(active[ram][addr]);
    high = 16'(converged[ram][addr]);
    return {high, low};
  endfunction

  // one echo pass, at the strobe that makes symbol n the newest
  task automatic model_pass(int n);
    bit   do_clear;
    bit   do_warm;
    bit   do_save;
    int   s;
    longint sum;
    do_clear = 1'b0;
    do_warm = 1'b0;
    do_save = 1'b0;
    if (clear_pending) begin
      do_clear = 1'b1;
      clear_pending = 1'b0;
    end else if (warm_pending) begin
      do_warm = model_converged;
      do_clear = !model_converged;
      warm_pending = 1'b0;
    end else if (save_pending) begin
      do_save = 1'b1;
      save_pending = 1'b0;
      model_converged = 1'b0;
    end
    s = int'(echo_step);
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < ECHO_TAPS; k++) begin
        if (do_clear) begin
          active[p][k] = 0;
        end else if (do_warm) begin
          active[p][k] = converged[p][k];
        end else if (do_save) begin
          converged[p][k] = active[p][k];
        end else if (error_fresh[p] && s != 0) begin
          longint product;
          product = longint'(error_value[p]) * longint'(history_x(error_symbol[p] - 1 - k - ECHO_LATENCY));
          active[p][k] = saturate16(longint'(active[p][k]) + (((product >>> (5 + phase_step(p, s))) + 1) >>> 1));
          updates++;
        end
      end
      error_fresh[p] = 1'b0;
    end
    if (do_clear || do_warm) begin
      ready_cycle = cycle + FREE_AFTER;
    end
    if (do_save) begin
      converged_known = 1'b1;
      model_converged = 1'b1;
      converged_cycle = cycle + FREE_AFTER;
    end
    for (int p = 0; p < 2; p++) begin
      sum = 8192;
      for (int k = 0; k < ECHO_TAPS; k++) begin
        sum += longint'(active[p][k]) * longint'(history_x(n - k - ECHO_LATENCY));
      end
      estimates[p][n + 1] = (ready_cycle <= cycle + FREE_AFTER + 3) ? saturate16(sum >>> 14) : 0;
    end
    passes++;
    total_passes++;
  endtask

  task automatic fail(string what);
    errors++;
    if (errors < 20) begin
      $display("cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  // start a memory access, ack cycle and model effect are predicted
  task automatic start_access(bit we, int ram, int addr, logic [31:0] data);
    access_active = 1'b1;
    access_we = we;
    access_ram = ram;
    access_addr = addr;
    access_data = data;
    access_start = owned(cycle) ? last_strobe + FREE_AFTER : cycle;
    access_ack_expected = access_start + (we ? 1 : 2);
    mem_req = 1'b1;
    mem_we = we;
    mem_ram = 2'(ram);
    mem_addr = 8'(addr);
    mem_wdata = data;
  endtask

  task automatic post_access(bit we, int ram, int addr, logic [31:0] data, int at);
    command_we = we;
    command_ram = ram;
    command_addr = addr;
    command_data = data;
    command_at = at;
    command_valid = 1'b1;
    while (command_valid || access_active) begin
      @(negedge clk);
    end
  endtask

  task automatic run_access(bit we, int ram, int addr, logic [31:0] data);
    post_access(we, ram, addr, data, 0);
  endtask

  task automatic pulse_request(int which);
    request_post[which] = 1'b1;
    while (request_post[which]) begin
      @(negedge clk);
    end
  endtask

  task automatic model_reset();
    symbols.delete();
    estimates[0].delete();
    estimates[1].delete();
    symbol_number = 0;
    ready_cycle = 1 << 30;
    clear_pending = 1'b0;
    warm_pending = 1'b0;
    save_pending = 1'b0;
    model_converged = 1'b0;
    error_fresh[0] = 1'b0;
    error_fresh[1] = 1'b0;
    for (int i = 0; i < 3; i++) begin
      near0[i] = 0;
    end
    for (int i = 0; i < 2; i++) begin
      held1[i] = 0;
      held1_symbol[i] = 0;
      held1_valid[i] = 1'b0;
    end
    pending_residual_cycle[0].delete();
    pending_residual_cycle[1].delete();
    pending_residual_symbol[0].delete();
    pending_residual_symbol[1].delete();
    passes = 0;
    last_strobe = -1000;
    tx_countdown = 20;
    rx_countdown = 37;
  endtask

  // every cycle, at the falling edge: checks of registered outputs, then the inputs of this cycle
  always @(negedge clk) begin
    cycle++;
    tx_strobe = 1'b0;
    rx_symbol_start = 1'b0;
    residual_valid = 1'b0;
    clear_request = 1'b0;
    warm_request = 1'b0;
    save_request = 1'b0;

    // history ports, addressed in the cycle before
    if (rst_n && traffic) begin
      if (hist_data_a !== TX_SYMBOL_W'(history_x(symbol_number - int'(hist_addr_a))) ||
          hist_data_b !== TX_SYMBOL_W'(history_x(symbol_number - int'(hist_addr_b)))) begin
        fail("history read port");
      end
    end

    // flag requests and step size
    if (rst_n) begin
      if (request_post[0]) begin
        clear_request = 1'b1;
        clear_pending = 1'b1;
        ready_cycle = 1 << 30;
      end
      if (request_post[1]) begin
        warm_request = 1'b1;
        warm_pending = 1'b1;
        ready_cycle = 1 << 30;
      end
      if (request_post[2]) begin
        save_request = 1'b1;
        save_pending = 1'b1;
      end
      request_post[0] = 1'b0;
      request_post[1] = 1'b0;
      request_post[2] = 1'b0;
      echo_step = 4'(step_post);
      echo_decided = decided_post;
    end

    // pass monitor
    if (rst_n && pass_cycles_valid && pass_cycles != 8'(ECHO_TAPS)) begin
      fail($sformatf("pass_cycles %0d", pass_cycles));
    end

    // new access, never in the ack cycle of the last one
    if (rst_n && command_valid && !access_active && cycle >= command_at) begin
      command_valid = 1'b0;
      start_access(command_we, command_ram, command_addr, command_data);
    end

    // memory port
    if (rst_n && access_active && cycle > access_start) begin
      if (mem_ack) begin
        if (cycle != access_ack_expected) begin
          fail($sformatf("ack at %0d, expected %0d", cycle, access_ack_expected));
        end
        if (!access_we) begin
          if ((mem_rdata & access_mask) !== (access_data & access_mask)) begin
            fail($sformatf("read ram %0d word %0d: %h, expected %h", access_ram, access_addr, mem_rdata, access_data));
          end
          access_seen = mem_rdata;
          checked_reads++;
        end
        access_active = 1'b0;
        mem_req = 1'b0;
      end else if (cycle > access_ack_expected) begin
        fail("no ack");
        access_active = 1'b0;
        mem_req = 1'b0;
      end
    end

    // access start: writes land and reads sample here, ahead of a pass in this cycle
    if (rst_n && access_active && cycle == access_start) begin
      if (access_we) begin
        active[access_ram][access_addr] = int'(signed'(access_data[15:0]));
        converged[access_ram][access_addr] = int'(signed'(access_data[31:16]));
      end else begin
        access_data = model_word(access_ram, access_addr);
        access_mask = converged_known ? 32'hFFFF_FFFF : 32'h0000_FFFF;
      end
    end

    if (traffic && rst_n) begin
      // transmit strobe and the pass it starts
      tx_countdown--;
      if (tx_countdown == 0) begin
        tx_countdown = tx_period;
        tx_strobe = 1'b1;
        tx_symbol = TX_SYMBOL_W'($urandom);
        symbol_number++;
        symbols[symbol_number] = int'(signed'(tx_symbol));
        model_pass(symbol_number);
        last_strobe = cycle;
      end

      // receive symbol start and its two residuals
      rx_countdown--;
      if (rx_countdown == 0) begin
        bit valid;
        rx_countdown = rx_period;
        rx_symbol_start = 1'b1;
        rx_symbol++;
        valid = cycle >= ready_cycle && estimates[0].exists(symbol_number);
        rx_handed[rx_symbol] = valid ? symbol_number : -1;
        rx_valid[rx_symbol] = valid;
        rx_send[rx_symbol] = residuals_on;
        pending_residual_cycle[0].push_back(cycle + 6);
        pending_residual_symbol[0].push_back(rx_symbol);
        pending_residual_cycle[1].push_back(cycle + ((late_phase1 > 0 && ($urandom % 4 == 0)) ? rx_period + 3 : 50));
        pending_residual_symbol[1].push_back(rx_symbol);
      end

      for (int p = 0; p < 2; p++) begin
        if (pending_residual_cycle[p].size() > 0 && pending_residual_cycle[p][0] == cycle) begin
          int r;
          int value;
          r = pending_residual_symbol[p].pop_front();
          void'(pending_residual_cycle[p].pop_front());
          if (rx_send[r] && !residual_valid) begin
            value = int'($urandom % 16384) - 8192;
            if (far_echo) begin
              value = far_signal(real'(r) + 0.5 * p);
              if (p == 1 && rx_valid[r]) begin
                value = saturate16(longint'(phase1_echo(rx_handed[r]) - estimates[1][rx_handed[r]] + value));
              end
            end
            residual_valid = 1'b1;
            residual_phase = 1'(p);
            residual = 16'(value);
            if (!echo_decided) begin
              error_fresh[p] = rx_valid[r];
              error_value[p] = value;
              error_symbol[p] = rx_handed[r];
            end

            // phase 1 of two symbols back, less the far signal interpolated from the phase-0 residuals
            if (p == 0 && echo_decided) begin
              error_fresh[1] = held1_valid[1];
              error_value[1] = saturate16(held1[1] - ((9 * (near0[0] + near0[1]) - near0[2] - value + 8) >>> 4));
              error_symbol[1] = held1_symbol[1];
            end
            if (p == 0) begin
              near0[2] = near0[1];
              near0[1] = near0[0];
              near0[0] = value;
            end else begin
              held1[1] = held1[0];
              held1_symbol[1] = held1_symbol[0];
              held1_valid[1] = held1_valid[0];
              held1[0] = value;
              held1_symbol[0] = rx_handed[r];
              held1_valid[0] = rx_valid[r];
            end
          end
        end
      end
    end

    // history read ports: the precoder pass reads an even entry on port a and the odd one above it on port b
    hist_addr_a = {6'($urandom), 1'b0};
    hist_addr_b = {6'($urandom), 1'b1};
  end

  // estimate handoff, checked the cycle after rx_symbol_start
  logic        handoff_due;
  int          handoff_symbol;
  bit          handoff_valid;
  always @(posedge clk) begin
    handoff_due <= rx_symbol_start && rst_n;
    handoff_symbol <= symbol_number;
    handoff_valid <= cycle >= ready_cycle && estimates[0].exists(symbol_number);
  end

  always @(negedge clk) begin
    if (handoff_due && rst_n) begin
      int want0;
      int want1;
      want0 = handoff_valid ? estimates[0][handoff_symbol] : 0;
      want1 = handoff_valid ? estimates[1][handoff_symbol] : 0;
      if (echo_p0 !== 16'(want0) || echo_p1 !== 16'(want1)) begin
        fail($sformatf("handoff of symbol %0d: %h %h, expected %h %h", handoff_symbol, echo_p0, echo_p1,
                       16'(want0), 16'(want1)));
      end
      handoffs++;
      if (want0 != 0 && want1 != 0) begin
        live_handoffs++;
      end
    end
  end

  // all taps of both RAMs against the model
  task automatic check_all_words();
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < ECHO_TAPS; k++) begin
        run_access(1'b0, p, k, 32'b0);
      end
    end
  endtask

  // residual echo rms that the phase-1 taps leave, read from u_ec1_ram, at the rms of a uniform 12-bit symbol
  task automatic phase1_residual(output real rms);
    real power;
    power = 0.0;
    for (int k = 0; k < ECHO_TAPS; k++) begin
      run_access(1'b0, 1, k, 32'b0);
      power += (real'(line_echo[k] - int'(signed'(access_seen[15:0]))) / 16384.0) ** 2;
    end
    rms = 4096.0 / $sqrt(12.0) * $sqrt(power);
  endtask

  task automatic wait_passes(int n);
    int target;
    target = passes + n;
    while (passes < target) begin
      @(negedge clk);
    end
    wait_cycles(FREE_AFTER + 8);
  endtask

  initial begin
    real echo_rms;
    errors = 0;
    cycle = 0;
    rx_symbol = 0;
    handoffs = 0;
    live_handoffs = 0;
    updates = 0;
    total_passes = 0;
    checked_reads = 0;
    converged_known = 1'b0;
    traffic = 1'b0;
    residuals_on = 1'b0;
    late_phase1 = 0;
    access_active = 1'b0;
    command_valid = 1'b0;
    request_post[0] = 1'b0;
    request_post[1] = 1'b0;
    request_post[2] = 1'b0;
    step_post = 0;
    decided_post = 1'b0;
    far_echo = 1'b0;
    access_mask = '1;
    tx_period = 98;
    rx_period = 97;
    rst_n = 1'b0;
    scan_en = 1'b0;
    tx_strobe = 1'b0;
    tx_symbol = '0;
    rx_symbol_start = 1'b0;
    residual = '0;
    residual_valid = 1'b0;
    residual_phase = 1'b0;
    echo_step = 4'd0;
    clear_request = 1'b0;
    save_request = 1'b0;
    warm_request = 1'b0;
    mem_req = 1'b0;
    mem_we = 1'b0;
    mem_ram = '0;
    mem_addr = '0;
    mem_wdata = '0;
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < ECHO_TAPS; k++) begin
        active[p][k] = 0;
        converged[p][k] = 0;
      end
    end
    model_reset();
    wait_cycles(5);
    rst_n = 1'b1;

    // estimates stay at zero before the clear pass
    traffic = 1'b1;
    wait_passes(3);
    if (clear_done || warm_done || converged_valid) begin
      fail("status flags set after reset");
    end

    // clear pass
    pulse_request(0);
    wait_passes(1);
    if (!clear_done) begin
      fail("clear_done not set");
    end
    check_all_words();

    // known taps with the loop frozen, written wherever the requests fall
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < ECHO_TAPS; k++) begin
        run_access(1'b1, p, k, {16'($urandom), 16'(int'($urandom % 8192) - 4096)});
        wait_cycles($urandom % 7);
      end
    end
    converged_known = 1'b1;
    wait_passes(4);

    // LMS with both residual phases, some phase-1 residuals after the next symbol start
    residuals_on = 1'b1;
    late_phase1 = 1;
    for (int s = 1; s <= 3; s++) begin
      step_post = s;
      repeat (40) begin
        wait_cycles(20 + $urandom % 90);
        run_access(1'b0, $urandom % 2, $urandom % ECHO_TAPS, 32'b0);
      end
    end

    // receive symbols faster and slower than the transmit ones
    rx_period = 91;
    wait_passes(30);
    rx_period = 137;
    tx_period = 90;
    wait_passes(30);
    rx_period = 99;
    tx_period = 98;

    // accesses aimed at the end of a pass and the first free cycle
    for (int offset = FREE_AFTER - 4; offset <= FREE_AFTER + 1; offset++) begin
      int strobe;
      strobe = last_strobe;
      while (last_strobe == strobe) begin
        @(negedge clk);
      end
      post_access(1'b1, 0, ECHO_TAPS - 1, {16'h1234, 16'(offset)}, last_strobe + offset);
      strobe = last_strobe;
      while (last_strobe == strobe) begin
        @(negedge clk);
      end
      post_access(1'b0, 1, ECHO_TAPS - 2 + (offset % 2), 32'b0, last_strobe + offset);
    end

    // and at the first read of a pass
    for (int offset = LEAD - 2; offset <= LEAD + 1; offset++) begin
      int strobe;
      strobe = last_strobe;
      while (last_strobe == strobe) begin
        @(negedge clk);
      end
      post_access(offset % 2 == 0, 0, offset, {16'h5678, 16'(offset)}, last_strobe + offset);
    end

    // and at the strobe cycle itself
    for (int which = 0; which < 2; which++) begin
      int strobe;
      strobe = last_strobe;
      while (last_strobe == strobe) begin
        @(negedge clk);
      end
      post_access(which == 0, 0, 0, {16'h0abc, 16'sd1000}, last_strobe + tx_period);
    end

    // save, then warm from the saved set
    check_all_words();
    pulse_request(2);
    wait_passes(1);
    if (!converged_valid) begin
      fail("converged_valid not set by save");
    end
    check_all_words();
    step_post = 0;
    for (int k = 0; k < ECHO_TAPS; k += 5) begin
      run_access(1'b1, 1, k, {16'(converged[1][k]), 16'h0777});
    end
    pulse_request(1);
    wait_passes(1);
    if (!warm_done || converged_valid !== 1'b1) begin
      fail("warm pass flags");
    end
    check_all_words();

    // reset in the middle of a save pass, a warm request then runs as a clear pass
    pulse_request(2);
    while (save_pending) begin
      @(negedge clk);
    end
    wait_cycles(30);
    rst_n = 1'b0;
    traffic = 1'b0;
    wait_cycles(3);
    if (converged_valid !== 1'b0 || clear_done !== 1'b0 || warm_done !== 1'b0 || echo_p0 !== '0) begin
      fail("flags after reset");
    end
    model_reset();
    converged_known = 1'b0;
    rst_n = 1'b1;
    traffic = 1'b1;
    wait_passes(2);
    pulse_request(1);
    wait_passes(1);
    if (!clear_done || warm_done) begin
      fail("warm request without a converged set did not run as a clear pass");
    end
    check_all_words();
    wait_passes(3);

    // Phase 1 with a far signal four times the echo (2380 against 606 rms) while the decided error drives
    // phase 0. The interpolated far signal leaves some 400 rms in its error, and at echo step 7 and 8 phase 1
    // takes 2^-10 and 2^-11, which should leave about 50 rms of misadjustment. The residual echo must fall to
    // a sixth.
    for (int k = 0; k < ECHO_TAPS; k++) begin
      line_echo[k] = int'(6000.0 * (k % 2 == 0 ? 1.0 : -1.0) * 0.7 ** k);
    end
    late_phase1 = 0;
    far_echo = 1'b1;
    decided_post = 1'b1;
    step_post = 7;
    phase1_residual(echo_rms);
    $display("phase 1 residual echo %.1f rms at the start", echo_rms);
    for (int round = 1; round <= 8; round++) begin
      if (round == 4) begin
        step_post = 8;
      end
      wait_passes(2000);
      phase1_residual(echo_rms);
      $display("phase 1 residual echo %.1f rms after %0d symbols", echo_rms, 2000 * round);
    end
    check_all_words();
    if (echo_rms > 606.0 / 6.0) begin
      fail($sformatf("phase 1 residual echo %.1f rms with the far end present", echo_rms));
    end

    // the finest phase-1 step, clamped
    step_post = 12;
    wait_passes(40);
    check_all_words();
    far_echo = 1'b0;
    decided_post = 1'b0;
    step_post = 0;
    wait_passes(3);

    // history shifts only with the clock gate enabled
    if (dut.u_history.history[0] !== tx_symbol) begin
      fail("history entry 0");
    end

    $display("passes %0d, handoffs %0d (%0d nonzero), tap updates %0d, reads %0d", total_passes, handoffs,
             live_handoffs, updates, checked_reads);
    if (errors == 0 && live_handoffs > 150 && updates > 10000 && checked_reads > 400) begin
      $display("BENCH PASS");
    end else begin
      $display("errors %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

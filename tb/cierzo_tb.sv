// Top-level testbench of cierzo_chip
`timescale 1ns / 1ps

module cierzo_tb;

  import line_pkg::*;

  // clocks
  localparam real HCLK_NS = 40.0;
  localparam real AFE_REF_NS = 27.126;
  localparam real RESET_MIN_NS = 80.0;
  localparam real WATCHDOG_NS = 20.0e6;

  // register map
  localparam logic [7:0] CHIP_ID = 8'h00;
  localparam logic [7:0] SOFT_RESET = 8'h01;
  localparam logic [7:0] IRQ_STATUS = 8'h02;
  localparam logic [7:0] IRQ_ENABLE = 8'h03;
  localparam logic [7:0] PACKET_ERRORS = 8'h04;
  localparam logic [7:0] DISCARD_P0 = 8'h05;
  localparam logic [7:0] RX_OVERFLOW_P0 = 8'h07;
  localparam logic [7:0] SCRATCH = 8'h09;

  localparam int PAIR_CTRL = 8'h00;
  localparam int PAIR_STATUS = 8'h01;
  localparam int SYMBOL_PERIOD = 8'h02;
  localparam int DUR_TONES = 8'h03;
  localparam int DUR_ECHO = 8'h04;
  localparam int DUR_TIMING = 8'h05;
  localparam int DUR_EQ = 8'h06;
  localparam int DUR_EXCHANGE = 8'h07;
  localparam int STEP_TONES = 8'h08;
  localparam int STEP_DATA = 8'h0D;
  localparam int TONE_CTRL = 8'h0E;
  localparam int TONE_TX_BITS = 8'h0F;
  localparam int TONE_RX_BITS = 8'h10;
  localparam int TONE_STATUS = 8'h11;
  localparam int PASS_MONITOR = 8'h12;

  // PAIR_CTRL bits
  localparam logic [15:0] CTRL_START = 16'h0001;
  localparam logic [15:0] CTRL_ROLE_R = 16'h0002;
  localparam logic [15:0] CTRL_WARM = 16'h0004;
  localparam logic [15:0] CTRL_PAM32 = 16'h0008;
  localparam logic [15:0] CTRL_SAVE = 16'h0010;
  localparam logic [15:0] CTRL_AFE_EN = 16'h0020;
  localparam logic [15:0] CTRL_RESET_VALUE = CTRL_PAM32 | CTRL_AFE_EN;

  // PAIR_STATUS bits
  localparam int ST_DATA = 5;
  localparam int ST_CONVERGED = 7;
  localparam int ST_ECHO_CLEARED = 9;
  localparam int ST_DFE_CLEARED = 10;
  localparam int ST_EQ_LOCK = 11;

  localparam int RAM_EC0 = 0;
  localparam int RAM_EC1 = 1;
  localparam int RAM_DFE = 2;
  localparam int ECHO_WORDS = cierzo_pkg::ECHO_TAPS;
  localparam int WARM_WORDS = 2 * ECHO_WORDS + 128;

  // pins
  logic       clk_core = 1'b0;
  logic       rst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic       hclk = 1'b0;
  logic       afe_ref_clock = 1'b0;
  wire        irq;
  wire  [1:0] led_link;
  wire  [3:0] hi_data;
  wire        hi_valid;
  wire        hi_start;
  wire  [3:0] ho_data;
  wire        ho_valid;
  wire        ho_start;
  wire        hi_ready;
  wire        line_txp_p0;
  wire        line_txn_p0;
  wire        line_rxp_p0;
  wire        line_rxn_p0;
  wire        line_txp_p1;
  wire        line_txn_p1;
  wire        line_rxp_p1;
  wire        line_rxn_p1;
  wire        afe_ref;
  wire        afe_rbias;
  wire        avdd_p0;
  wire        avss_p0;
  wire        avdd_p1;
  wire        avss_p1;
  wire        avdd_com;
  wire        avss_com;

  assign afe_ref = afe_ref_clock;

  cierzo_chip dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .irq         (irq),
    .led_link    (led_link),
    .hclk        (hclk),
    .hi_data     (hi_data),
    .hi_valid    (hi_valid),
    .hi_start    (hi_start),
    .ho_data     (ho_data),
    .ho_valid    (ho_valid),
    .ho_start    (ho_start),
    .hi_ready    (hi_ready),
    .line_txp_p0 (line_txp_p0),
    .line_txn_p0 (line_txn_p0),
    .line_rxp_p0 (line_rxp_p0),
    .line_rxn_p0 (line_rxn_p0),
    .line_txp_p1 (line_txp_p1),
    .line_txn_p1 (line_txn_p1),
    .line_rxp_p1 (line_rxp_p1),
    .line_rxn_p1 (line_rxn_p1),
    .afe_ref     (afe_ref),
    .afe_rbias   (afe_rbias),
    .avdd_p0     (avdd_p0),
    .avss_p0     (avss_p0),
    .avdd_p1     (avdd_p1),
    .avss_p1     (avss_p1),
    .avdd_com    (avdd_com),
    .avss_com    (avss_com)
  );

  host_bfm host (
    .hclk     (hclk),
    .rst_n    (rst_n),
    .hi_data  (hi_data),
    .hi_valid (hi_valid),
    .hi_start (hi_start),
    .hi_ready (hi_ready),
    .ho_data  (ho_data),
    .ho_valid (ho_valid),
    .ho_start (ho_start)
  );

  real clk_ns = 7.142;
  real hclk_ns = HCLK_NS;
  string test_name = "";

  // Loop bounds add this variable, zero at run time, so that the build does not unroll the loops of host
  // accesses, which made the generated code several times larger.
  int  no_unroll = 0;
  int  failures = 0;
  int  checks = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_ns)) clk_ns = 7.142;
    forever begin
      #(clk_ns / 2.0) clk_core = ~clk_core;
    end
  end

  initial begin
    #3.0;
    forever #(hclk_ns / 2.0) hclk = ~hclk;
  end

  initial begin
    #1.7;
    forever #(AFE_REF_NS / 2.0) afe_ref_clock = ~afe_ref_clock;
  end

  // the probe's settling time extends the watchdog
  initial begin
    int settle_ms;
    if (!$value$plusargs("echo_settle_ms=%d", settle_ms)) settle_ms = 0;
    #(WATCHDOG_NS + settle_ms * 1.0e6);
    $display("BENCH FAIL watchdog: %s still running at %0t", test_name, $realtime);
    $finish;
  end

  // test inputs from the reference model
  logic [31:0] warm_image [2][0:WARM_WORDS-1];
  logic [31:0] line_words [2][0:143];
  logic [3:0]  payload_tx [2][0:4095];
  logic [3:0]  payload_rx [2][0:4095];
  logic [11:0] encoder_vector [0:511];
  logic [31:0] warm_file_p0 [0:WARM_WORDS-1];
  logic [31:0] warm_file_p1 [0:WARM_WORDS-1];
  logic [31:0] line_file_p0 [0:143];
  logic [31:0] line_file_p1 [0:143];
  logic [3:0]  payload_tx_p0 [0:4095];
  logic [3:0]  payload_tx_p1 [0:4095];
  logic [3:0]  payload_rx_p0 [0:4095];
  logic [3:0]  payload_rx_p1 [0:4095];

  function automatic logic [7:0] pair_reg(int pair, int offset);
    return 8'(8'h40 + 8'h40 * pair + offset);
  endfunction

  // checks
  function automatic void check(bit ok, string name, string reason = "");
    checks++;
    if (ok) begin
      $display("check %s: ok", name);
    end else begin
      failures++;
      $display("BENCH FAIL %s: %s", name, reason);
    end
  endfunction

  task automatic expect_read(logic [7:0] address, logic [15:0] expected, string name, logic [15:0] mask = 16'hFFFF);
    logic [3:0] status;
    logic [15:0] data;
    host.reg_read(address, status, data);
    check(status == 0 && (data & mask) == (expected & mask), name,
          $sformatf("register %h: status %0d data %h, expected status 0 data %h (mask %h)",
                    address, status, data, expected, mask));
  endtask

  task automatic read(logic [7:0] address, output logic [15:0] data);
    logic [3:0] status;
    host.reg_read(address, status, data);
    if (status != 0) check(0, $sformatf("read %h", address), $sformatf("status %0d", status));
  endtask

  task automatic write(logic [7:0] address, logic [15:0] data);
    logic [3:0] status;
    host.reg_write(address, data, status);
    if (status != 0) check(0, $sformatf("write %h", address), $sformatf("status %0d", status));
  endtask

  task automatic mem_write(int pair, int ram, int address, logic [31:0] data);
    logic [3:0] status;
    host.mem_write(pair, ram, 8'(address), data, status);
    if (status != 0)
      check(0, $sformatf("memory write p%0d r%0d w%0d", pair, ram, address), $sformatf("status %0d", status));
  endtask

  task automatic mem_read(int pair, int ram, int address, output logic [31:0] data);
    logic [3:0] status;
    host.mem_read(pair, ram, 8'(address), status, data);
    if (status != 0)
      check(0, $sformatf("memory read p%0d r%0d w%0d", pair, ram, address), $sformatf("status %0d", status));
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_us(real us);
    #(us * 1000.0);
  endtask

  // chip reset of a given length, the host dropping what it had in flight
  task automatic chip_reset(real length_ns);
    rst_n = 1'b0;
    host.abandon();
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic drain_replies(int cycles);
    hclk_cycles(cycles);
    host.reply_queue.delete();
  endtask

  task automatic wait_soft_reset_done();
    logic [15:0] data;
    int tries = 0;
    do begin
      read(SOFT_RESET, data);
      tries++;
    end while (data[1:0] != 0 && tries < 50);
    check(data[1:0] == 0, "soft reset clears itself", $sformatf("SOFT_RESET still %h", data));
  endtask

  // line set-up shared by the runs that carry traffic
  task automatic setup_line(int pair, int far_role_value, real offset_ppm);
    set_defaults(pair);
    load_line(pair, line_words[pair]);
    load_source(pair, payload_rx[pair]);
    far_role[pair] = far_role_value;
    ppm[pair] = offset_ppm;
    next_symbol_ns[pair] = $realtime + 13.0 + 97.0 * pair;
  endtask

  task automatic set_steps(int pair, logic [15:0] value);
    for (int offset = STEP_TONES; offset <= STEP_DATA; offset++) write(pair_reg(pair, offset), value);
  endtask

  // payload streams, host to far end and back
  bit  streaming [2] = '{0, 0};
  longint sent_nibbles [2] = '{0, 0};

  // The host paces each pair by the symbols the far end has heard, keeping its FIFO short of full, because a
  // full FIFO holds hi_ready low for both pairs. A burst request lets the lead run out on purpose.
  longint stream_base [2];
  int burst_nibbles [2] = '{0, 0};

  task automatic stream_payload();
    logic [3:0] packet [$];
    int pair = 0;
    longint drained;
    for (int k = 0; k < 2; k++) stream_base[k] = rx_count[k];
    while (streaming[0] || streaming[1]) begin
      drained = (rx_count[pair] - stream_base[pair]) * (pam32[pair] ? 4 : 3) / 4;
      if (host.send_queue.size() < 24 && streaming[pair] &&
          (sent_nibbles[pair] + 16 <= drained + 40 || burst_nibbles[pair] > 0)) begin
        packet.delete();
        for (int k = 0; k < 16; k++) packet.push_back(payload_tx[pair][(sent_nibbles[pair] + k) % 4096]);
        host.post_payload(pair, packet);
        sent_nibbles[pair] += 16;
        if (burst_nibbles[pair] > 0) burst_nibbles[pair] -= 16;
      end
      pair = 1 - pair;
      @(posedge hclk);
    end
  endtask

  function automatic bit tx_source_bit(int pair, longint index);
    return payload_tx[pair][(index / 4) % 4096][3 - index % 4];
  endfunction

  // host payload through the chip to the far end: returns bits compared and the rate in kb/s
  function automatic void compare_to_far_end(int pair, string name, output int compared, output real kbps);
    int errors = 0;
    int start = -1;
    int gaps = 0;
    int gap_bits = 0;
    int sent_bits;
    longint received_window [];
    sent_bits = int'(sent_nibbles[pair] * 4);
    compared = 0;
    kbps = 0.0;
    for (int i = 0; i + 64 <= rx_bit_count[pair] && start < 0; i++) begin
      bit match = 1;
      for (int k = 0; k < 64 && match; k++) match = rx_bits[pair][i + k] == tx_source_bit(pair, k);
      if (match) start = i;
    end
    if ($test$plusargs("dump")) begin
      string line = "";
      for (int k = 0; k < rx_bit_count[pair] && k < 8192; k++) line = {line, rx_bits[pair][k] ? "1" : "0"};
      $display("DUMP far end pair %0d start %0d restarts %0d %s", pair, start, decoder_restarts[pair], line);
    end
    if (start < 0) begin
      check(0, {name, " host to far end aligned"},
            $sformatf("first 64 payload bits never seen in %0d bits decoded by the far end (%0d restarts)",
                      rx_bit_count[pair], decoder_restarts[pair]));
      return;
    end
    // An empty FIFO sends idle bits between payload bits, which is no loss, so a mismatch is first taken as
    // such a gap if the host stream carries on unbroken a little later.
    for (int k = 0, i = start; i < rx_bit_count[pair] && k < sent_bits; ) begin
      if (rx_bits[pair][i] == tx_source_bit(pair, k)) begin
        i++;
        k++;
        compared++;
      end else begin
        int resume = -1;
        if (k + 64 <= sent_bits) begin
          longint wanted = 0;
          if (received_window.size() == 0) begin
            longint window = 0;
            received_window = new[rx_bit_count[pair]];
            for (int j = rx_bit_count[pair] - 1; j >= 0; j--) begin
              window = (window >> 1) | (longint'(rx_bits[pair][j]) << 63);
              received_window[j] = window;
            end
          end
          for (int m = 0; m < 64; m++) wanted = (wanted << 1) | longint'(tx_source_bit(pair, k + m));
          for (int j = i + 1; j + 64 <= rx_bit_count[pair] && j < i + 8192 && resume < 0; j++)
            if (received_window[j] == wanted) resume = j;
        end
        if (resume >= 0) begin
          gaps++;
          gap_bits += resume - i;
          i = resume;
        end else begin
          if (errors < 4) $display("%s: bit %0d of the host stream differs at the far end", name, k);
          errors++;
          i++;
          k++;
          compared++;
        end
      end
    end
    if (gaps > 0) $display("%s: %0d idle gaps of %0d bits in all, the transmit FIFO ran empty", name, gaps, gap_bits);
    if (compared > 1)
      kbps = (compared - 1) / (rx_bit_time[pair][start + compared + gap_bits - 1] - rx_bit_time[pair][start]) * 1e6;
    if (compared < sent_bits - 1024)
      $display("%s: the far end decoded %0d bits (%0d restarts), the host sent %0d", name, rx_bit_count[pair],
               decoder_restarts[pair], sent_bits);
    check(errors == 0, {name, " host to far end bit-exact"},
          $sformatf("%0d of %0d bits differ", errors, compared));
  endfunction

  // far end payload through the chip to the host
  function automatic void compare_to_host(int pair, string name, output int compared, output real kbps);
    int errors = 0;
    int count;
    int offset = -1;
    int start = -1;
    bit received [$];
    realtime first_time;
    realtime last_time;
    int first_bit;
    int last_bit;
    compared = 0;
    kbps = 0.0;
    count = host.rx_nibbles[pair].size();
    if ($test$plusargs("dump")) begin
      string line = "";
      for (int k = 0; k < count && k < 2048; k++) line = {line, $sformatf("%h", host.rx_nibbles[pair][k])};
      $display("DUMP host pair %0d %s", pair, line);
    end
    for (int k = 0; k < count; k++)
      for (int j = 3; j >= 0; j--) received.push_back(host.rx_nibbles[pair][k][j]);

    // The chip's decoder may need some symbols, so the stream is found by its first 64 bits after 256. Every
    // 64-bit window of the cyclic source is indexed once, lowest offset first, and each received window is
    // looked up, which finds the same start and offset as trying every offset at every position.
    begin
      int source_offset [longint];
      longint window = 0;
      for (int k = 0; k < 64; k++) window = (window << 1) | longint'(source_bits[pair][k]);
      for (int o = 0; o < SOURCE_BITS; o++) begin
        if (!source_offset.exists(window)) source_offset[window] = o;
        window = (window << 1) | longint'(source_bits[pair][(o + 64) % SOURCE_BITS]);
      end
      window = 0;
      for (int i = 256; i + 64 <= received.size() && offset < 0 && i < 4096; i++) begin
        if (i == 256) for (int k = 0; k < 64; k++) window = (window << 1) | longint'(received[i + k]);
        else window = (window << 1) | longint'(received[i + 63]);
        if (source_offset.exists(window)) begin
          offset = source_offset[window];
          start = i;
        end
      end
    end
    if (offset < 0) begin
      check(0, {name, " far end to host aligned"},
            $sformatf("far end payload not found in %0d bits from the host port", received.size()));
      return;
    end
    for (int k = 0; start + k < received.size(); k++) begin
      if (received[start + k] != source_bits[pair][(offset + k) % SOURCE_BITS]) begin
        if (errors < 4) $display("%s: bit %0d after alignment differs at the host", name, k);
        errors++;
      end
      compared++;
    end
    first_bit = ((start + 31) / 32) * 32;
    last_bit = ((received.size() - 1) / 32) * 32;
    if (last_bit > first_bit) begin
      first_time = host.rx_nibble_time[pair][first_bit / 4];
      last_time = host.rx_nibble_time[pair][last_bit / 4];
      kbps = real'(last_bit - first_bit) / (last_time - first_time) * 1e6;
    end
    check(errors == 0, {name, " far end to host bit-exact"}, $sformatf("%0d of %0d bits differ", errors, compared));
  endfunction

  // pair status polling
  task automatic wait_status_bit(int pair, int bit_index, bit value, real timeout_us, output bit seen);
    logic [15:0] status;
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    seen = 0;
    while ($realtime < limit && !seen) begin
      read(pair_reg(pair, PAIR_STATUS), status);
      seen = status[bit_index] == value;
      if (!seen) wait_us(2.0);
    end
  endtask

  int pass_cycles_max = 0;

  // PAIR_STATUS bit 11 read eight times 30 us apart: a lock that is held reads set every time
  task automatic check_eq_lock(int pair, string when);
    logic [15:0] status;
    int clear = 0;
    for (int k = 0; k < 8 + no_unroll; k++) begin
      read(pair_reg(pair, PAIR_STATUS), status);
      if (!status[ST_EQ_LOCK]) clear++;
      wait_us(30.0);
    end
    check(clear == 0, $sformatf("pair %0d equalizer lock held %s", pair, when),
          $sformatf("%0d of 8 reads of PAIR_STATUS without bit 11, last %h", clear, status));
  endtask

  task automatic show_receiver(int pair);
    logic [15:0] status;
    logic [15:0] frequency;
    logic [15:0] agc;
    logic [15:0] mse;
    read(pair_reg(pair, PAIR_STATUS), status);
    read(pair_reg(pair, 8'h13), frequency);
    read(pair_reg(pair, 8'h14), agc);
    read(pair_reg(pair, 8'h15), mse);
    $display("pair %0d at %0.1f us: status %h, TIMING_FREQ %0d, AGC_STATUS %h, EQ_MSE %0d, far end heard %0d words",
             pair, $realtime / 1000.0, status, $signed(frequency), agc, mse, rx_count[pair]);
  endtask

  // Residual echo from the active taps against the line's echo. The receive instant is fitted to the phase-0
  // taps, which the slicer error keeps on it in data mode, and phase 1 sits half a symbol later. The precoded
  // words are taken as white, with the rms of a uniform 12-bit word.
  task automatic show_residual_echo(int pair);
    real taps [2][ECHO_WORDS];
    real echo [LINE_TAPS];
    real best_error;
    real best_instant;
    real word_rms;
    real far_phase;
    real line_power [2];
    real residual_power [2];
    real tail_power [2];
    logic [31:0] word;
    for (int k = 0; k < ECHO_WORDS + no_unroll; k++) begin
      mem_read(pair, RAM_EC0, k, word);
      taps[0][k] = real'($signed(word[15:0])) / 16384.0;
      mem_read(pair, RAM_EC1, k, word);
      taps[1][k] = real'($signed(word[15:0])) / 16384.0;
    end
    for (int j = 0; j < LINE_TAPS; j++) echo[j] = 4.0 * line_gain[pair] * echo_tap[pair][j];

    // instant in 1/64 symbol
    best_error = 1e30;
    best_instant = 0.0;
    for (int step = -32; step <= 32 + no_unroll; step++) begin
      real error = 0.0;
      for (int k = 0; k < ECHO_WORDS; k++)
        error += (taps[0][k] - response(echo, k - cierzo_pkg::ECHO_PRECURSORS + step / 64.0)) ** 2;
      if (error < best_error) begin
        best_error = error;
        best_instant = step / 64.0;
      end
    end

    // the line's echo reaches from PULSE_SPAN before its first tap to PULSE_SPAN after its last
    for (int phase = 0; phase < 2; phase++) begin
      line_power[phase] = 0.0;
      residual_power[phase] = 0.0;
      tail_power[phase] = 0.0;
      for (int k = -PULSE_SPAN - 2; k < ECHO_WORDS + LINE_TAPS + PULSE_SPAN + no_unroll; k++) begin
        real line_echo = response(echo, k - cierzo_pkg::ECHO_PRECURSORS + 0.5 * phase + best_instant);
        line_power[phase] += line_echo ** 2;
        if (k >= 0 && k < ECHO_WORDS) residual_power[phase] += (taps[phase][k] - line_echo) ** 2;
        else tail_power[phase] += line_echo ** 2;
      end
    end
    word_rms = 4096.0 / $sqrt(12.0);
    far_phase = (sent_time[pair][0] - chip_time[pair][0]) / chip_symbol_ns(pair);
    far_phase -= $floor(far_phase + 0.5);
    $display("pair %0d echo at %0.1f us: instant %.3f symbol, far end's words %.3f after ours", pair,
             $realtime / 1000.0, best_instant, far_phase);
    $display("pair %0d echo rms, phase 0 and 1: line %0.1f %0.1f, residual %0.1f %0.1f, outside the span %0.1f %0.1f",
             pair, word_rms * $sqrt(line_power[0]), word_rms * $sqrt(line_power[1]),
             word_rms * $sqrt(residual_power[0] + tail_power[0]), word_rms * $sqrt(residual_power[1] + tail_power[1]),
             word_rms * $sqrt(tail_power[0]), word_rms * $sqrt(tail_power[1]));
  endtask

  task automatic sample_pass_monitor(int pair);
    logic [15:0] value;
    read(pair_reg(pair, PASS_MONITOR), value);
    if (value > pass_cycles_max) pass_cycles_max = value;
  endtask

  // warm start of a pair from the converged set in tests/cases
  task automatic load_warm_set(int pair);
    host.lock();
    for (int k = 0; k < ECHO_WORDS + no_unroll; k++) begin
      host.post_mem_write(pair, RAM_EC0, 8'(k), warm_image[pair][k]);
      host.post_mem_write(pair, RAM_EC1, 8'(k), warm_image[pair][ECHO_WORDS + k]);
    end
    for (int k = 0; k < 128 + no_unroll; k++) host.post_mem_write(pair, RAM_DFE, 8'(k), warm_image[pair][2 * ECHO_WORDS + k]);
    for (int k = 0; k < 2 * ECHO_WORDS + 128 + no_unroll; k++) begin
      host_pkg::reply_t reply;
      host.wait_reply(reply);
      if (reply.kind != 4'hC || reply.status != 0) begin
        check(0, $sformatf("warm set write %0d of pair %0d", k, pair),
              $sformatf("reply %h status %0d", reply.kind, reply.status));
        break;
      end
    end
    host.unlock();
  endtask

  // pairs that carry TC-PAM16 in the traffic runs
  bit pam16 [2] = '{0, 0};

  task automatic warm_start(int pair, bit stu_r);
    bit converged;
    logic [15:0] control;
    control = (pam16[pair] ? CTRL_AFE_EN : CTRL_RESET_VALUE) | (stu_r ? CTRL_ROLE_R : 0);
    load_warm_set(pair);
    write(pair_reg(pair, PAIR_CTRL), control | CTRL_SAVE);
    wait_status_bit(pair, ST_CONVERGED, 1, 50.0, converged);
    check(converged, $sformatf("pair %0d converged valid after save", pair), "PAIR_STATUS bit 7 stays low");
    write(pair_reg(pair, DUR_TIMING), 16'd8);
    write(pair_reg(pair, PAIR_CTRL), control | CTRL_START | CTRL_WARM);
  endtask

  // far end of a warm pair: 2-PAM for timing, then data with the chip's DFE set
  task automatic far_end_warm(int pair, int far_role_value);
    logic [31:0] dfe_words [0:63];
    setup_line(pair, far_role_value, 0.0);
    pam32[pair] = !pam16[pair];
    for (int k = 0; k < 64; k++) dfe_words[k] = warm_image[pair][2 * ECHO_WORDS + k];
    set_precoder_from_dfe(pair, dfe_words);
    start_mode(pair, FE_PAM2);
  endtask

  task automatic enter_data(int pair, output bit in_data);
    wait_status_bit(pair, ST_DATA, 1, 400.0, in_data);
    check(in_data, $sformatf("pair %0d reaches data mode", pair), "PAIR_STATUS data mode bit not set in 400 us");
    if (in_data) begin
      start_mode(pair, FE_DATA);
      start_data_receive(pair);
    end
  endtask

  // both pairs warm, pair 0 as STU-C and pair 1 as STU-R, carrying payload both ways
  task automatic start_traffic(output bit in_data [2]);
    logic [15:0] data_steps;
    far_end_warm(0, 1);
    far_end_warm(1, 0);
    if (!$value$plusargs("steps=%h", data_steps)) data_steps = 16'h8846;
    for (int pair = 0; pair < 2; pair++) set_steps(pair, data_steps);
    warm_start(0, 0);
    warm_start(1, 1);
    fork
      enter_data(0, in_data[0]);
      enter_data(1, in_data[1]);
    join
    wait_us(20.0);
    for (int pair = 0; pair < 2; pair++) begin
      sent_nibbles[pair] = 0;
      streaming[pair] = in_data[pair];
    end
    fork
      stream_payload();
    join_none
  endtask

  task automatic stop_traffic();
    streaming[0] = 0;
    streaming[1] = 0;
    hclk_cycles(4);
    while (host.send_queue.size() > 0) hclk_cycles(1);
    wait_us(60.0);
  endtask

  // runs
  task automatic run_model_vectors();
    int mismatches = 0;
    logic [31:0] dfe_words [0:63];
    set_defaults(0);
    far_role[0] = 1;
    load_source(0, payload_tx[0]);
    for (int k = 0; k < 64; k++) dfe_words[k] = warm_image[0][2 * ECHO_WORDS + k];
    set_precoder_from_dfe(0, dfe_words);
    start_mode(0, FE_DATA);
    for (int k = 0; k < 512; k++) begin
      int word = data_word(0);
      if (word[11:0] != encoder_vector[k]) mismatches++;
    end
    check(mismatches == 0, "far end encoder matches the reference model",
          $sformatf("%0d of 512 words differ", mismatches));
    set_defaults(0);
  endtask

  task automatic run_registers();
    logic [3:0] status;
    logic [15:0] data;
    run_model_vectors();

    expect_read(CHIP_ID, 16'hC125, "CHIP_ID");
    expect_read(SOFT_RESET, 16'h0000, "SOFT_RESET idle", 16'h0003);
    expect_read(IRQ_ENABLE, 16'h0000, "IRQ_ENABLE reset value", 16'h001F);
    expect_read(PACKET_ERRORS, 16'h0000, "PACKET_ERRORS reset value");
    expect_read(SCRATCH, 16'h0000, "SCRATCH reset value");
    write(SCRATCH, 16'hA55A);
    expect_read(SCRATCH, 16'hA55A, "SCRATCH write");
    write(SCRATCH, 16'h5AA5);
    expect_read(SCRATCH, 16'h5AA5, "SCRATCH rewrite");
    check(irq === 1'b0, "irq low after reset", $sformatf("irq %b", irq));

    // unused addresses
    begin
      logic [7:0] bad [9] = '{8'h0A, 8'h20, 8'h3F, 8'hC0, 8'hFF, 8'h56, 8'h7F, 8'h96, 8'hBF};
      foreach (bad[k]) begin
        host.reg_read(bad[k], status, data);
        check(status == 2 && data == 0, $sformatf("read of unused address %h", bad[k]),
              $sformatf("status %0d data %h, expected status 2 data 0", status, data));
        host.reg_write(bad[k], 16'h1234, status);
        check(status == 2, $sformatf("write to unused address %h", bad[k]), $sformatf("status %0d", status));
      end
    end

    // pair registers, reset values and write back
    for (int pair = 0; pair < 2; pair++) begin
      expect_read(pair_reg(pair, PAIR_CTRL), CTRL_RESET_VALUE, $sformatf("pair %0d PAIR_CTRL reset value", pair),
                  16'h003F);
      expect_read(pair_reg(pair, PAIR_STATUS), {12'h0, cierzo_pkg::ACT_IDLE},
                  $sformatf("pair %0d idle, out of data mode", pair), 16'h002F);
      expect_read(pair_reg(pair, SYMBOL_PERIOD), 16'd98, $sformatf("pair %0d SYMBOL_PERIOD reset value", pair));
      for (int offset = DUR_TONES; offset <= DUR_EXCHANGE; offset++)
        expect_read(pair_reg(pair, offset), 16'd64, $sformatf("pair %0d duration %0d reset value", pair, offset));
      write(pair_reg(pair, SYMBOL_PERIOD), 16'd90);
      expect_read(pair_reg(pair, SYMBOL_PERIOD), 16'd98, $sformatf("pair %0d SYMBOL_PERIOD below 98", pair));
      write(pair_reg(pair, SYMBOL_PERIOD), 16'd123);
      expect_read(pair_reg(pair, SYMBOL_PERIOD), 16'd123, $sformatf("pair %0d SYMBOL_PERIOD 123", pair));
      for (int offset = DUR_TONES; offset <= STEP_DATA; offset++) begin
        logic [15:0] value = 16'(16'h1111 * (offset - 2) + 16'h0102 * pair);
        write(pair_reg(pair, offset), value);
        expect_read(pair_reg(pair, offset), value, $sformatf("pair %0d register %0d write", pair, offset));
      end
      write(pair_reg(pair, TONE_TX_BITS), 16'hB5A3 ^ 16'(pair));
      expect_read(pair_reg(pair, TONE_TX_BITS), 16'hB5A3 ^ 16'(pair), $sformatf("pair %0d TONE_TX_BITS", pair));
      write(pair_reg(pair, PAIR_CTRL), CTRL_AFE_EN | CTRL_ROLE_R);
      expect_read(pair_reg(pair, PAIR_CTRL), CTRL_AFE_EN | CTRL_ROLE_R,
                  $sformatf("pair %0d PAIR_CTRL write", pair), 16'h002F);
      host.reg_write(pair_reg(pair, 8'h16), 16'h1, status);
      check(status == 2, $sformatf("pair %0d offset 16 unused", pair), $sformatf("status %0d", status));
    end

    // counters clear on read
    host.post_payload(0, '{4'h1, 4'h2, 4'h3, 4'h4, 4'h5, 4'h6, 4'h7, 4'h8, 4'h9, 4'hA});
    host.post_payload(1, '{4'hF, 4'hE, 4'hD});
    wait_us(2.0);
    expect_read(DISCARD_P0, 16'd10, "DISCARD_P0 counts payload of an idle pair");
    expect_read(DISCARD_P0, 16'd0, "DISCARD_P0 clears on read");
    expect_read(DISCARD_P0 + 8'h1, 16'd3, "DISCARD_P1 counts payload of an idle pair");
    expect_read(RX_OVERFLOW_P0, 16'd0, "RX_OVERFLOW_P0 zero");
    expect_read(RX_OVERFLOW_P0 + 8'h1, 16'd0, "RX_OVERFLOW_P1 zero");

    // interrupt on a packet error
    write(IRQ_ENABLE, 16'h0010);
    expect_read(IRQ_ENABLE, 16'h0010, "IRQ_ENABLE write", 16'h001F);
    host.post('{4'h7, 4'h1, 4'h2});
    wait_us(1.0);
    expect_read(IRQ_STATUS, 16'h0010, "IRQ_STATUS packet error", 16'h0010);
    check(irq === 1'b1, "irq follows an enabled packet error", $sformatf("irq %b", irq));
    write(IRQ_STATUS, 16'h0010);
    expect_read(IRQ_STATUS, 16'h0000, "IRQ_STATUS write one to clear", 16'h0010);
    core_cycles(4);
    check(irq === 1'b0, "irq falls after the clear", $sformatf("irq %b", irq));
    expect_read(PACKET_ERRORS, 16'd1, "PACKET_ERRORS counts");
    expect_read(PACKET_ERRORS, 16'd0, "PACKET_ERRORS clears on read");

    // replies in request order
    begin
      host_pkg::reply_t reply [5];
      host.lock();
      host.post_reg_read(CHIP_ID);
      host.post_reg_write(SCRATCH, 16'h0F0F);
      host.post_reg_read(SCRATCH);
      host.post_reg_read(8'h30);
      host.post_mem_read(0, RAM_DFE, 8'd200);
      for (int k = 0; k < 5; k++) host.wait_reply(reply[k]);
      host.unlock();
      check(reply[0].kind == 4'hA && reply[0].data[15:0] == 16'hC125, "reply order 1, CHIP_ID",
            $sformatf("%h %h", reply[0].kind, reply[0].data));
      check(reply[1].kind == 4'hC && reply[1].status == 0, "reply order 2, write acknowledge",
            $sformatf("%h %h", reply[1].kind, reply[1].status));
      check(reply[2].kind == 4'hA && reply[2].data[15:0] == 16'h0F0F, "reply order 3, SCRATCH",
            $sformatf("%h %h", reply[2].kind, reply[2].data));
      check(reply[3].kind == 4'hA && reply[3].status == 2, "reply order 4, unused address",
            $sformatf("%h %h", reply[3].kind, reply[3].status));
      check(reply[4].kind == 4'hB && reply[4].status == 0, "reply order 5, memory read",
            $sformatf("%h %h", reply[4].kind, reply[4].status));
    end

    tone_carriers();
    discard_saturation();
  endtask

  // each carrier code sent and detected in the tone phase
  // The echo path is cut so that the chip does not hear its own tone.
  task automatic tone_carriers();
    logic [15:0] status;
    realtime limit;
    write(SOFT_RESET, 16'h0001);
    wait_soft_reset_done();
    setup_line(0, 1, 0.0);
    for (int k = 0; k < LINE_TAPS; k++) echo_tap[0][k] = 0.0;
    start_mode(0, FE_TONE);
    write(pair_reg(0, DUR_TONES), 16'hFFFF);
    write(pair_reg(0, TONE_CTRL), 16'h0001);
    write(pair_reg(0, PAIR_CTRL), CTRL_RESET_VALUE | CTRL_START);

    for (int code = 0; code < 8; code++) begin
      carrier[0] = code;
      write(pair_reg(0, TONE_CTRL), 16'(16'h0001 | (code << 1)));
      limit = $realtime + 400.0e3;
      do begin
        wait_us(10.0);
        read(pair_reg(0, TONE_STATUS), status);
      end while (!(status[8] && chip_tone[0]) && $realtime < limit);
      check(status[8], $sformatf("chip detects the far tone on carrier %0d", code),
            $sformatf("TONE_STATUS %h", status));
      check(chip_tone[0], $sformatf("far end detects the chip's tone on carrier %0d", code),
            $sformatf("%0d words heard", rx_count[0]));
      expect_read(pair_reg(0, PAIR_STATUS), 16'h0100, $sformatf("PAIR_STATUS tone present on carrier %0d", code),
                  16'h0100);
    end

    expect_read(pair_reg(0, PAIR_STATUS), {12'h0, cierzo_pkg::ACT_TONES}, "pair 0 stays in the tone phase",
                16'h000F);

    agc_range();

    // STU-C symbol rate from SYMBOL_PERIOD
    // 300 cycles also leaves the receiver more than 255 cycles without a transmit strobe. 200 and 300 differ
    // from 98 in bits of their own (bits 3 and 5 are zero in 200, bit 1 in 300).
    symbol_rate(0, 98);
    write(pair_reg(0, SYMBOL_PERIOD), 16'd200);
    symbol_rate(0, 200);
    write(pair_reg(0, SYMBOL_PERIOD), 16'd300);
    symbol_rate(0, 300);
    write(SOFT_RESET, 16'h0001);
    wait_soft_reset_done();
  endtask

  // AGC against a far tone far too quiet and then far too loud
  // The AFE model applies no PGA gain, so the PGA code runs to the end of its range. With the signal below its
  // aim, every fine gain update adds a positive error, so the gain may stop but never fall.
  task automatic agc_range_pair(int pair);
    logic [15:0] agc;
    logic [15:0] previous;
    int falls = 0;
    int wrong_code = 0;
    write(pair_reg(pair, STEP_TONES), 16'h0001);
    line_gain[pair] = 0.001;
    quiet_wait_us(700.0);
    read(pair_reg(pair, 8'h14), previous);
    for (int k = 0; k < 12 + no_unroll; k++) begin
      quiet_wait_us(50.0);
      read(pair_reg(pair, 8'h14), agc);
      if (agc[3:0] != 4'd15) wrong_code++;
      if (agc[15:4] < previous[15:4]) begin
        if (falls == 0) $display("pair %0d AGC_STATUS %h after %h on a quiet line", pair, agc, previous);
        falls++;
      end
      previous = agc;
    end
    check(wrong_code == 0, $sformatf("pair %0d PGA code rises to 15 and stays on a quiet line", pair),
          $sformatf("%0d of 12 reads not 15", wrong_code));
    check(falls == 0, $sformatf("pair %0d fine gain never falls on a quiet line", pair),
          $sformatf("%0d of 12 reads lower than the one before", falls));
    line_gain[pair] = 64.0;
    quiet_wait_us(1400.0);
    read(pair_reg(pair, 8'h14), agc);
    check(agc[3:0] == 4'd0, $sformatf("pair %0d PGA code falls to 0 on a loud line", pair),
          $sformatf("AGC_STATUS %h", agc));
    quiet_wait_us(100.0);
    expect_read(pair_reg(pair, 8'h14), 16'h0000, $sformatf("pair %0d PGA code stays at 0", pair), 16'h000F);
    line_gain[pair] = 1.0;
  endtask

  // Pair 1 joins pair 0 in the tone phase, against a far tone of its own, and both pairs run at once.
  task automatic agc_range();
    setup_line(1, 1, 0.0);
    start_mode(1, FE_TONE);
    write(pair_reg(1, DUR_TONES), 16'hFFFF);
    write(pair_reg(1, TONE_CTRL), 16'h0001);
    write(pair_reg(1, PAIR_CTRL), CTRL_RESET_VALUE | CTRL_START);
    fork
      saturation_sender();
    join_none
    fork
      agc_range_pair(0);
      agc_range_pair(1);
    join
  endtask

  // words the far end hears in 200 us against the period in clk_core cycles
  task automatic symbol_rate(int pair, int period);
    longint heard;
    real expected;
    wait_us(10.0);
    heard = rx_count[pair];
    quiet_wait_us(200.0);
    heard = rx_count[pair] - heard;
    expected = 200.0e3 / (period * clk_ns);
    check(heard > expected - 2.0 && heard < expected + 2.0,
          $sformatf("pair %0d sends one word every %0d clk_core cycles", pair, period),
          $sformatf("%0d words in 200 us, expected %.1f", heard, expected));
  endtask

  // DISCARD_P0 saturates, then clears on read
  // The 260 packets of 256 nibbles hold the host port for 2.7 ms. They are sent in the quiet waits of the AGC
  // and symbol rate tests, where pair 0 is in the tone phase and discards them as well. A packet starts only if
  // it ends 12 us before the wait does, which keeps the reads of those tests at their times.
  localparam int SATURATION_PACKETS = 260;
  localparam real QUIET_MARGIN_NS = 12000.0;
  realtime quiet_until = 0.0;
  int saturation_sent = 0;

  task automatic quiet_wait_us(real us);
    quiet_until = $realtime + us * 1000.0;
    wait_us(us);
  endtask

  task automatic saturation_sender();
    logic [3:0] payload [$];
    logic [15:0] data;
    bit cleared = 0;
    for (int k = 0; k < 256; k++) payload.push_back(4'(k));
    while (saturation_sent < SATURATION_PACKETS) begin
      @(posedge hclk);
      if ($realtime + QUIET_MARGIN_NS > quiet_until) continue;
      if (!cleared) begin
        read(DISCARD_P0, data);
        cleared = 1;
      end else begin
        host.post_payload(0, payload);
        saturation_sent++;
        while (host.send_queue.size() > 0) @(posedge hclk);
      end
    end
  endtask

  task automatic discard_saturation();
    $display("%0d of %0d saturation packets sent in the AGC and symbol rate waits", saturation_sent,
             SATURATION_PACKETS);
    quiet_until = 1.0e15;
    while (saturation_sent < SATURATION_PACKETS || host.send_queue.size() > 0) hclk_cycles(64);
    wait_us(2.0);
    expect_read(DISCARD_P0, 16'hFFFF, "DISCARD_P0 holds at FFFF after 66560 nibbles");
    expect_read(DISCARD_P0, 16'd0, "DISCARD_P0 clears on read after saturating");
  endtask

  task automatic run_packets();
    logic [15:0] data;
    host.gap_percent = 30;
    write(SCRATCH, 16'h1357);

    // types with no meaning
    begin
      logic [3:0] bad_types [6] = '{4'h6, 4'h7, 4'h8, 4'hA, 4'hD, 4'hF};
      foreach (bad_types[k]) host.post('{bad_types[k], 4'h0, 4'h9, 4'h1, 4'h2, 4'h3, 4'h4});
    end
    expect_read(SCRATCH, 16'h1357, "unknown types change nothing");
    expect_read(PACKET_ERRORS, 16'd6, "six unknown types counted");

    // a write cut short by a new start is dropped, the new packet runs
    host.post('{4'h2, 4'h0, 4'h9, 4'hF});
    expect_read(SCRATCH, 16'h1357, "cut-short write dropped, next read served");
    expect_read(PACKET_ERRORS, 16'd1, "cut-short packet counted");
    begin
      host_pkg::reply_t reply;
      host.lock();
      host.post('{4'h3, 4'h0});
      host.post_reg_write(SCRATCH, 16'h2468);
      host.wait_reply(reply);
      host.unlock();
      check(reply.kind == 4'hC && reply.status == 0, "cut-short read gives no reply, next write acknowledged",
            $sformatf("reply %h status %0d", reply.kind, reply.status));
    end
    expect_read(SCRATCH, 16'h2468, "write after a cut-short read runs");
    expect_read(PACKET_ERRORS, 16'd1, "cut-short read counted");

    // memory select with RAM 3: dropped without a reply
    host.post('{4'h4, 4'h3, 4'h0, 4'h5, 4'h1, 4'h2, 4'h3, 4'h4, 4'h5, 4'h6, 4'h7, 4'h8});
    host.post('{4'h5, 4'hB, 4'h0, 4'h5});
    expect_read(CHIP_ID, 16'hC125, "RAM 3 accesses give no reply");
    expect_read(PACKET_ERRORS, 16'd2, "RAM 3 accesses counted");
    expect_read(IRQ_STATUS, 16'h0010, "packet errors raise IRQ bit 4", 16'h0010);

    // a payload packet cut short, then full-length payload to idle pairs
    host.post('{4'h0, 4'h0, 4'h7, 4'h1, 4'h2});
    host.post_reg_read(PACKET_ERRORS);
    begin
      host_pkg::reply_t reply;
      host.lock();
      host.wait_reply(reply);
      host.unlock();
      check(reply.kind == 4'hA && reply.data[15:0] == 16'd1, "cut-short payload counted",
            $sformatf("reply %h data %h", reply.kind, reply.data));
    end
    read(DISCARD_P0, data);
    begin
      logic [3:0] payload [$];
      for (int k = 0; k < 256; k++) payload.push_back(4'(k));
      host.post_payload(0, payload);
      host.post_payload(1, payload);
      host.post_payload(1, payload[0:0]);
    end
    wait_us(30.0);
    expect_read(DISCARD_P0, 16'd256, "256-nibble payload to an idle pair 0 discarded and counted");
    expect_read(DISCARD_P0 + 8'h1, 16'd257, "payload to an idle pair 1 discarded and counted");
    expect_read(PACKET_ERRORS, 16'd0, "full-length payload is no packet error");

    // configuration FIFO full: back-to-back requests all answered in order
    begin
      host_pkg::reply_t reply;
      longint low_before;
      int wrong = 0;
      host.gap_percent = 0;
      low_before = host.ready_low_cycles;
      host.lock();
      for (int k = 0; k < 24 + no_unroll; k++) begin
        host.post_reg_write(SCRATCH, 16'(16'h100 + k));
        host.post_reg_read(SCRATCH);
      end
      for (int k = 0; k < 24 + no_unroll; k++) begin
        host.wait_reply(reply);
        if (reply.kind != 4'hC || reply.status != 0) wrong++;
        host.wait_reply(reply);
        if (reply.kind != 4'hA || reply.data[15:0] != 16'(16'h100 + k)) wrong++;
      end
      host.unlock();
      check(wrong == 0, "48 back-to-back requests answered in order", $sformatf("%0d replies wrong", wrong));
      $display("hi_ready low for %0d hclk cycles in the burst", host.ready_low_cycles - low_before);
    end
    check(host.protocol_errors == 0, "outbound packets well formed", host.last_protocol_error);
  endtask

  task automatic run_memory();
    logic [31:0] data;
    int wrong;
    int addresses [8] = '{0, 1, 31, 62, 63, 64, 127, 255};

    // every RAM of both pairs, written then read back
    for (int pair = 0; pair < 2; pair++) begin
      for (int ram = 0; ram < 3; ram++) begin
        wrong = 0;
        foreach (addresses[k]) mem_write(pair, ram, addresses[k], 32'h9E37_79B9 * (8 * ram + k + 1) ^ pair);
        foreach (addresses[k]) begin
          mem_read(pair, ram, addresses[k], data);
          if (data != (32'h9E37_79B9 * (8 * ram + k + 1) ^ pair)) begin
            wrong++;
            $display("pair %0d RAM %0d word %0d: read %h", pair, ram, addresses[k], data);
          end
        end
        check(wrong == 0, $sformatf("pair %0d RAM %0d write and read back", pair, ram),
              $sformatf("%0d words wrong", wrong));
      end
    end

    // a pair in reset completes memory accesses at once with status 1
    begin
      host_pkg::reply_t reply [3];
      host.lock();
      host.post_reg_write(SOFT_RESET, 16'h0002);
      host.post_mem_read(1, RAM_EC0, 8'd0);
      host.post_mem_write(1, RAM_EC0, 8'd1, 32'hDEAD_BEEF);
      for (int k = 0; k < 3; k++) host.wait_reply(reply[k]);
      host.unlock();
      check(reply[1].kind == 4'hB && reply[1].status == 1 && reply[1].data == 0, "memory read of a pair in reset",
            $sformatf("reply %h status %0d data %h", reply[1].kind, reply[1].status, reply[1].data));
      wait_soft_reset_done();
      mem_read(1, RAM_EC0, 1, data);

      // the 12-nibble write may arrive after the 48-cycle reset, so either outcome stands if it is consistent
      check(reply[2].kind == 4'hC && ((reply[2].status == 1 && data != 32'hDEAD_BEEF) ||
                                      (reply[2].status == 0 && data == 32'hDEAD_BEEF)),
            "memory write behind a soft reset", $sformatf("reply %h status %0d, word holds %h", reply[2].kind,
                                                          reply[2].status, data));
    end
    expect_read(pair_reg(1, PAIR_CTRL), CTRL_RESET_VALUE, "pair 1 registers after its soft reset", 16'h003F);

    // host accesses aimed at the end of a pass: frozen loops, so a pass writes back what it read
    setup_line(0, 1, 0.0);
    setup_line(1, 0, 0.0);
    set_steps(0, 16'h0000);
    write(pair_reg(0, DUR_TONES), 16'hFFFF);
    write(pair_reg(0, PAIR_CTRL), CTRL_RESET_VALUE | CTRL_START);
    wait_us(20.0);
    read(pair_reg(0, PASS_MONITOR), data[15:0]);
    begin
      int targets_ram [6] = '{RAM_EC0, RAM_EC1, RAM_DFE, RAM_EC0, RAM_EC1, RAM_DFE};
      int targets_word [6] = '{ECHO_WORDS - 1, ECHO_WORDS - 1, 63, ECHO_WORDS - 2, ECHO_WORDS - 3, 62};
      logic [15:0] monitor;
      longint heard;
      real symbol;
      wrong = 0;
      symbol = 98 * clk_ns;
      for (int k = 0; k < 48 + no_unroll; k++) begin
        host_pkg::reply_t reply [3];
        int ram = targets_ram[k % 6];
        int word = targets_word[k % 6];
        logic [31:0] pattern = 32'h1357_9BDF * (k + 3);
        // Every wait on the far ends' word counts is a loop on one event control, @(rx_count[0] or
        // rx_count[1]), not wait(): the simulator computes each wait expression and each distinct event
        // control of the bench in every pass of its trigger loop, in every run.
        heard = rx_count[0];
        while (rx_count[0] == heard) @(rx_count[0] or rx_count[1]);
        #(symbol * k / 48.0);
        host.lock();
        host.post_mem_write(0, ram, 8'(word), pattern);
        host.post_mem_read(0, ram, 8'(word));
        host.post_mem_read(0, ram, 8'(word));
        for (int j = 0; j < 3; j++) host.wait_reply(reply[j]);
        host.unlock();
        if (reply[0].status != 0 || reply[1].data != pattern || reply[2].data != pattern) begin
          wrong++;
          $display("pass aim %0d: RAM %0d word %0d wrote %h, read %h then %h (status %0d)", k, ram, word,
                   pattern, reply[1].data, reply[2].data, reply[0].status);
        end
      end
      check(wrong == 0, "host writes at the end of a pass land and stay", $sformatf("%0d of 48 lost", wrong));
      read(pair_reg(0, PASS_MONITOR), monitor);
      check(monitor > 0, "passes ran during the aimed accesses", "PASS_MONITOR read 0");
      check(monitor < 90, "passes leave free cycles in the shortest symbol", $sformatf("PASS_MONITOR %0d", monitor));
      $display("PASS_MONITOR %0d during the aimed accesses", monitor);
    end

    // test mode holds the AFE outputs at their reset values
    // Test mode is left under the chip reset, because the AFE port's registers ran on clk_core meanwhile.
    begin
      longint heard;
      int loud = 0;
      int words = 0;
      heard = rx_count[0];
      while (rx_count[0] <= heard + 2) @(rx_count[0] or rx_count[1]);
      check(chip_word[0][0] != 0, "chip sends tones before test mode", "far end hears zero words");
      test_mode = 1'b1;
      heard = rx_count[0];
      repeat (200) begin
        #100.0;
        if (rx_count[0] != heard) begin
          words++;
          if (chip_word[0][0] != 0) loud++;
          heard = rx_count[0];
        end
      end
      check(loud == 0, "test mode holds the transmit word at zero",
            $sformatf("%0d of %0d words heard in 20 us were not zero", loud, words));
      rst_n = 1'b0;
      host.abandon();
      #(RESET_MIN_NS);
      test_mode = 1'b0;
      #(RESET_MIN_NS);
      rst_n = 1'b1;
      expect_read(CHIP_ID, 16'hC125, "host access after test mode and a chip reset");
      expect_read(pair_reg(0, PAIR_STATUS), {12'h0, cierzo_pkg::ACT_IDLE}, "pair 0 idle after test mode",
                  16'h000F);
    end
  endtask

  // resets
  task automatic expect_reset_state(string name);
    expect_read(CHIP_ID, 16'hC125, {name, ": CHIP_ID"});
    expect_read(SCRATCH, 16'h0000, {name, ": SCRATCH back to 0"});
    expect_read(IRQ_ENABLE, 16'h0000, {name, ": IRQ_ENABLE back to 0"}, 16'h001F);
    expect_read(pair_reg(0, DUR_ECHO), 16'd64, {name, ": pair 0 DUR_ECHO back to 64"});
    expect_read(pair_reg(1, DUR_ECHO), 16'd64, {name, ": pair 1 DUR_ECHO back to 64"});
  endtask

  task automatic dirty_state();
    write(SCRATCH, 16'h7E57);
    write(IRQ_ENABLE, 16'h0013);
    write(pair_reg(0, DUR_ECHO), 16'd5);
    write(pair_reg(1, DUR_ECHO), 16'd6);
  endtask

  task automatic run_resets();
    logic [15:0] data;
    host_pkg::reply_t reply;

    check(host.taken_in_reset == 0 && !host.in_reset_seen, "hi_ready low during the power-on reset",
          "a nibble was taken while rst_n was low");

    // chip reset alone at its minimum length, with an access waiting for the first free cycle
    dirty_state();
    @(posedge hclk);
    #7.3;
    rst_n = 1'b0;
    host.abandon();
    #(RESET_MIN_NS);
    host.post_reg_read(CHIP_ID);
    rst_n = 1'b1;
    host.lock();
    host.wait_reply(reply);
    host.unlock();
    check(reply.kind == 4'hA && reply.status == 0 && reply.data[15:0] == 16'hC125,
          "access waiting across the end of a chip reset", $sformatf("reply %h status %0d data %h",
                                                                      reply.kind, reply.status, reply.data));
    check(host.taken_in_reset == 0, "no nibble taken during a chip reset", "hi_ready high while rst_n low");
    expect_reset_state("minimum chip reset");

    // chip reset at each step of a configuration transfer, hclk to clk_core and back
    for (int k = 0; k < 48 + no_unroll; k++) begin
      dirty_state();
      host.post_reg_write(SCRATCH, 16'hBEEF);
      host.post_reg_read(SCRATCH);
      #(13.0 + 23.7 * k);
      chip_reset(RESET_MIN_NS);
      host.lock();
      host.post_reg_read(SCRATCH);
      host.wait_reply(reply);
      host.unlock();
      check(reply.kind == 4'hA && reply.status == 0 && reply.data[15:0] == 16'h0000,
            $sformatf("chip reset %0.1f ns into a transfer", 13.0 + 23.7 * k),
            $sformatf("SCRATCH read gives reply %h status %0d data %h", reply.kind, reply.status, reply.data));
    end
    check(host.protocol_errors == 0, "outbound packets cut only by resets", host.last_protocol_error);
    expect_reset_state("after the transfer sweep");

    // soft reset of each pair alone, both together, with accesses right behind it
    for (int mask = 1; mask <= 3; mask++) begin
      dirty_state();
      for (int k = 0; k < 10 + no_unroll; k++) begin
        host_pkg::reply_t replies [3];
        logic [15:0] value;
        host.lock();
        host.post_reg_write(pair_reg(0, DUR_EQ), 16'd64);
        host.post_reg_write(pair_reg(1, DUR_EQ), 16'd64);
        host.wait_reply(replies[0]);
        host.wait_reply(replies[0]);
        host.post_reg_write(SOFT_RESET, 16'(mask));
        hclk_cycles(k);
        host.post_reg_write(pair_reg(mask == 2 ? 1 : 0, DUR_EQ), 16'd77);
        host.post_reg_read(pair_reg(mask == 2 ? 1 : 0, DUR_EQ));
        for (int j = 0; j < 3; j++) host.wait_reply(replies[j]);
        host.unlock();
        value = replies[2].data[15:0];
        check(replies[0].status == 0 &&
              ((replies[1].status == 1 && replies[2].status == 1 && value == 0) ||
               (replies[1].status == 1 && replies[2].status == 0 && value == 64) ||
               (replies[1].status == 0 && replies[2].status == 0 && value == 77)),
              $sformatf("soft reset %0d, access %0d hclk cycles behind", mask, k),
              $sformatf("write status %0d, read status %0d data %0d", replies[1].status, replies[2].status, value));
        wait_soft_reset_done();
      end
      expect_read(SCRATCH, 16'h7E57, $sformatf("soft reset %0d leaves global registers", mask));
      if (mask == 1) expect_read(pair_reg(1, DUR_ECHO), 16'd6, "soft reset of pair 0 leaves pair 1");
      if (mask == 2) expect_read(pair_reg(0, DUR_ECHO), 16'd5, "soft reset of pair 1 leaves pair 0");
      if (mask != 2) expect_read(pair_reg(0, DUR_ECHO), 16'd64, $sformatf("soft reset %0d clears pair 0", mask));
      if (mask != 1) expect_read(pair_reg(1, DUR_ECHO), 16'd64, $sformatf("soft reset %0d clears pair 1", mask));
    end

    // soft reset in the middle of payload to that pair: every nibble discarded and counted
    begin
      logic [3:0] payload [$];
      read(DISCARD_P0 + 8'h1, data);
      for (int k = 0; k < 200; k++) payload.push_back(4'(k * 7));
      host.post_payload(1, payload);
      hclk_cycles(60);
      write(SOFT_RESET, 16'h0002);
      wait_us(10.0);
      expect_read(DISCARD_P0 + 8'h1, 16'd200, "payload across a soft reset all counted");
    end

    // chip reset and soft reset together
    dirty_state();
    host.post_reg_write(SOFT_RESET, 16'h0003);
    hclk_cycles(5);
    chip_reset(RESET_MIN_NS);
    expect_reset_state("chip reset over a soft reset");
    expect_read(SOFT_RESET, 16'h0000, "no soft reset left after a chip reset", 16'h0003);
    check(host.protocol_errors == 0, "outbound packets well formed", host.last_protocol_error);
  endtask

  task automatic run_workload();
    bit in_data [2];
    int compared;
    real kbps;
    real slowest = 1e9;
    start_traffic(in_data);
    for (int k = 0; k < 6 + no_unroll; k++) begin
      wait_us(200.0);
      sample_pass_monitor(0);
      sample_pass_monitor(1);
      if (k == 2) begin
        host.ready_low_longest = 0;
        burst_nibbles[0] = 48;
        wait_us(150.0);
        check(host.ready_low_longest > 4,
              "full transmit FIFO of pair 0 holds hi_ready low",
              $sformatf("longest low stretch %0d hclk cycles", host.ready_low_longest));
      end
    end
    show_receiver(0);
    show_receiver(1);
    show_residual_echo(0);
    show_residual_echo(1);
    fork
      check_eq_lock(0, "in data mode");
      check_eq_lock(1, "in data mode");
    join
    stop_traffic();
    for (int pair = 0; pair < 2; pair++) begin
      compare_to_far_end(pair, $sformatf("pair %0d", pair), compared, kbps);
      $display("pair %0d host to far end: %0d bits, %.1f kb/s", pair, compared, kbps);
      if (kbps < slowest) slowest = kbps;
      compare_to_host(pair, $sformatf("pair %0d", pair), compared, kbps);
      $display("pair %0d far end to host: %0d bits, %.1f kb/s", pair, compared, kbps);
      if (kbps < slowest) slowest = kbps;
      expect_read(8'(DISCARD_P0 + pair), 16'd0, $sformatf("pair %0d no payload discarded in data mode", pair));
      expect_read(8'(RX_OVERFLOW_P0 + pair), 16'd0, $sformatf("pair %0d no receive overflow", pair));
    end
    $display("FIGURE pass_cycles %0d", pass_cycles_max);
    $display("FIGURE payload_kbps %0d", int'($floor(slowest == 1e9 ? 0.0 : slowest)));
    check(slowest >= 5696.0 && slowest < 1e9, "payload rate of the slower pair", $sformatf("%.1f kb/s", slowest));
    check(host.protocol_errors == 0, "outbound packets well formed", host.last_protocol_error);
    if ($test$plusargs("echo_window")) begin
      echo_windows();
      for (int pair = 0; pair < 2; pair++) start_mode(pair, FE_DATA);
    end
    reset_into_payload_packet();
  endtask

  // soft reset of pair 0 aimed into one of its outbound payload packets
  // Packets of pair 0 leave every eight symbols, and the write takes some 360 ns from its first nibble to the
  // reset, so it is posted 200 ns before the next packet is due.
  task automatic reset_into_payload_packet();
    realtime first;
    realtime period;
    real aim_ns;
    host_pkg::reply_t reply;
    if (!$value$plusargs("aim_ns=%f", aim_ns)) aim_ns = -200.0;
    do @(posedge hclk); while (!(ho_start === 1'b1 && ho_data === 4'h8));
    first = $realtime;
    do @(posedge hclk); while (!(ho_start === 1'b1 && ho_data === 4'h8));
    period = $realtime - first;
    #(period + aim_ns);
    host.lock();
    host.post_reg_write(SOFT_RESET, 16'h0001);
    host.wait_reply(reply);
    host.unlock();
    check(reply.kind == 4'hC && reply.status == 0, "soft reset of pair 0 against its payload packet acknowledged",
          $sformatf("reply %h status %0d", reply.kind, reply.status));
    wait_soft_reset_done();
    expect_read(pair_reg(0, PAIR_STATUS), 16'h0000, "pair 0 out of data mode after its soft reset", 16'h0020);
    expect_read(pair_reg(1, PAIR_STATUS), 16'h0020, "pair 1 stays in data mode", 16'h0020);
    check(host.protocol_errors == 0, "payload packet cut by a soft reset leaves whole", host.last_protocol_error);
  endtask

  task automatic run_isolation();
    bit in_data [2];
    int compared;
    real kbps;
    logic [15:0] data;
    logic [3:0] status;
    pam16[1] = 1;
    start_traffic(in_data);
    wait_us(200.0);

    // pair 1 on TC-PAM16 before its faults
    compare_to_far_end(1, "pair 1 TC-PAM16", compared, kbps);
    check(compared > 256, "pair 1 TC-PAM16 payload reaches the far end", $sformatf("%0d bits compared", compared));
    compare_to_host(1, "pair 1 TC-PAM16", compared, kbps);
    check(compared > 256, "pair 1 TC-PAM16 payload reaches the host", $sformatf("%0d bits compared", compared));
    expect_read(pair_reg(1, PAIR_CTRL), CTRL_AFE_EN | CTRL_ROLE_R | CTRL_WARM | CTRL_START,
                "pair 1 PAIR_CTRL shows TC-PAM16", 16'h002F);

    // strobe loss on pair 1, longer than the 16-bit count of clk_core cycles between transmit strobes
    strobe_stop[1] = 1;
    wait_us(500.0);
    expect_read(IRQ_STATUS, 16'h0008, "strobe loss of pair 1 flagged", 16'h0008);
    expect_read(pair_reg(1, PAIR_STATUS), 16'h0040, "pair 1 strobe lost, out of data mode", 16'h0060);
    strobe_stop[1] = 0;
    write(IRQ_STATUS, 16'h001F);
    read(DISCARD_P0 + 8'h1, data);
    check(data > 0, "payload to pair 1 without strobe discarded and counted", "DISCARD_P1 0");

    // lock loss on pair 1: its far end falls silent
    start_mode(1, FE_SILENT);
    wait_us(100.0);
    expect_read(CHIP_ID, 16'hC125, "configuration reachable while pair 1 has no signal");

    // soft reset of pair 1 with its payload in flight
    write(SOFT_RESET, 16'h0002);
    wait_us(50.0);
    host.reg_read(pair_reg(1, PAIR_CTRL), status, data);
    check(status == 0 && data[5:0] == CTRL_RESET_VALUE[5:0], "pair 1 back at reset values",
          $sformatf("status %0d PAIR_CTRL %h", status, data));
    expect_read(pair_reg(0, PAIR_STATUS), 16'h0020, "pair 0 stays in data mode", 16'h0020);
    read(DISCARD_P0 + 8'h1, data);
    check(data > 0, "payload to pair 1 in reset discarded and counted", "DISCARD_P1 0");
    wait_us(100.0);
    check(host.ready_low_longest < 2000, "hi_ready never held low for long",
          $sformatf("longest low stretch %0d hclk cycles", host.ready_low_longest));
    stop_traffic();
    compare_to_far_end(0, "pair 0 beside pair 1 faults", compared, kbps);
    compare_to_host(0, "pair 0 beside pair 1 faults", compared, kbps);
    expect_read(DISCARD_P0, 16'd0, "no pair 0 payload discarded");

    // receive FIFO full: the host port slowed to 2 us a cycle while pair 0 keeps receiving
    read(RX_OVERFLOW_P0, data);
    hclk_ns = 2000.0;
    wait_us(100.0);
    hclk_ns = HCLK_NS;
    hclk_cycles(4);
    read(RX_OVERFLOW_P0, data);
    check(data > 0, "full receive FIFO of pair 0 drops nibbles and counts them", "RX_OVERFLOW_P0 0");
    $display("RX_OVERFLOW_P0 %0d after 100 us of a slow host port", data);
    expect_read(RX_OVERFLOW_P0, 16'd0, "RX_OVERFLOW_P0 clears on read");
  endtask

  // A pair whose far end holds its data back ends the exchange on its own: on the last bit of the third sync
  // that begins after it took the far frame, or at DUR_EXCHANGE x 16 symbols if that is later. The far frame
  // is whole 1312 symbols into the far end's exchange, and the chip takes it a few symbols later.
  task automatic check_own_end(int pair, int duration);
    longint length;
    longint taken;
    bit match = 0;
    length = chip_data_start[pair] - chip_exchange_start[pair];
    taken = far_exchange_heard[pair] + 1312 - chip_exchange_start[pair];
    for (int delay = 0; delay <= 24; delay++) begin
      longint first_sync;
      longint expected;
      first_sync = (taken + delay + 1295) / 1296;
      expected = 1296 * (first_sync + 2) + 16;
      if (expected < 16 * duration) expected = 16 * duration;
      if (length == expected) match = 1;
    end
    $display("pair %0d exchange of %0d symbols, far frame whole %0d symbols in", pair, length, taken);
    check(chip_exchange_start[pair] >= 0 && chip_data_start[pair] >= 0 && far_exchange_heard[pair] >= 0 && match,
          $sformatf("pair %0d exchange ends on its third sync after the far frame", pair),
          $sformatf("exchange of %0d symbols, far frame whole %0d symbols in", length, taken));
  endtask

  // cold activation of both pairs at once, each against a far end playing the other role: pair 0 takes the
  // role that the run names and pair 1 the other, so each run starts one STU-C and one STU-R on their own lines
  // With +own_end both far ends hold their data until the chip's, so each exchange ends on its own.
  // With +dur_echo=N the echo training lasts N x 16 symbols, and from four time constants on the STU-C's taps
  // are checked at its end.
  task automatic run_cold(bit stu_r);
    real offset_ppm;
    logic [95:0] cold_steps;
    int dur_eq;
    int dur_echo_value;
    bit echo_converges;
    bit echo_checked [2] = '{0, 0};
    realtime far_data_at [2];
    bit role_r [2];
    bit in_data [2];
    int compared;
    real kbps;
    logic [15:0] status;
    logic [31:0] word;
    logic [3:0] last_state [2] = '{4'hF, 4'hF};
    realtime limit;
    int wrong;

    if (!$value$plusargs("ppm=%f", offset_ppm)) offset_ppm = 50.0;
    if (!$value$plusargs("dur_eq=%d", dur_eq)) dur_eq = 64;
    if (!$value$plusargs("dur_echo=%d", dur_echo_value)) dur_echo_value = 16;
    if (!$value$plusargs("cold_steps=%h", cold_steps)) cold_steps = 96'h0006_0806_0846_7858_8978_9A68;

    // echo training of four time constants or more, from the echo field of STEP_ECHO
    echo_converges = dur_echo_value * 16 >= 4 << cold_steps[16 * 4 + 8 +: 4];
    role_r[0] = stu_r;
    role_r[1] = !stu_r;
    for (int pair = 0; pair < 2; pair++) begin
      setup_line(pair, role_r[pair] ? 0 : 1, offset_ppm);
      far_sequence[pair] = role_r[pair] ? SEQ_STU_C : SEQ_STU_R;
      dur_tones[pair] = 4 * 16;
      dur_echo[pair] = dur_echo_value * 16;
      dur_exchange[pair] = 170 * 16;
      far_waits[pair] = $test$plusargs("own_end");
      write(pair_reg(pair, DUR_TONES), 16'd4);
      write(pair_reg(pair, DUR_ECHO), 16'(dur_echo_value));
      write(pair_reg(pair, DUR_TIMING), 16'd16);
      write(pair_reg(pair, DUR_EQ), 16'(dur_eq));
      write(pair_reg(pair, DUR_EXCHANGE), 16'd170);
      write(pair_reg(pair, TONE_CTRL), 16'(carrier[pair] << 1));
      for (int k = 0; k < 6; k++) write(pair_reg(pair, STEP_TONES + k), cold_steps[16 * (5 - k) +: 16]);
    end
    for (int pair = 0; pair < 2; pair++)
      write(pair_reg(pair, PAIR_CTRL), CTRL_RESET_VALUE | CTRL_START | (role_r[pair] ? CTRL_ROLE_R : 0));

    wait_us(10.0);
    for (int pair = 0; pair < 2; pair++) begin
      read(pair_reg(pair, PAIR_STATUS), status);
      check(status[ST_ECHO_CLEARED] && status[ST_DFE_CLEARED], $sformatf("cold start clears echo and DFE of pair %0d", pair),
            $sformatf("PAIR_STATUS %h", status));
    end

    limit = $realtime + 6.0e6;
    in_data = '{0, 0};
    far_data_at = '{-1.0, -1.0};
    while ($realtime < limit && !(in_data[0] && in_data[1])) begin
      for (int pair = 0; pair < 2; pair++) begin
        if (tx_mode[pair] == FE_DATA && far_data_at[pair] < 0.0) far_data_at[pair] = $realtime;
        if (in_data[pair]) continue;
        read(pair_reg(pair, PAIR_STATUS), status);
        if (status[3:0] != last_state[pair]) begin
          $display("pair %0d state %0d at %0.1f us, far end mode %0d, heard %0d words", pair, status[3:0],
                   $realtime / 1000.0, tx_mode[pair], rx_count[pair]);
          show_receiver(pair);
          last_state[pair] = status[3:0];
        end
        if (status[3:0] == cierzo_pkg::ACT_TIMING && !role_r[pair] && echo_converges && !echo_checked[pair]) begin
          echo_training_check(pair);
          echo_checked[pair] = 1;
        end
        in_data[pair] = status[ST_DATA];
        // The exchange ends once the far end is seen sending data, a few symbols after it starts; the host
        // polls every 10 us.
        if (in_data[pair] && !far_waits[pair])
          check(far_data_at[pair] >= 0.0 && $realtime - far_data_at[pair] < 30.0e3,
                $sformatf("pair %0d data mode follows the far end's data", pair),
                $sformatf("far end data from %0.1f us, chip data mode seen at %0.1f us", far_data_at[pair] / 1000.0,
                          $realtime / 1000.0));
        if (in_data[pair] && far_waits[pair])
          check(chip_data_start[pair] >= 0 && (far_data_heard[pair] < 0 || far_data_heard[pair] > chip_data_start[pair]),
                $sformatf("pair %0d data mode ahead of the far end's data", pair),
                $sformatf("chip data from word %0d, far end data from word %0d", chip_data_start[pair],
                          far_data_heard[pair]));
      end
      if (!(in_data[0] && in_data[1])) wait_us(10.0);
    end
    for (int pair = 0; pair < 2; pair++) begin
      check(in_data[pair], $sformatf("cold start of pair %0d as %s reaches data mode", pair, role_r[pair] ? "STU-R" : "STU-C"),
            $sformatf("state %0d after 6 ms, far end mode %0d, exchange frames heard %0d", last_state[pair],
                      tx_mode[pair], frames_received[pair]));
      check(frames_received[pair] > 0, $sformatf("far end of pair %0d received the chip's exchange frame", pair),
            "no frame after the sync word");
      if (received_taps_valid[pair])
        $display("pair %0d DFE taps 0..2 sent: %0d %0d %0d (line %0d %0d %0d)", pair, received_taps[pair][0],
                 received_taps[pair][1], received_taps[pair][2], $rtoi(channel_tap[pair][1] * 16384),
                 $rtoi(channel_tap[pair][2] * 16384), $rtoi(channel_tap[pair][3] * 16384));
    end
    for (int pair = 0; pair < 2; pair++)
      if (!role_r[pair] && echo_converges)
        check(echo_checked[pair], $sformatf("pair %0d echo taps checked after its echo training", pair),
              "the timing phase was never seen");
    if (!(in_data[0] && in_data[1])) return;
    for (int pair = 0; pair < 2; pair++) if (far_waits[pair]) check_own_end(pair, 170);

    for (int pair = 0; pair < 2; pair++) begin
      wrong = 0;
      for (int k = 0; k < 8 + no_unroll; k++) begin
        mem_read(pair, RAM_DFE, 64 + k, word);
        if (word[15:0] != 16'(far_taps[pair][2 * k]) || word[31:16] != 16'(far_taps[pair][2 * k + 1])) wrong++;
      end
      check(wrong == 0, $sformatf("precoder words of pair %0d hold the far end's exchange taps", pair),
            $sformatf("%0d of 8 words differ", wrong));
    end

    wait_us(20.0);
    for (int pair = 0; pair < 2; pair++) begin
      sent_nibbles[pair] = 0;
      streaming[pair] = 1;
    end
    fork
      stream_payload();
    join_none
    wait_us(300.0);
    show_residual_echo(0);
    show_residual_echo(1);
    stop_traffic();
    for (int pair = 0; pair < 2; pair++) begin
      compare_to_far_end(pair, $sformatf("cold pair %0d", pair), compared, kbps);
      compare_to_host(pair, $sformatf("cold pair %0d", pair), compared, kbps);
    end
    fork
      check_eq_lock(0, "after 300 us of data");
      check_eq_lock(1, "after 300 us of data");
    join
    if ($test$plusargs("echo_window")) echo_windows();
  endtask

  // echo left by the STU-C echo training, read in the timing phase, where both phases hold
  // With the far end silent both phases adapt on their own residual at the echo step's time constant, so after
  // four time constants each phase must cancel at least 10 dB of the line's echo. The receive instant is
  // fitted to both phases at once, phase 1 half a symbol after phase 0.
  task automatic echo_training_check(int pair);
    host_pkg::reply_t reply;
    real taps [2][ECHO_WORDS];
    real echo [LINE_TAPS];
    real best_error;
    real best_instant;
    real line_power [2];
    real residual_power [2];
    real cancelled [2];
    logic [15:0] status;
    int failed_reads = 0;

    host.lock();
    for (int k = 0; k < ECHO_WORDS + no_unroll; k++) begin
      host.post_mem_read(pair, RAM_EC0, 8'(k));
      host.post_mem_read(pair, RAM_EC1, 8'(k));
    end
    for (int k = 0; k < ECHO_WORDS + no_unroll; k++) begin
      for (int phase = 0; phase < 2; phase++) begin
        host.wait_reply(reply);
        if (reply.kind != 4'hB || reply.status != 0) failed_reads++;
        taps[phase][k] = real'($signed(reply.data[15:0])) / 16384.0;
      end
    end
    host.unlock();
    read(pair_reg(pair, PAIR_STATUS), status);
    check(failed_reads == 0 && status[3:0] == cierzo_pkg::ACT_TIMING,
          $sformatf("pair %0d echo taps read in the timing phase", pair),
          $sformatf("%0d reads failed, PAIR_STATUS %h after the reads", failed_reads, status));
    for (int j = 0; j < LINE_TAPS; j++) echo[j] = 4.0 * line_gain[pair] * echo_tap[pair][j];

    // instant in 1/64 symbol
    best_error = 1e30;
    best_instant = 0.0;
    for (int step = -64; step <= 64 + no_unroll; step++) begin
      real error = 0.0;
      for (int phase = 0; phase < 2; phase++)
        for (int k = 0; k < ECHO_WORDS; k++)
          error += (taps[phase][k] - response(echo, k - cierzo_pkg::ECHO_PRECURSORS + 0.5 * phase + step / 64.0)) ** 2;
      if (error < best_error) begin
        best_error = error;
        best_instant = step / 64.0;
      end
    end

    for (int phase = 0; phase < 2; phase++) begin
      line_power[phase] = 0.0;
      residual_power[phase] = 0.0;
      for (int k = 0; k < ECHO_WORDS + no_unroll; k++) begin
        real line_echo = response(echo, k - cierzo_pkg::ECHO_PRECURSORS + 0.5 * phase + best_instant);
        line_power[phase] += line_echo ** 2;
        residual_power[phase] += (taps[phase][k] - line_echo) ** 2;
      end
      cancelled[phase] = 10.0 * $log10(line_power[phase] / (residual_power[phase] + 1e-30));
    end
    $display("pair %0d echo training at %0.1f us: instant %.3f symbol, %.1f dB cancelled at phase 0, %.1f dB at phase 1",
             pair, $realtime / 1000.0, best_instant, cancelled[0], cancelled[1]);
    for (int phase = 0; phase < 2; phase++)
      check(cancelled[phase] >= 10.0, $sformatf("pair %0d STU-C echo training converges phase %0d", pair, phase),
            $sformatf("%.1f dB of the line's echo cancelled after %0d symbols", cancelled[phase], dur_echo[pair]));
  endtask

  // residual echo windows for a probe of the receiver, which the sign-off runs leave out
  // Window 1 has the far end in data with every loop running. Window 2 starts once the far end's last pulse
  // has passed, with every data-mode loop frozen, so the residual holds only the echo that the canceller left.
  int echo_window = 0;

  // With +echo_settle_ms=N data mode runs on for N ms ahead of the windows, and the taps' residual echo is
  // printed every millisecond, which shows phase 1 converging on the far end's signal.
  task automatic echo_windows();
    int settle_ms;
    if ($value$plusargs("echo_settle_ms=%d", settle_ms)) begin
      for (int k = 0; k < settle_ms + no_unroll; k++) begin
        wait_us(1000.0);
        show_residual_echo(0);
        show_residual_echo(1);
      end
    end
    echo_window = 1;
    wait_us(100.0);
    echo_window = 0;
    for (int pair = 0; pair < 2; pair++) begin
      write(pair_reg(pair, STEP_DATA), 16'h0000);
      far_sequence[pair] = SEQ_MANUAL;
      start_mode(pair, FE_SILENT);
    end
    wait_us(40.0);
    echo_window = 2;
    wait_us(200.0);
    echo_window = 0;
    wait_us(1.0);
  endtask

  // G.994.1 tones with DPSK bits both ways, through the host registers
  bit tone_stream [2][$];

  // host software side: collect the bits the chip reports, oldest first
  // TONE_STATUS clears its count when read, so every count read is added up. TONE_RX_BITS is read between
  // two status reads, repeated until the second count is zero, so that no bit arrived around that read.
  task automatic collect_tone_bits(int pair, output bit tone_seen, output bit sending);
    logic [15:0] bits;
    logic [15:0] tone_status;
    int count;
    read(pair_reg(pair, TONE_STATUS), tone_status);
    count = tone_status[4:0];
    tone_seen = tone_status[8];
    sending = tone_status[9];
    do begin
      read(pair_reg(pair, TONE_RX_BITS), bits);
      read(pair_reg(pair, TONE_STATUS), tone_status);
      count += tone_status[4:0];
      tone_seen |= tone_status[8];
      sending |= tone_status[9];
    end while (tone_status[4:0] != 0);
    if (count > 16) begin
      $display("pair %0d: %0d DPSK bits arrived between two host polls, the oldest %0d are lost", pair, count,
               count - 16);
      count = 16;
    end
    for (int k = count - 1; k >= 0; k--) tone_stream[pair].push_back(bits[k]);
  endtask

  // first place of the 16 bits in the reported stream, after at least three bits of plain carrier
  function automatic int find_tone_bits(int pair, logic [15:0] bits);
    for (int start = 0; start + 16 <= tone_stream[pair].size(); start++) begin
      bit match = 1;
      for (int k = 0; k < 16; k++) match &= tone_stream[pair][start + k] == bits[k];
      if (match && start >= 3) for (int k = start - 3; k < start; k++) match &= tone_stream[pair][k] == 0;
      if (match) return start;
    end
    return -1;
  endfunction

  task automatic run_handshake();
    logic [15:0] data;
    bit tone_seen = 0;
    bit present;
    bit sending;
    bit send_seen = 0;
    int found = -1;
    logic [15:0] chip_bits = 16'hB5A3;
    logic [15:0] far_bits = 16'h3C69;
    logic [15:0] chip_bits_1 = 16'h4E17;
    logic [15:0] far_bits_1 = 16'hD2A8;
    int found_1 = -1;
    bit present_1;
    bit sending_1;
    realtime limit;

    setup_line(0, 1, 0.0);
    for (int k = 0; k < LINE_TAPS; k++) echo_tap[0][k] = 0.0;
    carrier[0] = 3;
    listen_dpsk(0);
    write(pair_reg(0, TONE_TX_BITS), chip_bits);
    write(pair_reg(0, DUR_TONES), 16'hFFFF);
    write(pair_reg(0, TONE_CTRL), 16'(16'h0001 | (carrier[0] << 1)));
    write(pair_reg(0, PAIR_CTRL), CTRL_RESET_VALUE | CTRL_START);

    // a far tone on another carrier is not reported
    carrier[0] = 7;
    start_mode(0, FE_TONE);
    limit = $realtime + 300.0e3;
    do begin
      wait_us(20.0);
      read(pair_reg(0, TONE_STATUS), data);
    end while (!data[8] && $realtime < limit);
    check(!data[8], "far tone on carrier 7 ignored on carrier 3", $sformatf("TONE_STATUS %h", data));
    carrier[0] = 3;
    start_mode(0, FE_SILENT);
    wait_us(50.0);
    check(chip_tone[0], "far end detects the chip's tone", $sformatf("%0d words heard", rx_count[0]));
    write(pair_reg(0, TONE_CTRL), 16'(16'h0011 | (carrier[0] << 1)));
    send_dpsk(0, far_bits);

    // Pair 1 exchanges its own DPSK bits on carrier 5 in the same time, with its echo path cut too.
    setup_line(1, 1, 0.0);
    for (int k = 0; k < LINE_TAPS; k++) echo_tap[1][k] = 0.0;
    carrier[1] = 5;
    listen_dpsk(1);
    start_mode(1, FE_TONE);
    write(pair_reg(1, TONE_TX_BITS), chip_bits_1);
    write(pair_reg(1, DUR_TONES), 16'hFFFF);
    write(pair_reg(1, TONE_CTRL), 16'(16'h0011 | (carrier[1] << 1)));
    write(pair_reg(1, PAIR_CTRL), CTRL_RESET_VALUE | CTRL_START);
    send_dpsk(1, far_bits_1);

    // Both sends take 20 periods of 250 us. Polling stops once each end holds its 16 bits, or 300 us after
    // the sends have ended.
    limit = $realtime + 5.3e6;
    do begin
      wait_us(125.0);
      collect_tone_bits(0, present, sending);
      if (present) tone_seen = 1;
      if (sending) send_seen = 1;
      found = find_tone_bits(0, far_bits);
      collect_tone_bits(1, present_1, sending_1);
      found_1 = find_tone_bits(1, far_bits_1);
    end while ($realtime < limit && (found < 0 || dpsk_count[0] < 16 || found_1 < 0 || dpsk_count[1] < 16));
    check(dpsk_count[1] == 16 && dpsk_received[1] == chip_bits_1, "far end of pair 1 receives its DPSK bits",
          $sformatf("%0d bits, %h, sent %h", dpsk_count[1], dpsk_received[1][15:0], chip_bits_1));
    check(found_1 >= 0, "pair 1 receives its far end's DPSK bits after its plain carrier",
          $sformatf("%0d bits reported", tone_stream[1].size()));
    check(tone_seen, "chip detects the far end's tone", "TONE_STATUS bit 8 never set");
    check(send_seen, "TONE_STATUS shows the DPSK send in progress", "bit 9 never set");
    check(dpsk_count[0] == 16 && dpsk_received[0] == chip_bits, "far end receives the chip's DPSK bits",
          $sformatf("%0d bits, %h, sent %h; %0d words heard, tone %0d", dpsk_count[0], dpsk_received[0][15:0],
                    chip_bits, rx_count[0], chip_tone[0]));
    begin
      string text = "";
      foreach (tone_stream[0][k]) text = {text, tone_stream[0][k] ? "1" : "0"};
      check(found >= 0, "chip receives the far end's DPSK bits after its plain carrier",
            $sformatf("bits reported, oldest first: %s", text));
    end
    // Pair 1 goes on to the tone floors meanwhile.
    fork
      tone_floor(1);
      begin
        // The far end may hold all 16 bits before the chip's last bit period has ended.
        limit = $realtime + 300.0e3;
        do begin
          wait_us(20.0);
          read(pair_reg(0, TONE_CTRL), data);
        end while (data[4] && $realtime < limit);
        check(data[4] == 0, "DPSK send bit clears itself", $sformatf("TONE_CTRL %h", data));
        expect_read(pair_reg(0, TONE_STATUS), 16'h0000, "send in progress falls with the send bit", 16'h0200);

        // far end silent for four bit periods
        wait_us(1000.0);
        expect_read(pair_reg(0, TONE_STATUS), 16'h0000, "tone present falls once the far end is silent", 16'h0100);
      end
    join
  endtask

  // first phase reversal near the hold floor, run with +reversal_level=N (units)
  // The far end reverses its carrier just after a plain-carrier report, so the reversal lies early in the block
  // after that report, and the window in line with it ends four blocks after the report. A window one block
  // earlier holds almost a block of the old phase and must not report it. The level has held for more than
  // five blocks, so the window one bit earlier is at the floor level too. +floor_phase=D sets the far carrier's
  // phase in degrees as the floor test starts, and +reversal_delay_us=T sends the reversal T us later.
  task automatic reversal_near_floor(int pair);
    logic [15:0] status;
    logic [15:0] bits;
    realtime plain_seen;
    realtime reversal_seen;
    realtime limit;
    real level;
    void'($value$plusargs("reversal_level=%f", level));
    line_gain[pair] = level / 1024.0;
    wait_us(340.0);
    read(pair_reg(pair, TONE_STATUS), status);
    limit = $realtime + 300.0e3;
    do read(pair_reg(pair, TONE_STATUS), status);
    while (status[4:0] == 0 && $realtime < limit);
    plain_seen = $realtime;
    read(pair_reg(pair, TONE_RX_BITS), bits);
    check(status[8] && status[4:0] == 1 && bits[0] == 0,
          $sformatf("pair %0d reports plain carrier of %0.0f units as zeros", pair, level),
          $sformatf("TONE_STATUS %h, TONE_RX_BITS %h", status, bits));
    begin
      real delay_us;
      if ($value$plusargs("reversal_delay_us=%f", delay_us)) wait_us(delay_us);
    end
    tone_phase[pair] += PI;
    limit = $realtime + 400.0e3;
    do read(pair_reg(pair, TONE_STATUS), status);
    while (status[4:0] == 0 && $realtime < limit);
    reversal_seen = $realtime;
    read(pair_reg(pair, TONE_RX_BITS), bits);
    $display("pair %0d reversal at %0.0f units reported %0.1f us after the last plain-carrier report", pair, level,
             (reversal_seen - plain_seen) / 1000.0);
    check(status[8] && status[4:0] == 1 && bits[0] == 1 &&
          reversal_seen - plain_seen > 218.75e3 && reversal_seen - plain_seen < 281.25e3,
          $sformatf("pair %0d reports a reversal at %0.0f units four blocks after the plain carrier's report", pair, level),
          $sformatf("TONE_STATUS %h, TONE_RX_BITS %h, %0.1f us after that report", status, bits,
                    (reversal_seen - plain_seen) / 1000.0));
  endtask

  // tone present against the fixed floors: set at 32 units, held down to 16
  // A carrier of amplitude a gives a block threshold of about 0.95 a, so 22 units neither sets the flag nor lets
  // it fall, 40 units sets it and 10 units lets it fall. Each level lasts longer than eight blocks (500 us).
  task automatic tone_floor(int pair);
    bit present;
    bit sending;
    realtime limit;
    start_mode(pair, FE_SILENT);
    limit = $realtime + 1.0e6;
    do begin
      wait_us(50.0);
      collect_tone_bits(pair, present, sending);
    end while (present && $realtime < limit);
    check(!present, $sformatf("pair %0d tone present falls before the floor test", pair), "TONE_STATUS bit 8 stays set");
    begin
      real phase_deg;
      if ($value$plusargs("floor_phase=%f", phase_deg)) tone_phase[pair] = phase_deg * PI / 180.0;
    end
    start_mode(pair, FE_TONE);
    line_gain[pair] = 22.0 / 1024.0;
    wait_us(600.0);
    expect_read(pair_reg(pair, TONE_STATUS), 16'h0000, $sformatf("pair %0d far tone of 22 units stays below the floor", pair),
                16'h0100);
    line_gain[pair] = 40.0 / 1024.0;
    wait_us(600.0);
    expect_read(pair_reg(pair, TONE_STATUS), 16'h0100, $sformatf("pair %0d far tone of 40 units sets tone present", pair),
                16'h0100);
    if ($test$plusargs("reversal_level")) reversal_near_floor(pair);
    line_gain[pair] = 22.0 / 1024.0;
    wait_us(700.0);
    expect_read(pair_reg(pair, TONE_STATUS), 16'h0100, $sformatf("pair %0d far tone of 22 units holds tone present", pair),
                16'h0100);
    line_gain[pair] = 10.0 / 1024.0;
    wait_us(700.0);
    expect_read(pair_reg(pair, TONE_STATUS), 16'h0000, $sformatf("pair %0d far tone of 10 units lets tone present fall", pair),
                16'h0100);
    line_gain[pair] = 1.0;
    start_mode(pair, FE_SILENT);
  endtask

  // soft reset in the middle of a save pass, then a warm restart request
  task automatic run_save_restart();
    logic [31:0] word;
    logic [15:0] status;
    bit seen;
    int wrong;
    int torn;

    setup_line(0, 1, 0.0);
    setup_line(1, 0, 0.0);
    set_steps(0, 16'h0000);
    write(pair_reg(0, DUR_TONES), 16'hFFFF);

    // a clean save, then a warm start copies converged to active
    for (int k = 0; k < ECHO_WORDS + no_unroll; k++) begin
      mem_write(0, RAM_EC0, k, {16'(16'h4000 + k), 16'h0000});
      mem_write(0, RAM_EC1, k, {16'(16'h5000 + k), 16'h0000});
    end
    write(pair_reg(0, PAIR_CTRL), CTRL_RESET_VALUE | CTRL_SAVE);
    wait_status_bit(0, ST_CONVERGED, 1, 20.0, seen);
    check(seen, "save pass sets converged valid", "PAIR_STATUS bit 7 not set");
    mem_read(0, RAM_EC0, 5, word);
    check(word == 32'h0000_0000, "save pass copies active to converged",
          $sformatf("ec0 word 5 %h, expected converged half 0", word));
    for (int k = 0; k < ECHO_WORDS + no_unroll; k++) mem_write(0, RAM_EC0, k, {16'(16'h4000 + k), 16'(16'h1000 + k)});
    write(pair_reg(0, PAIR_CTRL), CTRL_RESET_VALUE | CTRL_SAVE);
    wait_us(5.0);
    write(pair_reg(0, PAIR_CTRL), CTRL_RESET_VALUE | CTRL_START | CTRL_WARM);
    wait_us(10.0);
    read(pair_reg(0, PAIR_STATUS), status);
    check(status[3:0] != cierzo_pkg::ACT_CLEAR && status[3:0] != cierzo_pkg::ACT_TONES && !status[ST_ECHO_CLEARED],
          "warm restart with converged valid skips the clear", $sformatf("PAIR_STATUS %h", status));
    mem_read(0, RAM_EC0, 7, word);
    check(word == {16'(16'h1007), 16'(16'h1007)}, "warm pass copies converged to active",
          $sformatf("ec0 word 7 %h", word));

    // the torn save: soft reset at a sweep of delays behind SAVE, until one lands inside the pass
    write(SOFT_RESET, 16'h0001);
    wait_soft_reset_done();
    torn = 0;
    for (int delay = 0; delay < 48 + no_unroll; delay++) begin
      host_pkg::reply_t replies [2];
      logic [31:0] first_word;
      logic [31:0] last_word;
      mem_write(0, RAM_EC0, 0, {16'h3000, 16'h2000});
      mem_write(0, RAM_EC0, ECHO_WORDS - 1, {16'h3000, 16'h2000});
      host.lock();
      host.post_reg_write(pair_reg(0, PAIR_CTRL), CTRL_RESET_VALUE | CTRL_SAVE);
      hclk_cycles(delay / 2);
      #(delay % 2 == 0 ? 0.0 : 17.9);
      host.post_reg_write(SOFT_RESET, 16'h0001);
      host.wait_reply(replies[0]);
      host.wait_reply(replies[1]);
      host.unlock();
      wait_soft_reset_done();
      read(pair_reg(0, PAIR_STATUS), status);
      check(replies[0].status == 0 && replies[1].status == 0 && !status[ST_CONVERGED],
            $sformatf("soft reset %0d hclk half-cycles behind SAVE clears converged valid", delay),
            $sformatf("acknowledge status %0d %0d, PAIR_STATUS %h", replies[0].status, replies[1].status, status));
      mem_read(0, RAM_EC0, 0, first_word);
      mem_read(0, RAM_EC0, ECHO_WORDS - 1, last_word);
      if (first_word[31:16] == 16'h2000 && last_word[31:16] == 16'h3000) torn++;
    end
    $display("%0d of 48 soft resets landed inside the save pass", torn);
    check(torn > 0, "a soft reset landed inside a save pass", "every save ran whole or not at all");
    set_steps(0, 16'h0000);
    write(pair_reg(0, DUR_TONES), 16'hFFFF);
    write(pair_reg(0, PAIR_CTRL), CTRL_RESET_VALUE | CTRL_START | CTRL_WARM);
    wait_us(10.0);
    read(pair_reg(0, PAIR_STATUS), status);
    check(status[ST_ECHO_CLEARED] && status[ST_DFE_CLEARED] && status[3:0] != cierzo_pkg::ACT_WARM,
          "warm request after a torn save runs as a cold start", $sformatf("PAIR_STATUS %h", status));
    wrong = 0;
    for (int k = 0; k < ECHO_WORDS; k += 21) begin
      mem_read(0, RAM_EC0, k, word);
      if (word[15:0] != 0) wrong++;
      mem_read(0, RAM_DFE, k, word);
      if (word != 0) wrong++;
    end
    check(wrong == 0, "cold start cleared the active taps", $sformatf("%0d words not zero", wrong));
  endtask

  // main
  initial begin
    $readmemh("tests/cases/warm_p0.hex", warm_file_p0);
    $readmemh("tests/cases/warm_p1.hex", warm_file_p1);
    $readmemh("tests/cases/line_p0.hex", line_file_p0);
    $readmemh("tests/cases/line_p1.hex", line_file_p1);
    $readmemh("tests/cases/payload_tx_p0.hex", payload_tx_p0);
    $readmemh("tests/cases/payload_tx_p1.hex", payload_tx_p1);
    $readmemh("tests/cases/payload_rx_p0.hex", payload_rx_p0);
    $readmemh("tests/cases/payload_rx_p1.hex", payload_rx_p1);
    warm_image[0] = warm_file_p0;
    warm_image[1] = warm_file_p1;
    line_words[0] = line_file_p0;
    line_words[1] = line_file_p1;
    payload_tx[0] = payload_tx_p0;
    payload_tx[1] = payload_tx_p1;
    payload_rx[0] = payload_rx_p0;
    payload_rx[1] = payload_rx_p1;
    $readmemh("tests/cases/encoder_pam32.hex", encoder_vector);
    line_pkg::clk_ns = 7.142;
    if (!$value$plusargs("test=%s", test_name)) test_name = "registers";
    void'($value$plusargs("period_ns=%f", line_pkg::clk_ns));
    check(!$isunknown(warm_image[0][WARM_WORDS - 1]) && !$isunknown(encoder_vector[511]) && !$isunknown(payload_rx[1][4095]),
          "inputs from tests/cases read", "a file in tests/cases is missing or short");
    setup_line(0, 1, 0.0);
    setup_line(1, 0, 0.0);

    // power-on reset with the host waiting to send
    rst_n = 1'b0;
    #(RESET_MIN_NS + 200.0);
    rst_n = 1'b1;
    hclk_cycles(4);

    $display("test %s, clk_core %.3f ns", test_name, clk_ns);
    case (test_name)
      "registers": run_registers();
      "packets": run_packets();
      "memory": run_memory();
      "resets": run_resets();
      "workload": run_workload();
      "isolation": run_isolation();
      "cold_c": run_cold(0);
      "cold_r": run_cold(1);
      "handshake": run_handshake();
      "save_restart": run_save_restart();
      default: check(0, "test name", $sformatf("no test called %s", test_name));
    endcase
    check(host.reply_timeouts == 0, "every request answered", $sformatf("%0d replies missing", host.reply_timeouts));

    $display("%0d checks, %0d failed, %.1f us simulated", checks, failures, $realtime / 1000.0);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d of %0d checks", failures, checks);
    $finish;
  end

endmodule

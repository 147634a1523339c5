// Timing loop bench for afe_port and rx_frontend: loop latency sweep, lock on 2-PAM, steering
module rx_loop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cierzo_pkg::*;

  localparam real CLK_PERIOD = 7.142;
  localparam real AFE_PERIOD = 27.126;
  localparam real AFE_DELAY = 11.0;
  localparam real PI = 3.14159265358979;
  localparam int LOOP_LIMIT = 16;

  // clocks and resets
  logic clk = 1'b0;
  logic afe_clk = 1'b0;
  logic rst_n = 1'b0;
  logic afe_rst_n = 1'b0;
  bit   afe_skew = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    forever begin
      #(AFE_PERIOD / 2.0);
      afe_clk = 1'b1;
      #(AFE_PERIOD / 2.0);
      afe_clk = 1'b0;
      if (afe_skew) begin
        #0.5;
        afe_skew = 1'b0;
      end
    end
  end

  // design under test
  logic [RX_SAMPLE_W-1:0] afe_rx_data = '0;
  logic                   afe_rx_strobe = 1'b0;
  logic [TX_SYMBOL_W-1:0] afe_tx_data;
  logic                   afe_tx_strobe;
  logic [3:0]             afe_pga_gain;
  logic                   afe_en;
  logic [RX_SAMPLE_W-1:0] rx_sample;
  logic                   rx_sample_valid;
  logic                   strobe_lost;
  logic                   tx_strobe = 1'b0;
  logic [3:0]             pga_gain;
  logic [3:0]             agc_step = 4'd0;
  logic [3:0]             timing_step = 4'd4;
  logic                   timing_enable = 1'b1;
  logic                   nco_steer = 1'b0;
  logic                   rx_symbol_start;
  logic [SIGNAL_W-1:0]    residual;
  logic                   residual_valid;
  logic                   residual_phase;
  logic [SIGNAL_W-1:0]    eq_sample;
  logic                   eq_sample_valid;
  logic                   eq_sample_phase;
  logic                   nco_symbol_tick;
  logic [7:0]             nco_fraction;
  logic [15:0]            agc_status;
  logic                   timing_lock;
  logic [15:0]            timing_frequency;
  logic                   tone_present;
  logic                   dpsk_bit;
  logic                   dpsk_valid;

  afe_port u_afe_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .afe_clk         (afe_clk),
    .afe_rst_n       (afe_rst_n),
    .test_mode       (1'b0),
    .afe_rx_data     (afe_rx_data),
    .afe_rx_strobe   (afe_rx_strobe),
    .afe_tx_data     (afe_tx_data),
    .afe_tx_strobe   (afe_tx_strobe),
    .afe_pga_gain    (afe_pga_gain),
    .afe_en          (afe_en),
    .rx_sample       (rx_sample),
    .rx_sample_valid (rx_sample_valid),
    .strobe_lost     (strobe_lost),
    .tx_symbol       (12'd0),
    .tx_symbol_valid (tx_strobe),
    .pga_gain        (pga_gain),
    .afe_enable      (1'b1)
  );

  rx_frontend u_rx (
    .clk              (clk),
    .rst_n            (rst_n),
    .rx_sample        (rx_sample),
    .rx_sample_valid  (rx_sample_valid),
    .agc_step         (agc_step),
    .timing_step      (timing_step),
    .timing_gear      (GEAR_TRACK),
    .timing_enable    (timing_enable),
    .nco_steer        (nco_steer),
    .tx_strobe        (tx_strobe),
    .tone_carrier     (3'd0),
    .rx_symbol_start  (rx_symbol_start),
    .echo_p0          (16'd0),
    .echo_p1          (16'd0),
    .residual         (residual),
    .residual_valid   (residual_valid),
    .residual_phase   (residual_phase),
    .eq_sample        (eq_sample),
    .eq_sample_valid  (eq_sample_valid),
    .eq_sample_phase  (eq_sample_phase),
    .nco_symbol_tick  (nco_symbol_tick),
    .nco_fraction     (nco_fraction),
    .pga_gain         (pga_gain),
    .agc_status       (agc_status),
    .timing_lock      (timing_lock),
    .timing_frequency (timing_frequency),
    .tone_present     (tone_present),
    .dpsk_bit         (dpsk_bit),
    .dpsk_valid       (dpsk_valid)
  );

  // far end: 2-PAM through a raised-cosine pulse (roll-off 0.5), sampled by the AFE
  localparam int SYMBOLS = 8192;

  real symbol_period = 98.0 * CLK_PERIOD * (1.0 + 50.0e-6);
  real signal_start = 1000.0;
  real amplitude = 2000.0;
  int  far_symbol [SYMBOLS];

  function automatic real pulse(real t);
    real x;
    real denominator;
    x = t / symbol_period;
    if (x > -1.0e-6 && x < 1.0e-6) begin
      return 1.0;
    end
    denominator = 1.0 - (2.0 * 0.5 * x) * (2.0 * 0.5 * x);
    if (denominator > -1.0e-6 && denominator < 1.0e-6) begin
      return (PI / 4.0) * $sin(PI * x) / (PI * x);
    end
    return ($sin(PI * x) / (PI * x)) * $cos(PI * 0.5 * x) / denominator;
  endfunction

  function automatic real line_signal(real t);
    real sum;
    int  center;
    sum = 0.0;
    center = $rtoi((t - signal_start) / symbol_period);
    for (int k = center - 5; k <= center + 6; k++) begin
      if (k >= 0 && k < SYMBOLS) begin
        sum += real'(far_symbol[k]) * pulse(t - signal_start - real'(k) * symbol_period);
      end
    end
    return sum;
  endfunction

  initial begin
    logic [22:0] lfsr;
    lfsr = 23'h5A5A5;
    for (int k = 0; k < SYMBOLS; k++) begin
      lfsr = {lfsr[21:0], lfsr[22] ^ lfsr[17]};
      far_symbol[k] = lfsr[0] ? 1 : -1;
    end
  end

  // AFE receive side: a strobe one afe_clk cycle wide every 12 cycles, data and strobe 11 ns after the edge
  int  afe_count = 0;
  real launch_time = 0.0;
  int  launches = 0;

  always @(posedge afe_clk) begin
    if (afe_count == 11) begin
      afe_count = 0;
      launch_time = $realtime;
      launches++;
      #(AFE_DELAY);
      afe_rx_data = RX_SAMPLE_W'($rtoi(amplitude * line_signal(launch_time)));
      afe_rx_strobe = 1'b1;
    end else begin
      if (afe_count == 0) begin
        #(AFE_DELAY);
        afe_rx_strobe = 1'b0;
      end
      afe_count++;
    end
  end

  // local transmit strobe, every 98 cycles
  int tx_count = 0;

  always @(posedge clk) begin
    if (tx_count == 97) begin
      tx_count <= 0;
      tx_strobe <= 1'b1;
    end else begin
      tx_count <= tx_count + 1;
      tx_strobe <= 1'b0;
    end
  end

  // loop latency at each phase register update from the detector
  real worst_latency = 0.0;
  int  latency_count = 0;
  int  phase_bins [15];
  bit  measure = 1'b0;

  always @(posedge clk) begin
    real latency;
    real crossing;
    int  bin;
    if (measure && u_rx.u_timing.loop_update) begin
      latency = $realtime - launch_time;
      crossing = (launch_time + AFE_DELAY) - CLK_PERIOD * $floor((launch_time + AFE_DELAY) / CLK_PERIOD);
      bin = $rtoi(crossing / 0.5);
      if (bin > 14) begin
        bin = 14;
      end
      phase_bins[bin]++;
      latency_count++;
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
    end
  end

  // residual and decisions
  int  decisions [SYMBOLS];
  int  decision_count = 0;
  real eq_magnitude_sum = 0.0;
  int  eq_magnitude_count = 0;
  bit  collect = 1'b0;
  real frequency_sum = 0.0;
  real frequency_square_sum = 0.0;
  int  frequency_count = 0;

  always @(posedge clk) begin
    if (collect && residual_valid && !residual_phase && decision_count < SYMBOLS) begin
      decisions[decision_count] = residual[15] ? -1 : 1;
      decision_count++;
    end
    if (collect && u_rx.u_timing.loop_update) begin
      frequency_sum += real'($signed(timing_frequency));
      frequency_square_sum += real'($signed(timing_frequency)) * real'($signed(timing_frequency));
      frequency_count++;
    end
    if (collect && eq_sample_valid && !eq_sample_phase) begin
      eq_magnitude_sum += (eq_sample[15] ? -real'($signed(eq_sample)) : real'($signed(eq_sample)));
      eq_magnitude_count++;
    end
  end

  // symbols from the start of the far-end signal to timing lock
  real lock_symbols = -1.0;
  bit  lock_watch = 1'b0;

  always @(posedge clk) begin
    if (lock_watch && timing_lock && lock_symbols < 0.0) begin
      lock_symbols = ($realtime - signal_start) / symbol_period;
    end
  end

  // boundary delay from tx_strobe, in cycles, at each NCO tick
  int  since_tx = 0;
  real steer_min = 1.0e9;
  real steer_max = -1.0e9;
  bit  steer_watch = 1'b0;

  always @(posedge clk) begin
    real boundary;
    if (tx_strobe) begin
      since_tx = 0;
    end else begin
      since_tx++;
    end
    if (steer_watch && nco_symbol_tick) begin
      boundary = real'(since_tx) + real'(nco_fraction) * 45.573 / 256.0;
      if (boundary > 98.0) begin
        boundary -= 98.0;
      end
      if (boundary < steer_min) begin
        steer_min = boundary;
      end
      if (boundary > steer_max) begin
        steer_max = boundary;
      end
    end
  end

  // reset both domains
  task automatic reset_all();
    rst_n = 1'b0;
    afe_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    afe_rst_n = 1'b1;
  endtask

  int  failures = 0;
  int  loop_cycles;
  int  empty_bins;
  int  best_errors;
  int  best_lag;
  real expected_frequency;
  real eq_mean;
  real frequency_mean;

  initial begin
    // latency sweep over the crossing phase
    for (int step = 0; step < 15; step++) begin
      reset_all();
      repeat (200) @(posedge clk);
      measure = 1'b1;
      repeat (30 * 98) @(posedge clk);
      measure = 1'b0;
      afe_skew = 1'b1;
    end
    // A metastable first synchronizer stage can hold the strobe for one more cycle, which simulation does
    // not show, so that cycle is added to the measured worst case.
    loop_cycles = $rtoi($ceil((worst_latency + CLK_PERIOD) / CLK_PERIOD));
    empty_bins = 0;
    for (int bin = 0; bin < 15; bin++) begin
      if (phase_bins[bin] == 0) begin
        empty_bins++;
      end
    end
    $display("loop latency: worst %0.2f ns (%0.2f cycles) over %0d updates, %0d empty 0.5 ns phase bins",
             worst_latency, worst_latency / CLK_PERIOD, latency_count, empty_bins);
    $display("FIGURE loop_cycles %0d", loop_cycles);
    if (loop_cycles > LOOP_LIMIT || latency_count < 100 || empty_bins != 0) begin
      $display("loop latency check failed");
      failures++;
    end

    // lock on 2-PAM with a 50 ppm offset
    reset_all();
    agc_step = 4'd2;
    signal_start = $realtime;
    lock_watch = 1'b1;
    repeat (2000 * 98) @(posedge clk);
    collect = 1'b1;
    repeat (2000 * 98) @(posedge clk);
    collect = 1'b0;

    expected_frequency = (symbol_period / (12.0 * AFE_PERIOD) - 2.1504) * 16777216.0;
    frequency_mean = frequency_sum / real'(frequency_count);
    $display("frequency mean %0.1f rms deviation %0.1f", frequency_mean,
             $sqrt(frequency_square_sum / real'(frequency_count) - frequency_mean * frequency_mean));
    $display("lock: timing_lock %0d after %0.0f symbols, frequency %0d (expected %0.0f), pga %0d, fine gain %0d",
             timing_lock, lock_symbols, $signed(timing_frequency), expected_frequency, pga_gain,
             agc_status[15:4]);
    if (!timing_lock) begin
      $display("timing loop did not lock");
      failures++;
    end
    if (frequency_mean - expected_frequency > 300.0 || expected_frequency - frequency_mean > 300.0) begin
      $display("loop frequency off");
      failures++;
    end

    // decisions against the far-end symbols, at the lag that fits best
    best_errors = decision_count;
    best_lag = 0;
    for (int lag = 0; lag < 4000; lag++) begin
      int errors;
      errors = 0;
      for (int k = 200; k < decision_count; k++) begin
        if (k + lag < SYMBOLS && decisions[k] != far_symbol[k + lag]) begin
          errors++;
        end
      end
      if (errors < best_errors) begin
        best_errors = errors;
        best_lag = lag;
      end
    end
    eq_mean = eq_magnitude_sum / real'(eq_magnitude_count);
    $display("decisions: %0d, %0d errors at lag %0d, mean |eq_sample| %0.0f", decision_count - 200, best_errors,
             best_lag, eq_mean);
    if (decision_count < 1500 || best_errors != 0) begin
      $display("2-PAM decisions wrong");
      failures++;
    end
    if (eq_mean < 7400.0 || eq_mean > 9000.0) begin
      $display("fine gain off target");
      failures++;
    end

    // steering from tx_strobe with the far end silent
    amplitude = 0.0;
    nco_steer = 1'b1;
    agc_step = 4'd0;
    reset_all();
    repeat (1500 * 98) @(posedge clk);
    steer_watch = 1'b1;
    repeat (1500 * 98) @(posedge clk);
    steer_watch = 1'b0;
    $display("steering: boundary %0.1f to %0.1f cycles after tx_strobe, frequency %0d", steer_min, steer_max,
             $signed(timing_frequency));
    if (steer_max - steer_min > 3.0) begin
      $display("steered boundary wanders");
      failures++;
    end
    if (timing_lock) begin
      $display("timing lock reported on a silent line");
      failures++;
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #60ms;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

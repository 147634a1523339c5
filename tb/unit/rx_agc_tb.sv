// Unit bench for rx_agc: PGA stepping and its interval, freeze at step 0, fine gain to the 2-PAM target
module rx_agc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cierzo_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.571 clk = ~clk;

  logic [RX_SAMPLE_W-1:0] rx_sample = '0;
  logic                   rx_sample_valid = 1'b0;
  logic [3:0]             agc_step = 4'd0;
  logic [SIGNAL_W-1:0]    residual = '0;
  logic                   residual_valid = 1'b0;
  logic                   residual_phase = 1'b0;
  logic [3:0]             pga_gain;
  logic [15:0]            agc_status;
  logic [SIGNAL_W-1:0]    eq_sample;
  logic                   eq_sample_valid;
  logic                   eq_sample_phase;

  rx_agc u_agc (
    .clk             (clk),
    .rst_n           (rst_n),
    .rx_sample       (rx_sample),
    .rx_sample_valid (rx_sample_valid),
    .agc_step        (agc_step),
    .residual        (residual),
    .residual_valid  (residual_valid),
    .residual_phase  (residual_phase),
    .pga_gain        (pga_gain),
    .agc_status      (agc_status),
    .eq_sample       (eq_sample),
    .eq_sample_valid (eq_sample_valid),
    .eq_sample_phase (eq_sample_phase)
  );

  // samples of one magnitude and random sign, with an interpolant pair after every sample
  task automatic feed(int count, int magnitude, int interpolant);
    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      rx_sample = RX_SAMPLE_W'($urandom_range(0, 1) ? magnitude : -magnitude);
      rx_sample_valid = 1'b1;
      residual = SIGNAL_W'($urandom_range(0, 1) ? interpolant : -interpolant);
      residual_valid = 1'b1;
      residual_phase = n[0];
      @(negedge clk);
      rx_sample_valid = 1'b0;
      residual_valid = 1'b0;
      repeat (4) @(negedge clk);
    end
  endtask

  // PGA changes, with the sample count between them
  int samples = 0;
  int last_change = 0;
  int shortest_interval = 1000000;
  int changes = 0;
  logic [3:0] pga_last = 4'd8;

  always @(posedge clk) begin
    if (rx_sample_valid) begin
      samples++;
    end
    if (rst_n && pga_gain != pga_last) begin
      if (samples - last_change < shortest_interval && changes > 0) begin
        shortest_interval = samples - last_change;
      end
      last_change = samples;
      changes++;
      pga_last = pga_gain;
    end
  end

  // mean eq_sample magnitude on the first interpolant
  real eq_sum = 0.0;
  int  eq_count = 0;
  bit  eq_watch = 1'b0;

  always @(posedge clk) begin
    if (eq_watch && eq_sample_valid && !eq_sample_phase) begin
      eq_sum += $signed(eq_sample) < 0 ? -real'($signed(eq_sample)) : real'($signed(eq_sample));
      eq_count++;
    end
  end

  int failures = 0;
  logic [15:0] status_frozen;

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // quiet input: the code climbs to 15, at most one step per 256 samples
    agc_step = 4'd1;
    feed(3000, 400, 4096);
    if (pga_gain != 4'd15 || shortest_interval < 256) begin
      $display("PGA %0d after a quiet input, shortest interval %0d samples", pga_gain, shortest_interval);
      failures++;
    end

    // loud input: down to 0
    feed(5000, 4000, 4096);
    if (pga_gain != 4'd0) begin
      $display("PGA %0d after a loud input", pga_gain);
      failures++;
    end

    // inside the window: the code stays
    feed(1000, 1800, 4096);
    changes = 0;
    feed(2000, 1800, 4096);
    if (changes != 0) begin
      $display("PGA moved inside its window");
      failures++;
    end

    // fine gain: residual 4096 must come out near 8192
    eq_watch = 1'b1;
    feed(1000, 1800, 4096);
    eq_watch = 1'b0;
    $display("mean |eq_sample| %0.0f, fine gain %0d / 512", eq_sum / real'(eq_count), agc_status[15:4]);
    if (eq_sum / real'(eq_count) < 8100.0 || eq_sum / real'(eq_count) > 8300.0) begin
      failures++;
    end

    // step 0 freezes both parts
    agc_step = 4'd0;
    status_frozen = agc_status;
    feed(1500, 400, 1000);
    if (agc_status != status_frozen) begin
      $display("gain moved while frozen");
      failures++;
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

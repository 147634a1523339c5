// Unit bench for rx_tone: detection at the selected carrier only, DPSK bits recovered in order, release in noise
module rx_tone_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cierzo_pkg::*;

  localparam real PI = 3.14159265358979;
  localparam real SAMPLE_RATE = 3.072e6;
  localparam real BIT_SAMPLES = 357.0 * 98.0 / 45.5729;
  localparam logic [15:0] MESSAGE = 16'hB4E1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.571 clk = ~clk;

  logic [RX_SAMPLE_W-1:0] rx_sample = '0;
  logic                   rx_sample_valid = 1'b0;
  logic [2:0]             tone_carrier = 3'd2;
  logic                   tone_present;
  logic                   dpsk_bit;
  logic                   dpsk_valid;

  rx_tone u_tone (
    .clk             (clk),
    .rst_n           (rst_n),
    .rx_sample       (rx_sample),
    .rx_sample_valid (rx_sample_valid),
    .tone_carrier    (tone_carrier),
    .tone_present    (tone_present),
    .dpsk_bit        (dpsk_bit),
    .dpsk_valid      (dpsk_valid)
  );

  // received bits
  bit received [$];

  always @(posedge clk) begin
    if (dpsk_valid) begin
      received.push_back(dpsk_bit);
    end
  end

  // line: carrier of the given index, phase turned over at every 1 bit, plus noise
  real phase_offset = 0.0;
  int  sample_index = 0;
  int  gap = 45;

  int noise_span = 100;

  task automatic send(int carrier, real amplitude, int bits, logic [15:0] pattern);
    real frequency;
    real start;
    int  bit_index;
    int  noise;
    frequency = real'(8 + 4 * carrier) * 4000.0;
    start = real'(sample_index);
    bit_index = 0;
    while (bit_index < bits) begin
      if (real'(sample_index) - start >= real'(bit_index + 1) * BIT_SAMPLES) begin
        bit_index++;
        if (bit_index < bits && pattern[bit_index % 16]) begin
          phase_offset += PI;
        end
      end
      noise = int'($urandom_range(0, 2 * noise_span)) - noise_span;
      rx_sample = RX_SAMPLE_W'($rtoi(amplitude * $sin(2.0 * PI * frequency * real'(sample_index) / SAMPLE_RATE
                                                    + phase_offset)) + noise);
      rx_sample_valid = 1'b1;
      @(posedge clk);
      rx_sample_valid = 1'b0;
      gap = (gap == 45) ? 46 : 45;
      repeat (gap - 1) @(posedge clk);
      sample_index++;
    end
  endtask

  task automatic send_gap();
    rx_sample = '0;
    rx_sample_valid = 1'b1;
    @(posedge clk);
    rx_sample_valid = 1'b0;
    repeat (44) @(posedge clk);
    sample_index++;
  endtask

  int failures = 0;

  // The message must follow two zeros of plain carrier, and the stream must hold no extra bit, which a move
  // of the decision offset would add.
  task automatic check_message(int lead);
    int found;
    int first_one;
    found = -1;
    first_one = -1;
    for (int start = 0; start + 16 <= received.size(); start++) begin
      int match;
      match = 1;
      for (int k = 0; k < 16; k++) begin
        if (received[start + k] != MESSAGE[k]) begin
          match = 0;
        end
      end
      if (match == 1 && start >= 2 && received[start - 1] == 1'b0 && received[start - 2] == 1'b0 && found < 0) begin
        found = start;
      end
    end
    foreach (received[k]) begin
      if (received[k] && first_one < 0) begin
        first_one = k;
      end
    end
    $display("lead %0d: %0d bits received, message at %0d, first 1 at %0d", lead, received.size(), found,
             first_one);
    if (found < 0 || found != first_one || received.size() > found + 19) begin
      failures++;
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // noise alone, then a tone on another carrier
    send(2, 0.0, 6, 16'h0000);
    if (tone_present) begin
      $display("tone reported on noise");
      failures++;
    end
    send(5, 3000.0, 6, 16'h0000);
    if (tone_present) begin
      $display("tone reported on the wrong carrier");
      failures++;
    end

    // four bits of plain carrier, the message, plain carrier again, at bit edges spread over a block
    for (int lead = 0; lead < 4; lead++) begin
      received.delete();
      send(2, 3000.0, 4, 16'h0000);
      if (!tone_present) begin
        $display("tone not detected");
        failures++;
      end
      phase_offset = phase_offset + PI * real'(MESSAGE[0]);
      send(2, 3000.0, 16, MESSAGE);
      send(2, 3000.0, 3, 16'h0000);
      check_message(lead);

      // The tone goes away into noise below one LSB of the detector's input, which the largest PGA code
      // gives on a quiet line.
      noise_span = 3;
      send(2, 0.0, 4, 16'h0000);
      noise_span = 100;
      if (tone_present) begin
        $display("tone still reported after it stopped");
        failures++;
      end

      // next message starts a quarter block later
      repeat (48) send_gap();
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

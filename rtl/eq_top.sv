// Equalizer of one pair: FFE, DFE with its SRAM, fold and slicer, trellis decoder, descrambler and packer.
// Training modes slice 2-PAM and adapt both filters. Data mode folds the precoded signal, decodes the trellis
// code and runs the precoder pass for the transmit path.
module eq_top
  import cierzo_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // samples from the receive front end, two a symbol
  input  logic [SIGNAL_W-1:0]    eq_sample,
  input  logic                   eq_sample_valid,
  input  logic                   eq_sample_phase,

  // control from the sequencer
  input  logic [1:0]             rx_mode,
  input  logic                   role,
  input  logic                   pam32,
  input  logic [3:0]             ffe_step,
  input  logic [3:0]             dfe_step,
  input  logic                   adapt_guard,
  output logic                   far_data,
  input  logic                   dfe_clear_request,
  output logic                   dfe_clear_done,

  // precoder pass on words 64 to 127, started by the transmit strobe in data mode
  input  logic                   tx_strobe,
  input  logic                   precoder_enable,
  output logic [6:0]             hist_addr_a,
  output logic [6:0]             hist_addr_b,
  input  logic [TX_SYMBOL_W-1:0] hist_data_a,
  input  logic [TX_SYMBOL_W-1:0] hist_data_b,
  output logic [TX_SYMBOL_W+3:0] precoder_sum,
  output logic                   precoder_sum_valid,

  // decisions
  output logic                   rx_bit,
  output logic                   rx_bit_valid,
  output logic [3:0]             rx_payload_data,
  output logic                   rx_payload_valid,

  // slicer error for the echo canceller, on the residual scale
  output logic [SIGNAL_W-1:0]    echo_error,
  output logic                   echo_error_valid,

  // status
  output logic [15:0]            eq_mse,
  output logic                   eq_lock,
  output logic [7:0]             pass_cycles,
  output logic                   pass_cycles_valid,

  // memory access port, u_dfe_ram
  input  logic                   mem_req,
  input  logic                   mem_we,
  input  logic [7:0]             mem_addr,
  input  logic [31:0]            mem_wdata,
  output logic                   mem_ack,
  output logic [31:0]            mem_rdata
);

  logic       training;
  logic       data_mode;
  logic       receiving;
  logic       data_mode_seen;
  logic       pam32_held;
  logic       role_held;
  logic [3:0] ffe_step_held;
  logic [3:0] dfe_step_held;
  logic       data_start;
  logic       guard_held;
  logic [2:0] off_level_count;
  logic       off_level;
  logic       adapt_hold;
  logic [3:0] ffe_step_used;
  logic [3:0] dfe_step_used;

  logic signed [20:0]         z;
  logic signed [20:0]         z_scaled;
  logic                       z_valid;
  logic signed [22:0]         feedback;
  logic signed [SIGNAL_W-1:0] slice_input;
  logic                       slice_input_valid;
  logic                       decision;
  logic signed [SIGNAL_W-1:0] error;
  logic                       error_valid;
  logic signed [SIGNAL_W-1:0] echo_error_limit;
  logic                       echo_error_trusted;
  logic [31:0]                error_square;
  logic                       error_square_valid;

  logic       symbol_bit;
  logic [2:0] symbol_uncoded;
  logic       symbol_valid;
  logic       payload_bit;
  logic       payload_bit_valid;

  logic        ram_read_enable;
  logic [7:0]  ram_read_addr;
  logic [31:0] ram_read_data;
  logic        ram_write_enable;
  logic [7:0]  ram_write_addr;
  logic [31:0] ram_write_data;
  logic [31:0] ram_write_mask;

  // receive mode and settings, registered at the boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      training <= 1'b0;
      data_mode <= 1'b0;
      receiving <= 1'b0;
      data_mode_seen <= 1'b0;
      pam32_held <= 1'b0;
      role_held <= 1'b0;
      ffe_step_held <= '0;
      dfe_step_held <= '0;
      guard_held <= 1'b0;
    end else begin
      training <= (rx_mode == RX_PAM2) || (rx_mode == RX_EXCHANGE);
      data_mode <= (rx_mode == RX_DATA);
      receiving <= (rx_mode != RX_IDLE);
      data_mode_seen <= data_mode;
      pam32_held <= pam32;
      role_held <= role;
      ffe_step_held <= ffe_step;
      dfe_step_held <= dfe_step;
      guard_held <= adapt_guard;
    end
  end

  // Far end data seen through the 2-PAM slicer. Once the far end's exchange frame is in, the sequencer raises
  // adapt_guard and the equalizer keeps adapting on the far end's frames, which are scrambled 2-PAM. When the
  // far end starts data mode, its precoded signal puts half of the 2-PAM decisions more than half a level off
  // (the trained error is some 200 rms against a level of 8192). The first such decision stops the adaptation,
  // in the same cycle as the update it would have made, and the eighth tells the sequencer that the far end
  // sends data.
  assign off_level = guard_held && error_valid && ((error > 16'sd4095) || (error < -16'sd4096));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      off_level_count <= '0;
      far_data <= 1'b0;
    end else if (!guard_held) begin
      off_level_count <= '0;
      far_data <= 1'b0;
    end else begin
      if (off_level && (off_level_count != 3'd7)) begin
        off_level_count <= off_level_count + 3'd1;
      end
      far_data <= (off_level_count == 3'd7);
    end
  end

  assign adapt_hold = guard_held && (off_level || (off_level_count != 3'd0));
  assign ffe_step_used = adapt_hold ? 4'd0 : ffe_step_held;
  assign dfe_step_used = adapt_hold ? 4'd0 : dfe_step_held;

  assign data_start = data_mode && !data_mode_seen;

  // equalizer and slicer
  eq_ffe u_ffe (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .sample             (eq_sample),
    .sample_valid       (eq_sample_valid),
    .sample_phase       (eq_sample_phase),
    .enable             (receiving),
    .step               (ffe_step_used),
    .z                  (z),
    .z_valid            (z_valid),
    .error              (error),
    .error_valid        (error_valid),
    .error_square       (error_square),
    .error_square_valid (error_square_valid)
  );

  // Data mode doubles z. PAM32 levels 128 transmit units apart are 2048 apart in z, while the 2-PAM levels,
  // 2048 transmit units apart, are 16384 apart. Data mode thus needs twice the training gain, which a Q1.14
  // FFE tap cannot hold.
  assign z_scaled = data_mode ? (z <<< 1) : z;

  eq_slicer u_slicer (
    .clk               (clk),
    .rst_n             (rst_n),
    .z                 (z_scaled),
    .z_valid           (z_valid),
    .feedback          (feedback),
    .data_mode         (data_mode),
    .pam32             (pam32_held),
    .slice_input       (slice_input),
    .slice_input_valid (slice_input_valid),
    .decision          (decision),
    .error             (error),
    .error_valid       (error_valid)
  );

  // DFE, clear and precoder passes
  eq_dfe_pass u_pass (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .training           (training),
    .decision           (decision),
    .error              (error),
    .decision_valid     (error_valid),
    .step               (dfe_step_used),
    .feedback           (feedback),
    .clear_request      (dfe_clear_request),
    .clear_done         (dfe_clear_done),
    .tx_strobe          (tx_strobe),
    .precoder_enable    (precoder_enable),
    .hist_addr_a        (hist_addr_a),
    .hist_addr_b        (hist_addr_b),
    .hist_data_a        (hist_data_a),
    .hist_data_b        (hist_data_b),
    .precoder_sum       (precoder_sum),
    .precoder_sum_valid (precoder_sum_valid),
    .pass_cycles        (pass_cycles),
    .pass_cycles_valid  (pass_cycles_valid),
    .mem_req            (mem_req),
    .mem_we             (mem_we),
    .mem_addr           (mem_addr),
    .mem_wdata          (mem_wdata),
    .mem_ack            (mem_ack),
    .mem_rdata          (mem_rdata),
    .ram_read_enable    (ram_read_enable),
    .ram_read_addr      (ram_read_addr),
    .ram_read_data      (ram_read_data),
    .ram_write_enable   (ram_write_enable),
    .ram_write_addr     (ram_write_addr),
    .ram_write_data     (ram_write_data),
    .ram_write_mask     (ram_write_mask)
  );

  sram_2p_256x32 u_dfe_ram (
    .clk          (clk),
    .read_enable  (ram_read_enable),
    .read_addr    (ram_read_addr),
    .read_data    (ram_read_data),
    .write_enable (ram_write_enable),
    .write_addr   (ram_write_addr),
    .write_data   (ram_write_data),
    .write_mask   (ram_write_mask)
  );

  // The fine gain of about 2 and data mode's doubled z put the slicer error at some 2 and 4 times the residual.
  // In data mode the fold wraps the error into half a level step either side, so an error beyond a quarter
  // step may belong to the wrong level. Such an error is not passed on, because in a warm STU-C start these
  // errors walked the echo taps away instead of letting them converge.
  assign echo_error_limit = pam32_held ? 16'sd512 : 16'sd1024;
  assign echo_error_trusted = !data_mode || (error < echo_error_limit && error > -echo_error_limit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      echo_error <= '0;
      echo_error_valid <= 1'b0;
    end else begin
      echo_error_valid <= error_valid && echo_error_trusted;
      if (error_valid) begin
        echo_error <= data_mode ? SIGNAL_W'(error >>> 2) : SIGNAL_W'(error >>> 1);
      end
    end
  end

  // training decisions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_bit <= 1'b0;
      rx_bit_valid <= 1'b0;
    end else begin
      rx_bit_valid <= error_valid && training;
      if (error_valid) begin
        rx_bit <= decision;
      end
    end
  end

  // data mode decoding
  eq_viterbi u_viterbi (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .start             (data_start),
    .pam32             (pam32_held),
    .slice_input       (slice_input),
    .slice_input_valid (slice_input_valid && data_mode),
    .symbol_bit        (symbol_bit),
    .symbol_uncoded    (symbol_uncoded),
    .symbol_valid      (symbol_valid)
  );

  eq_descrambler u_descrambler (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (data_start),
    .role           (role_held),
    .pam32          (pam32_held),
    .symbol_bit     (symbol_bit),
    .symbol_uncoded (symbol_uncoded),
    .symbol_valid   (symbol_valid),
    .bit_out        (payload_bit),
    .bit_valid      (payload_bit_valid)
  );

  eq_packer u_packer (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (data_start),
    .bit_in       (payload_bit),
    .bit_valid    (payload_bit_valid),
    .nibble       (rx_payload_data),
    .nibble_valid (rx_payload_valid)
  );

  // status
  eq_monitor u_monitor (
    .clk                (clk),
    .rst_n              (rst_n),
    .enable             (receiving),
    .error_square       (error_square),
    .error_square_valid (error_square_valid),
    .mse                (eq_mse),
    .lock               (eq_lock)
  );

endmodule

// Pair register block. Holds the host-written activation settings and returns
// status, with read data registered one cycle after reg_rd. PASS_MONITOR and
// TONE_STATUS clear on read, and a sample arriving in the read cycle counts
// towards the next read. SAVE and the DPSK send bit are one-cycle pulses.
module act_regs
  import cierzo_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              reg_wr,
  input  logic              reg_rd,
  input  logic [5:0]        reg_addr,
  input  logic [15:0]       reg_wdata,
  output logic [15:0]       reg_rdata,

  input  logic [3:0]        state,
  input  logic              data_mode,
  input  logic              echo_cleared,
  input  logic              dfe_cleared,
  input  logic              strobe_lost,
  input  logic              timing_lock,
  input  logic [15:0]       timing_frequency,
  input  logic [15:0]       agc_status,
  input  logic              tone_present,
  input  logic              dpsk_bit,
  input  logic              dpsk_valid,
  input  logic              dpsk_busy,
  input  logic [15:0]       eq_mse,
  input  logic              eq_lock,
  input  logic              converged_valid,
  input  logic [7:0]        ec_pass_cycles,
  input  logic              ec_pass_cycles_valid,
  input  logic [7:0]        dfe_pass_cycles,
  input  logic              dfe_pass_cycles_valid,

  output logic              start,
  output logic              role,
  output logic              warm,
  output logic              pam32,
  output logic              save_request,
  output logic              afe_enable,
  output logic [15:0]       symbol_period,
  output logic [4:0][15:0]  phase_duration,
  output logic [5:0][15:0]  phase_step,
  output logic              send_tones,
  output logic [2:0]        tone_carrier,
  output logic              dpsk_send,
  output logic [15:0]       dpsk_bits
);

  // register offsets
  localparam logic [5:0] OFF_PAIR_CTRL     = 6'h00;
  localparam logic [5:0] OFF_PAIR_STATUS   = 6'h01;
  localparam logic [5:0] OFF_SYMBOL_PERIOD = 6'h02;
  localparam logic [5:0] OFF_DUR_FIRST     = 6'h03;
  localparam logic [5:0] OFF_STEP_FIRST    = 6'h08;
  localparam logic [5:0] OFF_TONE_CTRL     = 6'h0E;
  localparam logic [5:0] OFF_TONE_TX_BITS  = 6'h0F;
  localparam logic [5:0] OFF_TONE_RX_BITS  = 6'h10;
  localparam logic [5:0] OFF_TONE_STATUS   = 6'h11;
  localparam logic [5:0] OFF_PASS_MONITOR  = 6'h12;
  localparam logic [5:0] OFF_TIMING_FREQ   = 6'h13;
  localparam logic [5:0] OFF_AGC_STATUS    = 6'h14;
  localparam logic [5:0] OFF_EQ_MSE        = 6'h15;

  localparam logic [15:0] DURATION_DEFAULT = 16'd64;

  // Step defaults by phase in register order, one nibble a loop (AGC,
  // timing, echo, equalizer from the low end): the set with which a cold
  // start of either role reaches data mode on the testbench's lines. The
  // equalizer trains at 2^-7 in its phase and 2^-8 in the exchange, the
  // timing loop slows from step 4 to 7 from phase to phase, and data mode
  // tracks at 2^-9. The echo phase holds the timing loop and the
  // equalizer, so that an STU-R, whose transmit strobe follows its receive
  // NCO, keeps the echo image still while its canceller trains.
  localparam logic [15:0] STEP_DEFAULTS [6] = '{
    16'h0006,
    16'h0806,
    16'h0846,
    16'h7858,
    16'h8978,
    16'h9A68
  };

  logic        write_ctrl;
  logic        write_tone_ctrl;
  logic        read_tone_status;
  logic        read_pass_monitor;
  logic [15:0] ctrl_value;
  logic [15:0] status_value;
  logic [15:0] tone_ctrl_value;
  logic [15:0] tone_status_value;
  logic [15:0] read_value;
  logic [15:0] tone_rx_bits;
  logic [4:0]  tone_bit_count;
  logic [4:0]  tone_bit_base;
  logic [7:0]  pass_max;
  logic [7:0]  pass_sample;
  logic [7:0]  echo_sample;
  logic [7:0]  sample_max;

  assign write_ctrl = reg_wr && (reg_addr == OFF_PAIR_CTRL);
  assign write_tone_ctrl = reg_wr && (reg_addr == OFF_TONE_CTRL);
  assign read_tone_status = reg_rd && (reg_addr == OFF_TONE_STATUS);
  assign read_pass_monitor = reg_rd && (reg_addr == OFF_PASS_MONITOR);

  // pair control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
      role <= 1'b0;
      warm <= 1'b0;
      pam32 <= 1'b1;
      save_request <= 1'b0;
      afe_enable <= 1'b1;
    end else begin
      save_request <= write_ctrl && reg_wdata[4];
      if (write_ctrl) begin
        start <= reg_wdata[0];
        role <= reg_wdata[1];
        warm <= reg_wdata[2];
        pam32 <= reg_wdata[3];
        afe_enable <= reg_wdata[5];
      end
    end
  end

  // Writes below 98 are stored as 98 so that the period reads back as used.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_period <= 16'(SYMBOL_PERIOD_DEFAULT);
    end else if (reg_wr && (reg_addr == OFF_SYMBOL_PERIOD)) begin
      if (reg_wdata < 16'(SYMBOL_PERIOD_DEFAULT)) begin
        symbol_period <= 16'(SYMBOL_PERIOD_DEFAULT);
      end else begin
        symbol_period <= reg_wdata;
      end
    end
  end

  // phase durations
  for (genvar i = 0; i < 5; i++) begin : g_duration
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase_duration[i] <= DURATION_DEFAULT;
      end else if (reg_wr && (reg_addr == OFF_DUR_FIRST + 6'(i))) begin
        phase_duration[i] <= reg_wdata;
      end
    end
  end

  // phase step sizes
  for (genvar i = 0; i < 6; i++) begin : g_step
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase_step[i] <= STEP_DEFAULTS[i];
      end else if (reg_wr && (reg_addr == OFF_STEP_FIRST + 6'(i))) begin
        phase_step[i] <= reg_wdata;
      end
    end
  end

  // tone control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_tones <= 1'b0;
      tone_carrier <= 3'd0;
      dpsk_send <= 1'b0;
      dpsk_bits <= 16'd0;
    end else begin
      dpsk_send <= write_tone_ctrl && reg_wdata[4];
      if (write_tone_ctrl) begin
        send_tones <= reg_wdata[0];
        tone_carrier <= reg_wdata[3:1];
      end
      if (reg_wr && (reg_addr == OFF_TONE_TX_BITS)) begin
        dpsk_bits <= reg_wdata;
      end
    end
  end

  // received DPSK bits
  assign tone_bit_base = read_tone_status ? 5'd0 : tone_bit_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_rx_bits <= 16'd0;
      tone_bit_count <= 5'd0;
    end else begin
      if (dpsk_valid) begin
        tone_rx_bits <= {tone_rx_bits[14:0], dpsk_bit};
      end
      if (dpsk_valid && (tone_bit_base != 5'd31)) begin
        tone_bit_count <= tone_bit_base + 5'd1;
      end else begin
        tone_bit_count <= tone_bit_base;
      end
    end
  end

  // The larger of the two pass figures is registered first, so the read
  // decode only selects between restarting and keeping the maximum.
  assign sample_max = (dfe_pass_cycles_valid && (dfe_pass_cycles > echo_sample)) ? dfe_pass_cycles : echo_sample;
  assign echo_sample = ec_pass_cycles_valid ? ec_pass_cycles : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_sample <= 8'd0;
      pass_max <= 8'd0;
    end else begin
      pass_sample <= sample_max;
      if (read_pass_monitor || (pass_sample > pass_max)) begin
        pass_max <= pass_sample;
      end
    end
  end

  // read back
  assign ctrl_value = {10'd0, afe_enable, save_request, pam32, warm, role, start};
  assign status_value = {4'd0, eq_lock, dfe_cleared, echo_cleared, tone_present,
                         converged_valid, strobe_lost, data_mode, timing_lock, state};
  assign tone_ctrl_value = {11'd0, dpsk_send, tone_carrier, send_tones};
  assign tone_status_value = {6'd0, dpsk_busy, tone_present, 3'd0, tone_bit_count};

  always_comb begin
    read_value = 16'd0;
    case (reg_addr)
      OFF_DUR_FIRST + 6'd0:  read_value = phase_duration[0];
      OFF_DUR_FIRST + 6'd1:  read_value = phase_duration[1];
      OFF_DUR_FIRST + 6'd2:  read_value = phase_duration[2];
      OFF_DUR_FIRST + 6'd3:  read_value = phase_duration[3];
      OFF_DUR_FIRST + 6'd4:  read_value = phase_duration[4];
      OFF_STEP_FIRST + 6'd0: read_value = phase_step[0];
      OFF_STEP_FIRST + 6'd1: read_value = phase_step[1];
      OFF_STEP_FIRST + 6'd2: read_value = phase_step[2];
      OFF_STEP_FIRST + 6'd3: read_value = phase_step[3];
      OFF_STEP_FIRST + 6'd4: read_value = phase_step[4];
      OFF_STEP_FIRST + 6'd5: read_value = phase_step[5];
      OFF_PAIR_CTRL:         read_value = ctrl_value;
      OFF_PAIR_STATUS:       read_value = status_value;
      OFF_SYMBOL_PERIOD:     read_value = symbol_period;
      OFF_TONE_CTRL:         read_value = tone_ctrl_value;
      OFF_TONE_TX_BITS:      read_value = dpsk_bits;
      OFF_TONE_RX_BITS:      read_value = tone_rx_bits;
      OFF_TONE_STATUS:       read_value = tone_status_value;
      OFF_PASS_MONITOR:      read_value = {8'd0, pass_max};
      OFF_TIMING_FREQ:       read_value = timing_frequency;
      OFF_AGC_STATUS:        read_value = agc_status;
      OFF_EQ_MSE:            read_value = eq_mse;
      default:               ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= 16'd0;
    end else if (reg_rd) begin
      reg_rdata <= read_value;
    end
  end

endmodule

// Unit testbench of the activation sequencer: an STU-C and an STU-R sequencer back to back.
module act_pair_tb;
  import cierzo_pkg::*;

  localparam int STROBE_PERIOD = 20;
  localparam logic [15:0] SHORT_DURATION = 16'd2;
  localparam logic [15:0] LONG_EXCHANGE = 16'd4096;
  localparam logic [15:0] FALSE_SYNC = 16'h1ACF;
  localparam logic [5:0] OFF_PAIR_CTRL = 6'h00;
  localparam logic [5:0] OFF_PAIR_STATUS = 6'h01;
  localparam logic [5:0] OFF_SYMBOL_PERIOD = 6'h02;
  localparam logic [5:0] OFF_DUR_TONES = 6'h03;
  localparam logic [5:0] OFF_STEP_TONES = 6'h08;
  localparam logic [5:0] OFF_TONE_CTRL = 6'h0E;
  localparam logic [5:0] OFF_TONE_TX_BITS = 6'h0F;
  localparam logic [5:0] OFF_TONE_RX_BITS = 6'h10;
  localparam logic [5:0] OFF_TONE_STATUS = 6'h11;
  localparam logic [5:0] OFF_PASS_MONITOR = 6'h12;
  localparam logic [5:0] OFF_TIMING_FREQ = 6'h13;
  localparam logic [5:0] OFF_AGC_STATUS = 6'h14;
  localparam logic [5:0] OFF_EQ_MSE = 6'h15;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;

  always #5 clk = !clk;

  int cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // pair signals, index 0 is the STU-C and 1 the STU-R
  logic        reg_wr [2];
  logic        reg_rd [2];
  logic [5:0]  reg_addr [2];
  logic [15:0] reg_wdata [2];
  logic [15:0] reg_rdata [2];
  logic        strobe_lost [2];
  logic        tone_present [2];
  logic        dpsk_bit [2];
  logic        dpsk_valid [2];
  logic        dpsk_busy [2];
  logic        ec_clear_done [2];
  logic        ec_warm_done [2];
  logic        converged_valid [2];
  logic        dfe_clear_done [2];
  logic [7:0]  ec_pass_cycles [2];
  logic        ec_pass_cycles_valid [2];
  logic [7:0]  dfe_pass_cycles [2];
  logic        dfe_pass_cycles_valid [2];
  logic        rx_bit [2];
  logic        rx_bit_valid [2];
  logic        tx_strobe [2];
  logic [2:0]  tx_mode [2];
  logic [1:0]  rx_mode [2];
  logic        role [2];
  logic        pam32 [2];
  logic [15:0] symbol_period [2];
  logic [2:0]  tone_carrier [2];
  logic [15:0] dpsk_bits [2];
  logic        dpsk_send [2];
  logic [3:0]  agc_step [2];
  logic [3:0]  timing_step [2];
  logic        timing_enable [2];
  logic        nco_steer [2];
  logic [3:0]  echo_step [2];
  logic        echo_decided [2];
  logic [3:0]  ffe_step [2];
  logic [3:0]  dfe_step [2];
  logic        adapt_guard [2];
  logic        far_data [2];
  logic        ec_clear [2];
  logic        ec_save [2];
  logic        ec_warm [2];
  logic        dfe_clear [2];
  logic        precoder_enable [2];
  logic        afe_enable [2];
  logic        data_mode [2];
  logic        state_change [2];
  logic        exchange_bit [2];
  logic        exchange_valid [2];
  logic        exchange_take [2];
  logic        mem_req [2];
  logic        mem_we [2];
  logic [7:0]  mem_addr [2];
  logic [31:0] mem_wdata [2];
  logic        mem_ack [2];
  logic [31:0] mem_rdata [2];

  logic [31:0] ram [2][256];
  logic [15:0] step_written [2][6];
  logic        warm_expected [2];
  logic        forget_converged [2];
  logic [3:0]  current_state [2];
  int          rejected_frames [2];
  int          state_changes [2];
  int          symbols_in_state [2];
  int          exchange_underflows = 0;
  logic [1:0]  frame_in_history [2] = '{2'b00, 2'b00};
  logic        hold_far_data = 1'b0;
  int          exchange_takes [2];
  int          frame_taken_at [2];
  int          exchange_end_bits [2];
  int          exchange_end_symbols [2];

  for (genvar p = 0; p < 2; p++) begin : g_pair
    act_pair u_dut (
      .clk                   (clk),
      .rst_n                 (rst_n),
      .reg_wr                (reg_wr[p]),
      .reg_rd                (reg_rd[p]),
      .reg_addr              (reg_addr[p]),
      .reg_wdata             (reg_wdata[p]),
      .reg_rdata             (reg_rdata[p]),
      .strobe_lost           (strobe_lost[p]),
      .timing_lock           (1'b1),
      .timing_frequency      (16'h1234 + 16'(p)),
      .agc_status            (16'h0A50 + 16'(p)),
      .tone_present          (tone_present[p]),
      .dpsk_bit              (dpsk_bit[p]),
      .dpsk_valid            (dpsk_valid[p]),
      .dpsk_busy             (dpsk_busy[p]),
      .eq_mse                (16'h00E0 + 16'(p)),
      .eq_lock               (1'b1),
      .ec_clear_done         (ec_clear_done[p]),
      .ec_warm_done          (ec_warm_done[p]),
      .converged_valid       (converged_valid[p]),
      .dfe_clear_done        (dfe_clear_done[p]),
      .ec_pass_cycles        (ec_pass_cycles[p]),
      .ec_pass_cycles_valid  (ec_pass_cycles_valid[p]),
      .dfe_pass_cycles       (dfe_pass_cycles[p]),
      .dfe_pass_cycles_valid (dfe_pass_cycles_valid[p]),
      .rx_bit                (rx_bit[p]),
      .rx_bit_valid          (rx_bit_valid[p]),
      .tx_strobe             (tx_strobe[p]),
      .tx_mode               (tx_mode[p]),
      .rx_mode               (rx_mode[p]),
      .role                  (role[p]),
      .pam32                 (pam32[p]),
      .symbol_period         (symbol_period[p]),
      .tone_carrier          (tone_carrier[p]),
      .dpsk_bits             (dpsk_bits[p]),
      .dpsk_send             (dpsk_send[p]),
      .agc_step              (agc_step[p]),
      .timing_step           (timing_step[p]),
      .timing_gear           (),
      .timing_enable         (timing_enable[p]),
      .nco_steer             (nco_steer[p]),
      .echo_step             (echo_step[p]),
      .echo_decided          (echo_decided[p]),
      .ffe_step              (ffe_step[p]),
      .dfe_step              (dfe_step[p]),
      .adapt_guard           (adapt_guard[p]),
      .far_data              (far_data[p]),
      .ec_clear              (ec_clear[p]),
      .ec_save               (ec_save[p]),
      .ec_warm               (ec_warm[p]),
      .dfe_clear             (dfe_clear[p]),
      .precoder_enable       (precoder_enable[p]),
      .afe_enable            (afe_enable[p]),
      .data_mode             (data_mode[p]),
      .state_change          (state_change[p]),
      .exchange_bit          (exchange_bit[p]),
      .exchange_valid        (exchange_valid[p]),
      .exchange_take         (exchange_take[p]),
      .mem_req               (mem_req[p]),
      .mem_we                (mem_we[p]),
      .mem_addr              (mem_addr[p]),
      .mem_wdata             (mem_wdata[p]),
      .mem_ack               (mem_ack[p]),
      .mem_rdata             (mem_rdata[p])
    );

    assign current_state[p] = u_dut.u_fsm.current;

    always @(posedge clk) begin
      if (!rst_n) begin
        rejected_frames[p] <= 0;
      end else if ((u_dut.u_exchange.rx_state == 2'd2) && u_dut.u_exchange.rx_bit_valid && (u_dut.u_exchange.rx_bit_count == 5'd15) &&
                   !u_dut.u_exchange.rx_sync_match) begin
        rejected_frames[p] <= rejected_frames[p] + 1;
      end
    end

    // transmit strobes, the STU-R offset by a few cycles
    int strobe_count;
    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        strobe_count <= 0;
        tx_strobe[p] <= 1'b0;
      end else begin
        strobe_count <= (strobe_count == STROBE_PERIOD - 1) ? 0 : strobe_count + 1;
        tx_strobe[p] <= (strobe_count == 3 + 7 * p);
      end
    end

    // Line model: an exchange bit when the sender is in the exchange,
    // random 2-PAM otherwise, decided at the receiver a few cycles later.
    // The 2-PAM carries the sync word every 64 symbols to test false locks.
    // Every bit goes through the sender's training scrambler, as the transmit
    // path sends it (STU-C taps 18 and 23, STU-R taps 5 and 23).
    logic        line_bit;
    logic        line_valid;
    logic        plain_bit;
    logic [22:0] line_history;
    int          pam_count;
    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        exchange_take[p] <= 1'b0;
        pam_count <= 0;
        line_bit <= 1'b0;
        line_valid <= 1'b0;
        line_history <= '0;
        rx_bit[1 - p] <= 1'b0;
        rx_bit_valid[1 - p] <= 1'b0;
      end else begin
        exchange_take[p] <= 1'b0;
        line_valid <= 1'b0;
        if (tx_strobe[p]) begin
          line_valid <= 1'b1;
          if (tx_mode[p] == TX_EXCHANGE) begin
            if (exchange_valid[p]) begin
              exchange_take[p] <= 1'b1;
              plain_bit = exchange_bit[p];
            end else begin
              exchange_underflows <= exchange_underflows + 1;
              plain_bit = 1'b1;
            end
          end else if ((tx_mode[p] == TX_PAM2) && (pam_count < 16)) begin
            plain_bit = FALSE_SYNC[15 - pam_count];
          end else begin
            plain_bit = 1'($urandom);
          end
          plain_bit = plain_bit ^ (role[p] ? line_history[4] : line_history[17]) ^ line_history[22];
          line_bit <= plain_bit;
          line_history <= {line_history[21:0], plain_bit};
          pam_count <= (pam_count == 63) ? 0 : pam_count + 1;
        end
        rx_bit[1 - p] <= line_bit;
        rx_bit_valid[1 - p] <= line_valid;
      end
    end

    // The receiver's equalizer guard reports the far end's data once the
    // sender is in data mode and the guard is up.
    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        far_data[1 - p] <= 1'b0;
      end else begin
        far_data[1 - p] <= adapt_guard[1 - p] && (tx_mode[p] == TX_DATA) && !hold_far_data;
      end
    end

    // tone detector sees the far end's tones
    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tone_present[p] <= 1'b0;
      end else begin
        tone_present[p] <= (tx_mode[1 - p] == TX_TONE);
      end
    end

    // echo canceller and DFE pass flags
    int clear_wait;
    int dfe_wait;
    int warm_wait;
    int save_wait;
    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        clear_wait <= 0;
        dfe_wait <= 0;
        warm_wait <= 0;
        save_wait <= 0;
        ec_clear_done[p] <= 1'b0;
        dfe_clear_done[p] <= 1'b0;
        ec_warm_done[p] <= 1'b0;
        converged_valid[p] <= 1'b0;
      end else begin
        ec_clear_done[p] <= (clear_wait == 1);
        dfe_clear_done[p] <= (dfe_wait == 1);
        ec_warm_done[p] <= (warm_wait == 1);
        clear_wait <= ec_clear[p] ? 30 : (clear_wait > 0 ? clear_wait - 1 : 0);
        dfe_wait <= dfe_clear[p] ? 45 : (dfe_wait > 0 ? dfe_wait - 1 : 0);
        warm_wait <= ec_warm[p] ? 25 : (warm_wait > 0 ? warm_wait - 1 : 0);
        save_wait <= ec_save[p] ? 60 : (save_wait > 0 ? save_wait - 1 : 0);
        if (save_wait == 55) begin
          converged_valid[p] <= 1'b0;
        end
        if (save_wait == 1) begin
          converged_valid[p] <= 1'b1;
        end
        if (forget_converged[p]) begin
          converged_valid[p] <= 1'b0;
        end
      end
    end

    // DFE RAM behind an arbiter that acks after a random wait
    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mem_ack[p] <= 1'b0;
        mem_rdata[p] <= 32'd0;
      end else begin
        mem_ack[p] <= 1'b0;
        if (mem_req[p] && !mem_ack[p] && ($urandom_range(3) == 0)) begin
          mem_ack[p] <= 1'b1;
          if (mem_we[p]) begin
            ram[p][mem_addr[p]] <= mem_wdata[p];
          end else begin
            mem_rdata[p] <= ram[p][mem_addr[p]];
          end
        end
      end
    end

    // memory port rules
    logic        last_req;
    logic        last_ack;
    logic        last_we;
    logic [7:0]  last_addr;
    logic [31:0] last_wdata;
    always @(posedge clk) begin
      last_req <= mem_req[p];
      last_ack <= mem_ack[p];
      last_we <= mem_we[p];
      last_addr <= mem_addr[p];
      last_wdata <= mem_wdata[p];
      if (rst_n && last_req && !last_ack) begin
        if (!mem_req[p] || (mem_we[p] != last_we) || (mem_addr[p] != last_addr) || (mem_we[p] && (mem_wdata[p] != last_wdata))) begin
          $display("ERROR pair %0d: request changed before its ack", p);
          errors++;
        end
      end
      if (rst_n && mem_req[p]) begin
        if ((mem_we[p] && ((mem_addr[p] < 8'd64) || (mem_addr[p] > 8'd127))) || (!mem_we[p] && (mem_addr[p] > 8'd63))) begin
          $display("ERROR pair %0d: access to DFE word %0d we %0d", p, mem_addr[p], mem_we[p]);
          errors++;
        end
      end
    end

    // phase table against the state
    logic [3:0] seen_state;
    int         stable;
    // far end's exchange frame taken, as the sequencer sees it, one and two cycles back
    always @(posedge clk) begin
      frame_in_history[p] <= {frame_in_history[p][0], u_dut.exchange_rx_done && (current_state[p] == ACT_EXCHANGE)};
    end

    always @(posedge clk) begin
      if (!rst_n) begin
        seen_state <= ACT_IDLE;
        stable <= 0;
        state_changes[p] <= 0;
        symbols_in_state[p] <= 0;
      end else begin
        if (current_state[p] != seen_state) begin
          if ((seen_state == ACT_CLEAR) && (current_state[p] == ACT_TONES) && (stable < 45)) begin
            $display("ERROR pair %0d left the clear after %0d cycles", p, stable);
            errors++;
          end
          seen_state <= current_state[p];
          stable <= 0;
          symbols_in_state[p] <= 0;
        end else begin
          stable <= stable + 1;
          if (tx_strobe[p]) begin
            symbols_in_state[p] <= symbols_in_state[p] + 1;
          end
        end
        if (state_change[p]) begin
          state_changes[p] <= state_changes[p] + 1;
        end
        if (stable >= 2) begin
          check_table(p, seen_state);
        end
      end
    end
  end

  // exchange end: own bits sent, the far frame taken and the exit, counted from the entry
  for (genvar p = 0; p < 2; p++) begin : g_exchange
    logic in_exchange;
    int   entry_takes;
    always @(posedge clk) begin
      if (!rst_n) begin
        in_exchange <= 1'b0;
        exchange_takes[p] <= 0;
        frame_taken_at[p] <= -1;
        exchange_end_bits[p] <= -1;
        exchange_end_symbols[p] <= -1;
      end else begin
        in_exchange <= (current_state[p] == ACT_EXCHANGE);
        if (exchange_take[p]) begin
          exchange_takes[p] <= exchange_takes[p] + 1;
        end
        if ((current_state[p] == ACT_EXCHANGE) && !in_exchange) begin
          entry_takes <= exchange_takes[p];
          frame_taken_at[p] <= -1;
          exchange_end_bits[p] <= -1;
          exchange_end_symbols[p] <= -1;
        end else if ((current_state[p] == ACT_EXCHANGE) && g_pair[p].u_dut.exchange_rx_done && (frame_taken_at[p] < 0)) begin
          frame_taken_at[p] <= exchange_takes[p] - entry_takes;
        end else if ((current_state[p] != ACT_EXCHANGE) && in_exchange) begin
          exchange_end_bits[p] <= exchange_takes[p] - entry_takes;
          exchange_end_symbols[p] <= symbols_in_state[p];
        end
      end
    end
  end

  // Own end of the exchange, with no data from the far end: the later of DUR_EXCHANGE x 16 symbols and the last
  // bit of the third own sync word that begins after the far frame was taken. A frame is 16 + 128 x 10 bits.
  localparam int FRAME_BITS = 1296;

  function automatic int sync_end_bits(input int taken_at);
    int first_sync;
    first_sync = (taken_at + FRAME_BITS - 1) / FRAME_BITS;
    return FRAME_BITS * (first_sync + 2) + 16;
  endfunction

  task automatic check_exchange_end(input int p, input int duration, input string rule);
    int by_syncs;
    if (frame_taken_at[p] < 0 || exchange_end_bits[p] < 0) begin
      $display("ERROR pair %0d %s: exchange left without a far frame (taken at %0d, %0d bits sent)", p, rule,
               frame_taken_at[p], exchange_end_bits[p]);
      errors++;
      return;
    end
    by_syncs = sync_end_bits(frame_taken_at[p]);
    $display("pair %0d exchange: far frame taken after %0d own bits, left after %0d bits and %0d symbols (syncs give %0d, length %0d)",
             p, frame_taken_at[p], exchange_end_bits[p], exchange_end_symbols[p], by_syncs, 16 * duration);
    if ((rule == "syncs") && ((by_syncs <= 16 * duration) || (exchange_end_bits[p] != by_syncs))) begin
      $display("ERROR pair %0d: exchange did not end on its third sync after the far frame", p);
      errors++;
    end
    if ((rule == "length") && ((by_syncs >= 16 * duration) || (exchange_end_symbols[p] < 16 * duration) ||
                               (exchange_end_symbols[p] > 16 * duration + 1))) begin
      $display("ERROR pair %0d: exchange did not end after its DUR_EXCHANGE length", p);
      errors++;
    end
  endtask

  // expected phase table
  task automatic check_table(input int p, input logic [3:0] state);
    logic [2:0] want_tx;
    logic [1:0] want_rx;
    logic       want_timing;
    logic       want_steer;
    logic       want_precoder;
    logic [15:0] want_steps;
    logic        want_decided;
    logic       check_tx;
    int         step_index;
    want_tx = TX_SILENT;
    want_rx = RX_IDLE;
    want_timing = 1'b0;
    want_steer = 1'b0;
    want_precoder = 1'b0;
    check_tx = 1'b1;
    step_index = -1;
    case (state)
      ACT_TONES: begin
        want_tx = TX_TONE;
        check_tx = (p == 0);
        step_index = 0;
      end
      ACT_ECHO_TRAIN: begin
        want_tx = TX_PAM2;
        want_steer = 1'b1;
        step_index = 1;
      end
      ACT_TIMING: begin
        want_tx = ((p == 0) || warm_expected[p]) ? TX_PAM2 : TX_SILENT;
        want_rx = RX_PAM2;
        want_timing = 1'b1;
        step_index = 2;
      end
      ACT_EQ_TRAIN: begin
        want_tx = (p == 0) ? TX_PAM2 : TX_SILENT;
        want_rx = RX_PAM2;
        want_timing = 1'b1;
        step_index = 3;
      end
      ACT_ECHO_TRAIN_R: begin
        want_tx = TX_PAM2;
        want_rx = RX_PAM2;
        want_timing = 1'b1;
        step_index = 1;
      end
      ACT_EXCHANGE: begin
        want_tx = TX_EXCHANGE;
        want_rx = RX_EXCHANGE;
        want_timing = 1'b1;
        step_index = 4;
      end
      ACT_DATA: begin
        want_tx = TX_DATA;
        want_rx = RX_DATA;
        want_timing = 1'b1;
        want_precoder = 1'b1;
        step_index = 5;
      end
      default: begin
      end
    endcase
    if ((check_tx && (tx_mode[p] != want_tx)) || (rx_mode[p] != want_rx) || (timing_enable[p] != want_timing) ||
        (nco_steer[p] != want_steer) || (precoder_enable[p] != want_precoder) || (data_mode[p] != (state == ACT_DATA))) begin
      $display("ERROR pair %0d state %0d: tx %0d rx %0d timing %0d steer %0d precoder %0d", p, state, tx_mode[p],
               rx_mode[p], timing_enable[p], nco_steer[p], precoder_enable[p]);
      errors++;
    end
    // The AGC holds in the exchange and data mode and a warm start holds the equalizer through the timing phase.
    // Once the far end's exchange frame is in, the equalizer adapts under the guard, which is raised with the
    // frame and only in the exchange. The echo canceller adapts in the STU-C
    // echo training phase on the residual, and on the slicer error in the cold equalizer training, the STU-R
    // echo training, the exchange up to the far end's frame and data mode. The cycle in which the frame comes
    // in is not checked.
    if (step_index >= 0) begin
      want_steps = step_written[p][step_index];
      want_decided = (!warm_expected[p] && ((state == ACT_EQ_TRAIN) || (state == ACT_ECHO_TRAIN_R) ||
                                            ((state == ACT_EXCHANGE) && !frame_in_history[p][1])))
                     || (state == ACT_DATA);
      if ((state == ACT_DATA) || (state == ACT_EXCHANGE)) want_steps[3:0] = 4'd0;
      if ((state != ACT_ECHO_TRAIN) && !want_decided) want_steps[11:8] = 4'd0;
      if ((state == ACT_TIMING) && warm_expected[p]) want_steps[15:12] = 4'd0;
      if (frame_in_history[p][1] != frame_in_history[p][0]) begin
        want_steps[15:12] = ffe_step[p];
        want_steps[11:8] = echo_step[p];
        want_decided = echo_decided[p];
      end
      if (adapt_guard[p] != ((state == ACT_EXCHANGE) && frame_in_history[p][0])) begin
        $display("ERROR pair %0d state %0d: equalizer guard %0d", p, state, adapt_guard[p]);
        errors++;
      end
      if (echo_decided[p] != want_decided) begin
        $display("ERROR pair %0d state %0d: echo decided %0d", p, state, echo_decided[p]);
        errors++;
      end
    end
    if (step_index < 0) begin
      if ({agc_step[p], timing_step[p], echo_step[p], ffe_step[p], dfe_step[p]} != 20'd0) begin
        $display("ERROR pair %0d state %0d: loops not frozen", p, state);
        errors++;
      end
    end else if ({ffe_step[p], echo_step[p], timing_step[p], agc_step[p]} != want_steps || (dfe_step[p] != ffe_step[p])) begin
      $display("ERROR pair %0d state %0d: steps %h %h %h %h", p, state, ffe_step[p], echo_step[p], timing_step[p], agc_step[p]);
      errors++;
    end
  endtask

  // register access
  task automatic reg_write(input int p, input logic [5:0] address, input logic [15:0] data);
    @(negedge clk);
    reg_wr[p] = 1'b1;
    reg_addr[p] = address;
    reg_wdata[p] = data;
    @(negedge clk);
    reg_wr[p] = 1'b0;
  endtask

  task automatic reg_read(input int p, input logic [5:0] address, output logic [15:0] data);
    @(negedge clk);
    reg_rd[p] = 1'b1;
    reg_addr[p] = address;
    @(negedge clk);
    reg_rd[p] = 1'b0;
    data = reg_rdata[p];
  endtask

  task automatic expect_reg(input int p, input logic [5:0] address, input logic [15:0] want, input string what);
    logic [15:0] data;
    reg_read(p, address, data);
    if (data !== want) begin
      $display("ERROR pair %0d %s: register 0x%02h reads 0x%04h, expected 0x%04h", p, what, address, data, want);
      errors++;
    end
  endtask

  task automatic wait_state(input int p, input logic [3:0] state, input int limit, input string what);
    int cycles;
    cycles = 0;
    while ((current_state[p] != state) && (cycles < limit)) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= limit) begin
      $display("ERROR pair %0d %s: state %0d not reached, in %0d", p, what, state, current_state[p]);
      errors++;
    end
  endtask

  // expected state orders of a cold start
  logic [3:0] order_c [8] = '{ACT_IDLE, ACT_CLEAR, ACT_TONES, ACT_ECHO_TRAIN, ACT_TIMING, ACT_EQ_TRAIN, ACT_EXCHANGE, ACT_DATA};
  logic [3:0] order_r [8] = '{ACT_IDLE, ACT_CLEAR, ACT_TONES, ACT_TIMING, ACT_EQ_TRAIN, ACT_ECHO_TRAIN_R, ACT_EXCHANGE, ACT_DATA};
  logic [3:0] trace [2][$];
  int         echo_symbols;

  for (genvar p = 0; p < 2; p++) begin : g_trace
    logic [3:0] last;
    always @(posedge clk) begin
      if (!rst_n) begin
        last <= ACT_IDLE;
      end else if (current_state[p] != last) begin
        last <= current_state[p];
        trace[p].push_back(current_state[p]);
        if ((p == 0) && (last == ACT_ECHO_TRAIN)) begin
          echo_symbols = symbols_in_state[0];
        end
      end
    end
  end

  function automatic logic [15:0] exchanged(input logic [15:0] coefficient);
    int value;
    value = (int'($signed(coefficient)) + 32) >>> 6;
    if (value > 511) begin
      value = 511;
    end
    return 16'(value * 64);
  endfunction

  initial begin
    logic [15:0] data;
    int          limit;
    int          seed;
    int          data_cycle [2];

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    for (int p = 0; p < 2; p++) begin
      reg_wr[p] = 1'b0;
      reg_rd[p] = 1'b0;
      reg_addr[p] = 6'd0;
      reg_wdata[p] = 16'd0;
      strobe_lost[p] = 1'b0;
      dpsk_bit[p] = 1'b0;
      dpsk_valid[p] = 1'b0;
      dpsk_busy[p] = 1'b0;
      ec_pass_cycles[p] = 8'd0;
      ec_pass_cycles_valid[p] = 1'b0;
      dfe_pass_cycles[p] = 8'd0;
      dfe_pass_cycles_valid[p] = 1'b0;
      warm_expected[p] = 1'b0;
      forget_converged[p] = 1'b0;
      for (int w = 0; w < 256; w++) begin
        ram[p][w] = $urandom;
      end
    end
    ram[0][0] = {16'h8000, 16'h7FFF};
    ram[0][1] = {16'h7FE0, 16'h7FDF};
    ram[0][2] = {16'hFFDF, 16'hFFE0};
    ram[1][63] = {16'h0020, 16'h001F};
    step_written[0] = '{16'h0006, 16'h0806, 16'h0846, 16'h7858, 16'h8978, 16'h9A68};
    step_written[1] = step_written[0];

    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // reset values
    expect_reg(0, OFF_PAIR_CTRL, 16'h0028, "reset");
    expect_reg(0, OFF_PAIR_STATUS, 16'h0810, "reset");
    expect_reg(0, OFF_SYMBOL_PERIOD, 16'd98, "reset");
    for (int i = 0; i < 5; i++) begin
      expect_reg(1, OFF_DUR_TONES + 6'(i), 16'd64, "reset");
    end
    for (int i = 0; i < 6; i++) begin
      expect_reg(1, OFF_STEP_TONES + 6'(i), step_written[1][i], "reset");
    end
    expect_reg(0, OFF_TONE_CTRL, 16'h0000, "reset");
    expect_reg(0, OFF_TONE_TX_BITS, 16'h0000, "reset");
    expect_reg(0, OFF_TONE_RX_BITS, 16'h0000, "reset");
    expect_reg(0, OFF_TONE_STATUS, 16'h0000, "reset");
    expect_reg(0, OFF_PASS_MONITOR, 16'h0000, "reset");
    expect_reg(1, OFF_TIMING_FREQ, 16'h1235, "status");
    expect_reg(1, OFF_AGC_STATUS, 16'h0A51, "status");
    expect_reg(1, OFF_EQ_MSE, 16'h00E1, "status");
    expect_reg(0, 6'h16, 16'h0000, "unused offset");
    expect_reg(0, 6'h3F, 16'h0000, "unused offset");
    if ((tx_mode[0] != TX_SILENT) || !afe_enable[0] || !pam32[0] || (symbol_period[0] != 16'd98)) begin
      $display("ERROR reset outputs");
      errors++;
    end

    // symbol period floor
    reg_write(0, OFF_SYMBOL_PERIOD, 16'd50);
    expect_reg(0, OFF_SYMBOL_PERIOD, 16'd98, "period floor");
    reg_write(0, OFF_SYMBOL_PERIOD, 16'd200);
    expect_reg(0, OFF_SYMBOL_PERIOD, 16'd200, "period");
    if (symbol_period[0] != 16'd200) begin
      $display("ERROR symbol_period output");
      errors++;
    end
    reg_write(0, OFF_SYMBOL_PERIOD, 16'd98);

    // tone control and DPSK bits
    reg_write(0, OFF_TONE_TX_BITS, 16'hA5C3);
    expect_reg(0, OFF_TONE_TX_BITS, 16'hA5C3, "tone bits");
    fork
      reg_write(0, OFF_TONE_CTRL, 16'h001B);
      begin
        @(posedge dpsk_send[0]);
        @(negedge clk);
        if ((tone_carrier[0] != 3'd5) || (dpsk_bits[0] != 16'hA5C3)) begin
          $display("ERROR tone outputs");
          errors++;
        end
        @(negedge clk);
        if (dpsk_send[0]) begin
          $display("ERROR dpsk_send is not a pulse");
          errors++;
        end
      end
    join
    expect_reg(0, OFF_TONE_CTRL, 16'h000B, "tone control");
    reg_write(0, OFF_TONE_CTRL, 16'h0000);
    for (int i = 0; i < 40; i++) begin
      @(negedge clk);
      dpsk_bit[0] = 1'(i % 3 == 0);
      dpsk_valid[0] = 1'b1;
      @(negedge clk);
      dpsk_valid[0] = 1'b0;
    end
    dpsk_busy[0] = 1'b1;
    expect_reg(0, OFF_TONE_RX_BITS, 16'b1001001001001001, "dpsk receive");
    expect_reg(0, OFF_TONE_STATUS, 16'h021F, "dpsk count");
    dpsk_busy[0] = 1'b0;
    expect_reg(0, OFF_TONE_STATUS, 16'h0000, "dpsk count cleared");

    // pass monitor
    @(negedge clk);
    ec_pass_cycles[0] = 8'd70;
    ec_pass_cycles_valid[0] = 1'b1;
    dfe_pass_cycles[0] = 8'd66;
    dfe_pass_cycles_valid[0] = 1'b1;
    @(negedge clk);
    ec_pass_cycles[0] = 8'd90;
    dfe_pass_cycles[0] = 8'd75;
    @(negedge clk);
    ec_pass_cycles[0] = 8'd60;
    dfe_pass_cycles[0] = 8'd72;
    @(negedge clk);
    ec_pass_cycles_valid[0] = 1'b0;
    dfe_pass_cycles_valid[0] = 1'b0;
    repeat (2) @(negedge clk);
    expect_reg(0, OFF_PASS_MONITOR, 16'd90, "pass monitor");
    expect_reg(0, OFF_PASS_MONITOR, 16'd0, "pass monitor cleared");
    fork
      reg_read(0, OFF_PASS_MONITOR, data);
      begin
        @(negedge clk);
        dfe_pass_cycles[0] = 8'd81;
        dfe_pass_cycles_valid[0] = 1'b1;
        @(negedge clk);
        dfe_pass_cycles_valid[0] = 1'b0;
      end
    join
    expect_reg(0, OFF_PASS_MONITOR, 16'd81, "pass sample at the read");

    // cold start of both roles with short phases and distinct steps
    // The STU-R trains its echo canceller longer, so its 2-PAM reaches the
    // STU-C receiver after that has started looking for the sync word.
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 5; i++) begin
        reg_write(p, OFF_DUR_TONES + 6'(i), ((p == 1) && (i == 4)) ? LONG_EXCHANGE :
                  SHORT_DURATION + 16'(i % 2) + ((p == 1) && (i == 1) ? 16'd5 : 16'd0));
      end
      for (int i = 0; i < 6; i++) begin
        step_written[p][i] = 16'h1111 * 16'(i + 1) + 16'(p);
        reg_write(p, OFF_STEP_TONES + 6'(i), step_written[p][i]);
      end
    end
    reg_write(1, OFF_PAIR_CTRL, 16'h002B);
    reg_write(0, OFF_PAIR_CTRL, 16'h0029);
    if (!role[1] || role[0]) begin
      $display("ERROR role outputs");
      errors++;
    end
    limit = 400000;
    wait_state(0, ACT_DATA, limit, "cold start");
    data_cycle[0] = cycle;
    wait_state(1, ACT_DATA, limit, "cold start");
    data_cycle[1] = cycle;
    // pair 1's exchange is longer than the whole run, so only the far end's data ends it
    if ((data_cycle[1] < data_cycle[0]) || (data_cycle[1] - data_cycle[0] > 200)) begin
      $display("ERROR pair 1 entered data mode %0d cycles after pair 0, not on the far end's data",
               data_cycle[1] - data_cycle[0]);
      errors++;
    end
    repeat (10) @(posedge clk);
    $display("cold start: data mode at cycle %0d, echo training %0d symbols, frames rejected %0d and %0d", cycle, echo_symbols,
             rejected_frames[0], rejected_frames[1]);
    if (rejected_frames[0] == 0) begin
      $display("ERROR the false sync in the STU-R training was not met");
      errors++;
    end
    for (int p = 0; p < 2; p++) begin
      if (trace[p].size() != 7) begin
        $display("ERROR pair %0d: %0d state changes", p, trace[p].size());
        errors++;
      end
      for (int i = 0; i < trace[p].size() && i < 7; i++) begin
        if (trace[p][i] != ((p == 0) ? order_c[i + 1] : order_r[i + 1])) begin
          $display("ERROR pair %0d: state %0d of the start is %0d", p, i + 1, trace[p][i]);
          errors++;
        end
      end
      if (state_changes[p] != 7) begin
        $display("ERROR pair %0d: %0d state change pulses", p, state_changes[p]);
        errors++;
      end
      expect_reg(p, OFF_PAIR_STATUS, 16'h0E30 | 16'(ACT_DATA), "data mode");
    end
    if ((echo_symbols < 16 * 3) || (echo_symbols > 16 * 3 + 2)) begin
      $display("ERROR echo training lasted %0d symbols", echo_symbols);
      errors++;
    end
    if (exchange_underflows != 0) begin
      $display("ERROR %0d exchange bits were not ready", exchange_underflows);
      errors++;
    end
    check_exchange_end(0, 2, "syncs");

    // exchanged taps
    for (int p = 0; p < 2; p++) begin
      for (int w = 0; w < 64; w++) begin
        data = exchanged(ram[1 - p][w][15:0]);
        if ((ram[p][64 + w][15:0] != data) || (ram[p][64 + w][31:16] != exchanged(ram[1 - p][w][31:16]))) begin
          $display("ERROR pair %0d word %0d: 0x%08h from 0x%08h", p, 64 + w, ram[p][64 + w], ram[1 - p][w]);
          errors++;
        end
      end
    end

    // save pass reported while it runs
    state_changes[0] = 0;
    reg_write(0, OFF_PAIR_CTRL, 16'h0039);
    repeat (3) @(posedge clk);
    expect_reg(0, OFF_PAIR_STATUS, 16'h0E30 | 16'(ACT_SAVE), "save running");
    expect_reg(0, OFF_PAIR_CTRL, 16'h0029, "save self-clears");
    repeat (70) @(posedge clk);
    expect_reg(0, OFF_PAIR_STATUS, 16'h0EB0 | 16'(ACT_DATA), "save done");
    if (state_changes[0] != 2) begin
      $display("ERROR save gave %0d state change pulses", state_changes[0]);
      errors++;
    end

    // strobe lost restarts from the clear and holds there
    @(negedge clk);
    strobe_lost[1] = 1'b1;
    repeat (200) @(posedge clk);
    if ((current_state[1] != ACT_CLEAR) || data_mode[1]) begin
      $display("ERROR strobe lost: state %0d", current_state[1]);
      errors++;
    end
    expect_reg(1, OFF_PAIR_STATUS, 16'h0E50 | 16'(ACT_CLEAR), "strobe lost");
    @(negedge clk);
    strobe_lost[1] = 1'b0;
    wait_state(1, ACT_TONES, 100, "after strobe lost");

    // warm start for the STU-C, cold start when converged is clear
    reg_write(0, OFF_PAIR_CTRL, 16'h0028);
    wait_state(0, ACT_IDLE, 10, "stop");
    repeat (3) @(posedge clk);
    trace[0].delete();
    warm_expected[0] = 1'b1;
    reg_write(0, OFF_PAIR_CTRL, 16'h002D);
    wait_state(0, ACT_DATA, 100000, "warm start");
    repeat (3) @(posedge clk);
    if ((trace[0].size() != 3) || (trace[0][0] != ACT_WARM) || (trace[0][1] != ACT_TIMING) || (trace[0][2] != ACT_DATA)) begin
      $display("ERROR warm start order");
      errors++;
    end
    warm_expected[0] = 1'b0;
    reg_write(0, OFF_PAIR_CTRL, 16'h0028);
    @(negedge clk);
    forget_converged[0] = 1'b1;
    @(negedge clk);
    forget_converged[0] = 1'b0;
    wait_state(0, ACT_IDLE, 10, "stop");
    repeat (3) @(posedge clk);
    trace[0].delete();
    reg_write(0, OFF_PAIR_CTRL, 16'h002D);
    wait_state(0, ACT_TONES, 100, "cold start after warm request");
    if ((trace[0].size() < 1) || (trace[0][0] != ACT_CLEAR)) begin
      $display("ERROR warm start without a converged set did not clear");
      errors++;
    end
    reg_write(0, OFF_PAIR_CTRL, 16'h0008);
    repeat (3) @(posedge clk);
    if ((current_state[0] != ACT_IDLE) || (tx_mode[0] != TX_SILENT) || afe_enable[0]) begin
      $display("ERROR start cleared: not idle and silent");
      errors++;
    end

    // Both exchanges run to their own end with the far end's data held back: the STU-R on its third sync, then
    // the STU-C on its length.
    reg_write(1, OFF_PAIR_CTRL, 16'h002A);
    wait_state(1, ACT_IDLE, 10, "stop");
    hold_far_data = 1'b1;
    reg_write(0, OFF_DUR_TONES + 6'd4, 16'd440);
    reg_write(1, OFF_DUR_TONES + 6'd4, SHORT_DURATION);
    repeat (3) @(posedge clk);
    reg_write(1, OFF_PAIR_CTRL, 16'h002B);
    reg_write(0, OFF_PAIR_CTRL, 16'h0029);
    wait_state(1, ACT_DATA, 400000, "exchange on its syncs");
    wait_state(0, ACT_DATA, 400000, "exchange on its length");
    repeat (3) @(posedge clk);
    check_exchange_end(1, 2, "syncs");
    check_exchange_end(0, 440, "length");
    hold_far_data = 1'b0;
    if (exchange_underflows != 0) begin
      $display("ERROR %0d exchange bits were not ready", exchange_underflows);
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    repeat (2000000) @(posedge clk);
    $display("timeout");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

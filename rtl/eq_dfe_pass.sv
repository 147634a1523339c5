// Pass engine of the DFE SRAM. It runs a DFE pass after each training decision (read, LMS update, write-back
// three cycles later), a clear pass on request and a precoder pass after each transmit strobe in data mode, one
// word a cycle, and owns both ports from the first access to the last. Between passes it serves the memory
// access port. The DFE pass after decision n sums taps 1 to 127 for symbol n+2, while tap 0 stays in a flop copy
// that is added when symbol n+2 is sliced, so a pass has a whole symbol to run.
module eq_dfe_pass
  import cierzo_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // training decisions
  input  logic                         training,
  input  logic                         decision,
  input  logic signed [SIGNAL_W-1:0]   error,
  input  logic                         decision_valid,
  input  logic [3:0]                   step,
  output logic signed [22:0]           feedback,

  // clear pass
  input  logic                         clear_request,
  output logic                         clear_done,

  // precoder pass
  input  logic                         tx_strobe,
  input  logic                         precoder_enable,
  output logic [6:0]                   hist_addr_a,
  output logic [6:0]                   hist_addr_b,
  input  logic [TX_SYMBOL_W-1:0]       hist_data_a,
  input  logic [TX_SYMBOL_W-1:0]       hist_data_b,
  output logic [TX_SYMBOL_W+3:0]       precoder_sum,
  output logic                         precoder_sum_valid,

  // pass monitor
  output logic [7:0]                   pass_cycles,
  output logic                         pass_cycles_valid,

  // memory access port
  input  logic                         mem_req,
  input  logic                         mem_we,
  input  logic [7:0]                   mem_addr,
  input  logic [31:0]                  mem_wdata,
  output logic                         mem_ack,
  output logic [31:0]                  mem_rdata,

  // SRAM ports
  output logic                         ram_read_enable,
  output logic [7:0]                   ram_read_addr,
  input  logic [31:0]                  ram_read_data,
  output logic                         ram_write_enable,
  output logic [7:0]                   ram_write_addr,
  output logic [31:0]                  ram_write_data,
  output logic [31:0]                  ram_write_mask
);

  localparam int WRITE_DEPTH = 3;
  localparam logic [6:0] LAST_READ = 7'd63;
  localparam logic [6:0] LAST_WRITE_BACK = 7'd63 + 7'(WRITE_DEPTH);

  typedef enum logic [1:0] {
    PASS_CLEAR,
    PASS_DFE,
    PASS_PRECODER
  } pass_t;

  typedef enum logic [1:0] {
    MEM_IDLE,
    MEM_ISSUE,
    MEM_WAIT,
    MEM_ACK
  } mem_state_t;

  // pass control
  logic       pass_active;
  pass_t      pass_type;
  logic [6:0] pass_count;
  logic       pass_last;
  logic       clear_pending;
  logic       dfe_pending;
  logic       precoder_pending;
  logic       clear_request_seen;
  logic       start_allowed;
  logic       start_clear;
  logic       start_precoder;
  logic       start_dfe;
  logic       pass_read;

  // memory access port
  mem_state_t mem_state;
  logic       mem_accept;

  // read pipeline
  logic [31:0] read_word;
  logic        read1_valid;
  logic        read1_dfe;
  logic [5:0]  read1_word;
  logic        read2_valid;
  logic        read2_dfe;
  logic [5:0]  read2_word;

  // DFE state
  logic [DFE_TAPS:0]        decisions;
  logic                     decisions_clk;
  logic [DFE_TAPS+1:0]      decisions_padded;
  logic [3:0]               window;
  logic signed [15:0]       error_step;
  logic signed [17:0]       error_half;
  logic                     frozen;
  logic signed [15:0]       tap_low;
  logic signed [15:0]       tap_high;
  logic signed [15:0]       low_updated;
  logic signed [15:0]       high_updated;
  logic signed [16:0]       term_low;
  logic signed [16:0]       term_high;
  logic                     write_back_valid;
  logic [5:0]               write_back_word;
  logic [31:0]              write_back_data;
  logic signed [17:0]       feedback_pair;
  logic                     feedback_pair_valid;
  logic                     feedback_pair_first;
  logic                     feedback_pair_last;
  logic signed [22:0]       feedback_sum;
  logic signed [22:0]       sum_pending;
  logic signed [22:0]       sum_current;
  logic signed [15:0]       tap0;
  logic signed [23:0]       feedback_total;

  // precoder state
  logic [TX_SYMBOL_W-1:0]   history_a;
  logic [TX_SYMBOL_W-1:0]   history_b;
  logic                     precoder_issue;
  logic                     precoder_issue_first;
  logic                     precoder_issue_last;
  logic [2:0]               precoder_stage1;
  logic [2:0]               precoder_stage2;
  logic signed [27:0]       product_a;
  logic signed [27:0]       product_b;
  logic [25:0]              precoder_pair;
  logic                     precoder_pair_valid;
  logic                     precoder_pair_first;
  logic                     precoder_pair_last;
  logic [25:0]              precoder_accumulator;

  // pass monitor
  logic [7:0] count_read;
  logic [7:0] count_write;
  logic       pass_ended;

  // pass requests
  assign start_allowed = !pass_active && (mem_state != MEM_ISSUE);
  assign start_clear = start_allowed && clear_pending;
  assign start_precoder = start_allowed && !clear_pending && precoder_pending;
  assign start_dfe = start_allowed && !clear_pending && !precoder_pending && dfe_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_request_seen <= 1'b0;
      clear_pending <= 1'b0;
      dfe_pending <= 1'b0;
      precoder_pending <= 1'b0;
    end else begin
      clear_request_seen <= clear_request;

      if (clear_request && !clear_request_seen) begin
        clear_pending <= 1'b1;
      end else if (start_clear) begin
        clear_pending <= 1'b0;
      end

      if (clear_request && !clear_request_seen) begin
        dfe_pending <= 1'b0;
      end else if (decision_valid && training && clear_done) begin
        dfe_pending <= 1'b1;
      end else if (start_dfe) begin
        dfe_pending <= 1'b0;
      end

      if (tx_strobe && precoder_enable) begin
        precoder_pending <= 1'b1;
      end else if (start_precoder) begin
        precoder_pending <= 1'b0;
      end
    end
  end

  // pass sequencing
  always_comb begin
    pass_last = (pass_count == LAST_READ);
    if (pass_type == PASS_DFE) begin
      pass_last = (pass_count == LAST_WRITE_BACK);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_type <= PASS_CLEAR;
      pass_count <= '0;
      clear_done <= 1'b0;
    end else begin
      if (clear_request && !clear_request_seen) begin
        clear_done <= 1'b0;
      end else if (pass_active && pass_last && (pass_type == PASS_CLEAR)) begin
        clear_done <= 1'b1;
      end

      if (start_clear || start_precoder || start_dfe) begin
        pass_active <= 1'b1;
        pass_count <= '0;
        if (start_clear) begin
          pass_type <= PASS_CLEAR;
        end else if (start_precoder) begin
          pass_type <= PASS_PRECODER;
        end else begin
          pass_type <= PASS_DFE;
        end
      end else if (pass_active) begin
        pass_count <= pass_count + 7'd1;
        if (pass_last) begin
          pass_active <= 1'b0;
        end
      end
    end
  end

  // memory access port
  // The requester holds its fields until the acknowledge, so they drive the SRAM directly.
  assign mem_accept = (mem_state == MEM_IDLE) && mem_req && !pass_active && !clear_pending && !dfe_pending
                      && !precoder_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_state <= MEM_IDLE;
    end else begin
      case (mem_state)
        MEM_IDLE: begin
          if (mem_accept) begin
            mem_state <= MEM_ISSUE;
          end
        end
        MEM_ISSUE: begin
          mem_state <= mem_we ? MEM_ACK : MEM_WAIT;
        end
        MEM_WAIT: begin
          mem_state <= MEM_ACK;
        end
        default: begin
          mem_state <= MEM_IDLE;
        end
      endcase
    end
  end

  assign mem_ack = (mem_state == MEM_ACK);
  assign mem_rdata = read_word;

  // port A
  assign pass_read = pass_active && (pass_type != PASS_CLEAR) && (pass_count <= LAST_READ);

  always_comb begin
    ram_read_enable = 1'b0;
    ram_read_addr = mem_addr;
    if (pass_read) begin
      ram_read_enable = 1'b1;
      ram_read_addr = {1'b0, pass_type == PASS_PRECODER, pass_count[5:0]};
    end else if ((mem_state == MEM_ISSUE) && !mem_we) begin
      ram_read_enable = 1'b1;
    end
  end

  // port B
  assign ram_write_mask = '1;

  always_comb begin
    ram_write_enable = 1'b0;
    ram_write_addr = mem_addr;
    ram_write_data = mem_wdata;
    if (pass_active && (pass_type == PASS_CLEAR)) begin
      ram_write_enable = 1'b1;
      ram_write_addr = {2'b00, pass_count[5:0]};
      ram_write_data = '0;
    end else if (write_back_valid) begin
      ram_write_enable = !frozen;
      ram_write_addr = {2'b00, write_back_word};
      ram_write_data = write_back_data;
    end else if ((mem_state == MEM_ISSUE) && mem_we) begin
      ram_write_enable = 1'b1;
    end
  end

  // read data straight into a flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
      read1_valid <= 1'b0;
      read1_dfe <= 1'b0;
      read1_word <= '0;
      read2_valid <= 1'b0;
      read2_dfe <= 1'b0;
      read2_word <= '0;
      history_a <= '0;
      history_b <= '0;
    end else begin
      read_word <= ram_read_data;
      read1_valid <= pass_read;
      read1_dfe <= (pass_type == PASS_DFE);
      read1_word <= pass_count[5:0];
      read2_valid <= read1_valid;
      read2_dfe <= read1_dfe;
      read2_word <= read1_word;
      history_a <= hist_data_a;
      history_b <= hist_data_b;
    end
  end

  // The history is addressed one cycle after the SRAM, so that both land in flops in the same cycle.
  assign hist_addr_a = {read1_word, 1'b0};
  assign hist_addr_b = {read1_word, 1'b1};

  // decision history, loaded once a symbol
  cell_clock_gate u_decisions_gate (
    .clk         (clk),
    .enable      ((decision_valid && training) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (decisions_clk)
  );

  always_ff @(posedge decisions_clk or negedge rst_n) begin
    if (!rst_n) begin
      decisions <= '0;
    end else begin
      decisions <= {decisions[DFE_TAPS-1:0], decision};
    end
  end

  // The update is e / 2^(s - 1), a time constant of 2^s symbols like the FFE's, because a 2-PAM decision feeds
  // back half a tap into z. It is rounded like the FFE update.
  assign error_half = (18'(error) <<< 2) >>> step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_step <= '0;
      frozen <= 1'b1;
    end else if (decision_valid && training) begin
      error_step <= (step == 4'd0) ? 16'sd0 : 16'((error_half + 18'sd1) >>> 1);
      frozen <= (step == 4'd0);
    end
  end

  // DFE pass datapath
  // Bit i+1 of the padded history is decision i (i symbols before the newest), so word k finds the decisions
  // of its two feedback terms and its two updates in bits 2k to 2k+3.
  assign decisions_padded = {decisions, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else begin
      window <= decisions_padded[{1'b0, read1_word, 1'b0} +: 4];
    end
  end

  assign tap_low = read_word[15:0];
  assign tap_high = read_word[31:16];

  always_comb begin
    low_updated = add_saturate(tap_low, window[2] ? error_step : -error_step);
    high_updated = add_saturate(tap_high, window[3] ? error_step : -error_step);
    term_low = window[0] ? 17'(tap_low) : -17'(tap_low);
    term_high = window[1] ? 17'(tap_high) : -17'(tap_high);
    if (read2_word == 6'd0) begin
      term_low = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_back_valid <= 1'b0;
      write_back_word <= '0;
      write_back_data <= '0;
      feedback_pair <= '0;
      feedback_pair_valid <= 1'b0;
      feedback_pair_first <= 1'b0;
      feedback_pair_last <= 1'b0;
    end else begin
      write_back_valid <= read2_valid && read2_dfe;
      write_back_word <= read2_word;
      write_back_data <= {high_updated, low_updated};
      feedback_pair <= 18'(term_low) + 18'(term_high);
      feedback_pair_valid <= read2_valid && read2_dfe;
      feedback_pair_first <= (read2_word == 6'd0);
      feedback_pair_last <= (read2_word == 6'd63);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feedback_sum <= '0;
      sum_pending <= '0;
      sum_current <= '0;
      tap0 <= '0;
    end else begin
      if (feedback_pair_valid && feedback_pair_first) begin
        feedback_sum <= 23'(feedback_pair);
      end else if (feedback_pair_valid) begin
        feedback_sum <= feedback_sum + 23'(feedback_pair);
      end

      if (pass_active && (pass_type == PASS_CLEAR)) begin
        sum_pending <= '0;
      end else if (feedback_pair_valid && feedback_pair_last) begin
        sum_pending <= feedback_sum + 23'(feedback_pair);
      end

      if (pass_active && (pass_type == PASS_CLEAR)) begin
        sum_current <= '0;
      end else if (decision_valid && training) begin
        sum_current <= sum_pending;
      end

      if (pass_active && (pass_type == PASS_CLEAR)) begin
        tap0 <= '0;
      end else if (read2_valid && read2_dfe && (read2_word == 6'd0)) begin
        tap0 <= low_updated;
      end
    end
  end

  // The sum is in tap units, and a 2-PAM decision sits at half of full scale in z, so it is halved.
  assign feedback_total = 24'(sum_current) + (decisions[0] ? 24'(tap0) : -24'(tap0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feedback <= '0;
    end else if (training && clear_done) begin
      feedback <= 23'(feedback_total >>> 1);
    end else begin
      feedback <= '0;
    end
  end

  // precoder pass datapath
  assign precoder_issue = read2_valid && !read2_dfe;
  assign precoder_issue_first = (read2_word == 6'd0);
  assign precoder_issue_last = (read2_word == 6'd63);

  eq_multiplier #(
    .A_W     (16),
    .B_W     (TX_SYMBOL_W),
    .CHUNK_W (6)
  ) u_precoder_mult_a (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       (read_word[15:0]),
    .b       (history_a),
    .product (product_a)
  );

  eq_multiplier #(
    .A_W     (16),
    .B_W     (TX_SYMBOL_W),
    .CHUNK_W (6)
  ) u_precoder_mult_b (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       (read_word[31:16]),
    .b       (history_b),
    .product (product_b)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      precoder_stage1 <= '0;
      precoder_stage2 <= '0;
    end else begin
      precoder_stage1 <= {precoder_issue, precoder_issue_last, precoder_issue_first};
      precoder_stage2 <= precoder_stage1;
    end
  end

  // The sum is kept modulo 2^26, because the transmit path wraps to 12 bits after subtracting it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      precoder_pair <= '0;
      precoder_pair_valid <= 1'b0;
      precoder_pair_first <= 1'b0;
      precoder_pair_last <= 1'b0;
      precoder_accumulator <= '0;
      precoder_sum <= '0;
      precoder_sum_valid <= 1'b0;
    end else begin
      precoder_pair <= 26'(product_a + product_b);
      precoder_pair_valid <= precoder_stage2[2];
      precoder_pair_first <= precoder_stage2[0];
      precoder_pair_last <= precoder_stage2[1];

      if (precoder_pair_valid && precoder_pair_first) begin
        precoder_accumulator <= precoder_pair;
      end else if (precoder_pair_valid) begin
        precoder_accumulator <= precoder_accumulator + precoder_pair;
      end

      precoder_sum_valid <= precoder_pair_valid && precoder_pair_last;
      if (precoder_pair_valid && precoder_pair_last) begin
        precoder_sum <= 16'((precoder_accumulator + precoder_pair) >> 10);
      end
    end
  end

  // pass monitor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_read <= '0;
      count_write <= '0;
      pass_ended <= 1'b0;
      pass_cycles <= '0;
      pass_cycles_valid <= 1'b0;
    end else begin
      pass_ended <= pass_active && pass_last;

      if (start_clear || start_precoder || start_dfe) begin
        count_read <= '0;
        count_write <= '0;
      end else if (pass_active) begin
        count_read <= count_read + 8'(ram_read_enable);
        count_write <= count_write + 8'(ram_write_enable);
      end

      pass_cycles_valid <= pass_ended;
      if (pass_ended) begin
        pass_cycles <= (count_read > count_write) ? count_read : count_write;
      end
    end
  end

  function automatic logic signed [15:0] add_saturate(input logic signed [15:0] value,
                                                      input logic signed [15:0] delta);
    logic signed [16:0] sum;
    sum = 17'(value) + 17'(delta);
    if (sum > 17'sd32767) begin
      return 16'sh7fff;
    end else if (sum < -17'sd32768) begin
      return 16'sh8000;
    end
    return sum[15:0];
  endfunction

endmodule

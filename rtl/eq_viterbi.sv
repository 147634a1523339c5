// Trellis decoder for the 16-state, rate 1/2 code of TC-PAM16 and TC-PAM32. Each folded slicer input gives
// four subset metrics (squared distance to the nearest point of the subset, wrapping with the fold). Two
// add-compare-select butterflies then take four cycles to update the 16 path metrics and fill a column of
// survivor bits, while the best state is tracked. A traceback of 24 symbols, one a cycle, releases the oldest
// symbol: its coded bit and its uncoded bits.
module eq_viterbi
  import cierzo_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       start,
  input  logic                       pam32,
  input  logic signed [SIGNAL_W-1:0] slice_input,
  input  logic                       slice_input_valid,

  output logic                       symbol_bit,
  output logic [2:0]                 symbol_uncoded,
  output logic                       symbol_valid
);

  localparam int STATES = 16;
  localparam int HALF = STATES / 2;
  localparam int DEPTH = 24;
  localparam int METRIC_W = 13;
  localparam logic [METRIC_W-1:0] START_PENALTY = 13'd1024;

  typedef enum logic [2:0] {
    IDLE,
    UPDATE,
    BEST,
    TRACE,
    RELEASE
  } phase_t;

  // branch metrics
  logic [13:0] subset_low_bits [4];
  logic [4:0]  distance [4];
  logic [9:0]  branch [4];
  logic [5:0]  coarse_input;
  logic        branch_valid;

  // path metrics
  logic [METRIC_W-1:0] metric_low [HALF];
  logic [METRIC_W-1:0] metric_high [HALF];
  logic [METRIC_W-1:0] metric_new [STATES];
  logic [METRIC_W-1:0] group_metric [4];
  logic [3:0]          group_survivor;
  logic [1:0]          next_group;
  logic [1:0]          subset_a;
  logic [1:0]          subset_b;
  logic [9:0]          branch_a;
  logic [9:0]          branch_a_other;
  logic [9:0]          branch_b;
  logic [9:0]          branch_b_other;
  logic [9:0]          branch_low [4];
  logic [9:0]          branch_high [4];

  // best state
  logic [METRIC_W-1:0] group_best;
  logic [3:0]          group_best_state;
  logic [METRIC_W-1:0] pair_low;
  logic [METRIC_W-1:0] pair_high;
  logic                pair_low_second;
  logic                pair_high_second;
  logic [METRIC_W-1:0] best_metric;
  logic [3:0]          best_state;
  logic                group_ready;
  logic [1:0]          group_index;

  // survivors
  logic [STATES-1:0] newest_column;
  logic [STATES-1:0] older_column [1:DEPTH];
  logic [STATES-1:0] survivor [DEPTH+1];
  logic [5:0]        coarse_column [DEPTH+1];
  logic [2:0]        oldest_top;
  logic              newest_clk;
  logic              metric_clk;
  logic              column_clk;
  logic              push_column;
  logic [4:0]        filled;

  // sequencing and traceback
  phase_t      phase;
  logic [4:0]  position;
  logic [3:0]  trace_state;
  logic [STATES-1:0] trace_column;
  logic        oldest_survivor;
  logic [3:0]  oldest_previous;
  logic        oldest_bit;
  logic [1:0]  oldest_subset;

  // subset distances
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      subset_low_bits[q] = 14'(subset_offset(slice_input, 2'(q), pam32));
      distance[q] = subset_distance(subset_low_bits[q], pam32);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < 4; q++) begin
        branch[q] <= '0;
      end
      branch_valid <= 1'b0;
      coarse_input <= '0;
    end else begin
      coarse_input <= slice_input[15:10];
      branch_valid <= slice_input_valid && !start;
      for (int q = 0; q < 4; q++) begin
        branch[q] <= 10'(distance[q]) * 10'(distance[q]);
      end
    end
  end

  // add, compare, select
  // Cycle k runs the butterflies of old states 2k, 2k+1 (low half) and 2k+8, 2k+9 (high half) into new states
  // 4k to 4k+3. The halves rotate by two a cycle, so the old states are always read at places 0 and 1. For
  // old state j the coded bit 0 goes to subset {j[0]^j[1], j[2]}, and each other branch of the butterfly to
  // that subset or its complement. The four metrics of a cycle are picked one cycle ahead.
  assign next_group = (phase == UPDATE) ? position[1:0] + 2'd1 : 2'd0;
  assign subset_a = {next_group[0], next_group[1]};
  assign subset_b = {!next_group[0], next_group[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_a <= '0;
      branch_a_other <= '0;
      branch_b <= '0;
      branch_b_other <= '0;
    end else begin
      branch_a <= branch[subset_a];
      branch_a_other <= branch[~subset_a];
      branch_b <= branch[subset_b];
      branch_b_other <= branch[~subset_b];
    end
  end

  assign branch_low[0] = branch_a;
  assign branch_high[0] = branch_a_other;
  assign branch_low[1] = branch_a_other;
  assign branch_high[1] = branch_a;
  assign branch_low[2] = branch_b;
  assign branch_high[2] = branch_b_other;
  assign branch_low[3] = branch_b_other;
  assign branch_high[3] = branch_b;

  always_comb begin
    logic [METRIC_W-1:0] from_low;
    logic [METRIC_W-1:0] from_high;
    for (int n = 0; n < 4; n++) begin
      from_low = metric_low[n / 2] + METRIC_W'(branch_low[n]);
      from_high = metric_high[n / 2] + METRIC_W'(branch_high[n]);
      group_survivor[n] = below(from_high, from_low);
      group_metric[n] = group_survivor[n] ? from_high : from_low;
    end
  end

  cell_clock_gate u_metric_gate (
    .clk         (clk),
    .enable      (start || (phase == UPDATE) || (phase == BEST) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (metric_clk)
  );

  always_ff @(posedge metric_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < HALF; s++) begin
        metric_low[s] <= (s == 0) ? '0 : START_PENALTY;
        metric_high[s] <= START_PENALTY;
      end
    end else if (start) begin
      for (int s = 0; s < HALF; s++) begin
        metric_low[s] <= (s == 0) ? '0 : START_PENALTY;
        metric_high[s] <= START_PENALTY;
      end
    end else if (phase == UPDATE) begin
      for (int s = 0; s < HALF; s++) begin
        metric_low[s] <= metric_low[(s + 2) % HALF];
        metric_high[s] <= metric_high[(s + 2) % HALF];
      end
    end else begin
      for (int s = 0; s < HALF; s++) begin
        metric_low[s] <= metric_new[s];
        metric_high[s] <= metric_new[s + HALF];
      end
    end
  end

  // new metrics, on the clock of the newest survivor column
  always_ff @(posedge newest_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STATES; s++) begin
        metric_new[s] <= '0;
      end
    end else begin
      for (int s = 0; s < STATES - 4; s++) begin
        metric_new[s] <= metric_new[s+4];
      end
      for (int n = 0; n < 4; n++) begin
        metric_new[STATES-4+n] <= group_metric[n];
      end
    end
  end

  // best state, one group of four behind the updates
  always_comb begin
    pair_low_second = below(metric_new[STATES-3], metric_new[STATES-4]);
    pair_high_second = below(metric_new[STATES-1], metric_new[STATES-2]);
    pair_low = pair_low_second ? metric_new[STATES-3] : metric_new[STATES-4];
    pair_high = pair_high_second ? metric_new[STATES-1] : metric_new[STATES-2];
    if (below(pair_high, pair_low)) begin
      group_best = pair_high;
      group_best_state = {group_index, 1'b1, pair_high_second};
    end else begin
      group_best = pair_low;
      group_best_state = {group_index, 1'b0, pair_low_second};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_ready <= 1'b0;
      group_index <= '0;
      best_metric <= '0;
      best_state <= '0;
    end else begin
      group_ready <= (phase == UPDATE) && !start;
      group_index <= position[1:0];
      if (group_ready && ((group_index == 2'd0) || below(group_best, best_metric))) begin
        best_metric <= group_best;
        best_state <= group_best_state;
      end
    end
  end

  // survivor columns
  // The newest column fills four bits a cycle during the update. The older columns and the top bits of the
  // slicer input move on in its first cycle, once a symbol. The uncoded bits of any subset follow from those six
  // bits alone, so they are found again at release for the subset that the traceback picks.
  assign push_column = (phase == UPDATE) && (position == 5'd0) && !start;

  cell_clock_gate u_newest_gate (
    .clk         (clk),
    .enable      ((phase == UPDATE) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (newest_clk)
  );

  cell_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (push_column || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge newest_clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_column <= '0;
    end else begin
      newest_column <= {group_survivor, newest_column[STATES-1:4]};
    end
  end

  always_ff @(posedge column_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 1; d <= DEPTH; d++) begin
        older_column[d] <= '0;
      end
      for (int d = 0; d <= DEPTH; d++) begin
        coarse_column[d] <= '0;
      end
    end else begin
      older_column[1] <= newest_column;
      for (int d = DEPTH; d > 1; d--) begin
        older_column[d] <= older_column[d-1];
      end
      for (int d = DEPTH; d > 0; d--) begin
        coarse_column[d] <= coarse_column[d-1];
      end
      coarse_column[0] <= coarse_input;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
    end else if (start) begin
      filled <= '0;
    end else if (push_column && (filled != 5'(DEPTH + 1))) begin
      filled <= filled + 5'd1;
    end
  end

  // sequencing and traceback
  always_comb begin
    survivor[0] = newest_column;
    for (int d = 1; d <= DEPTH; d++) begin
      survivor[d] = older_column[d];
    end
  end

  always_comb begin
    trace_column = '0;
    for (int d = 0; d <= DEPTH; d++) begin
      if (position == 5'(d)) begin
        trace_column = survivor[d];
      end
    end
  end

  assign oldest_survivor = survivor[DEPTH][trace_state];
  assign oldest_previous = {oldest_survivor, trace_state[3:1]};
  assign oldest_bit = trace_state[0];
  assign oldest_subset = subset(oldest_previous, oldest_bit);
  assign oldest_top = 3'(subset_offset({coarse_column[DEPTH], 10'd0}, oldest_subset, pam32) >> 13);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      position <= '0;
      trace_state <= '0;
      symbol_bit <= 1'b0;
      symbol_uncoded <= '0;
      symbol_valid <= 1'b0;
    end else begin
      symbol_valid <= 1'b0;
      if (start) begin
        phase <= IDLE;
        position <= '0;
      end else begin
        case (phase)
          IDLE: begin
            position <= '0;
            if (branch_valid) begin
              phase <= UPDATE;
            end
          end
          UPDATE: begin
            position <= position + 5'd1;
            if (position == 5'd3) begin
              phase <= BEST;
            end
          end
          BEST: begin
            position <= '0;
            phase <= TRACE;
          end
          TRACE: begin
            position <= position + 5'd1;
            if (position == 5'd0) begin
              trace_state <= {survivor[0][best_state], best_state[3:1]};
            end else begin
              trace_state <= {trace_column[trace_state], trace_state[3:1]};
            end
            if (position == 5'(DEPTH - 1)) begin
              phase <= RELEASE;
            end
          end
          default: begin
            phase <= IDLE;
            symbol_bit <= oldest_bit;
            symbol_uncoded <= subset_uncoded(oldest_top, pam32);
            symbol_valid <= (filled == 5'(DEPTH + 1));
          end
        endcase
      end
    end
  end

  // Path metrics wrap. Any state is four steps from the best one, so their spread stays under 4 x 961, below
  // half the range, and the sign of the difference orders them.
  function automatic logic below(input logic [METRIC_W-1:0] left, input logic [METRIC_W-1:0] right);
    return (METRIC_W'(left - right) >= METRIC_W'(1 << (METRIC_W - 1)));
  endfunction

  // Subset q holds the levels 2(4u+q)-(N-1). Offsetting the input by the subset's lowest level less half the
  // subset spacing leaves u in the top bits and the distance to the nearest point in the rest, wrapping like
  // the fold.
  function automatic logic [15:0] subset_offset(input logic [15:0] value, input logic [1:0] q, input logic wide);
    if (wide) begin
      return value - {3'b000, q, 11'd0} + 16'd31744 + 16'd4096;
    end
    return value - {2'b00, q, 12'd0} + 16'd30720 + 16'd8192;
  endfunction

  // distance scaled to 32 steps per half spacing, clamped to 31
  function automatic logic [4:0] subset_distance(input logic [13:0] offset, input logic wide);
    logic [13:0] magnitude;
    logic [7:0]  scaled;
    if (wide) begin
      magnitude = offset[12] ? 14'(offset[11:0]) : 14'd4096 - 14'(offset[11:0]);
      scaled = 8'(magnitude >> 7);
    end else begin
      magnitude = offset[13] ? 14'(offset[12:0]) : 14'd8192 - 14'(offset[12:0]);
      scaled = 8'(magnitude >> 8);
    end
    return (scaled > 8'd31) ? 5'd31 : scaled[4:0];
  endfunction

  function automatic logic [2:0] subset_uncoded(input logic [2:0] offset_top, input logic wide);
    return wide ? offset_top : {1'b0, offset_top[2:1]};
  endfunction

  // subset of the branch from state previous on coded bit b
  function automatic logic [1:0] subset(input logic [3:0] previous, input logic input_bit);
    logic y0;
    logic y1;
    y0 = input_bit ^ previous[2] ^ previous[3];
    y1 = input_bit ^ previous[0] ^ previous[1] ^ previous[3];
    return {y1, y0};
  endfunction

endmodule

// Far end, line, echo and noise of each pair, shared by the testbench and the AFE model
package line_pkg;

  localparam int PAIRS = 2;
  localparam int RING = 16;
  localparam int TAPS = 128;
  localparam int LINE_TAPS = 8;
  localparam int MAX_BITS = 65536;
  localparam int SOURCE_BITS = 16384;
  localparam int DPSK_SYMBOLS = 357;
  localparam int EXCHANGE_BITS = 16 + 10 * TAPS;
  localparam real PI = 3.14159265358979;
  localparam real ROLLOFF = 0.5;
  localparam int PULSE_SPAN = 6;

  // far end transmit modes
  localparam int FE_SILENT = 0;
  localparam int FE_TONE = 1;
  localparam int FE_DPSK = 2;
  localparam int FE_PAM2 = 3;
  localparam int FE_EXCHANGE = 4;
  localparam int FE_DATA = 5;

  // far end sequences
  localparam int SEQ_MANUAL = 0;
  localparam int SEQ_STU_R = 1;
  localparam int SEQ_STU_C = 2;

  // clock of the chip, set by the bench from its plusargs
  real clk_ns = 7.142;

  // line set-up
  // Every variable starts as set_defaults() leaves it, so the AFE model runs with a silent far end over the
  // default line in a testbench that sets nothing here.
  real line_gain [PAIRS] = '{default: 1.0};
  real channel_tap [PAIRS][LINE_TAPS] = '{PAIRS{'{1.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0}}};
  real echo_tap [PAIRS][LINE_TAPS];
  real noise_rms [PAIRS] = '{default: 1.0};
  real delay_ns [PAIRS] = '{default: 4.0 * 98 * 7.142};
  bit  strobe_stop [PAIRS];

  // far end set-up
  int  far_role [PAIRS] = '{default: 1};
  bit  pam32 [PAIRS] = '{default: 1'b1};
  real ppm [PAIRS];
  int  carrier [PAIRS] = '{default: 2};
  int  far_sequence [PAIRS];
  int  chip_period [PAIRS] = '{default: 98};
  int  dur_tones [PAIRS] = '{default: 64 * 16};
  int  dur_echo [PAIRS] = '{default: 64 * 16};
  int  dur_exchange [PAIRS] = '{default: 64 * 16};
  bit  far_waits [PAIRS];
  int  far_taps [PAIRS][TAPS];
  int  precoder_taps [PAIRS][TAPS];
  bit  source_bits [PAIRS][SOURCE_BITS];

  // far end transmitter
  int  tx_mode [PAIRS];
  real next_symbol_ns [PAIRS];
  longint tx_count [PAIRS];
  longint mode_start [PAIRS];
  int  sent_word [PAIRS][RING];
  real sent_time [PAIRS][RING] = '{default: '{default: -1e9}};
  bit  scrambler [PAIRS][23];
  int  trellis_state [PAIRS];
  int  precoder_history [PAIRS][TAPS];
  real tone_phase [PAIRS];
  int  dpsk_bits [PAIRS];
  int  exchange_index [PAIRS];
  int  source_index [PAIRS];
  longint data_symbols_sent [PAIRS];

  // chip words as the far end receives them
  longint rx_count [PAIRS];
  int  chip_word [PAIRS][RING];
  real chip_time [PAIRS][RING] = '{default: '{default: -1e9}};
  real tone_i [PAIRS];
  real tone_q [PAIRS];
  bit  chip_tone [PAIRS];
  int  pam2_run [PAIRS];
  longint chip_pam2_start [PAIRS] = '{default: -1};
  int  sync_shift [PAIRS];
  bit  training_descrambler [PAIRS][23];
  longint chip_exchange_start [PAIRS] = '{default: -1};
  longint chip_data_start [PAIRS] = '{default: -1};
  longint far_exchange_heard [PAIRS] = '{default: -1};
  longint far_data_heard [PAIRS] = '{default: -1};
  int  exchange_fill [PAIRS] = '{default: -1};
  bit  exchange_bits [PAIRS][EXCHANGE_BITS];
  int  frames_received [PAIRS];
  bit  received_taps_valid [PAIRS];
  int  received_taps [PAIRS][TAPS];
  bit  data_receive [PAIRS];
  int  inverse_history [PAIRS][TAPS];
  bit  candidates [PAIRS][16] = '{default: '{default: 1'b1}};
  bit  descrambler [PAIRS][23];
  int  rx_bit_count [PAIRS];
  bit  rx_bits [PAIRS][MAX_BITS];
  real rx_bit_time [PAIRS][MAX_BITS];
  int  decoder_restarts [PAIRS];

  // DPSK receiver of the far end
  bit  dpsk_listen [PAIRS];
  real dpsk_sub_i [PAIRS];
  real dpsk_sub_q [PAIRS];
  int  dpsk_sub_count [PAIRS];
  real dpsk_ref_i [PAIRS];
  real dpsk_ref_q [PAIRS];
  bit  dpsk_ref_valid [PAIRS];
  longint dpsk_first_jump [PAIRS];
  real dpsk_win_i [PAIRS];
  real dpsk_win_q [PAIRS];
  real dpsk_prev_i [PAIRS];
  real dpsk_prev_q [PAIRS];
  int  dpsk_bit_index [PAIRS];
  int  dpsk_received [PAIRS];
  int  dpsk_count [PAIRS];

  int unsigned noise_seed = 32'h1234_5678;

  // Loop bounds go through this variable so that the build does not unroll the pulse sums.
  int  ring_length = RING;
  int  line_taps_used = LINE_TAPS;

  // helpers
  function automatic int wrap12(int value);
    int w;
    w = (value + 2048) & 32'hFFF;
    return w - 2048;
  endfunction

  function automatic real raised_cosine(real x);
    real edge_x;
    real sinc;
    if (x > PULSE_SPAN || x < -PULSE_SPAN) return 0.0;
    if (x < 1e-9 && x > -1e-9) return 1.0;
    edge_x = 1.0 / (2.0 * ROLLOFF);
    sinc = $sin(PI * x) / (PI * x);
    if ((x - edge_x) < 1e-9 && (x - edge_x) > -1e-9) return (PI / 4.0) * sinc;
    if ((x + edge_x) < 1e-9 && (x + edge_x) > -1e-9) return (PI / 4.0) * sinc;
    return sinc * $cos(PI * ROLLOFF * x) / (1.0 - (2.0 * ROLLOFF * x) ** 2);
  endfunction

  function automatic real response(real taps [LINE_TAPS], real x);
    real sum = 0.0;
    for (int j = 0; j < line_taps_used; j++)
      if (taps[j] != 0.0) sum += taps[j] * raised_cosine(x - j);
    return sum;
  endfunction

  function automatic real uniform();
    noise_seed = noise_seed * 32'd1664525 + 32'd1013904223;
    return (real'(noise_seed >> 8) + 0.5) / 16777216.0;
  endfunction

  function automatic real gaussian();
    return $sqrt(-2.0 * $ln(uniform())) * $cos(2.0 * PI * uniform());
  endfunction

  // An STU-R far end is loop timed: it sends at exactly the chip's symbol rate, with the phase that set-up gave
  // it. Only an STU-C far end runs on a clock of its own, ppm off the chip's.
  function automatic real symbol_ns(int pair);
    if (far_role[pair] == 1) return chip_symbol_ns(pair);
    return chip_period[pair] * clk_ns / (1.0 + ppm[pair] * 1e-6);
  endfunction

  function automatic real chip_symbol_ns(int pair);
    return chip_period[pair] * clk_ns;
  endfunction

  function automatic real tone_step(int pair, real period_ns);
    return 2.0 * PI * (8 + 4 * carrier[pair]) * 4e3 * period_ns * 1e-9;
  endfunction

  function automatic int levels(int pair);
    return pam32[pair] ? 32 : 16;
  endfunction

  function automatic int level_unit(int pair);
    return pam32[pair] ? 64 : 128;
  endfunction

  // scrambler taps by transmitting role, a = 18 (STU-C) or 5 (STU-R), b = 23
  function automatic int short_tap(int role);
    return role == 0 ? 18 : 5;
  endfunction

  function automatic int trellis_q(int state, int b);
    int y0;
    int y1;
    y0 = b ^ ((state >> 2) & 1) ^ ((state >> 3) & 1);
    y1 = b ^ (state & 1) ^ ((state >> 1) & 1) ^ ((state >> 3) & 1);
    return 2 * y1 + y0;
  endfunction

  function automatic int trellis_next(int state, int b);
    return ((state << 1) & 32'hE) | b;
  endfunction

  function automatic int quantize_tap(int coefficient);
    int value;
    value = (coefficient + 32) >>> 6;
    if (value > 511) value = 511;
    if (value < -512) value = -512;
    return value;
  endfunction

  function automatic int precoder_round(longint acc);
    longint r;
    r = (acc + 64'sd8192) >>> 14;
    return int'(r);
  endfunction

  // set-up
  function automatic void reset_pair(int pair);
    tx_mode[pair] = FE_SILENT;
    next_symbol_ns[pair] = 0.0;
    tx_count[pair] = 0;
    mode_start[pair] = 0;
    for (int k = 0; k < RING; k++) begin
      sent_word[pair][k] = 0;
      sent_time[pair][k] = -1e9;
      chip_word[pair][k] = 0;
      chip_time[pair][k] = -1e9;
    end
    for (int k = 0; k < 23; k++) begin
      scrambler[pair][k] = 0;
      descrambler[pair][k] = 0;
    end
    for (int k = 0; k < TAPS; k++) begin
      precoder_history[pair][k] = 0;
      inverse_history[pair][k] = 0;
    end
    trellis_state[pair] = 0;
    tone_phase[pair] = 0.0;
    exchange_index[pair] = 0;
    source_index[pair] = 0;
    data_symbols_sent[pair] = 0;
    rx_count[pair] = 0;
    tone_i[pair] = 0.0;
    tone_q[pair] = 0.0;
    chip_tone[pair] = 0;
    pam2_run[pair] = 0;
    chip_pam2_start[pair] = -1;
    sync_shift[pair] = 0;
    for (int k = 0; k < 23; k++) training_descrambler[pair][k] = 0;
    chip_exchange_start[pair] = -1;
    chip_data_start[pair] = -1;
    far_exchange_heard[pair] = -1;
    far_data_heard[pair] = -1;
    exchange_fill[pair] = -1;
    frames_received[pair] = 0;
    received_taps_valid[pair] = 0;
    data_receive[pair] = 0;
    for (int k = 0; k < 16; k++) candidates[pair][k] = 1;
    rx_bit_count[pair] = 0;
    decoder_restarts[pair] = 0;
    dpsk_listen[pair] = 0;
    dpsk_count[pair] = 0;
    dpsk_received[pair] = 0;
  endfunction

  function automatic void set_defaults(int pair);
    line_gain[pair] = 1.0;
    noise_rms[pair] = 1.0;
    delay_ns[pair] = 4.0 * 98 * clk_ns;
    strobe_stop[pair] = 0;
    far_role[pair] = 1;
    pam32[pair] = 1;
    ppm[pair] = 0.0;
    carrier[pair] = 2;
    far_sequence[pair] = SEQ_MANUAL;
    chip_period[pair] = 98;
    dur_tones[pair] = 64 * 16;
    dur_echo[pair] = 64 * 16;
    dur_exchange[pair] = 64 * 16;
    far_waits[pair] = 0;
    for (int k = 0; k < LINE_TAPS; k++) begin
      channel_tap[pair][k] = 0.0;
      echo_tap[pair][k] = 0.0;
    end
    channel_tap[pair][0] = 1.0;
    for (int k = 0; k < TAPS; k++) begin
      far_taps[pair][k] = 0;
      precoder_taps[pair][k] = 0;
    end
    for (int k = 0; k < SOURCE_BITS; k++) source_bits[pair][k] = 0;
    reset_pair(pair);
  endfunction

  // line parameters as written by the model: channel (8), echo (8), far end precoder taps (128), Q1.14
  function automatic void load_line(int pair, logic [31:0] words [0:143]);
    for (int k = 0; k < LINE_TAPS; k++) begin
      channel_tap[pair][k] = real'($signed(words[k])) / 16384.0;
      echo_tap[pair][k] = real'($signed(words[LINE_TAPS + k])) / 16384.0;
    end
    for (int k = 0; k < TAPS; k++) far_taps[pair][k] = $signed(words[2 * LINE_TAPS + k]);
  endfunction

  function automatic void load_source(int pair, logic [3:0] nibbles [0:4095]);
    for (int k = 0; k < SOURCE_BITS; k++) source_bits[pair][k] = nibbles[k / 4][3 - k % 4];
  endfunction

  // chip's DFE taps as the far end precodes with them, from the exchange grid
  function automatic void set_precoder_from_dfe(int pair, logic [31:0] words [0:63]);
    for (int k = 0; k < 64; k++) begin
      precoder_taps[pair][2 * k] = quantize_tap($signed(words[k][15:0])) << 6;
      precoder_taps[pair][2 * k + 1] = quantize_tap($signed(words[k][31:16])) << 6;
    end
  endfunction

  function automatic void start_mode(int pair, int mode);
    if (tx_mode[pair] == mode) return;
    tx_mode[pair] = mode;
    mode_start[pair] = tx_count[pair];
    if (mode == FE_PAM2 || mode == FE_DATA)
      for (int k = 0; k < 23; k++) scrambler[pair][k] = 0;
    if (mode == FE_DATA) begin
      trellis_state[pair] = 0;
      for (int k = 0; k < TAPS; k++) precoder_history[pair][k] = 0;
    end
    if (mode == FE_EXCHANGE) begin
      exchange_index[pair] = 0;
      far_exchange_heard[pair] = rx_count[pair];
    end
    if (mode == FE_DATA) far_data_heard[pair] = rx_count[pair];
  endfunction

  function automatic void send_dpsk(int pair, int bits);
    dpsk_bits[pair] = bits;
    start_mode(pair, FE_DPSK);
  endfunction

  function automatic void listen_dpsk(int pair);
    dpsk_listen[pair] = 1;
    dpsk_sub_i[pair] = 0.0;
    dpsk_sub_q[pair] = 0.0;
    dpsk_sub_count[pair] = 0;
    dpsk_ref_valid[pair] = 0;
    dpsk_first_jump[pair] = -1;
    dpsk_count[pair] = 0;
    dpsk_received[pair] = 0;
  endfunction

  function automatic void start_data_receive(int pair);
    data_receive[pair] = 1;
    for (int k = 0; k < 16; k++) candidates[pair][k] = 1;
    for (int k = 0; k < TAPS; k++) inverse_history[pair][k] = 0;
  endfunction

  // far end transmitter
  function automatic int scramble_bit(int pair, int in_bit);
    int out_bit;
    out_bit = in_bit ^ scrambler[pair][short_tap(far_role[pair]) - 1] ^ scrambler[pair][22];
    for (int k = 22; k > 0; k--) scrambler[pair][k] = scrambler[pair][k - 1];
    scrambler[pair][0] = out_bit[0];
    return out_bit;
  endfunction

  function automatic int exchange_bit(int pair);
    int index;
    int tap;
    index = exchange_index[pair];
    exchange_index[pair] = (index + 1) % EXCHANGE_BITS;
    if (index < 16) return (16'h1ACF >> (15 - index)) & 1;
    tap = quantize_tap(far_taps[pair][(index - 16) / 10]) & 32'h3FF;
    return (tap >> (9 - (index - 16) % 10)) & 1;
  endfunction

  function automatic int data_word(int pair);
    int b;
    int u;
    int q;
    int point;
    int x;
    longint acc;
    int v;
    b = scramble_bit(pair, source_bits[pair][source_index[pair]]);
    source_index[pair] = (source_index[pair] + 1) % SOURCE_BITS;
    u = 0;
    for (int k = 0; k < (pam32[pair] ? 3 : 2); k++) begin
      u = (u << 1) | scramble_bit(pair, source_bits[pair][source_index[pair]]);
      source_index[pair] = (source_index[pair] + 1) % SOURCE_BITS;
    end
    q = trellis_q(trellis_state[pair], b);
    trellis_state[pair] = trellis_next(trellis_state[pair], b);
    point = 4 * u + q;
    x = (2 * point - (levels(pair) - 1)) * level_unit(pair);
    acc = 0;
    for (int k = 0; k < TAPS; k++)
      if (precoder_taps[pair][k] != 0) acc += longint'(precoder_taps[pair][k]) * precoder_history[pair][k];
    v = wrap12(x - precoder_round(acc));
    for (int k = TAPS - 1; k > 0; k--) precoder_history[pair][k] = precoder_history[pair][k - 1];
    precoder_history[pair][0] = v;
    data_symbols_sent[pair]++;
    return v;
  endfunction

  function automatic int tone_word(int pair);
    int word;
    real value;
    value = 1024.0 * $sin(tone_phase[pair]);
    word = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
    tone_phase[pair] += tone_step(pair, symbol_ns(pair));
    if (tone_phase[pair] > 2.0 * PI) tone_phase[pair] -= 2.0 * PI;
    return word;
  endfunction

  function automatic int dpsk_word(int pair);
    longint n;
    int period;
    n = tx_count[pair] - mode_start[pair];
    period = n / DPSK_SYMBOLS;
    if (period >= 20) begin
      tx_mode[pair] = FE_SILENT;
      return 0;
    end
    if (period >= 4 && n % DPSK_SYMBOLS == 0 && ((dpsk_bits[pair] >> (period - 4)) & 1))
      tone_phase[pair] += PI;
    return tone_word(pair);
  endfunction

  // sequencing of the far end in the chip's activation, from what it hears of the chip
  function automatic void follow_activation(int pair);
    longint heard;
    heard = rx_count[pair];
    if (far_sequence[pair] == SEQ_STU_R) begin
      // chip is STU-C: answer its tones, stay silent through its echo training, then train and exchange
      case (tx_mode[pair])
        FE_SILENT:
          if (chip_tone[pair] && chip_pam2_start[pair] < 0) start_mode(pair, FE_TONE);
          else if (chip_pam2_start[pair] >= 0 && heard >= chip_pam2_start[pair] + dur_echo[pair])
            start_mode(pair, FE_PAM2);
        FE_TONE:
          if (!chip_tone[pair] || chip_pam2_start[pair] >= 0) start_mode(pair, FE_SILENT);
        FE_PAM2:
          if (chip_exchange_start[pair] >= 0) start_mode(pair, FE_EXCHANGE);
        FE_EXCHANGE:
          if (far_waits[pair] ? (chip_data_start[pair] >= 0 && heard >= chip_data_start[pair] + 8)
                              : (heard >= chip_exchange_start[pair] + dur_exchange[pair]))
            start_mode(pair, FE_DATA);
        default: ;
      endcase
    end else if (far_sequence[pair] == SEQ_STU_C) begin
      // chip is STU-R: send tones, then 2-PAM for its timing and equalizer, exchange after its echo training
      case (tx_mode[pair])
        FE_SILENT:
          if (tx_count[pair] == 0) start_mode(pair, FE_TONE);
        FE_TONE:
          if (tx_count[pair] - mode_start[pair] >= dur_tones[pair]) start_mode(pair, FE_PAM2);
        FE_PAM2:
          if (chip_exchange_start[pair] >= 0 ||
              (chip_pam2_start[pair] >= 0 && heard >= chip_pam2_start[pair] + dur_echo[pair]))
            start_mode(pair, FE_EXCHANGE);
        FE_EXCHANGE:
          if (far_waits[pair] ? (chip_data_start[pair] >= 0 && heard >= chip_data_start[pair] + 8)
                              : (tx_count[pair] - mode_start[pair] >= dur_exchange[pair]))
            start_mode(pair, FE_DATA);
        default: ;
      endcase
    end
  endfunction

  function automatic int next_word(int pair);
    follow_activation(pair);
    case (tx_mode[pair])
      FE_TONE: return tone_word(pair);
      FE_DPSK: return dpsk_word(pair);
      FE_PAM2: return scramble_bit(pair, 1) ? 1024 : -1024;
      FE_EXCHANGE: return scramble_bit(pair, exchange_bit(pair)) ? 1024 : -1024;
      FE_DATA: return data_word(pair);
      default: return 0;
    endcase
  endfunction

  // far end symbols up to time t, each a pulse centred delay_ns later
  function automatic void advance(int pair, real t);
    while (next_symbol_ns[pair] <= t) begin
      for (int k = RING - 1; k > 0; k--) begin
        sent_word[pair][k] = sent_word[pair][k - 1];
        sent_time[pair][k] = sent_time[pair][k - 1];
      end
      sent_word[pair][0] = next_word(pair);
      sent_time[pair][0] = next_symbol_ns[pair];
      tx_count[pair]++;
      next_symbol_ns[pair] += symbol_ns(pair);
    end
  endfunction

  // receive sample of the AFE at time t, 14 bits
  function automatic logic [13:0] rx_sample(int pair, real t);
    real sum;
    real far_period;
    real chip_period_ns;
    real echo_taps [LINE_TAPS];
    real line_taps [LINE_TAPS];
    int value;
    advance(pair, t);
    far_period = symbol_ns(pair);
    chip_period_ns = chip_symbol_ns(pair);
    for (int j = 0; j < LINE_TAPS; j++) begin
      line_taps[j] = channel_tap[pair][j];
      echo_taps[j] = echo_tap[pair][j];
    end
    sum = 0.0;
    for (int k = 0; k < ring_length; k++) begin
      if (sent_word[pair][k] != 0)
        sum += sent_word[pair][k] * response(line_taps, (t - sent_time[pair][k] - delay_ns[pair]) / far_period);
      if (chip_word[pair][k] != 0)
        sum += chip_word[pair][k] * response(echo_taps, (t - chip_time[pair][k] - delay_ns[pair]) / chip_period_ns);
    end
    sum = line_gain[pair] * sum + noise_rms[pair] * gaussian();
    value = $rtoi(sum >= 0.0 ? sum + 0.5 : sum - 0.5);
    if (value > 8191) value = 8191;
    if (value < -8192) value = -8192;
    return value[13:0];
  endfunction

  // far end receiver: chip's transmit words over an ideal line
  function automatic void receive_data(int pair, int word, real t);
    longint acc;
    int x;
    int level;
    int point;
    int q;
    int u;
    int b;
    int survivors;
    int chosen;
    bit next_candidates [16];
    int bits [4];
    int width;
    acc = 0;
    for (int k = 0; k < TAPS; k++)
      if (far_taps[pair][k] != 0) acc += longint'(far_taps[pair][k]) * inverse_history[pair][k];
    x = wrap12(word + precoder_round(acc));
    for (int k = TAPS - 1; k > 0; k--) inverse_history[pair][k] = inverse_history[pair][k - 1];
    inverse_history[pair][0] = word;

    // slice to the nearest odd level
    level = 2 * ((x >= 0 ? x : x - 2 * level_unit(pair) + 1) / (2 * level_unit(pair))) + 1;
    if (level > levels(pair) - 1) level = levels(pair) - 1;
    if (level < -(levels(pair) - 1)) level = -(levels(pair) - 1);
    point = (level + levels(pair) - 1) / 2;
    q = point & 3;
    u = point >> 2;

    // trellis state by elimination: a state survives while its subset parity holds
    survivors = 0;
    chosen = -1;
    for (int s = 0; s < 16; s++) next_candidates[s] = 0;
    for (int s = 0; s < 16; s++) begin
      if (!candidates[pair][s]) continue;
      b = (q & 1) ^ ((s >> 2) & 1) ^ ((s >> 3) & 1);
      if (trellis_q(s, b) == q) begin
        next_candidates[trellis_next(s, b)] = 1;
      end
    end
    for (int s = 0; s < 16; s++) begin
      if (next_candidates[s]) begin
        survivors++;
        chosen = s;
      end
    end
    if (survivors == 0) begin
      decoder_restarts[pair]++;
      for (int s = 0; s < 16; s++) candidates[pair][s] = 1;
      return;
    end
    for (int s = 0; s < 16; s++) candidates[pair][s] = next_candidates[s];
    if (survivors > 1) return;

    // the newest state bit is the coded bit of this symbol
    width = pam32[pair] ? 4 : 3;
    bits[0] = chosen & 1;
    for (int k = 1; k < width; k++) bits[k] = (u >> (width - 1 - k)) & 1;
    for (int k = 0; k < width; k++) begin
      int line_bit;
      int plain;
      line_bit = bits[k];
      plain = line_bit ^ descrambler[pair][short_tap(1 - far_role[pair]) - 1] ^ descrambler[pair][22];
      for (int j = 22; j > 0; j--) descrambler[pair][j] = descrambler[pair][j - 1];
      descrambler[pair][0] = line_bit[0];
      if (rx_bit_count[pair] < MAX_BITS) begin
        rx_bits[pair][rx_bit_count[pair]] = plain[0];
        rx_bit_time[pair][rx_bit_count[pair]] = t;
        rx_bit_count[pair]++;
      end
    end
  endfunction

  function automatic void receive_dpsk(int pair, int word);
    real angle;
    real ci;
    real cq;
    longint n;
    n = rx_count[pair];
    angle = tone_step(pair, chip_symbol_ns(pair)) * n;
    ci = word * $cos(angle);
    cq = -word * $sin(angle);

    // first phase jump marks the start of bit 0, which the bench always sends as 1
    if (dpsk_first_jump[pair] < 0) begin
      dpsk_sub_i[pair] += ci;
      dpsk_sub_q[pair] += cq;
      dpsk_sub_count[pair]++;
      if (dpsk_sub_count[pair] == 32) begin
        if ((dpsk_sub_i[pair] ** 2 + dpsk_sub_q[pair] ** 2) > (32.0 * 300.0) ** 2) begin
          if (dpsk_ref_valid[pair] &&
              dpsk_sub_i[pair] * dpsk_ref_i[pair] + dpsk_sub_q[pair] * dpsk_ref_q[pair] < 0.0) begin
            dpsk_first_jump[pair] = n - 16;
            dpsk_bit_index[pair] = 0;
            dpsk_prev_i[pair] = dpsk_ref_i[pair];
            dpsk_prev_q[pair] = dpsk_ref_q[pair];
            dpsk_win_i[pair] = 0.0;
            dpsk_win_q[pair] = 0.0;
          end
          dpsk_ref_i[pair] = dpsk_sub_i[pair];
          dpsk_ref_q[pair] = dpsk_sub_q[pair];
          dpsk_ref_valid[pair] = 1;
        end
        dpsk_sub_i[pair] = 0.0;
        dpsk_sub_q[pair] = 0.0;
        dpsk_sub_count[pair] = 0;
      end
      return;
    end

    // later bits: whole bit windows, away from the uncertain edges
    begin
      longint offset;
      int position;
      offset = n - dpsk_first_jump[pair];
      position = offset % DPSK_SYMBOLS;
      if (dpsk_bit_index[pair] >= 16) return;
      if (position >= 48 && position < DPSK_SYMBOLS - 48) begin
        dpsk_win_i[pair] += ci;
        dpsk_win_q[pair] += cq;
      end
      if (position == DPSK_SYMBOLS - 1) begin
        bit value;
        value = (dpsk_win_i[pair] * dpsk_prev_i[pair] + dpsk_win_q[pair] * dpsk_prev_q[pair]) < 0.0;
        dpsk_received[pair] |= int'(value) << dpsk_bit_index[pair];
        dpsk_bit_index[pair]++;
        dpsk_count[pair] = dpsk_bit_index[pair];
        dpsk_prev_i[pair] = dpsk_win_i[pair];
        dpsk_prev_q[pair] = dpsk_win_q[pair];
        dpsk_win_i[pair] = 0.0;
        dpsk_win_q[pair] = 0.0;
      end
    end
  endfunction

  // chip transmit word taken by the AFE at time t
  function automatic void tx_word(int pair, int word, real t);
    real angle;
    longint n;
    advance(pair, t);
    for (int k = RING - 1; k > 0; k--) begin
      chip_word[pair][k] = chip_word[pair][k - 1];
      chip_time[pair][k] = chip_time[pair][k - 1];
    end
    chip_word[pair][0] = word;
    chip_time[pair][0] = t;
    n = rx_count[pair];

    // tone energy in blocks of 64 words
    angle = tone_step(pair, chip_symbol_ns(pair)) * n;
    tone_i[pair] += word * $cos(angle);
    tone_q[pair] += word * $sin(angle);
    if (n % 64 == 63) begin
      chip_tone[pair] = (tone_i[pair] ** 2 + tone_q[pair] ** 2) > (64.0 * 300.0) ** 2;
      tone_i[pair] = 0.0;
      tone_q[pair] = 0.0;
    end

    // start of the chip's 2-PAM: 32 words of +/-1024 in a row
    if (word == 1024 || word == -1024) pam2_run[pair]++;
    else pam2_run[pair] = 0;
    if (pam2_run[pair] == 32 && chip_pam2_start[pair] < 0) chip_pam2_start[pair] = n - 31;

    // exchange frame: sync word, then 128 taps of 10 bits, scrambled on from the 2-PAM training, so the frame
    // is read from the descrambled bits. The training's descrambled ones never hold the sync word.
    if (word == 1024 || word == -1024) begin
      int line_bit;
      int plain;
      line_bit = word > 0 ? 1 : 0;
      plain = line_bit ^ training_descrambler[pair][short_tap(1 - far_role[pair]) - 1] ^ training_descrambler[pair][22];
      for (int j = 22; j > 0; j--) training_descrambler[pair][j] = training_descrambler[pair][j - 1];
      training_descrambler[pair][0] = line_bit[0];
      sync_shift[pair] = ((sync_shift[pair] << 1) | plain) & 32'hFFFF;
      if (exchange_fill[pair] >= 0) begin
        exchange_bits[pair][16 + exchange_fill[pair]] = plain[0];
        exchange_fill[pair]++;
        if (exchange_fill[pair] == EXCHANGE_BITS - 16) begin
          for (int k = 0; k < TAPS; k++) begin
            int value = 0;
            for (int j = 0; j < 10; j++) value = (value << 1) | exchange_bits[pair][16 + 10 * k + j];
            if (value >= 512) value -= 1024;
            received_taps[pair][k] = value << 6;
          end
          received_taps_valid[pair] = 1;
          frames_received[pair]++;
          if (far_sequence[pair] != SEQ_MANUAL)
            for (int k = 0; k < TAPS; k++) precoder_taps[pair][k] = received_taps[pair][k];
          exchange_fill[pair] = -1;
        end
      end else if (sync_shift[pair] == 16'h1ACF) begin
        exchange_fill[pair] = 0;
        if (chip_exchange_start[pair] < 0) chip_exchange_start[pair] = n - 15;
      end
    end else begin
      exchange_fill[pair] = -1;
    end

    // data mode and DPSK
    // A far end that waits for the chip's own end of the exchange takes the first word off the 2-PAM levels as
    // the chip's first data word, which TC-PAM levels and an empty precoder history never put at +/-1024.
    if (chip_exchange_start[pair] >= 0 && chip_data_start[pair] < 0 && word != 1024 && word != -1024) begin
      chip_data_start[pair] = n;
      if (far_waits[pair] && far_sequence[pair] != SEQ_MANUAL) start_data_receive(pair);
    end
    if (far_sequence[pair] != SEQ_MANUAL && !data_receive[pair] && !far_waits[pair] && chip_exchange_start[pair] >= 0 &&
        n + 1 >= chip_exchange_start[pair] + dur_exchange[pair])
      start_data_receive(pair);
    else if (data_receive[pair])
      receive_data(pair, word, t);
    if (dpsk_listen[pair]) receive_dpsk(pair, word);
    rx_count[pair]++;
  endfunction

endpackage

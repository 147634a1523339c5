package cierzo_pkg;

  // sizing
  parameter int ECHO_TAPS = 48;
  parameter int HISTORY_DEPTH = 128;
  parameter int FFE_TAPS = 16;
  parameter int DFE_TAPS = 128;

  // History entries skipped by the echo pass. The AFE's echo delay of four symbols, less the handoff symbol,
  // would skip three, but the half-symbol phase also hears the next two words, so the first two taps are
  // precursors and the pass starts two entries nearer the newest.
  parameter int ECHO_PRECURSORS = 2;
  parameter int ECHO_LATENCY = 3 - ECHO_PRECURSORS;

  // sample and symbol widths
  parameter int RX_SAMPLE_W = 14;
  parameter int TX_SYMBOL_W = 12;
  parameter int SIGNAL_W = 16;
  parameter int COEF_W = 16;

  // symbol schedule in clk_core cycles
  parameter int SYMBOL_PERIOD_DEFAULT = 98;
  parameter int PASS_WORDS = 64;

  // SRAM select on the memory access port
  parameter logic [1:0] RAM_EC0 = 2'd0;
  parameter logic [1:0] RAM_EC1 = 2'd1;
  parameter logic [1:0] RAM_DFE = 2'd2;

  // transmit modes, set by the sequencer
  parameter logic [2:0] TX_SILENT = 3'd0;
  parameter logic [2:0] TX_TONE = 3'd1;
  parameter logic [2:0] TX_PAM2 = 3'd2;
  parameter logic [2:0] TX_EXCHANGE = 3'd3;
  parameter logic [2:0] TX_DATA = 3'd4;

  // receive modes, set by the sequencer
  parameter logic [1:0] RX_IDLE = 2'd0;
  parameter logic [1:0] RX_PAM2 = 2'd1;
  parameter logic [1:0] RX_EXCHANGE = 2'd2;
  parameter logic [1:0] RX_DATA = 2'd3;

  // timing loop gears, set by the sequencer
  parameter logic [1:0] GEAR_TRACK = 2'd0;
  parameter logic [1:0] GEAR_ACQUIRE = 2'd1;
  parameter logic [1:0] GEAR_DATA = 2'd2;

  // symbols of the acquisition gear at the start of the timing phase
  parameter int ACQUIRE_SYMBOLS = 64;

  // activation states, as read in PAIR_STATUS
  parameter logic [3:0] ACT_IDLE = 4'd0;
  parameter logic [3:0] ACT_CLEAR = 4'd1;
  parameter logic [3:0] ACT_TONES = 4'd2;
  parameter logic [3:0] ACT_ECHO_TRAIN = 4'd3;
  parameter logic [3:0] ACT_TIMING = 4'd4;
  parameter logic [3:0] ACT_EQ_TRAIN = 4'd5;
  parameter logic [3:0] ACT_ECHO_TRAIN_R = 4'd6;
  parameter logic [3:0] ACT_EXCHANGE = 4'd7;
  parameter logic [3:0] ACT_DATA = 4'd8;
  parameter logic [3:0] ACT_WARM = 4'd9;
  parameter logic [3:0] ACT_SAVE = 4'd10;

  // soft reset length in clk_core cycles
  parameter int SOFT_RESET_CYCLES = 48;

endpackage

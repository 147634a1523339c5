// G.994.1 tone and DPSK source of one pair. A 16-bit phase accumulator steps once a transmit symbol by the
// carrier's increment, and a quarter-wave table turns its top eight bits into a sample of amplitude 1024. A DPSK
// send runs four bit periods of plain carrier and then the sixteen bits, where each bit 1 inverts the carrier
// against the previous bit. A bit period is 357 symbols.
module tx_tone
  import cierzo_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   symbol_step,
  input  logic [2:0]             tone_carrier,
  input  logic [15:0]            dpsk_bits,
  input  logic                   dpsk_send,
  output logic                   dpsk_busy,

  output logic [TX_SYMBOL_W-1:0] tone_sample
);

  localparam logic [8:0] BIT_SYMBOLS = 9'd357;
  localparam logic [4:0] LEAD_PERIODS = 5'd4;
  localparam logic [4:0] LAST_PERIOD = 5'd19;

  logic [15:0]            phase;
  logic [15:0]            phase_sum;
  logic [15:0]            increment;
  logic [15:0]            increment_q;
  logic [8:0]             symbol_count;
  logic [4:0]             bit_period;
  logic [15:0]            send_bits;
  logic                   invert;
  logic                   period_end;
  logic [4:0]             next_period;
  logic [5:0]             table_index;
  logic [10:0]            quarter_value;
  logic [10:0]            magnitude;
  logic                   negative;
  logic [TX_SYMBOL_W-1:0] signed_magnitude;

  // Increment per symbol for (8 + 4c) x 4 kHz at the nominal symbol rate of 140 MHz / 98 is (2 + c) x 734.003
  // in units of 2^-16 turns, so 16 bits hold every carrier to within 5 ppm.
  always_comb begin
    case (tone_carrier)
      3'd0: increment = 16'd1468;
      3'd1: increment = 16'd2202;
      3'd2: increment = 16'd2936;
      3'd3: increment = 16'd3670;
      3'd4: increment = 16'd4404;
      3'd5: increment = 16'd5138;
      3'd6: increment = 16'd5872;
      default: increment = 16'd6606;
    endcase
  end

  // The next phase is summed every cycle, so the symbol step only selects it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment_q <= '0;
      phase_sum <= '0;
      phase <= '0;
    end else begin
      increment_q <= increment;
      phase_sum <= phase + increment_q;
      if (symbol_step) begin
        phase <= phase_sum;
      end
    end
  end

  // DPSK bit timing
  assign period_end = (symbol_count == BIT_SYMBOLS - 9'd1);
  assign next_period = bit_period + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dpsk_busy <= 1'b0;
      symbol_count <= '0;
      bit_period <= '0;
      send_bits <= '0;
      invert <= 1'b0;
    end else if (!dpsk_busy) begin
      if (dpsk_send) begin
        dpsk_busy <= 1'b1;
        symbol_count <= '0;
        bit_period <= '0;
        send_bits <= dpsk_bits;
      end
    end else if (symbol_step) begin
      if (!period_end) begin
        symbol_count <= symbol_count + 9'd1;
      end else begin
        symbol_count <= '0;
        bit_period <= next_period;
        if (bit_period == LAST_PERIOD) begin
          dpsk_busy <= 1'b0;
        end else if (next_period >= LEAD_PERIODS) begin
          invert <= invert ^ send_bits[0];
          send_bits <= {1'b0, send_bits[15:1]};
        end
      end
    end
  end

  // quarter-wave lookup
  assign table_index = phase[14] ? ~phase[13:8] : phase[13:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
      negative <= 1'b0;
    end else begin
      magnitude <= quarter_value;
      negative <= phase[15] ^ invert;
    end
  end

  assign signed_magnitude = {1'b0, magnitude};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_sample <= '0;
    end else if (negative) begin
      tone_sample <= -signed_magnitude;
    end else begin
      tone_sample <= signed_magnitude;
    end
  end

  // Entry i holds round(1024 sin(2 pi (i + 0.5) / 256)), so the table folds without a repeated sample.
  always_comb begin
    case (table_index)
      6'd0: quarter_value = 11'd13;
      6'd1: quarter_value = 11'd38;
      6'd2: quarter_value = 11'd63;
      6'd3: quarter_value = 11'd88;
      6'd4: quarter_value = 11'd113;
      6'd5: quarter_value = 11'd138;
      6'd6: quarter_value = 11'd163;
      6'd7: quarter_value = 11'd187;
      6'd8: quarter_value = 11'd212;
      6'd9: quarter_value = 11'd237;
      6'd10: quarter_value = 11'd261;
      6'd11: quarter_value = 11'd285;
      6'd12: quarter_value = 11'd309;
      6'd13: quarter_value = 11'd333;
      6'd14: quarter_value = 11'd357;
      6'd15: quarter_value = 11'd380;
      6'd16: quarter_value = 11'd403;
      6'd17: quarter_value = 11'd426;
      6'd18: quarter_value = 11'd449;
      6'd19: quarter_value = 11'd472;
      6'd20: quarter_value = 11'd494;
      6'd21: quarter_value = 11'd516;
      6'd22: quarter_value = 11'd537;
      6'd23: quarter_value = 11'd558;
      6'd24: quarter_value = 11'd579;
      6'd25: quarter_value = 11'd600;
      6'd26: quarter_value = 11'd620;
      6'd27: quarter_value = 11'd640;
      6'd28: quarter_value = 11'd659;
      6'd29: quarter_value = 11'd678;
      6'd30: quarter_value = 11'd697;
      6'd31: quarter_value = 11'd715;
      6'd32: quarter_value = 11'd733;
      6'd33: quarter_value = 11'd750;
      6'd34: quarter_value = 11'd767;
      6'd35: quarter_value = 11'd784;
      6'd36: quarter_value = 11'd799;
      6'd37: quarter_value = 11'd815;
      6'd38: quarter_value = 11'd830;
      6'd39: quarter_value = 11'd844;
      6'd40: quarter_value = 11'd858;
      6'd41: quarter_value = 11'd872;
      6'd42: quarter_value = 11'd885;
      6'd43: quarter_value = 11'd897;
      6'd44: quarter_value = 11'd909;
      6'd45: quarter_value = 11'd920;
      6'd46: quarter_value = 11'd931;
      6'd47: quarter_value = 11'd941;
      6'd48: quarter_value = 11'd951;
      6'd49: quarter_value = 11'd960;
      6'd50: quarter_value = 11'd968;
      6'd51: quarter_value = 11'd976;
      6'd52: quarter_value = 11'd983;
      6'd53: quarter_value = 11'd990;
      6'd54: quarter_value = 11'd996;
      6'd55: quarter_value = 11'd1002;
      6'd56: quarter_value = 11'd1007;
      6'd57: quarter_value = 11'd1011;
      6'd58: quarter_value = 11'd1015;
      6'd59: quarter_value = 11'd1018;
      6'd60: quarter_value = 11'd1020;
      6'd61: quarter_value = 11'd1022;
      6'd62: quarter_value = 11'd1023;
      default: quarter_value = 11'd1024;
    endcase
  end

endmodule

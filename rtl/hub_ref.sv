// Hub frame reference, locked in phase and rate to the transmit framers' hyperframe start.
module hub_ref
  import deq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync,           // tx_hf_sync after its pin register

  output logic        hub_strobe,
  output logic        hub_hf_start,
  output logic        hub_bf_start,
  output logic [12:0] hub_phase,      // detector window phase, not the NCO
  output logic [7:0]  hub_hf,         // 0 to 149
  output logic [11:0] hub_bfn,

  output logic        hub_locked,
  output logic        hub_valid,
  output logic [2:0]  hub_stage,
  output logic        sync_lost,      // HUB_STICKY set terms
  output logic        realigned,
  output logic [21:0] hub_error,      // 13.8 words, signed
  output logic [18:0] hub_freq        // 2^-16 NCO units a cycle, signed
);

  localparam int FRACTION = 16;
  localparam logic [28:0] NCO_TOP = 29'(NCO_MOD) << FRACTION;
  localparam logic [12:0] SYNC_ACC = 13'(HUB_SYNC_POSITION - NCO_MOD);   // word 1 and this phase
  localparam logic [12:0] ERROR_SCALE = 13'd4881;                      // 256/6875 in 2^-17
  localparam logic [3:0]  SEQ_LAST = 4'(HUB_ACTION_DELAY - 1);
  localparam logic signed [18:0] TRACK_LIMIT = 19'sd13750;            // 2 words
  localparam logic signed [18:0] FIRST_LIMIT = 19'sd48125;            // 7 words

  // WINDOW PHASE
  // The phase detectors of the ports need windows of exactly 6,875 cycles, which the
  // corrected NCO no longer gives, so they get this free-running nominal count.
  logic [13:0] window_sum;

  assign window_sum = {1'b0, hub_phase} + 14'(NCO_STEP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hub_phase <= '0;
    end else if (window_sum >= 14'(NCO_MOD)) begin
      hub_phase <= 13'(window_sum - 14'(NCO_MOD));
    end else begin
      hub_phase <= window_sum[12:0];
    end
  end

  // NCO
  logic [28:0]        acc;
  logic [12:0]        word;           // word of the next strobe
  logic signed [20:0] rate;           // loop correction of the step, 2^-16 units
  logic [14:0]        debt;           // NCO units still to withhold after an alignment
  logic               pause;
  logic [28:0]        step;
  logic [28:0]        advance;
  logic [29:0]        acc_sum;
  logic [29:0]        acc_wrapped;
  logic               wrap;
  logic               align;
  logic [12:0]        jump;
  logic [14:0]        rest;

  assign pause = debt >= 15'(NCO_STEP);
  assign step = (29'(NCO_STEP) << FRACTION) + 29'(rate);
  assign advance = pause ? '0 : step - ({16'd0, debt[12:0]} << FRACTION);
  assign acc_sum = {1'b0, acc} + {1'b0, advance};
  assign acc_wrapped = acc_sum - {1'b0, NCO_TOP};
  assign wrap = !acc_wrapped[29];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
      word <= '0;
      debt <= '0;
      hub_strobe <= 1'b0;
      hub_hf_start <= 1'b0;
      hub_bf_start <= 1'b0;
      hub_hf <= '0;
      hub_bfn <= '0;
    end else begin
      acc <= wrap ? acc_wrapped[28:0] : acc_sum[28:0];
      hub_strobe <= wrap;
      hub_hf_start <= wrap && word == '0;
      hub_bf_start <= wrap && word[4:0] == '0;

      // An alignment moves the word count by a multiple of 4 only, so the carrier order
      // of the strobes, which the ports count from hub_hf_start, never breaks. The rest
      // of the error is taken out by withholding updates.
      word <= word + 13'(wrap) - (align ? jump : 13'd0);

      if (align) begin
        debt <= rest;
      end else if (pause) begin
        debt <= debt - 15'(NCO_STEP);
      end else begin
        debt <= '0;
      end

      if (wrap && word == 13'h1FFF) begin
        hub_hf <= hub_hf == 8'd149 ? 8'd0 : hub_hf + 8'd1;
        if (hub_hf == 8'd149) begin
          hub_bfn <= hub_bfn + 12'd1;
        end
      end
    end
  end

  // SYNC CAPTURE
  // The error is taken on the state after the sync edge: word - 1 + acc / 6875 words,
  // less the rest of an alignment still withheld (debt) and the expected 9,216 units,
  // split into a word part and an accumulator part of -2,341 to 4,533 units. A sync that
  // comes while the last one is still being worked on is ignored.
  logic               sync_prev;
  logic               sync_event;
  logic [3:0]         seq;
  logic signed [12:0] word_error;
  logic signed [13:0] acc_error;
  logic [1:0]         owed_words;     // debt = owed_words x 6875 + owed_units
  logic [12:0]        owed_units;
  logic               owed_borrow;
  logic [12:0]        acc_left;       // acc / 2^16 less owed_units, modulo 6875

  assign sync_event = sync && !sync_prev && seq == '0;

  always_comb begin
    if (debt >= 15'd20625) begin
      owed_words = 2'd3;
      owed_units = 13'(debt - 15'd20625);
    end else if (debt >= 15'd13750) begin
      owed_words = 2'd2;
      owed_units = 13'(debt - 15'd13750);
    end else if (debt >= 15'd6875) begin
      owed_words = 2'd1;
      owed_units = 13'(debt - 15'd6875);
    end else begin
      owed_words = 2'd0;
      owed_units = debt[12:0];
    end
  end

  assign owed_borrow = acc[28:16] < owed_units;
  assign acc_left = owed_borrow ? 13'(acc[28:16] + 13'(NCO_MOD) - owed_units) : 13'(acc[28:16] - owed_units);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_prev <= 1'b0;
      seq <= '0;
      word_error <= '0;
      acc_error <= '0;
    end else begin
      sync_prev <= sync;
      if (sync_event) begin
        seq <= 4'd1;
        word_error <= $signed(word - 13'd2 - 13'(owed_words) - 13'(owed_borrow));
        acc_error <= $signed({1'b0, acc_left}) - $signed({1'b0, SYNC_ACC});
      end else if (seq == SEQ_LAST) begin
        seq <= '0;
      end else if (seq != '0) begin
        seq <= seq + 4'd1;
      end
    end
  end

  // ERROR DECODE
  // The loop takes only errors within 7 words, which fit in 17 bits. Their multiple of 6875
  // comes from a table of the word errors -10 to +9, and every other word error is out of range.
  logic               word_small;
  logic signed [17:0] word_units;
  logic signed [18:0] error_full;
  logic signed [16:0] loop_error_d;
  logic               borrow;
  logic [12:0]        word_floor;
  logic [13:0]        acc_floor;
  logic [14:0]        word_rest;

  assign word_small = word_error >= -13'sd10 && word_error <= 13'sd9;

  always_comb begin
    case (word_error[4:0])
      5'h16:   word_units = -18'sd68750;
      5'h17:   word_units = -18'sd61875;
      5'h18:   word_units = -18'sd55000;
      5'h19:   word_units = -18'sd48125;
      5'h1A:   word_units = -18'sd41250;
      5'h1B:   word_units = -18'sd34375;
      5'h1C:   word_units = -18'sd27500;
      5'h1D:   word_units = -18'sd20625;
      5'h1E:   word_units = -18'sd13750;
      5'h1F:   word_units = -18'sd6875;
      5'h01:   word_units = 18'sd6875;
      5'h02:   word_units = 18'sd13750;
      5'h03:   word_units = 18'sd20625;
      5'h04:   word_units = 18'sd27500;
      5'h05:   word_units = 18'sd34375;
      5'h06:   word_units = 18'sd41250;
      5'h07:   word_units = 18'sd48125;
      5'h08:   word_units = 18'sd55000;
      5'h09:   word_units = 18'sd61875;
      default: word_units = 18'sd0;
    endcase
  end

  assign error_full = 19'(word_units) + 19'(acc_error);
  assign loop_error_d = 17'(error_full);

  // whole error = (word_floor + rest / 6875) words with rest in 0 to 27,499 units
  assign borrow = acc_error[13];
  assign word_floor = word_error - 13'(borrow);
  assign acc_floor = borrow ? 14'(acc_error + 14'sd6875) : 14'(acc_error);

  always_comb begin
    case (word_floor[1:0])
      2'd0:    word_rest = 15'd0;
      2'd1:    word_rest = 15'd6875;
      2'd2:    word_rest = 15'd13750;
      default: word_rest = 15'd20625;
    endcase
  end

  // The captured error holds until the action, so these need no registers.
  assign jump = {word_floor[12:2], 2'b00};
  assign rest = word_rest + 15'(acc_floor);

  // TRACKING WINDOW
  // The first sync after an alignment measures the rate offset over one hyperframe, so the
  // loop tracks it up to 7 words. The window is set in the cycle after the capture, since the
  // error and the stage hold until the action.
  logic               first_update;
  logic signed [18:0] limit;
  logic               in_range;
  logic [2:0]         stage;
  logic [7:0]         stage_count;

  assign first_update = stage == '0 && stage_count == '0;
  assign limit = first_update ? FIRST_LIMIT : TRACK_LIMIT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_range <= 1'b0;
    end else if (seq == 4'd1) begin
      in_range <= word_small && error_full >= -limit && error_full <= limit;
    end
  end

  // LOOP OPERANDS
  // The stage's shifts are made one step a cycle in the 7 cycles after the decode,
  // for a fixed latency whatever the stage: integral step e * 2^(14 - 2 stage) and
  // proportional term e * 2^(3 - stage), rounded down.
  logic signed [30:0] integral_step;
  logic signed [19:0] proportional_step;
  logic               shifting;

  assign shifting = seq >= 4'd2 && seq <= 4'd8 && 3'(seq - 4'd2) < hub_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integral_step <= '0;
      proportional_step <= '0;
    end else if (seq == 4'd1) begin
      integral_step <= 31'(loop_error_d) <<< 14;
      proportional_step <= 20'(loop_error_d) <<< 3;
    end else if (shifting) begin
      integral_step <= integral_step >>> 2;
      proportional_step <= proportional_step >>> 1;
    end
  end

  // ERROR IN WORDS
  // floor(acc_error x 4881 / 2^13) is built one multiplier bit a cycle, least significant
  // first. Each step halves with an arithmetic shift, which floors exactly like the whole
  // product would, so the accumulator needs only 15 bits.
  logic signed [14:0] scaled;
  logic signed [15:0] scaled_sum;
  logic signed [10:0] scaled_words;   // 13.8 words of the accumulator part, rounded
  logic [3:0]         scale_bit;

  assign scale_bit = seq - 4'd1;
  assign scaled_sum = 16'(scaled) + (ERROR_SCALE[scale_bit] ? 16'(acc_error) : 16'sd0);
  assign scaled_words = 11'((scaled + 15'sd8) >>> 4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled <= '0;
    end else if (sync_event) begin
      scaled <= '0;
    end else if (seq >= 4'd1 && seq <= 4'd13) begin
      scaled <= 15'(scaled_sum >>> 1);
    end
  end

  // LOCK CONTROL
  logic        act;
  logic        track;
  logic [14:0] silence;
  logic        timeout;

  assign act = seq == SEQ_LAST;
  assign align = act && !(hub_locked && in_range);
  assign track = act && hub_locked && in_range;
  assign timeout = hub_locked && silence == 15'(HUB_LOSS_CYCLES - 1) && !sync_event;
  assign sync_lost = timeout;
  assign realigned = align && hub_locked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hub_locked <= 1'b0;
      silence <= '0;
      hub_error <= '0;
    end else begin
      if (sync_event) begin
        silence <= '0;
      end else if (silence != 15'(HUB_LOSS_CYCLES - 1)) begin
        silence <= silence + 15'd1;
      end

      if (act) begin
        hub_error <= (22'(word_error) <<< 8) + 22'(scaled_words);
      end

      if (align) begin
        hub_locked <= 1'b1;
      end else if (timeout) begin
        hub_locked <= 1'b0;
      end
    end
  end

  // RATE LOOP
  // The proportional term is held as e * 2^(3 - stage) and subtracted from the rate.
  logic signed [30:0] integral;
  logic signed [19:0] proportional;
  logic signed [31:0] integral_sum;
  logic               stage_done;
  logic               relearn;
  logic               repeat_align;

  assign integral_sum = 32'(integral) - 32'(integral_step);

  // The word restarts at nominal only when the first window fails twice in a row, so that a
  // word too far from the framers' rate is learnt again but a single stray sync, which costs
  // two alignments, leaves it alone.
  assign relearn = align && first_update && repeat_align;
  assign stage_done = stage != 3'd7 && stage_count == (8'd2 << stage) - 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integral <= '0;
      proportional <= '0;
      stage <= '0;
      stage_count <= '0;
      rate <= '0;
      repeat_align <= 1'b0;
    end else begin
      rate <= 21'(integral >>> 12) - 21'(proportional);

      // An alignment takes its error out of the grid, so it leaves the integral as it was,
      // unless the first window has just failed twice.
      if (relearn) begin
        integral <= '0;
      end else if (track) begin
        if (integral_sum[31] == integral_sum[30]) begin
          integral <= integral_sum[30:0];
        end else begin
          integral <= integral_sum[31] ? 31'sh40000000 : 31'sh3FFFFFFF;
        end
      end

      if (align || timeout) begin
        proportional <= '0;
      end else if (track) begin
        proportional <= proportional_step;
      end

      if (align) begin
        repeat_align <= first_update;
      end else if (track) begin
        repeat_align <= 1'b0;
      end

      if (align) begin
        stage <= '0;
        stage_count <= '0;
      end else if (track && stage_done) begin
        stage <= stage + 3'd1;
        stage_count <= '0;
      end else if (track) begin
        stage_count <= stage_count + 8'd1;
      end
    end
  end

  assign hub_stage = stage;

  // In stages 0 and 1 the sync jitter moves the grid, and with it every chain delay, by
  // more than the repeat tolerance from one hyperframe to the next, so the chain compare
  // waits. The stage returns to 0 only at an alignment, so the flag holds through a loss.
  assign hub_valid = stage >= 3'(HUB_VALID_STAGE);
  assign hub_freq = 19'(integral >>> 12);

endmodule

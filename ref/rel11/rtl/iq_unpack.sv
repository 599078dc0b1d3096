// Unpacks frame words into per-carrier sample windows for the interpolator.
module iq_unpack
  import deq_pkg::*;
(
  input  logic                                   clk_core,
  input  logic                                   rst_core_sync_n,
  input  logic                                   ready,

  // HUB
  input  logic                                   hub_strobe_q,
  input  logic                                   hub_hf_start_q,
  // Only the slot's carrier bits are used here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0]                            hub_word,
  /* verilator lint_on UNUSEDSIGNAL */

  // WORDS FROM THE BUFFER
  output logic                                   word_req,
  input  logic                                   word_valid,
  input  logic [WORD_W-1:0]                      word_data,
  input  logic [4:0]                             word_index,
  input  logic [7:0]                             word_bf,

  // OFFSET FROM THE SERVO
  input  logic                                   step_up,
  input  logic                                   step_down,
  input  logic [11:0]                            phase,
  output logic                                   step_done,

  // MEASUREMENT SAMPLE
  output logic                                   meas_valid,
  output logic [7:0]                             meas_bf,
  output logic [11:0]                            meas_phase,

  // TAPS TO THE INTERPOLATOR
  output logic                                   tap_valid,
  output logic                                   tap_sof,
  output logic [1:0]                             tap_carrier,
  output logic [11:0]                            tap_phase,
  output logic [INTERP_ORDER:0][SAMPLE_W-1:0]    tap_i,
  output logic [INTERP_ORDER:0][SAMPLE_W-1:0]    tap_q
);

  localparam int ORDER   = INTERP_ORDER;
  localparam int BASE    = (ORDER == 2) ? 0 : 1;       // taps newer than x0
  localparam int WINDOW  = 4 * (ORDER + 1);            // samples the taps span
  localparam int DEPTH   = WINDOW + UNPACK_LEAD + 5;   // plus a set for a step down and one sample over
  localparam int SETS    = (DEPTH + 3) / 4;
  localparam int COUNT_W = 6;                         // holds DEPTH for every order
  localparam int PAIR_W  = 2 * SAMPLE_W;

  // STROBE AND CARRIER

  logic [1:0] carrier;
  logic       consume;
  logic       boundary;

  assign carrier = hub_hf_start_q ? 2'd0 : hub_word[1:0] + 2'd1;

  // WORD REQUESTS
  // Each request counts the samples its word will bring, so the lead never overshoots.
  // Words 0 and 1 of a frame are control words and bring none; payload words 14 and 29
  // complete two samples.

  logic [4:0]          request_index;
  logic [1:0]          request_samples;
  logic [COUNT_W-1:0]  promised;
  logic [COUNT_W-1:0]  promised_next;
  logic [COUNT_W-1:0]  stored;
  logic [COUNT_W-1:0]  stored_next;
  logic [COUNT_W-1:0]  target;
  logic [3:0]          consumed;

  always_comb begin
    if (request_index < 5'd2) begin
      request_samples = 2'd0;
    end else if (request_index == 5'd16 || request_index == 5'd31) begin
      request_samples = 2'd2;
    end else begin
      request_samples = 2'd1;
    end
  end

  assign target        = COUNT_W'(WINDOW + UNPACK_LEAD) + (step_down ? COUNT_W'(4) : COUNT_W'(0));
  assign promised_next = promised + (word_req ? COUNT_W'(request_samples) : COUNT_W'(0)) - COUNT_W'(consumed);

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      word_req      <= 1'b0;
      request_index <= '0;
      promised      <= '0;
    end else if (!ready) begin
      word_req      <= 1'b0;
      request_index <= '0;
      promised      <= '0;
    end else begin
      word_req      <= promised_next < target;
      promised      <= promised_next;
      if (word_req) begin
        request_index <= request_index + 5'd1;
      end
    end
  end

  // GEARBOX
  // Words are registered on arrival so the decode below starts from flops, because its
  // outputs fan out to every entry of the store. Sample n of a frame starts at payload
  // bit 30n, and payload word p completes the sample that starts 32 - 2 * (p mod 15)
  // bits into the previous word.

  logic                word_valid_q;
  logic [WORD_W-1:0]   word_data_q;
  logic [4:0]          word_index_q;
  logic [7:0]          word_bf_q;
  logic [WORD_W-1:0]   previous;
  logic [4:0]          payload;
  logic [4:0]          cycle_position;
  logic [5:0]          offset;
  logic [2*WORD_W-1:0] joined;
  logic [PAIR_W-1:0]   first_sample;
  logic [PAIR_W-1:0]   second_sample;
  logic [1:0]          arriving;
  logic                set_start;
  logic                frame_start;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      word_valid_q <= 1'b0;
    end else begin
      word_valid_q <= ready && word_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    word_data_q  <= word_data;
    word_index_q <= word_index;
    word_bf_q    <= word_bf;
  end

  assign payload        = word_index_q - 5'd2;
  assign cycle_position = (payload >= 5'd15) ? payload - 5'd15 : payload;
  assign offset         = 6'd32 - {cycle_position, 1'b0};
  assign joined         = {word_data_q, previous};
  assign first_sample   = joined[offset +: PAIR_W];
  assign second_sample  = word_data_q[WORD_W-1:2];
  assign set_start      = cycle_position[1:0] == 2'd0;
  assign frame_start    = word_index_q == 5'd2;

  always_comb begin
    if (!ready || !word_valid_q || word_index_q < 5'd2) begin
      arriving = 2'd0;
    end else if (cycle_position == 5'd14) begin
      arriving = 2'd2;
    end else begin
      arriving = 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (word_valid_q) begin
      previous <= word_data_q;
    end
  end

  // STEP DECISION
  // A step down moves every window by two sets, so it waits until the extra set has
  // arrived and the normal lead remains after the move.

  logic       step_down_ready;
  logic [1:0] shift_sets;
  logic       phase_load;

  assign step_down_ready = stored >= COUNT_W'(WINDOW + UNPACK_LEAD - 4);
  assign boundary        = consume && carrier == 2'd3;

  always_comb begin
    shift_sets = 2'd0;
    phase_load = 1'b0;
    if (boundary) begin
      phase_load = 1'b1;
      if (step_up) begin
        shift_sets = 2'd0;
      end else if (step_down && step_down_ready) begin
        shift_sets = 2'd2;
      end else begin
        shift_sets = 2'd1;
        phase_load = !step_down;
      end
    end
  end

  assign consumed    = {shift_sets, 2'b00};
  assign stored_next = stored + COUNT_W'(arriving) - COUNT_W'(consumed);

  // SAMPLE STORE
  // Entry 0 is carrier 0 of the oldest set in the window. Sets move down by whole sets
  // at the boundary after carrier 3 while new samples land behind the last stored one.

  logic [PAIR_W-1:0]  sample    [DEPTH];
  logic [8:0]         set_tag   [SETS];       // first set of a frame, frame number
  logic [COUNT_W-1:0] write_position;
  logic [COUNT_W-3:0] write_set;
  logic [1:0]         write_carrier;

  assign write_position = stored - COUNT_W'(consumed);
  assign write_set      = write_position[COUNT_W-1:2];
  assign write_carrier  = write_position[1:0];

  // A sample of carrier c can only land in an entry of carrier c, and the second sample
  // of a word is always carrier 3 behind a carrier 2.
  always_ff @(posedge clk_core) begin
    for (int s = 0; s < SETS; s++) begin
      for (int c = 0; c < 4; c++) begin
        if (4 * s + c < DEPTH) begin
          if (arriving != 2'd0 && write_set == (COUNT_W-2)'(s) && write_carrier == 2'(c)) begin
            sample[4*s + c] <= first_sample;
          end else if (c == 3 && arriving == 2'd2 && write_set == (COUNT_W-2)'(s)) begin
            sample[4*s + c] <= second_sample;
          end else if (shift_sets == 2'd1 && 4 * s + c + 4 < DEPTH) begin
            sample[4*s + c] <= sample[(4*s + c + 4) % DEPTH];
          end else if (shift_sets == 2'd2 && 4 * s + c + 8 < DEPTH) begin
            sample[4*s + c] <= sample[(4*s + c + 8) % DEPTH];
          end
        end
      end
    end

    for (int s = 0; s < SETS; s++) begin
      if (arriving != 2'd0 && set_start && write_set == (COUNT_W-2)'(s) && write_carrier == 2'd0) begin
        set_tag[s] <= {frame_start, word_bf_q};
      end else if (shift_sets == 2'd1 && s + 1 < SETS) begin
        set_tag[s] <= set_tag[(s + 1) % SETS];
      end else if (shift_sets == 2'd2 && s + 2 < SETS) begin
        set_tag[s] <= set_tag[(s + 2) % SETS];
      end
    end
  end

  // CONSUMPTION
  // Output starts on a carrier 0 strobe once the windows hold their full lead.

  logic       primed;
  logic [11:0] phase_use;

  assign consume = hub_strobe_q && primed;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      stored    <= '0;
      primed    <= 1'b0;
      phase_use <= '0;
      step_done <= 1'b0;
    end else if (!ready) begin
      stored    <= '0;
      primed    <= 1'b0;
      step_done <= 1'b0;
    end else begin
      stored    <= stored_next;
      step_done <= boundary && (step_up || shift_sets == 2'd2);
      if (!primed && hub_strobe_q && carrier == 2'd0 && stored >= COUNT_W'(WINDOW + UNPACK_LEAD - 4)) begin
        primed    <= 1'b1;
        phase_use <= phase;
      end else if (phase_load) begin
        phase_use <= phase;
      end
    end
  end

  // TAPS
  // Taps go newest first, so the polynomial in +mu on them gives the value mu samples
  // before x0, which is the delay the phase stands for.

  logic [8:0] x0_tag;

  assign x0_tag = set_tag[ORDER - BASE];

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      tap_valid  <= 1'b0;
      tap_sof    <= 1'b0;
      meas_valid <= 1'b0;
    end else begin
      tap_valid  <= ready && consume;
      tap_sof    <= ready && consume && carrier == 2'd0 && x0_tag == 9'h100;
      meas_valid <= ready && consume && carrier == 2'd0 && x0_tag[8];
    end
  end

  always_ff @(posedge clk_core) begin
    if (consume) begin
      tap_carrier <= carrier;
      tap_phase   <= phase_use;
      meas_bf     <= x0_tag[7:0];
      meas_phase  <= phase_use;
      for (int j = 0; j <= ORDER; j++) begin
        tap_i[j] <= sample[4 * (ORDER - j) + int'(carrier)][PAIR_W-1:SAMPLE_W];
        tap_q[j] <= sample[4 * (ORDER - j) + int'(carrier)][SAMPLE_W-1:0];
      end
    end
  end

endmodule

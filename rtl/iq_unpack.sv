// Unpacks frame words into per-carrier sample windows for the interpolator.
module iq_unpack
  import deq_pkg::*;
(
  input  logic                                   clk_core,
  input  logic                                   rst_core_sync_n,
  input  logic                                   ready,
  input  logic                                   scan_en,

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
  localparam int SET_W   = $clog2(SETS);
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
  // A ring of SETS sets of four carrier entries. Window set s is ring set base + s, so a
  // window move only steps base and every sample stays where it was written. Each entry
  // and tag loads through its own clock gate instead of a hold mux.

  logic [SET_W-1:0]   base;
  logic [SET_W:0]     base_sum;
  logic [SET_W:0]     write_sum;
  logic [SET_W-1:0]   write_set;
  logic [1:0]         write_carrier;
  logic [SETS-1:0]    set_write;
  logic [3:0]         carrier_write;
  logic [PAIR_W-1:0]  last_sample;                 // carrier 3 entries
  logic [PAIR_W-1:0]  sample  [SETS][4];
  logic [8:0]         set_tag [SETS];              // first set of a frame, frame number

  assign base_sum = (SET_W+1)'(base) + (SET_W+1)'(shift_sets);

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      base <= '0;
    end else if (base_sum >= (SET_W+1)'(SETS)) begin
      base <= SET_W'(base_sum - (SET_W+1)'(SETS));
    end else begin
      base <= SET_W'(base_sum);
    end
  end

  // Window position stored of the old base is post-shift position stored - consumed of
  // the new one, so the write set does not depend on the shift in the same cycle.
  assign write_sum     = (SET_W+1)'(base) + (SET_W+1)'(stored[COUNT_W-1:2]);
  assign write_set     = (write_sum >= (SET_W+1)'(SETS)) ? SET_W'(write_sum - (SET_W+1)'(SETS)) : SET_W'(write_sum);
  assign write_carrier = stored[1:0];

  // A sample of carrier c can only land in an entry of carrier c, and the second sample
  // of a word is always carrier 3 behind a carrier 2.
  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      set_write[s] = write_set == SET_W'(s);
    end
    for (int c = 0; c < 3; c++) begin
      carrier_write[c] = arriving != 2'd0 && write_carrier == 2'(c);
    end
    carrier_write[3] = arriving == 2'd2 || (arriving != 2'd0 && write_carrier == 2'd3);
  end

  assign last_sample = (write_carrier == 2'd3) ? first_sample : second_sample;

  for (genvar s = 0; s < SETS; s++) begin : g_set
    for (genvar c = 0; c < 4; c++) begin : g_entry
      logic              entry_clk;
      logic [PAIR_W-1:0] entry_q;

      deq_clock_gate u_gate (
        .clk     (clk_core),
        .enable  (set_write[s] && carrier_write[c]),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      if (c == 3) begin : g_last
        always_ff @(posedge entry_clk) begin
          entry_q <= last_sample;
        end
      end else begin : g_first
        always_ff @(posedge entry_clk) begin
          entry_q <= first_sample;
        end
      end

      assign sample[s][c] = entry_q;
    end

    logic       tag_clk;
    logic [8:0] tag_q;

    deq_clock_gate u_tag_gate (
      .clk     (clk_core),
      .enable  (set_write[s] && carrier_write[0] && set_start),
      .scan_en (scan_en),
      .gclk    (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_q <= {frame_start, word_bf_q};
    end

    assign set_tag[s] = tag_q;
  end

  // CONSUMPTION
  // The carrier 0 strobe that finds the full lead sets primed, and the first consume is
  // the strobe after it.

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
  // before x0, which is the delay the phase stands for. The carrier is picked in every
  // set first, then each tap picks its set with the one-hot base turned by its offset.

  logic [SETS-1:0]   base_hot;
  logic [3:0]        carrier_hot;
  logic [PAIR_W-1:0] carrier_pick [SETS];
  logic [PAIR_W-1:0] tap_pick     [ORDER+1];
  logic [8:0]        x0_tag;

  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      base_hot[s] = base == SET_W'(s);
    end
    for (int c = 0; c < 4; c++) begin
      carrier_hot[c] = carrier == 2'(c);
    end

    for (int s = 0; s < SETS; s++) begin
      carrier_pick[s] = '0;
      for (int c = 0; c < 4; c++) begin
        carrier_pick[s] = carrier_pick[s] | ({PAIR_W{carrier_hot[c]}} & sample[s][c]);
      end
    end

    for (int j = 0; j <= ORDER; j++) begin
      tap_pick[j] = '0;
      for (int s = 0; s < SETS; s++) begin
        tap_pick[j] = tap_pick[j] | ({PAIR_W{base_hot[(s + SETS - ORDER + j) % SETS]}} & carrier_pick[s]);
      end
    end

    x0_tag = '0;
    for (int s = 0; s < SETS; s++) begin
      x0_tag = x0_tag | ({9{base_hot[(s + SETS - ORDER + BASE) % SETS]}} & set_tag[s]);
    end
  end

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
        tap_i[j] <= tap_pick[j][PAIR_W-1:SAMPLE_W];
        tap_q[j] <= tap_pick[j][SAMPLE_W-1:0];
      end
    end
  end

  // SAMENESS WITH THE SHIFTING STORE
  // The ring holds the window of a store that shifts its samples down at each boundary
  // only while every write lands inside DEPTH and every read lies below stored. The checks
  // start once the core reset has acted, because registers start from any value.

  logic reset_seen = 1'b0;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  always @(posedge clk_core) begin
    a_promised_bound: assert (!reset_seen || (stored <= promised && int'(promised) <= DEPTH - 1));
    a_write_below: assert (!reset_seen || arriving == 2'd0 || stored >= COUNT_W'(consumed));
    a_write_top: assert (!reset_seen || arriving == 2'd0 || int'(stored) <= DEPTH - 2);
    a_pair_top: assert (!reset_seen || arriving != 2'd2 || 4 * int'(stored[COUNT_W-1:2]) + 3 <= DEPTH - 2);
    a_ring_wrap: assert (!reset_seen || (int'(base) < SETS && (arriving == 2'd0 || int'(stored[COUNT_W-1:2]) < SETS)));
    a_taps_stored: assert (!reset_seen || !(ready && consume) || int'(stored) > 4 * ORDER + int'(carrier));
    a_tag_stored: assert (!reset_seen || !(ready && consume && carrier == 2'd0) || int'(stored) > 4 * (ORDER - BASE));
  end

endmodule

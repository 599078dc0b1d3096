// Runs the present iq_unpack beside release 1.1's and stops at the first output that differs.
module iq_unpack_tb;
  import r11_deq_pkg::*;

  localparam int ORDER    = INTERP_ORDER;
  localparam int WINDOW   = 4 * (ORDER + 1);
  localparam int LEAD     = WINDOW + UNPACK_LEAD;
  localparam int DEPTH    = LEAD + 5;
  localparam int SETS     = (DEPTH + 3) / 4;
  localparam int READ_TOP = 4 * ORDER;

  // CLOCK

  logic clk_core = 1'b0;

  always #5 clk_core = ~clk_core;

  // INPUTS

  logic              rst_core_sync_n = 1'b1;
  logic              ready           = 1'b0;
  logic              scan_en         = 1'b0;
  logic              hub_strobe_q    = 1'b0;
  logic              hub_hf_start_q  = 1'b0;
  logic [12:0]       hub_word        = '0;
  logic              word_valid      = 1'b0;
  logic [WORD_W-1:0] word_data       = '0;
  logic [4:0]        word_index      = '0;
  logic [7:0]        word_bf         = '0;
  logic              step_up         = 1'b0;
  logic              step_down       = 1'b0;
  logic [11:0]       phase           = '0;

  // OUTPUTS

  logic                                new_word_req,    r11_word_req;
  logic                                new_step_done,   r11_step_done;
  logic                                new_meas_valid,  r11_meas_valid;
  logic [7:0]                          new_meas_bf,     r11_meas_bf;
  logic [11:0]                         new_meas_phase,  r11_meas_phase;
  logic                                new_tap_valid,   r11_tap_valid;
  logic                                new_tap_sof,     r11_tap_sof;
  logic [1:0]                          new_tap_carrier, r11_tap_carrier;
  logic [11:0]                         new_tap_phase,   r11_tap_phase;
  logic [INTERP_ORDER:0][SAMPLE_W-1:0] new_tap_i,       r11_tap_i;
  logic [INTERP_ORDER:0][SAMPLE_W-1:0] new_tap_q,       r11_tap_q;

  new_iq_unpack u_new (
    .clk_core        (clk_core),
    .rst_core_sync_n (rst_core_sync_n),
    .ready           (ready),
`ifdef UNPACK_SCAN_EN
    .scan_en         (scan_en),
`endif
    .hub_strobe_q    (hub_strobe_q),
    .hub_hf_start_q  (hub_hf_start_q),
    .hub_word        (hub_word),
    .word_req        (new_word_req),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_index      (word_index),
    .word_bf         (word_bf),
    .step_up         (step_up),
    .step_down       (step_down),
    .phase           (phase),
    .step_done       (new_step_done),
    .meas_valid      (new_meas_valid),
    .meas_bf         (new_meas_bf),
    .meas_phase      (new_meas_phase),
    .tap_valid       (new_tap_valid),
    .tap_sof         (new_tap_sof),
    .tap_carrier     (new_tap_carrier),
    .tap_phase       (new_tap_phase),
    .tap_i           (new_tap_i),
    .tap_q           (new_tap_q)
  );

  r11_iq_unpack u_r11 (
    .clk_core        (clk_core),
    .rst_core_sync_n (rst_core_sync_n),
    .ready           (ready),
    .hub_strobe_q    (hub_strobe_q),
    .hub_hf_start_q  (hub_hf_start_q),
    .hub_word        (hub_word),
    .word_req        (r11_word_req),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_index      (word_index),
    .word_bf         (word_bf),
    .step_up         (step_up),
    .step_down       (step_down),
    .phase           (phase),
    .step_done       (r11_step_done),
    .meas_valid      (r11_meas_valid),
    .meas_bf         (r11_meas_bf),
    .meas_phase      (r11_meas_phase),
    .tap_valid       (r11_tap_valid),
    .tap_sof         (r11_tap_sof),
    .tap_carrier     (r11_tap_carrier),
    .tap_phase       (r11_tap_phase),
    .tap_i           (r11_tap_i),
    .tap_q           (r11_tap_q)
  );

  // RUN LENGTH

  longint cycle;
  longint cycles;
  int     seed;

  // The reset falls after time 0, so that every register with a reset sees its edge.
  initial #1 rst_core_sync_n = 1'b0;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    if (!$value$plusargs("seed=%d", seed)) seed = 0;
  end

  function automatic int unsigned pick(int unsigned low, int unsigned high);
    return $urandom_range(high, low);
  endfunction

  function automatic bit chance(int unsigned one_in);
    return $urandom_range(one_in - 1, 0) == 0;
  endfunction

  // INPUT HISTORY
  // Cycle n ends at the n-th rising edge, and a difference is printed with the inputs of the
  // cycles up to the one whose edge loaded it.

  localparam int HISTORY = 16;

  typedef struct packed {
    longint      cycle;
    logic        rst_n;
    logic        ready;
    logic        strobe;
    logic        hf_start;
    logic [12:0] hub_word;
    logic        word_req;
    logic        word_valid;
    logic [4:0]  word_index;
    logic [7:0]  word_bf;
    logic        step_up;
    logic        step_down;
    logic [11:0] phase;
    logic [5:0]  stored;
    logic [5:0]  promised;
    logic [3:0]  base;
  } snapshot_t;

  snapshot_t history [HISTORY];
  int        history_count = 0;

  // STATE OF THE STIMULUS

  typedef enum int {HUB_NOMINAL, HUB_RANDOM, HUB_FULL, HUB_BURSTS} hub_mode_t;
  typedef enum int {SERVO_QUIET, SERVO_UP, SERVO_DOWN, SERVO_WITHDRAW, SERVO_RANDOM} servo_mode_t;

  hub_mode_t   hub_mode      = HUB_NOMINAL;
  int          hub_left      = 0;
  int          nco           = 0;
  int          gap           = 0;
  servo_mode_t servo_mode    = SERVO_QUIET;
  int          servo_left    = 0;
  bit          want_up       = 1'b0;
  bit          want_down     = 1'b0;
  int          withdraw_wait = 0;
  int          up_boundaries = 0;

  int          reset_wait    = 0;
  int          reset_hold    = 6;
  int          ready_wait    = 20;
  int          drop_wait     = 0;
  int          drop_stored   = -1;
  int          drop_carrier  = 0;
  int          drop_deadline = 0;

  bit   [2:0]        stage_valid  = '0;
  logic [2:0][4:0]   stage_index;
  logic [2:0][7:0]   stage_bf;
  logic [2:0][WORD_W-1:0] stage_data;
  logic [4:0]        read_index   = '0;
  logic [7:0]        read_bf      = '0;
  int                base         = 0;

  // COVERAGE

  longint pair_writes [SETS][SETS];
  longint drop_bins [DEPTH][4];
  longint raise_bins [2][4][5];               // up or down, carrier at the raise, cycles to the boundary
  longint consumes = 0, compared = 0;
  longint steps_up = 0, steps_up_in_row = 0, steps_down = 0, downs_waiting = 0, downs_withdrawn = 0;
  longint drops = 0, resets = 0, slips = 0, hf_starts = 0, full_cycles = 0;
  longint top_writes = 0, stimulus_errors = 0, base_differs = 0;
  int     highest_stored = 0, highest_promised = 0, least_margin = 99;
  bit     last_boundary_up = 1'b0;
  longint up_raised = -1, down_raised = -1;
  int     up_carrier = 0, down_carrier = 0;
  bit     armed = 1'b0, loaded = 1'b0, failed = 1'b0;

  initial begin
    foreach (pair_writes[b, o]) pair_writes[b][o] = 0;
    foreach (drop_bins[s, c]) drop_bins[s][c] = 0;
    foreach (raise_bins[k, c, d]) raise_bins[k][c][d] = 0;
  end

  // STIMULUS
  // Every input changes just after a rising edge, as from the registers that drive it in deq_port.

  always @(posedge clk_core) begin
    bit          rst_next;
    bit          ready_next;
    bit          issue;
    bit          strobe_next;
    bit          hf_next;
    logic [12:0] word_next;
    int          stored_now;
    int          carrier_now;
    int          carrier_next;
    int          ring_base;

    cycle++;
    stored_now  = int'(u_r11.stored);
    carrier_now = int'(u_r11.carrier);

    history[cycle % HISTORY] = '{cycle, rst_core_sync_n, ready, hub_strobe_q, hub_hf_start_q, hub_word, r11_word_req,
                                 word_valid, word_index, word_bf, step_up, step_down, phase, u_r11.stored,
                                 u_r11.promised, 4'(base)};
    if (history_count < HISTORY) history_count++;

    // Observation of the cycle that ends at this edge, once a reset has acted
    if (!armed) begin
      armed = !rst_core_sync_n;
      stored_now = 0;
    end
    if (stored_now > highest_stored) highest_stored = stored_now;
    if (int'(u_r11.promised) > highest_promised) highest_promised = int'(u_r11.promised);
    if (u_r11.consume) begin
      int margin;
      margin = stored_now - (READ_TOP + carrier_now);
      consumes++;
      if (margin < least_margin) least_margin = margin;
      if (margin <= 0) begin
        stimulus_errors++;
        $display("UNPACK STIMULUS cycle %0d: consume of carrier %0d with stored %0d reads above the store",
                 cycle, carrier_now, stored_now);
      end
    end
    // Writes are counted at the new ring's own base where it has one
`ifdef UNPACK_RING_BASE
    ring_base = int'(u_new.base);
    if (ring_base != base) base_differs++;
`else
    ring_base = base;
`endif
    if (rst_core_sync_n && u_r11.arriving != 2'd0) begin
      pair_writes[ring_base][stored_now / 4]++;
      if (stored_now / 4 == SETS - 1) top_writes++;
    end
    if (step_up && !history[(cycle - 1) % HISTORY].step_up) begin
      up_raised  = cycle;
      up_carrier = carrier_now;
    end
    if (step_down && !history[(cycle - 1) % HISTORY].step_down) begin
      down_raised  = cycle;
      down_carrier = carrier_now;
    end
    if (u_r11.boundary) begin
      if (step_up) begin
        steps_up++;
        if (last_boundary_up) steps_up_in_row++;
        if (up_raised >= 0) raise_bins[0][up_carrier][(cycle - up_raised) > 4 ? 4 : int'(cycle - up_raised)]++;
        up_raised = -1;
      end else if (step_down && u_r11.step_down_ready) begin
        steps_down++;
        if (down_raised >= 0) raise_bins[1][down_carrier][(cycle - down_raised) > 4 ? 4 : int'(cycle - down_raised)]++;
        down_raised = -1;
      end else if (step_down) begin
        downs_waiting++;
      end
      last_boundary_up = step_up;
    end
    if (!ready && history[(cycle - 1) % HISTORY].ready && rst_core_sync_n && history_count > 1) begin
      drop_bins[stored_now][carrier_now]++;
    end
    if (u_r11.consume) loaded = 1'b1;

    if (cycle >= cycles) begin
      finish_run();
    end

    // CORE RESET
    if (reset_hold > 0) begin
      reset_hold--;
      rst_next = 1'b0;
    end else if (reset_wait == 0) begin
      reset_wait = int'(pick(2000, 9000));
      reset_hold = int'(pick(0, 3));
      rst_next   = 1'b0;
      if (armed) resets++;
    end else begin
      reset_wait--;
      rst_next = 1'b1;
    end

    // WORDS
    // The buffer's read pipeline: a word requested in one cycle is valid four cycles later,
    // and a drop of ready empties the pipeline. Frames are whole, slips move by a frame.
    issue = ready && r11_word_req;
    word_valid <= rst_next && rst_core_sync_n && ready && stage_valid[2];
    word_index <= rst_next ? stage_index[2] : 5'd0;
    word_bf    <= rst_next ? stage_bf[2] : 8'd0;
    word_data  <= rst_next ? stage_data[2] : '0;
    stage_valid = (ready && rst_next) ? {stage_valid[1:0], issue} : 3'b000;
    stage_index = {stage_index[1:0], read_index};
    stage_bf    = {stage_bf[1:0], read_bf};
    stage_data  = {stage_data[1:0], WORD_W'($urandom)};
    if (!rst_next) begin
      read_index = '0;
      read_bf    = '0;
    end else if (!ready) begin
      read_index = '0;
      read_bf    = chance(4) ? 8'(pick(253, 258)) : 8'($urandom);
    end else if (issue) begin
      if (read_index == 5'd31) begin
        if (chance(12)) begin
          read_bf = read_bf + 8'(chance(2) ? 2 : 0);
          slips++;
        end else begin
          read_bf = read_bf + 8'd1;
        end
      end
      read_index = read_index + 5'd1;
    end

    // HUB
    // ebuf_read's slot count, and a strobe pattern that changes every few hundred cycles.
    if (!rst_next || !rst_core_sync_n) begin
      word_next = '0;
    end else if (hub_strobe_q) begin
      word_next = hub_hf_start_q ? 13'd0 : hub_word + 13'd1;
    end else begin
      word_next = hub_word;
    end

    if (hub_left == 0) begin
      hub_mode = hub_mode_t'(pick(0, 3));
      hub_left = int'(pick(100, 2000));
      if (hub_mode == HUB_FULL) hub_left = int'(pick(20, 400));
    end
    hub_left--;
    case (hub_mode)
      HUB_NOMINAL: begin
        nco = nco + NCO_STEP;
        strobe_next = nco >= NCO_MOD;
        if (strobe_next) nco = nco - NCO_MOD;
      end
      HUB_RANDOM: strobe_next = !chance(3);
      HUB_FULL: begin
        strobe_next = 1'b1;
        full_cycles++;
      end
      default: begin
        if (gap > 0) begin
          gap--;
          strobe_next = 1'b0;
        end else begin
          strobe_next = 1'b1;
          if (chance(6)) gap = int'(pick(1, 30));
        end
      end
    endcase
    hf_next = strobe_next && ((word_next[1:0] == 2'd3 && chance(40)) || chance(3000));
    if (hf_next) hf_starts++;
    carrier_next = hf_next ? 0 : int'(word_next[1:0]) + 1;
    if (carrier_next == 4) carrier_next = 0;
    hub_word       <= word_next;
    hub_strobe_q   <= rst_next && strobe_next;
    hub_hf_start_q <= rst_next && hf_next;

    // Ring base of the next cycle as the new form keeps it, moved by the sets consumed and
    // cleared by the core reset only
    if (!rst_next || !rst_core_sync_n) begin
      base = 0;
    end else begin
      base = (base + int'(u_r11.shift_sets)) % SETS;
    end

    // READY
    // Drops aim at a chosen store fill and carrier in their first cycle, so that every pair of them is met.
    ready_next = ready;
    if (!rst_next || !rst_core_sync_n) begin
      ready_next = 1'b0;
      ready_wait = int'(pick(2, 30));
    end else if (!ready) begin
      if (ready_wait > 0) begin
        ready_wait--;
      end else begin
        ready_next    = 1'b1;
        drop_wait     = chance(2) ? 0 : int'(pick(100, 1500));
        for (int attempt = 0; attempt < 20; attempt++) begin
          drop_stored  = int'(pick(0, DEPTH - 1));
          drop_carrier = int'(pick(0, 3));
          if (drop_bins[drop_stored][drop_carrier] == 0) break;
        end
        drop_deadline = int'(pick(100, 800));
      end
    end else if (drop_wait > 0) begin
      drop_wait--;
    end else begin
      drop_deadline--;
      if ((int'(u_r11.stored_next) == drop_stored && carrier_next == drop_carrier) || drop_deadline <= 0) begin
        ready_next = 1'b0;
        ready_wait = int'(pick(0, 39));
        drops++;
      end
    end

    // SERVO
    // Steps follow pi_servo's handshake: a step is held until step_done and is low for the
    // cycle after it. Runs of steps up, steps down, a step down raised while the store is short
    // of the extra set and withdrawn, and steps raised and withdrawn at random.
    if (servo_left == 0) begin
      servo_mode = servo_mode_t'(pick(0, 4));
      servo_left = int'(pick(50, 1200));
      want_up    = 1'b0;
      want_down  = 1'b0;
      withdraw_wait = 0;
    end
    servo_left--;
    case (servo_mode)
      SERVO_QUIET: begin
        want_up   = 1'b0;
        want_down = 1'b0;
      end
      SERVO_UP: want_up = 1'b1;
      SERVO_DOWN: want_down = 1'b1;
      SERVO_WITHDRAW: begin
        if (up_boundaries > 0) begin
          want_down = 1'b0;
          want_up   = 1'b1;
          if (u_r11.boundary) up_boundaries--;
        end else if (want_down) begin
          if (withdraw_wait > 0) begin
            withdraw_wait--;
          end else begin
            want_down     = 1'b0;
            up_boundaries = int'(pick(0, 3));
          end
        end else begin
          want_up = 1'b0;
          if (!u_r11.step_down_ready && chance(4)) begin
            want_down     = 1'b1;
            withdraw_wait = int'(pick(0, 24));
          end
        end
      end
      default: begin
        if (!want_up && !want_down) begin
          if (chance(12)) begin
            want_up   = chance(2);
            want_down = !want_up;
          end
        end else if (chance(16)) begin
          want_up   = 1'b0;
          want_down = 1'b0;
        end
      end
    endcase

    // A run of strobes in every cycle outpaces the words, so a step up is asked for before the
    // lead runs out, as the servo does when the fill falls.
    if (hub_mode == HUB_FULL && stored_now < READ_TOP + 10) begin
      want_up   = 1'b1;
      want_down = 1'b0;
    end

    if (step_down && !u_r11.step_done && !(want_down && ready && rst_core_sync_n)) downs_withdrawn++;
    step_up   <= rst_next && rst_core_sync_n && ready && !r11_step_done && want_up;
    step_down <= rst_next && rst_core_sync_n && ready && !r11_step_done && want_down && !want_up;
    if (chance(8)) phase <= 12'($urandom);

    rst_core_sync_n <= rst_next;
    ready           <= ready_next;
  end

  // COMPARISON
  // Registers without a reset (the taps and their phase, carrier and frame number) are compared
  // from their first load, the others from the first reset.

  always @(negedge clk_core) begin
    if (armed && !failed) begin
      compared++;
      compare_bit("word_req", new_word_req, r11_word_req);
      compare_bit("step_done", new_step_done, r11_step_done);
      compare_bit("meas_valid", new_meas_valid, r11_meas_valid);
      compare_bit("tap_valid", new_tap_valid, r11_tap_valid);
      compare_bit("tap_sof", new_tap_sof, r11_tap_sof);
      if (loaded) begin
        compare_value("meas_bf", 128'(new_meas_bf), 128'(r11_meas_bf));
        compare_value("meas_phase", 128'(new_meas_phase), 128'(r11_meas_phase));
        compare_value("tap_carrier", 128'(new_tap_carrier), 128'(r11_tap_carrier));
        compare_value("tap_phase", 128'(new_tap_phase), 128'(r11_tap_phase));
        compare_value("tap_i", 128'(new_tap_i), 128'(r11_tap_i));
        compare_value("tap_q", 128'(new_tap_q), 128'(r11_tap_q));
      end
      if (failed) begin
        show_history();
        finish_run();
      end
    end
  end

  task automatic compare_bit(string name, logic present, logic reference);
    if (present !== reference) begin
      $display("UNPACK FAIL %s differs in cycle %0d: new %b, release 1.1 %b", name, cycle, present, reference);
      failed = 1'b1;
    end
  endtask

  task automatic compare_value(string name, logic [127:0] present, logic [127:0] reference);
    if (present !== reference) begin
      $display("UNPACK FAIL %s differs in cycle %0d: new %h, release 1.1 %h", name, cycle, present, reference);
      failed = 1'b1;
    end
  endtask

  task automatic show_history();
    $display("UNPACK inputs up to the edge that loaded the differing outputs, which took those of the last line");
    $display("UNPACK inputs with stored and promised of release 1.1 and the ring base counted from the consumed sets:");
    $display("    cycle rst ready strobe hf word req valid index  bf up down phase stored promised base");
    for (longint c = cycle - history_count + 1; c <= cycle; c++) begin
      snapshot_t s;
      s = history[c % HISTORY];
      $display("  %7d   %b     %b      %b  %b %4d   %b     %b    %2d %3d  %b    %b   %3h     %2d       %2d   %2d",
               s.cycle, s.rst_n, s.ready, s.strobe, s.hf_start, s.hub_word, s.word_req, s.word_valid, s.word_index,
               s.word_bf, s.step_up, s.step_down, s.phase, s.stored, s.promised, s.base);
    end
  endtask

  // REPORT

  task automatic finish_run();
    int  pairs;
    int  drop_cells;
    bit  pass;
    string line;

    pairs = 0;
    foreach (pair_writes[b, o]) if (pair_writes[b][o] != 0) pairs++;
    drop_cells = 0;
    foreach (drop_bins[s, c]) if (drop_bins[s][c] != 0) drop_cells++;

    $display("UNPACK order %0d seed %0d: %0d cycles, %0d cycles compared, %0d consumes, least read margin %0d",
             ORDER, seed, cycle, compared, consumes, least_margin);
    $display("UNPACK highest stored %0d (DEPTH - 1 = %0d), highest promised %0d, %0d writes at offset %0d",
             highest_stored, DEPTH - 1, highest_promised, top_writes, SETS - 1);
    $display("UNPACK writes per (base, offset), base by row, offset 0 to %0d by column:", SETS - 1);
    for (int b = 0; b < SETS; b++) begin
      line = $sformatf("UNPACK   base %0d:", b);
      for (int o = 0; o < SETS; o++) line = {line, $sformatf(" %6d", pair_writes[b][o])};
      $display("%s", line);
    end
`ifdef UNPACK_RING_BASE
    $display("UNPACK pairs written %0d of %0d, base read from the new ring, %0d cycles in which it differs from the count of consumed sets",
             pairs, SETS * SETS, base_differs);
`else
    $display("UNPACK pairs written %0d of %0d, base from the count of consumed sets", pairs, SETS * SETS);
`endif
    $display("UNPACK steps up %0d (%0d at the boundary after another), steps down %0d, boundaries with a step down not yet ready %0d, steps withdrawn %0d",
             steps_up, steps_up_in_row, steps_down, downs_waiting, downs_withdrawn);
    for (int k = 0; k < 2; k++) begin
      line = (k == 0) ? "UNPACK steps up taken by carrier at the raise, 0/1/2/3/4+ cycles before the boundary:"
                      : "UNPACK steps down taken by carrier at the raise, 0/1/2/3/4+ cycles before the boundary:";
      for (int c = 0; c < 4; c++) begin
        line = {line, $sformatf("  c%0d", c)};
        for (int d = 0; d < 5; d++) line = {line, $sformatf("%s%0d", (d == 0) ? " " : "/", raise_bins[k][c][d])};
      end
      $display("%s", line);
    end
    for (int c = 0; c < 4; c++) begin
      line = $sformatf("UNPACK   drops at carrier %0d by stored 0 to %0d:", c, DEPTH - 1);
      for (int s = 0; s < DEPTH; s++) line = {line, $sformatf(" %0d", drop_bins[s][c])};
      $display("%s", line);
    end
    $display("UNPACK ready drops %0d over %0d of %0d (stored, carrier) pairs, core resets %0d, slips %0d, hyperframe starts %0d, cycles of strobes in every cycle %0d",
             drops, drop_cells, 4 * DEPTH, resets, slips, hf_starts, full_cycles);

    pass = !failed && stimulus_errors == 0 && highest_stored == DEPTH - 1 && pairs == SETS * SETS;
    if (pass) begin
      $display("UNPACK PASS order %0d seed %0d", ORDER, seed);
    end else begin
      $display("UNPACK FAIL order %0d seed %0d:%s%s%s%s", ORDER, seed,
               failed ? " outputs differ" : "",
               stimulus_errors != 0 ? $sformatf(" %0d reads above the store", stimulus_errors) : "",
               highest_stored != DEPTH - 1 ? $sformatf(" highest stored %0d", highest_stored) : "",
               pairs != SETS * SETS ? $sformatf(" %0d pairs never written", SETS * SETS - pairs) : "");
    end
    $finish;
  endtask

endmodule

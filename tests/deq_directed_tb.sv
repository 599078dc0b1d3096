module deq_directed_tb;

  import deq_tb_pkg::*;

  timeunit 1ps;
  timeprecision 1fs;

  localparam real SAMPLE_WORDS = 4.0;
  localparam real MISPLACED_WORDS = 2.0;              // half a carrier sample
  localparam int  WRAP_LSB = 1024;                    // one carrier sample of target, 13.8 words
  localparam int  POLL_CYCLES = 40;
  localparam int  BF_CYCLES = 36;                     // a basic frame, nearly
  localparam int  LOW_RAMPS = 24;
  localparam int  HIGH_RAMPS = 12;
  localparam real LOW_WRAP_WORDS = -7.5;              // E sought at the low wrap target, words
  localparam real HIGH_WRAP_WORDS = 904.75;           // and at the high one
  localparam int  SYNC_ACT = 16;                      // sync edge to the hub's action on it
  localparam real SYNC_QUANTIZATION = 6152.0;         // NCO units, with the position's rounding
  localparam real DRIFT_PER_UNIT = 0.13987;           // hyperframe drift of one unit of rate error
  localparam real HUB_ERROR_LSB = 6875.0 / 256.0;     // NCO units of one HUB_ERROR LSB
  localparam real MODEL_SLACK = 8.0;                  // rounding of the hub position, NCO units
  localparam real WATCHDOG_HF = 40.0;

  logic             clk_core;
  logic             rst_core_n;
  logic [3:0]       clk_rx;
  logic [3:0]       rst_rx_n;
  logic [3:0][31:0] rx_data;
  logic [3:0][3:0]  rx_k;
  logic             framer_sync;
  logic             stray_sync;
  logic             tx_hf_sync;
  logic [3:0]       ul_valid;
  logic [3:0]       ul_sof;
  logic [7:0]       ul_carrier;
  logic [59:0]      ul_i;
  logic [59:0]      ul_q;
  logic             reg_req;
  logic             reg_we;
  logic [15:0]      reg_addr;
  logic [31:0]      reg_wdata;
  logic             reg_ack;
  logic [31:0]      reg_rdata;
  logic             bus_in_valid;
  logic [127:0]     bus_in_data;
  logic             bus_out_valid;
  logic [127:0]     bus_out_data;
  logic [12:0]      scan_out;

  string test;
  int    order;
  string failure = "";                               // the first failed check

  // The bench adds its own pulse to the framers' to place a stray sync edge exactly.
  initial stray_sync = 1'b0;
  assign tx_hf_sync = framer_sync | stray_sync;

  deq_bench_env env (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_rx        (clk_rx),
    .rst_rx_n      (rst_rx_n),
    .rx_data       (rx_data),
    .rx_k          (rx_k),
    .tx_hf_sync    (framer_sync),
    .ul_valid      (ul_valid),
    .ul_sof        (ul_sof),
    .ul_carrier    (ul_carrier),
    .ul_i          (ul_i),
    .ul_q          (ul_q),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .bus_in_valid  (bus_in_valid),
    .bus_in_data   (bus_in_data),
    .bus_out_valid (bus_out_valid),
    .bus_out_data  (bus_out_data)
  );

  deq_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_rx0       (clk_rx[0]),
    .clk_rx1       (clk_rx[1]),
    .clk_rx2       (clk_rx[2]),
    .clk_rx3       (clk_rx[3]),
    .rst_rx0_n     (rst_rx_n[0]),
    .rst_rx1_n     (rst_rx_n[1]),
    .rst_rx2_n     (rst_rx_n[2]),
    .rst_rx3_n     (rst_rx_n[3]),
    .rx0_data      (rx_data[0]),
    .rx0_k         (rx_k[0]),
    .rx1_data      (rx_data[1]),
    .rx1_k         (rx_k[1]),
    .rx2_data      (rx_data[2]),
    .rx2_k         (rx_k[2]),
    .rx3_data      (rx_data[3]),
    .rx3_k         (rx_k[3]),
    .tx_hf_sync    (tx_hf_sync),
    .ul0_valid     (ul_valid[0]),
    .ul0_sof       (ul_sof[0]),
    .ul0_carrier   (ul_carrier[1:0]),
    .ul0_i         (ul_i[14:0]),
    .ul0_q         (ul_q[14:0]),
    .ul1_valid     (ul_valid[1]),
    .ul1_sof       (ul_sof[1]),
    .ul1_carrier   (ul_carrier[3:2]),
    .ul1_i         (ul_i[29:15]),
    .ul1_q         (ul_q[29:15]),
    .ul2_valid     (ul_valid[2]),
    .ul2_sof       (ul_sof[2]),
    .ul2_carrier   (ul_carrier[5:4]),
    .ul2_i         (ul_i[44:30]),
    .ul2_q         (ul_q[44:30]),
    .ul3_valid     (ul_valid[3]),
    .ul3_sof       (ul_sof[3]),
    .ul3_carrier   (ul_carrier[7:6]),
    .ul3_i         (ul_i[59:45]),
    .ul3_q         (ul_q[59:45]),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .bus_in_valid  (bus_in_valid),
    .bus_in_data   (bus_in_data),
    .bus_out_valid (bus_out_valid),
    .bus_out_data  (bus_out_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (13'd0),
    .scan_out      (scan_out)
  );

  // VERDICT
  task automatic finish_run();
    if (failure == "" && errors > 0)
      failure = $sformatf("%0d failures of the environment's own checks", errors);
    fail_summary();
    if (failure == "") begin
      $display("DIRECTED PASS %s order %0d", test, order);
      $finish;
    end else begin
      $display("DIRECTED FAIL %s order %0d: %s", test, order, failure);
      $fatal(1, "directed run failed");
    end
  endtask

  function automatic void refuse(string reason);
    if (failure == "")
      failure = reason;
    $display("NOTE failure: %s", reason);
  endfunction

  // POSITION CHECK
  // Every valid output must be the interpolator's exact result for some base sample and phase,
  // and that position must lie within MISPLACED_WORDS of the common target. A port that is
  // aligned is within a word of it, and a window move without its phase change, or the
  // reverse, puts the output a whole sample off.
  logic [29:0] source [4][HF_SETS];
  bit          placing = 0;
  real         target_words = 0.0;
  longint      checked [4];
  longint      misplaced [4];
  longint      inexact [4];
  real         worst [4];
  int          shown = 0;

  initial begin
    for (int c = 0; c < 4; c++)
      for (int n = 0; n < HF_SETS; n++)
        source[c][n] = source_sample(c, n);
    for (int p = 0; p < 4; p++) begin
      checked[p] = 0;
      misplaced[p] = 0;
      inexact[p] = 0;
      worst[p] = 0.0;
    end
  end

  function automatic bit interpolates(int carrier, longint base, longint phase, int i_value, int q_value);
    longint tap_i [5];
    longint tap_q [5];
    for (int t = 0; t < 5; t++) begin
      logic [29:0] pair;
      pair = source[carrier][int'((base + 1 - t) & (HF_SETS - 1))];
      tap_i[t] = longint'($signed(pair[29:15]));
      tap_q[t] = longint'($signed(pair[14:0]));
    end
    return farrow(tap_i, phase) == i_value && farrow(tap_q, phase) == q_value;
  endfunction

  // The output lies phase/4096 sample before its base, so the base is the sample at or just
  // after the position that the tone's angle shows.
  function automatic bit exact_result(int carrier, real position, int i_value, int q_value,
                                      output longint base, output int phase);
    longint guess;
    longint trial;
    base = 0;
    phase = 0;
    for (longint b = longint'($floor(position)); b <= longint'($floor(position)) + 2; b++) begin
      guess = longint'($floor((real'(b) - position) * 4096.0 + 0.5));
      for (int k = 0; k <= 256; k++) begin
        trial = guess + ((k % 2) ? (k + 1) / 2 : -(k / 2));
        if (trial >= 0 && trial < 4096 && interpolates(carrier, b, trial, i_value, q_value)) begin
          base = b;
          phase = int'(trial);
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function automatic string side(real error_words);
    if (error_words < 0.0)
      return "later than";
    return "earlier than";
  endfunction

  function automatic void place(int port, int carrier, int i_value, int q_value);
    real    grid;
    longint word;
    real    label;
    real    angle;
    real    offset;
    real    position;
    real    error_words;
    longint base;
    int     phase;

    // the slot's strobe follows the start of its hub word by less than a word
    grid = ($realtime - real'(UL_LAG) * CORE_PS - env.framer.origin_ps) / env.framer.word_ps;
    word = longint'(carrier) + 4 * longint'($floor((grid - 0.45 - real'(carrier)) / 4.0 + 0.5));
    label = real'(longint'(modulo(real'(word), real'(HF_WORDS))) / 4) - (target_words - L_PIPE_OUT_WORDS) / SAMPLE_WORDS;
    angle = $atan2(real'(q_value), real'(i_value));
    offset = wrap_angle(angle - tone_angle(carrier, label)) * real'(HF_SETS) / (TWO_PI * real'(tone_cycles(carrier)));
    position = modulo(label + offset, real'(HF_SETS));
    checked[port]++;

    if (!exact_result(carrier, position, i_value, q_value, base, phase)) begin
      inexact[port]++;
      if (shown++ < 8)
        $display("NOTE port %0d cycle %0d hub word %0d carrier %0d: I %0d Q %0d is no interpolator result near source position %0.4f",
                 port, env.core_edges, word, carrier, i_value, q_value, position);
      return;
    end

    error_words = SAMPLE_WORDS * (modulo(real'(base) - real'(phase) / 4096.0 - label + real'(HF_SETS / 2), real'(HF_SETS))
                                  - real'(HF_SETS / 2));
    if (absolute(error_words) > MISPLACED_WORDS) begin
      misplaced[port]++;
      if (shown++ < 8)
        $display("NOTE port %0d cycle %0d hub word %0d carrier %0d: base %0d phase %0d lies %0.3f words %s the target %0.4f",
                 port, env.core_edges, word, carrier, base, phase, absolute(error_words),
                 side(error_words), target_words);
    end else if (absolute(error_words) > worst[port]) begin
      worst[port] = absolute(error_words);
    end
  endfunction

  always @(posedge clk_core)
    if (placing)
      for (int p = 0; p < 4; p++)
        if (ul_valid[p])
          place(p, int'(ul_carrier[2*p +: 2]), int'($signed(ul_i[15*p +: 15])), int'($signed(ul_q[15*p +: 15])));

  function automatic longint total(longint counts [4]);
    return counts[0] + counts[1] + counts[2] + counts[3];
  endfunction

  // SERVO POLL
  // While the target ramps, TARGET and each port's OFFSET and PORT_STATUS are read in turn. A
  // change of N is a phase wrap of the command, and it counts as a wrap at a fill limit when the
  // port was aligned at the read before and the read after finds the fill at a servo limit.
  logic [31:0] offset_now [4];
  logic [31:0] status_now [4];
  logic [20:0] target_now;
  int          wraps [4];
  int          limit_wraps [4];

  task automatic poll_once();
    logic [31:0] data;
    logic [31:0] offset;
    logic [31:0] status;
    env.reg_read(TARGET, data);
    target_now = data[20:0];
    if (data[31])
      target_words = words_of(data[20:0]);
    for (int p = 0; p < 4; p++) begin
      env.read_port(p, OFFSET, offset);
      env.read_port(p, PORT_STATUS, status);
      if (offset[27:16] != offset_now[p][27:16]) begin
        wraps[p]++;
        if (status_now[p][6] && status[4])
          limit_wraps[p]++;
        $display("NOTE hub hyperframe %0.3f port %0d: OFFSET N %0d phase %0d to N %0d phase %0d at TARGET %0.4f, PORT_STATUS %h to %h",
                 env.hub_hf_now(), p, $signed(offset_now[p][27:16]), offset_now[p][11:0], $signed(offset[27:16]),
                 offset[11:0], words_of(target_now), status_now[p], status);
      end
      offset_now[p] = offset;
      status_now[p] = status;
    end
  endtask

  task automatic start_polls();
    logic [31:0] data;
    for (int p = 0; p < 4; p++) begin
      env.read_port(p, OFFSET, offset_now[p]);
      env.read_port(p, PORT_STATUS, status_now[p]);
      wraps[p] = 0;
      limit_wraps[p] = 0;
    end
    env.reg_read(TARGET, data);
    target_now = data[20:0];
    target_words = words_of(data[20:0]);
    fork
      forever begin
        poll_once();
        env.wait_cycles(POLL_CYCLES);
      end
    join_none
  endtask

  task automatic wait_ramp(logic [20:0] goal, real deadline_hf);
    while (target_now != goal) begin
      if (env.hub_hf_now() > deadline_hf) begin
        refuse($sformatf("TARGET reads %0.4f words, not the manual %0.4f, by hub hyperframe %0.2f",
                         words_of(target_now), words_of(goal), deadline_hf));
        return;
      end
      env.wait_cycles(100);
    end
  endtask

  task automatic wait_all_aligned(real deadline_hf);
    while (!(status_now[0][6] && status_now[1][6] && status_now[2][6] && status_now[3][6])) begin
      if (env.hub_hf_now() > deadline_hf) begin
        refuse($sformatf("not every port aligned by hub hyperframe %0.2f, PORT_STATUS %h %h %h %h", deadline_hf,
                         status_now[0], status_now[1], status_now[2], status_now[3]));
        return;
      end
      env.wait_cycles(100);
    end
  endtask

  // RUN: PHASE WRAP AT A FILL LIMIT
  // The ports settle on the automatic target, and a manual target then ramps at 4 LSB a basic
  // frame to 16 LSB past a wrap target, where target - L_PIPE_OUT is a whole sample. There the
  // command goes from (N, near 0) to (N - 1, near 4,095) at LIMIT_LOW, or the reverse at
  // LIMIT_HIGH, and the step can be owed while the port still outputs. The target then returns
  // part of a sample and ramps past again. Returns and waits vary from ramp to ramp, so the
  // wraps meet many phases of the strobe pattern against the pointers.
  function automatic logic [20:0] wrap_near(real words);
    longint lsb;
    longint pipe;
    lsb = longint'($floor(words * real'(ONE_WORD) + 0.5));
    pipe = longint'($floor(L_PIPE_OUT_WORDS * real'(ONE_WORD) + 0.5));
    return 21'(pipe + longint'(WRAP_LSB) * longint'($floor(real'(lsb - pipe) / real'(WRAP_LSB) + 0.5)));
  endfunction

  task automatic read_delay(bit longest, output real found);
    logic [31:0] data;
    found = longest ? 0.0 : 1.0e9;
    for (int p = 0; p < 4; p++) begin
      env.read_port(p, DELAY, data);
      if (longest ? words_of(data[20:0]) > found : words_of(data[20:0]) < found)
        found = words_of(data[20:0]);
    end
  endtask

  task automatic wrap_run(logic [20:0] start, logic [20:0] far, bit high, int ramps);
    logic [20:0] near;
    longint      earlier;
    int          limit_total;

    // manual start
    env.reg_write(TARGET_MANUAL, 32'(start));
    env.reg_write(CTRL, 32'h0000_010F);
    wait_ramp(start, env.hub_hf_now() + 6.0);
    wait_all_aligned(env.hub_hf_now() + 2.0);

    // ramps past the wrap target
    for (int r = 0; r < ramps && failure == ""; r++) begin
      earlier = total(misplaced);
      env.reg_write(TARGET_MANUAL, 32'(far));
      wait_ramp(far, env.hub_hf_now() + 6.0);
      env.wait_cycles((4 + 3 * (r % 5)) * BF_CYCLES);
      near = high ? far - 21'(128 + 40 * (r % 7)) : far + 21'(128 + 40 * (r % 7));
      env.reg_write(TARGET_MANUAL, 32'(near));
      wait_ramp(near, env.hub_hf_now() + 6.0);
      wait_all_aligned(env.hub_hf_now() + 2.0);
      $display("NOTE ramp %0d of %0d: %0.4f to %0.4f words and back, %0d valid samples misplaced", r + 1, ramps,
               words_of(start), words_of(far), total(misplaced) - earlier);
      start = near;
    end

    // positions and wraps
    limit_total = 0;
    for (int p = 0; p < 4; p++) begin
      limit_total += limit_wraps[p];
      $display("NOTE port %0d: %0d valid samples, %0d misplaced, %0d no interpolator result, the worst of the others %0.3f words from the target; %0d wraps, %0d at a fill limit",
               p, checked[p], misplaced[p], inexact[p], worst[p], wraps[p], limit_wraps[p]);
    end
    if (total(misplaced) > 0 || total(inexact) > 0)
      refuse($sformatf("%0d of %0d valid samples misplaced by more than %0.1f words, %0d no interpolator result",
                       total(misplaced), total(checked), MISPLACED_WORDS, total(inexact)));
    else if (limit_total < ramps)
      refuse($sformatf("%0d phase wraps of an aligned port at a fill limit in %0d ramps", limit_total, ramps));
  endtask

  // The environment's strict checks hold every sample to 0.25 word of the target, which a port
  // that owes a step at a limit may leave by up to a word before it mutes, so its ports are only
  // tracked here and the common latency is left to the position check.
  task automatic wrap_setup();
    env.guard_words = 0.0;
    env.quick_tolerance = 1;
    env.reach_steady(8.0, 9.5);
    env.follow = 0;
    env.scoreboard.common_on = 0;
    max_errors = 1000000;
    for (int p = 0; p < 4; p++)
      env.relax(p, CHECK_TRACK, MUTE_MAY);
    start_polls();
    placing = 1;
  endtask

  // The four chains lie within 0.45 word, where the fill before the wrap is near LIMIT_LOW for
  // both orders.
  task automatic test_wrap_low();
    real longest;
    env.sync_offset_words = 1717.3;
    env.set_chain(0, 352.3, 0, 1);
    env.set_chain(1, 352.45, 1, 1);
    env.set_chain(2, 352.6, 2, 1);
    env.set_chain(3, 352.75, 3, 1);
    wrap_setup();
    read_delay(1, longest);
    $display("NOTE longest D %0.4f words", longest);
    wrap_run(time_of(longest + L_MIN_WORDS + 1.0), wrap_near(longest + L_MIN_WORDS + LOW_WRAP_WORDS) - 21'd16, 0,
             LOW_RAMPS);
  endtask

  // Three short chains lie within 0.66 word and stand near E = 890.5 words on the automatic
  // target, which the longest chain sets.
  task automatic test_wrap_high();
    real shortest;
    env.sync_offset_words = 2929.1;
    env.set_chain(0, 152.4, 0, 1);
    env.set_chain(1, 152.73, 1, 1);
    env.set_chain(2, 153.06, 2, 1);
    env.set_chain(3, 1042.9, 3, 1);
    wrap_setup();
    read_delay(0, shortest);
    $display("NOTE shortest D %0.4f words", shortest);
    wrap_run(target_now, wrap_near(shortest + L_MIN_WORDS + HIGH_WRAP_WORDS) + 21'd16, 1, HIGH_RAMPS);
  endtask

  // RUN: STRAY SYNC
  // With the hub at loop stage 2 or later, a stray pulse puts a sync edge k0 the given number of
  // edges before the framer sync edge k. Both make a hard alignment, and the sync at k', a
  // hyperframe later, is tracked. Its error e1 and the move of HUB_FREQ from F0 are held to the
  // plan's bounds. The alignment at k removes the whole error and the NCO then runs at F0, so e1
  // is also exactly (k' - k) x (6,144 + F0 / 2^16) - 8,192 x 6,875 units, which the move of
  // HUB_FREQ by -4 x e1 shows to within the position's rounding. The three strays meet the three
  // sub-cycle phases of the framer sync at the nominal rate.
  longint framer_edge = -1;                          // latest sync edge of the framers' own pulse

  always @(posedge clk_core)
    if (framer_sync)
      framer_edge = env.core_edges;

  task automatic wait_edge(longint due);
    while (env.core_edges < due)
      @(posedge clk_core);
  endtask

  task automatic wait_stage(int stage, real deadline_hf);
    logic [31:0] data;
    forever begin
      env.reg_read(HUB_STATUS, data);
      if (data[0] && int'(data[6:4]) >= stage)
        return;
      if (env.hub_hf_now() > deadline_hf) begin
        refuse($sformatf("HUB_STATUS reads %h, not locked at stage %0d, by hub hyperframe %0.2f", data, stage, deadline_hf));
        return;
      end
      env.wait_cycles(500);
    end
  endtask

  // The framers' flop rises at the first core edge after t_hf, and the pin register takes it at
  // the edge after that.
  function automatic longint framer_sync_edge();
    return longint'($floor(env.framer.hf_start(env.framer.next_hf) / CORE_PS)) + 2;
  endfunction

  task automatic check_sync_edge(longint due);
    wait_edge(due + 1);
    if (framer_edge != due)
      refuse($sformatf("bench timing: the framers' sync edge was %0d, expected %0d", framer_edge, due));
  endtask

  task automatic stray_once(int edges_before, int number);
    logic [31:0] data;
    real         held;
    real         after;
    real         read_error;
    real         loop_error;
    real         model_error;
    real         error_bound;
    real         freq_bound;
    real         framers;
    real         stray_error;
    real         framer_error;
    longint      sync_edge;
    longint      stray_edge;
    longint      next_edge;
    string       name;

    // stray pulse
    name = $sformatf("stray %0d", number);
    env.reg_write(HUB_STICKY, 32'h3);
    env.reg_read(HUB_FREQ, data);
    held = real'($signed(data));
    framers = env.line_ppm / FREQ_UNIT_PPM;

    sync_edge = framer_sync_edge();
    stray_edge = sync_edge - edges_before;
    wait_edge(stray_edge - 1);
    @(negedge clk_core);
    stray_sync = 1'b1;
    @(negedge clk_core);
    stray_sync = 1'b0;
    wait_edge(stray_edge + SYNC_ACT);
    env.reg_read(HUB_ERROR, data);
    stray_error = real'($signed(data)) * HUB_ERROR_LSB;
    check_sync_edge(sync_edge);

    // two alignments, and the rate word kept through both
    wait_edge(sync_edge + SYNC_ACT);
    env.reg_read(HUB_ERROR, data);
    framer_error = real'($signed(data)) * HUB_ERROR_LSB;
    env.reg_read(HUB_STICKY, data);
    if (data[1] !== 1'b1)
      refuse($sformatf("%s: HUB_STICKY reads %h after the framer sync that follows it", name, data));
    env.reg_read(HUB_FREQ, data);
    if (real'($signed(data)) != held)
      refuse($sformatf("%s: HUB_FREQ moved from %0.0f to %0d units at the alignments", name, held, $signed(data)));
    env.reg_write(HUB_STICKY, 32'h3);

    // the first tracked sync
    next_edge = framer_sync_edge();
    check_sync_edge(next_edge);
    wait_edge(next_edge + SYNC_ACT);
    env.reg_read(HUB_STICKY, data);
    if (data[1] !== 1'b0)
      refuse($sformatf("%s: HUB_STICKY reads %h, the framer sync at edge %0d made a third alignment", name, data, next_edge));
    env.reg_read(HUB_ERROR, data);
    read_error = real'($signed(data)) * HUB_ERROR_LSB;
    env.reg_read(HUB_FREQ, data);
    after = real'($signed(data));
    loop_error = -(after - held) / 4.0;
    model_error = real'(next_edge - sync_edge) * (6144.0 + held / 65536.0) - real'(HF_WORDS) * 6875.0;

    // bounds and the exact error
    error_bound = SYNC_QUANTIZATION + DRIFT_PER_UNIT * absolute(held - framers);
    freq_bound = JUMP_FREQ_BASE + JUMP_FREQ_SLOPE * absolute(held - framers);
    $display("NOTE %s: sync edges %0d (stray, error %0.0f units), %0d (error %0.0f) and %0d; HUB_ERROR %0.0f units, HUB_FREQ %0.0f to %0.0f, so e1 %0.0f units against %0.0f expected and the bound %0.0f, and a move bound of %0.0f",
             name, stray_edge, stray_error, sync_edge, framer_error, next_edge, read_error, held, after, loop_error,
             model_error, error_bound, freq_bound);
    if (absolute(read_error) > error_bound + HUB_ERROR_LSB)
      refuse($sformatf("%s: the sync at edge %0d reads %0.0f units from t_hf, bound %0.0f", name, next_edge, read_error,
                       error_bound));
    if (absolute(after - held) > freq_bound)
      refuse($sformatf("%s: HUB_FREQ moved by %0.0f units at the sync at edge %0d, bound %0.0f", name, after - held,
                       next_edge, freq_bound));
    if (absolute(loop_error - model_error) > MODEL_SLACK || absolute(read_error - model_error) > MODEL_SLACK + HUB_ERROR_LSB)
      refuse($sformatf("%s: the sync at edge %0d has an error of %0.0f units (HUB_ERROR %0.0f), where %0d cycles after the alignment's sync at F0 %0.0f give %0.0f",
                       name, next_edge, loop_error, read_error, next_edge - sync_edge, held, model_error));
  endtask

  task automatic test_stray(int edges_before);
    env.sync_offset_words = 3811.7;
    env.set_chain(0, 310.0, 0, 1);
    env.set_chain(1, 335.25, 1, 1);
    env.set_chain(2, 360.5, 2, 1);
    env.set_chain(3, 385.75, 3, 1);
    env.bring_up(1);
    for (int k = 0; k < 3; k++) begin
      wait_stage(2, env.hub_hf_now() + 12.0);
      while (env.framer.next_hf % 3 != k || env.scoreboard.hub_word_now() % HF_WORDS > 6000)
        env.wait_cycles(500);
      stray_once(edges_before, k + 1);
    end
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "wrap_low";
    order = deq_pkg::INTERP_ORDER;
    fork
      begin
        #(WATCHDOG_HF * CYCLES_PER_HF * CORE_PS);
        refuse($sformatf("watchdog: still running after %0.0f hyperframes", WATCHDOG_HF));
        finish_run();
      end
    join_none
    if (INTERP_ORDER != deq_pkg::INTERP_ORDER)
      refuse($sformatf("the bench's package is set for order %0d and the RTL's for order %0d", INTERP_ORDER,
                       deq_pkg::INTERP_ORDER));
    else
      case (test)
        "wrap_low":  test_wrap_low();
        "wrap_high": test_wrap_high();
        "stray16":   test_stray(16);
        "stray17":   test_stray(17);
        default:     refuse($sformatf("unknown test %s", test));
      endcase
    finish_run();
  end

endmodule

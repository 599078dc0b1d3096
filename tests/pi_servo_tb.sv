// Runs the present pi_servo beside release 1.1's and stops at the first output that differs.
module pi_servo_tb;
  import r11_deq_pkg::*;

  localparam int SAMPLE_UNITS = 1024;         // one carrier sample in target units (1/256 word)

  // CLOCK

  logic clk_core = 1'b0;

  always #5 clk_core = ~clk_core;

  // INPUTS

  logic              rst_core_sync_n = 1'b1;
  logic              ready           = 1'b0;
  logic [TIME_W-1:0] target_q        = '0;
  logic [3:0]        kp_shift        = 4'd15;
  logic [3:0]        ki_shift        = 4'd1;
  logic              meas_valid      = 1'b0;
  logic [7:0]        meas_bf         = '0;
  logic [11:0]       meas_phase      = '0;
  logic [12:0]       hub_word        = '0;
  logic              fill_low        = 1'b0;
  logic              fill_high       = 1'b0;
  logic              slip            = 1'b0;
  logic              step_done       = 1'b0;

  // OUTPUTS

  logic        new_step_up,      r11_step_up;
  logic        new_step_down,    r11_step_down;
  logic [11:0] new_phase,        r11_phase;
  logic [11:0] new_offset_n,     r11_offset_n;
  logic [11:0] new_offset_p,     r11_offset_p;
  logic [21:0] new_servo_error,  r11_servo_error;
  logic        new_step_pending, r11_step_pending;
  logic        new_aligned,      r11_aligned;

  new_pi_servo u_new (
    .clk_core        (clk_core),
    .rst_core_sync_n (rst_core_sync_n),
    .ready           (ready),
    .target_q        (target_q),
    .kp_shift        (kp_shift),
    .ki_shift        (ki_shift),
    .meas_valid      (meas_valid),
    .meas_bf         (meas_bf),
    .meas_phase      (meas_phase),
    .hub_word        (hub_word),
    .fill_low        (fill_low),
    .fill_high       (fill_high),
    .slip            (slip),
    .step_up         (new_step_up),
    .step_down       (new_step_down),
    .phase           (new_phase),
    .step_done       (step_done),
    .offset_n        (new_offset_n),
    .offset_p        (new_offset_p),
    .servo_error     (new_servo_error),
    .step_pending    (new_step_pending),
    .aligned         (new_aligned)
  );

  r11_pi_servo u_r11 (
    .clk_core        (clk_core),
    .rst_core_sync_n (rst_core_sync_n),
    .ready           (ready),
    .target_q        (target_q),
    .kp_shift        (kp_shift),
    .ki_shift        (ki_shift),
    .meas_valid      (meas_valid),
    .meas_bf         (meas_bf),
    .meas_phase      (meas_phase),
    .hub_word        (hub_word),
    .fill_low        (fill_low),
    .fill_high       (fill_high),
    .slip            (slip),
    .step_up         (r11_step_up),
    .step_down       (r11_step_down),
    .phase           (r11_phase),
    .step_done       (step_done),
    .offset_n        (r11_offset_n),
    .offset_p        (r11_offset_p),
    .servo_error     (r11_servo_error),
    .step_pending    (r11_step_pending),
    .aligned         (r11_aligned)
  );

  // RUN LENGTH

  longint cycle = 0;
  longint cycles;
  int     seed;
  string  section = "reset";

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
  // Cycle n ends at the n-th rising edge.

  localparam int HISTORY = 12;

  typedef struct packed {
    longint            cycle;
    logic              rst_n;
    logic              ready;
    logic [TIME_W-1:0] target;
    logic [3:0]        kp_shift;
    logic [3:0]        ki_shift;
    logic              meas_valid;
    logic [7:0]        meas_bf;
    logic [11:0]       meas_phase;
    logic [12:0]       hub_word;
    logic              fill_low;
    logic              fill_high;
    logic              slip;
    logic              step_done;
  } snapshot_t;

  snapshot_t history [HISTORY];
  int        history_count = 0;

  // STATE OF THE REFERENCE
  // Read in the middle of each cycle, so that the stimulus of the next cycle and the coverage
  // use the values that the closing edge samples, whatever the order of processes at that edge.

  typedef struct packed {
    logic                restart;
    logic                integrated_q;
    logic                measured_q;
    logic                gained_q;
    logic [23:0]         command;
    logic [27:0]         integral;
    logic [11:0]         applied;
    logic [11:0]         offset_n;
    logic [11:0]         offset_p;
    logic [11:0]         phase;
    logic                step_up;
    logic                step_down;
    logic                aligned;
  } reference_t;

  reference_t seen;

  always @(negedge clk_core) begin
    seen = '{u_r11.restart, u_r11.integrated_q, u_r11.measured_q, u_r11.gained_q, u_r11.command, u_r11.integral,
             u_r11.applied, r11_offset_n, r11_offset_p, r11_phase, r11_step_up, r11_step_down, r11_aligned};
  end

  // PLANT
  // The unpacker's side of the loop: a set boundary every few cycles answers a raised step with
  // step_done, and in closed loop each measurement's output time moves with the applied offset
  // and the phase in use, as the port's own output time does.

  bit          closed_loop   = 1'b1;
  bit          measuring     = 1'b1;
  bit          directed      = 1'b1;
  int          plant_words   = 1000;
  int          boundary_gap  = 4;
  int          boundary_left = 0;
  int          measure_gap   = 36;
  int          measure_left  = 0;
  int          burst_left    = 0;
  int          down_refusal  = 0;       // one in N boundaries is short of the extra set, 0 for never
  int          jitter        = 0;
  logic [7:0]  frame         = '0;

  function automatic logic [12:0] closed_word(logic [7:0] bf);
    return 13'(32 * int'(bf) + plant_words + 4 * int'($signed(seen.applied)) + jitter);
  endfunction

  task automatic measure_now();
    frame = directed ? frame + 8'd37 : 8'($urandom);
    meas_valid = 1'b1;
    meas_bf    = frame;
    meas_phase = closed_loop ? seen.phase : 12'($urandom);
    hub_word   = closed_loop ? closed_word(frame) : 13'($urandom);
  endtask

  task automatic plant();
    bit boundary;

    boundary = boundary_left == 0;
    boundary_left = boundary ? boundary_gap - 1 : boundary_left - 1;
    step_done = rst_core_sync_n && ready && boundary
                && (seen.step_up || (seen.step_down && !(down_refusal != 0 && chance(down_refusal))));

    if (!measuring) begin
      meas_valid = 1'b0;
    end else if (measure_left == 0) begin
      measure_now();
      if (burst_left > 0) begin
        burst_left--;
        measure_left = int'(pick(0, 3));
      end else begin
        measure_left = directed ? measure_gap - 1 : int'(pick(measure_gap - 6, measure_gap + 6));
      end
    end else begin
      measure_left--;
      meas_valid = 1'b0;
      if (!directed && chance(3)) hub_word = 13'($urandom);
    end
  endtask

  // COVERAGE
  // Counted on release 1.1's state, separately for the directed part [0] and the random part [1].
  // A restart with state left over is what the restart exposes, and a cycle in which the command
  // differs from the held offset and phase without an update is what the update condition exposes.

  longint measured [2], steps [2], aligned_cycles [2], restarts [2], carried_restarts [2];
  longint stale_ready_low [2], stale_ready_high [2], ready_falls [2], core_resets [2];
  longint stimulus_errors = 0;
  bit     armed = 1'b0, failed = 1'b0;

  initial begin
    foreach (measured[k]) begin
      measured[k] = 0;
      steps[k] = 0;
      aligned_cycles[k] = 0;
      restarts[k] = 0;
      carried_restarts[k] = 0;
      stale_ready_low[k] = 0;
      stale_ready_high[k] = 0;
      ready_falls[k] = 0;
      core_resets[k] = 0;
    end
  end

  task automatic observe();
    int part;
    bit held;

    history[cycle % HISTORY] = '{cycle, rst_core_sync_n, ready, target_q, kp_shift, ki_shift, meas_valid, meas_bf,
                                 meas_phase, hub_word, fill_low, fill_high, slip, step_done};
    if (history_count < HISTORY) history_count++;
    if (!armed || !rst_core_sync_n) return;

    part = directed ? 0 : 1;
    held = !(ready && seen.integrated_q);
    if (seen.measured_q) measured[part]++;
    if (step_done && (seen.step_up || seen.step_down)) steps[part]++;
    if (seen.aligned) aligned_cycles[part]++;
    if (seen.restart) begin
      restarts[part]++;
      if (seen.offset_n != 0 || seen.offset_p != 0 || seen.integral != 0) carried_restarts[part]++;
    end
    if (!seen.restart && held && seen.command != {seen.offset_n, seen.offset_p}) begin
      if (ready) stale_ready_high[part]++;
      else stale_ready_low[part]++;
    end
    if (!ready && history[(cycle - 1) % HISTORY].ready) ready_falls[part]++;
  endtask

  // One cycle: wait for its closing edge, observe it, and drive the inputs of the next. Inputs
  // change 1 ns after the edge, because a change in the edge's own time step can reach the
  // units' registers at that edge in Verilator.
  task automatic tick();
    @(posedge clk_core);
    #1;
    cycle++;
    observe();
    plant();
    if (cycle >= cycles) finish_run();
  endtask

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  task automatic require(bit condition, string what);
    if (!condition) begin
      stimulus_errors++;
      $display("SERVO STIMULUS cycle %0d (%s): %s not reached", cycle, section, what);
    end
  endtask

  // Wait until the next measurement is a given number of cycles away.
  task automatic wait_measure(int away);
    while (measure_left != away) tick();
  endtask

  // DIRECTED PART
  // Defaults of PORT_CTRL, a settled loop, then the two events that release 1.1 handles by a
  // restart and by holding the offset: ready falling and rising with the servo state left over,
  // and ready falling in the cycle that would take an integrator update into the offset.

  task automatic directed_part();
    section = "settle";
    target_q = TIME_W'(plant_words * 256 + int'(L_PIPE_OUT) + 10 * SAMPLE_UNITS + 300);
    ticks(10);
    ready = 1'b1;
    ticks(40 * measure_gap);
    require(seen.aligned && seen.offset_n != 0 && seen.offset_p != 0, "alignment with a nonzero offset and phase");

    section = "relock";
    wait_measure(measure_gap / 2);
    ready = 1'b0;
    ticks(20);
    ready = 1'b1;
    ticks(40 * measure_gap);
    require(seen.aligned && seen.offset_n != 0, "alignment again after the relock");

    // The measurement is taken in cycle m, reaches the integrator at the edge that ends cycle m + 2,
    // and release 1.1 moves the offset at the end of cycle m + 3 only if ready is still high.
    section = "ready falls after an update";
    wait_measure(measure_gap / 2);
    measuring = 1'b0;
    target_q = target_q + TIME_W'(3 * SAMPLE_UNITS);
    ticks(4);
    measure_now();
    ticks(3);
    ready = 1'b0;
    tick();
    require(seen.integrated_q && seen.command != {seen.offset_n, seen.offset_p}, "an update held back by ready");
    ticks(20);
    ready = 1'b1;
    measuring = 1'b1;
    ticks(40 * measure_gap);

    // With the proportional path on, the command moves a cycle before release 1.1 takes it.
    section = "proportional path";
    kp_shift = 4'd3;
    target_q = target_q - TIME_W'(5 * SAMPLE_UNITS);
    ticks(20 * measure_gap);
    kp_shift = 4'd15;
    ticks(10 * measure_gap);
  endtask

  // RANDOM PART
  // Epochs of a few hundred to a few thousand cycles, each with its own target, gains, fill flags,
  // measurement pattern and handling of ready.

  typedef enum int {READY_STEADY, READY_TOGGLE, READY_AFTER_UPDATE} ready_mode_t;

  task automatic random_part();
    ready_mode_t ready_mode;
    int          epoch_left;
    int          ready_left;
    int          reset_left;
    int          fill_mode;

    section    = "random";
    directed   = 1'b0;
    epoch_left = 0;
    ready_left = 0;
    reset_left = int'(pick(5000, 30000));
    forever begin
      if (epoch_left == 0) begin
        epoch_left   = int'(pick(200, 4000));
        ready_mode   = ready_mode_t'(pick(0, 2));
        closed_loop  = !chance(5);
        plant_words  = int'(pick(0, 8191));
        jitter       = 0;
        boundary_gap = int'(pick(3, 6));
        measure_gap  = chance(4) ? int'(pick(8, 14)) : int'(pick(30, 80));
        down_refusal = chance(2) ? 0 : int'(pick(2, 5));
        fill_mode    = chance(2) ? 0 : int'(pick(1, 3));
        if (chance(8)) begin
          target_q = '0;
        end else begin
          target_q = TIME_W'(plant_words * 256 + int'(L_PIPE_OUT)
                              + (chance(3) ? int'(pick(0, 1 << 21)) : int'(pick(0, 40 * SAMPLE_UNITS)) - 20 * SAMPLE_UNITS));
        end
        kp_shift = chance(3) ? 4'(pick(0, 14)) : 4'd15;
        ki_shift = chance(3) ? 4'(pick(0, 15)) : 4'd1;
      end
      epoch_left--;

      // Target moves and measurement noise
      if (chance(400)) target_q = target_q + TIME_W'(int'(pick(0, 8 * SAMPLE_UNITS)) - 4 * SAMPLE_UNITS);
      jitter = chance(10) ? int'(pick(0, 2)) - 1 : 0;
      if (chance(300)) burst_left = int'(pick(1, 6));

      // Fill flags and slips
      case (fill_mode)
        0: begin
          fill_low  = 1'b0;
          fill_high = 1'b0;
        end
        1: fill_low = chance(100) ? !fill_low : fill_low;
        2: fill_high = chance(100) ? !fill_high : fill_high;
        default: begin
          fill_low  = chance(20) ? ready && !fill_high && chance(2) : fill_low;
          fill_high = chance(20) ? ready && !fill_low && chance(2) : fill_high;
        end
      endcase
      slip = ready && chance(700);

      // Ready
      case (ready_mode)
        READY_STEADY: begin
          if (!ready && ready_left == 0) ready = 1'b1;
        end
        READY_TOGGLE: begin
          if (ready_left == 0) begin
            ready_left = ready ? int'(pick(0, 60)) : int'(pick(0, 400));
            ready      = !ready;
          end
        end
        default: begin
          if (ready && seen.gained_q && chance(3)) begin
            ready      = 1'b0;
            ready_left = int'(pick(0, 40));
          end else if (!ready && ready_left == 0) begin
            ready = 1'b1;
          end
        end
      endcase
      if (ready_left > 0) ready_left--;

      // Core reset
      if (reset_left == 0) begin
        rst_core_sync_n = 1'b0;
        core_resets[1]++;
        ready = 1'b0;
        ready_left = int'(pick(0, 20));
        reset_left = int'(pick(5000, 30000));
      end else begin
        rst_core_sync_n = 1'b1;
        reset_left--;
      end

      tick();
    end
  endtask

  // SCRIPT
  // The reset falls after time 0, so that every register with a reset sees its edge.

  initial begin
    #1 rst_core_sync_n = 1'b0;
    armed = 1'b1;
    ticks(3);
    rst_core_sync_n = 1'b1;
    directed_part();
    random_part();
  end

  // COMPARISON
  // Every register of the unit has a reset, so outputs are compared from the first one.

  always @(negedge clk_core) begin
    if (armed && !failed) begin
      compare("offset_n", 32'(new_offset_n), 32'(r11_offset_n));
      compare("offset_p", 32'(new_offset_p), 32'(r11_offset_p));
      compare("phase", 32'(new_phase), 32'(r11_phase));
      compare("step_up", 32'(new_step_up), 32'(r11_step_up));
      compare("step_down", 32'(new_step_down), 32'(r11_step_down));
      compare("servo_error", 32'(new_servo_error), 32'(r11_servo_error));
      compare("step_pending", 32'(new_step_pending), 32'(r11_step_pending));
      compare("aligned", 32'(new_aligned), 32'(r11_aligned));
      if (failed) begin
        show_history();
        finish_run();
      end
    end
  end

  task automatic compare(string name, logic [31:0] present, logic [31:0] reference);
    if (present !== reference) begin
      $display("SERVO FAIL %s differs after edge %0d (%s): new %0h, release 1.1 %0h", name, cycle, section, present,
               reference);
      failed = 1'b1;
    end
  endtask

  task automatic show_history();
    $display("SERVO inputs of the cycles up to the edge that loaded the differing outputs:");
    $display("    cycle rst ready   target kp ki meas  bf phase word low high slip done");
    for (longint c = cycle - history_count + 1; c <= cycle; c++) begin
      snapshot_t s;
      s = history[c % HISTORY];
      $display("  %7d   %b     %b   %6h %2d %2d    %b %3d   %3h %4d   %b    %b    %b    %b", s.cycle, s.rst_n,
               s.ready, s.target, s.kp_shift, s.ki_shift, s.meas_valid, s.meas_bf, s.meas_phase, s.hub_word,
               s.fill_low, s.fill_high, s.slip, s.step_done);
    end
  endtask

  // REPORT

  task automatic finish_run();
    bit    short;
    string causes;

    for (int k = 0; k < 2; k++) begin
      $display("SERVO %s part: %0d measurements, %0d steps, %0d cycles aligned, %0d ready falls, %0d restarts (%0d with state left over), %0d held commands with ready low, %0d with ready high, %0d core resets",
               k == 0 ? "directed" : "random", measured[k], steps[k], aligned_cycles[k], ready_falls[k], restarts[k],
               carried_restarts[k], stale_ready_low[k], stale_ready_high[k], core_resets[k]);
    end
    $display("SERVO seed %0d: %0d cycles", seed, cycle);

    short = directed || carried_restarts[1] == 0 || stale_ready_low[1] == 0 || stale_ready_high[1] == 0
            || aligned_cycles[1] == 0;
    causes = "";
    if (failed) causes = {causes, " outputs differ"};
    if (stimulus_errors != 0) causes = {causes, $sformatf(" %0d directed situations not reached", stimulus_errors)};
    if (!failed && short) causes = {causes, " random part short of a situation"};
    if (causes == "") begin
      $display("SERVO PASS seed %0d", seed);
    end else begin
      $display("SERVO FAIL seed %0d:%s", seed, causes);
    end
    $finish;
  endtask

endmodule

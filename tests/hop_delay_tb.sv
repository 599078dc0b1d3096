// Runs the present hop_delay beside release 1.1's and stops at the first output that differs.
module hop_delay_tb;
  import r11_deq_pkg::*;

  // CLOCK

  logic clk_core = 1'b0;

  always #5 clk_core = ~clk_core;

  // INPUTS

  logic              rst_n          = 1'b1;
  logic              rst_rxc_n      = 1'b1;
  logic              scan_en        = 1'b0;
  logic [9:0]        wptr_core      = '0;
  logic [12:0]       hub_word       = '0;
  logic [12:0]       hub_phase_q    = '0;
  logic              ready          = 1'b0;
  logic              rx_locked_core = 1'b0;
  logic              marker_toggle  = 1'b0;
  logic [9:0]        marker_addr_rx = '0;
  logic [1:0]        marker_lane_rx = '0;
  logic [7:0][21:0]  hop_records_rx = '0;
  logic [3:0]        hop_count_rx   = '0;
  logic [23:0]       hop_sum_rx     = '0;

  // OUTPUTS

  logic              new_marker_event,      r11_marker_event;
  logic [9:0]        new_marker_addr,       r11_marker_addr;
  logic [1:0]        new_lane,              r11_lane;
  logic [20:0]       new_chain_delay,       r11_chain_delay;
  logic              new_chain_delay_valid, r11_chain_delay_valid;
  logic [3:0]        new_hop_count,         r11_hop_count;
  logic [23:0]       new_hop_sum,           r11_hop_sum;
  logic [7:0][21:0]  new_hop_record,        r11_hop_record;
  logic [20:0]       new_phase_delta,       r11_phase_delta;

  new_hop_delay u_new (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .rst_rxc_n         (rst_rxc_n),
    .scan_en           (scan_en),
    .wptr_core         (wptr_core),
    .hub_word          (hub_word),
    .hub_phase_q       (hub_phase_q),
    .ready             (ready),
    .rx_locked_core    (rx_locked_core),
    .marker_toggle     (marker_toggle),
    .marker_addr_rx    (marker_addr_rx),
    .marker_lane_rx    (marker_lane_rx),
    .hop_records_rx    (hop_records_rx),
    .hop_count_rx      (hop_count_rx),
    .hop_sum_rx        (hop_sum_rx),
    .marker_event      (new_marker_event),
    .marker_addr       (new_marker_addr),
    .lane              (new_lane),
    .chain_delay       (new_chain_delay),
    .chain_delay_valid (new_chain_delay_valid),
    .hop_count         (new_hop_count),
    .hop_sum           (new_hop_sum),
    .hop_record        (new_hop_record),
    .phase_delta       (new_phase_delta)
  );

  r11_hop_delay u_r11 (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .rst_rxc_n         (rst_rxc_n),
    .scan_en           (scan_en),
    .wptr_core         (wptr_core),
    .hub_word          (hub_word),
    .hub_phase_q       (hub_phase_q),
    .ready             (ready),
    .rx_locked_core    (rx_locked_core),
    .marker_toggle     (marker_toggle),
    .marker_addr_rx    (marker_addr_rx),
    .marker_lane_rx    (marker_lane_rx),
    .hop_records_rx    (hop_records_rx),
    .hop_count_rx      (hop_count_rx),
    .hop_sum_rx        (hop_sum_rx),
    .marker_event      (r11_marker_event),
    .marker_addr       (r11_marker_addr),
    .lane              (r11_lane),
    .chain_delay       (r11_chain_delay),
    .chain_delay_valid (r11_chain_delay_valid),
    .hop_count         (r11_hop_count),
    .hop_sum           (r11_hop_sum),
    .hop_record        (r11_hop_record),
    .phase_delta       (r11_phase_delta)
  );

  // RUN LENGTH

  longint cycle = 0;
  longint cycles;
  int     seed;
  bit     random_only;

  // The reset falls after time 0, so that every register with a reset sees its edge.
  initial #1 rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    if (!$value$plusargs("seed=%d", seed)) seed = 0;
    random_only = $test$plusargs("random_only");
  end

  function automatic int pick(int low, int high);
    return low + int'($urandom_range(32'(high - low), 0));
  endfunction

  function automatic bit chance(int unsigned one_in);
    return $urandom_range(one_in - 1, 0) == 0;
  endfunction

  // DIRECTED WINDOWS
  // Each has a length in cycles and the sum of the steps that it closes with. The first
  // windows close on sums that leave y of the divider's level-4 column-17 full adder 0 at 0.
  // The sums that raise it have bits 15, 11 and 4 set: small negative ones, -1,000, and the
  // extremes -30,704 and 34,832 that only a full window of large steps reaches, each beside
  // a sum that does not. +random_only skips these windows.

  localparam int NOMINAL = NCO_MOD;
  localparam int DIRECTED = 16;

  int directed_length [DIRECTED] = '{64, 300, 300, 300, 300, 300, 300, 300, 300, 300, 600,
                                     NOMINAL, NOMINAL, NOMINAL, NOMINAL, 300};
  int directed_sum    [DIRECTED] = '{0, 0, 5, 2047, -1, -5, -16, -17, -33, -48, -2033,
                                     -1000, -30704, -30720, 34832, 0};

  // STATE OF THE STIMULUS

  typedef enum int {STEPS_PLANNED, STEPS_RANDOM, STEPS_LOCKED} steps_mode_t;

  int          window          = -1;        // windows started, the directed ones first
  int          window_length   = 0;
  int          window_age      = 0;
  int          window_nco      = 0;
  steps_mode_t steps_mode      = STEPS_PLANNED;
  int          plan_left       = 0;         // sum still to be given by the planned steps
  int          bias            = 0;
  int          spoil_at        = -1;
  int          reference       = 0;         // offset at the window start, in words
  int          lag             = 0;
  logic [9:0]  lagged [16]     = '{default: '0};
  int          strobe_nco      = 0;
  int          locked_first    = 0;
  int          reset_wait      = 30000;
  int          reset_hold      = 6;
  int          rx_reset_wait   = 10000;
  int          rx_reset_hold   = 0;
  int          ready_wait      = 8;
  int          marker_wait     = 0;
  int          scan_left       = 0;
  bit          directed        = 1'b1;
  bit          window_directed = 1'b0;      // the present window and the one before
  bit          before_directed = 1'b0;

  // COVERAGE

  longint windows = 0, closed_ok = 0, negative_sums = 0, node_sums = 0, directed_node_sums = 0;
  longint published = 0, published_after_node = 0, markers = 0, resets = 0, rx_resets = 0, spoiled = 0;
  longint compared = 0, stimulus_errors = 0;
  int     least_sum = 0, most_sum = 0;
  int     last_window = -1, last_sum = 0;
  bit     last_node = 1'b0, node_pending = 1'b0;
  bit     armed = 1'b0, failed = 1'b0;

  // STIMULUS
  // Every input changes just after a rising edge, as from the registers that drive it in deq_port.

  always @(posedge clk_core) begin
    bit          rst_next;
    bit          rx_reset_next;
    bit          start;
    bit          strobe;
    int          step;
    int          left;
    logic [12:0] word_next;
    logic [12:0] phase_next;

    cycle++;

    // Observation of the cycle that ends at this edge, once a reset has acted
    if (!armed) armed = !rst_n;
    if (armed && rst_n && u_r11.window_start_q) begin
      int closing;
      closing     = int'($signed(u_r11.sum_q));
      last_window = window - 1;
      last_sum    = closing;
      last_node   = u_new.u_divide.g_level[4].g_compress.g_column[17].g_full[0].y;
      if (before_directed && last_window > 0) begin
        $display("HOP directed window %0d closed on sum %0d, adder y %b", last_window, closing, last_node);
        if (closing != directed_sum[last_window] || !(u_r11.window_ok_q && ready)) begin
          $display("HOP STIMULUS directed window %0d should close on sum %0d with the port ready", last_window,
                   directed_sum[last_window]);
          stimulus_errors++;
        end
      end
      if (u_r11.window_ok_q && ready) begin
        closed_ok++;
        if (closing < 0) negative_sums++;
        if (closing < least_sum) least_sum = closing;
        if (closing > most_sum) most_sum = closing;
        if (last_node) begin
          node_sums++;
          node_pending = 1'b1;
          if (before_directed) directed_node_sums++;
        end
      end
    end
    if (r11_chain_delay_valid) begin
      published++;
      if (node_pending) published_after_node++;
      node_pending = 1'b0;
    end

    if (cycle >= cycles) begin
      finish_run();
    end

    // CORE RESET
    // None falls in the directed windows.
    if (reset_hold > 0) begin
      reset_hold--;
      rst_next = 1'b0;
    end else if (!directed && reset_wait == 0) begin
      reset_wait = pick(20000, 90000);
      reset_hold = pick(0, 3);
      rst_next   = 1'b0;
      resets++;
    end else begin
      if (!directed && reset_wait > 0) reset_wait--;
      rst_next = 1'b1;
    end

    // RX RESET
    // It clears the port's ready, its lock and the marker toggle.
    if (rx_reset_hold > 0) begin
      rx_reset_hold--;
      rx_reset_next = 1'b0;
    end else if (!directed && rx_reset_wait == 0) begin
      rx_reset_wait = pick(5000, 40000);
      rx_reset_hold = pick(0, 20);
      rx_reset_next = 1'b0;
      rx_resets++;
    end else begin
      if (!directed && rx_reset_wait > 0) rx_reset_wait--;
      rx_reset_next = 1'b1;
    end

    // WINDOWS
    // A window starts where hub_phase_q is 0. Nominal windows follow hub_ref's window phase
    // (6,144 added modulo 6,875 a cycle); the others give random nonzero phases.
    start = window < 0 || window_age + 1 >= window_length;
    if (start) begin
      window++;
      window_age = 0;
      windows++;
      if (window == DIRECTED || random_only) directed = 1'b0;
      before_directed = window_directed;
      window_directed = directed;
      spoil_at = -1;
      if (directed) begin
        window_length = directed_length[window];
        steps_mode    = STEPS_PLANNED;
        plan_left     = directed_sum[window];
        reference     = (window * 37) % 1024;
      end else begin
        case (pick(0, 5))
          0: window_length = NOMINAL;
          1: window_length = pick(2, 20);
          default: window_length = pick(20, 600);
        endcase
        steps_mode = steps_mode_t'(pick(0, 2));
        bias       = pick(-8, 7);
        plan_left  = pick(-8, 7) * (window_length - 1) / (chance(2) ? 1 : pick(2, 16));
        reference  = chance(4) ? pick(0, 1023) : (reference + pick(-3, 3)) & 1023;
        lag        = pick(1, 15);
        if (chance(8)) spoil_at = pick(1, window_length);
      end
      window_nco = 0;
      phase_next = '0;
    end else begin
      window_age++;
      if (window_length == NOMINAL) begin
        window_nco = (window_nco + NCO_STEP) % NCO_MOD;
        phase_next = 13'(window_nco);
      end else begin
        phase_next = 13'(pick(1, 8191));
      end
    end

    // HUB WORD
    // ebuf_read's count of hub strobes at the nominal rate, reset with the core.
    strobe_nco = strobe_nco + NCO_STEP;
    strobe     = strobe_nco >= NCO_MOD;
    if (strobe) strobe_nco = strobe_nco - NCO_MOD;
    if (!rst_next) begin
      word_next = '0;
    end else if (strobe) begin
      word_next = (chance(9000) && !directed) ? 13'd0 : hub_word + 13'd1;
    end else begin
      word_next = hub_word;
    end

    // WRITE POINTER
    // The offset from the hub word is the window's reference plus the step of this cycle.
    // Planned steps spread the rest of the window's sum evenly over the cycles left; locked
    // steps come from a pointer that trails the hub word by a few cycles.
    for (int k = 15; k > 0; k--) lagged[k] = lagged[k - 1];
    lagged[0] = word_next[9:0];
    if (start) locked_first = int'($signed(10'(lagged[lag] - lagged[0])));
    step = 0;
    if (!start) begin
      left = window_length - window_age;
      case (steps_mode)
        STEPS_PLANNED: begin
          step = plan_left / left;
          if (plan_left % left != 0 && (plan_left - step * left) * ((plan_left < 0) ? -1 : 1) >= left / 2 + 1)
            step += (plan_left < 0) ? -1 : 1;
          if (step > 7) step = 7;
          if (step < -8) step = -8;
          plan_left -= step;
        end
        STEPS_RANDOM: step = (chance(2) ? bias : pick(-8, 7));
        default: step = int'($signed(10'(lagged[lag] - lagged[0]))) - locked_first;
      endcase
      if (window_age == spoil_at) begin
        step = chance(2) ? pick(8, 511) : pick(-512, -9);
        spoiled++;
      end
    end
    wptr_core   <= 10'(int'(word_next[9:0]) + reference + step);
    hub_word    <= word_next;
    hub_phase_q <= phase_next;

    // MARKERS
    // The toggle flips with new held registers from the rx side, and those hold while the flip
    // crosses. Directed windows get one marker each, well after the mean is taken.
    if (!rx_reset_next) begin
      marker_toggle <= 1'b0;
    end else if (marker_wait > 0) begin
      marker_wait--;
    end else if (directed ? window_age == 40 : chance(300)) begin
      marker_toggle  <= !marker_toggle;
      marker_addr_rx <= directed ? 10'(window * 71) : 10'($urandom);
      marker_lane_rx <= directed ? 2'(window) : 2'($urandom);
      hop_records_rx <= directed ? {8{22'(window * 12345)}} : {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      hop_count_rx   <= directed ? 4'(window) : 4'($urandom);
      hop_sum_rx     <= directed ? 24'(window * 4321) : 24'($urandom);
      marker_wait    = 12;
      markers++;
    end

    // READY, LOCK AND SCAN
    if (!rst_next || !rx_reset_next) begin
      ready          <= 1'b0;
      rx_locked_core <= 1'b0;
      ready_wait     = directed ? 8 : pick(2, 200);
    end else if (ready_wait > 0) begin
      ready_wait--;
      rx_locked_core <= ready_wait < 3;
      if (ready_wait == 0) ready <= 1'b1;
    end else if (!directed && chance(20000)) begin
      ready          <= 1'b0;
      rx_locked_core <= chance(2);
      ready_wait     = pick(1, 60);
    end
    if (scan_left > 0) begin
      scan_left--;
    end else if (!directed && chance(30000)) begin
      scan_left = pick(1, 5);
    end
    scan_en <= scan_left > 0;

    rst_n     <= rst_next;
    rst_rxc_n <= rx_reset_next;
  end

  // COMPARISON

  always @(negedge clk_core) begin
    if (armed && !failed) begin
      compared++;
      compare("marker_event", 256'(new_marker_event), 256'(r11_marker_event));
      compare("marker_addr", 256'(new_marker_addr), 256'(r11_marker_addr));
      compare("lane", 256'(new_lane), 256'(r11_lane));
      compare("chain_delay", 256'(new_chain_delay), 256'(r11_chain_delay));
      compare("chain_delay_valid", 256'(new_chain_delay_valid), 256'(r11_chain_delay_valid));
      compare("hop_count", 256'(new_hop_count), 256'(r11_hop_count));
      compare("hop_sum", 256'(new_hop_sum), 256'(r11_hop_sum));
      compare("hop_record", 256'(new_hop_record), 256'(r11_hop_record));
      compare("phase_delta", 256'(new_phase_delta), 256'(r11_phase_delta));
      if (failed) finish_run();
    end
  end

  task automatic compare(string name, logic [255:0] present, logic [255:0] reference_value);
    string kind;
    if (present !== reference_value) begin
      if (before_directed) kind = "directed";
      else kind = "random";
      $display("HOP FAIL %s differs in cycle %0d, %s window %0d closed on sum %0d: new %0h, release 1.1 %0h",
               name, cycle, kind, last_window, last_sum, present, reference_value);
      failed = 1'b1;
    end
  endtask

  // REPORT

  task automatic finish_run();
    bit    pass;
    string reasons;

    $display("HOP seed %0d: %0d cycles, %0d compared, %0d windows, %0d closed with the port ready, %0d of them negative, sums %0d to %0d",
             seed, cycle, compared, windows, closed_ok, negative_sums, least_sum, most_sum);
    $display("HOP sums raising the level-4 column-17 adder's y %0d (%0d directed), chain delays published %0d (%0d after such a sum)",
             node_sums, directed_node_sums, published, published_after_node);
    $display("HOP markers %0d, spoiled windows %0d, core resets %0d, rx resets %0d",
             markers, spoiled, resets, rx_resets);

    // Coverage is judged only on a run that went to its end.
    reasons = "";
    if (failed) begin
      reasons = " outputs differ";
    end else begin
      if (stimulus_errors != 0) reasons = {reasons, $sformatf(" %0d directed windows off their plan", stimulus_errors)};
      if (!random_only && directed_node_sums == 0) reasons = {reasons, " no directed sum raised the adder's y"};
      if (node_sums == 0) reasons = {reasons, " no sum raised the adder's y"};
      if (published_after_node == 0) reasons = {reasons, " no chain delay published after such a sum"};
    end
    pass = reasons == "";
    if (pass) begin
      $display("HOP PASS seed %0d", seed);
    end else begin
      $display("HOP FAIL seed %0d:%s", seed, reasons);
    end
    $finish;
  endtask

endmodule

// Runs the present rx_frontend beside release 1.1's and stops at the first output that differs.
module rx_frontend_tb;
  import r11_deq_pkg::*;

  // CLOCK

  logic clk_rx = 1'b0;

  always #4 clk_rx = ~clk_rx;

  // INPUTS

  logic        rst_n   = 1'b1;
  logic        scan_en = 1'b0;
  logic [31:0] rx_data = '0;
  logic [3:0]  rx_k    = '0;

  // OUTPUTS

  logic [31:0]      new_word_data,           r11_word_data;
  logic [4:0]       new_word_index,          r11_word_index;
  logic             new_word_marker,         r11_word_marker;
  logic             new_word_locked,         r11_word_locked;
  logic             new_locked,              r11_locked;
  logic [1:0]       new_lane,                r11_lane;
  logic             new_false_marker_toggle, r11_false_marker_toggle;
  logic [7:0][21:0] new_hop_records,         r11_hop_records;
  logic [3:0]       new_hop_count,           r11_hop_count;
  logic [23:0]      new_hop_sum,             r11_hop_sum;

  new_rx_frontend u_new (
    .clk_rx              (clk_rx),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .rx_data             (rx_data),
    .rx_k                (rx_k),
    .word_data           (new_word_data),
    .word_index          (new_word_index),
    .word_marker         (new_word_marker),
    .word_locked         (new_word_locked),
    .locked              (new_locked),
    .lane                (new_lane),
    .false_marker_toggle (new_false_marker_toggle),
    .hop_records         (new_hop_records),
    .hop_count           (new_hop_count),
    .hop_sum             (new_hop_sum)
  );

  r11_rx_frontend u_r11 (
    .clk_rx              (clk_rx),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .rx_data             (rx_data),
    .rx_k                (rx_k),
    .word_data           (r11_word_data),
    .word_index          (r11_word_index),
    .word_marker         (r11_word_marker),
    .word_locked         (r11_word_locked),
    .locked              (r11_locked),
    .lane                (r11_lane),
    .false_marker_toggle (r11_false_marker_toggle),
    .hop_records         (r11_hop_records),
    .hop_count           (r11_hop_count),
    .hop_sum             (r11_hop_sum)
  );

  // RUN LENGTH

  longint cycle = 0;
  longint cycles;
  int     seed;

  // The reset falls after time 0, so that every register with a reset sees its edge.
  initial #1 rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1000000;
    if (!$value$plusargs("seed=%d", seed)) seed = 0;
  end

  function automatic int unsigned pick(int unsigned low, int unsigned high);
    return $urandom_range(high, low);
  endfunction

  function automatic bit chance(int unsigned one_in);
    return $urandom_range(one_in - 1, 0) == 0;
  endfunction

  // LINK TRANSMITTER
  // Words are built aligned, with K28.5 in byte 0 of word 0 of basic frame 0, and then shifted
  // by the byte lane onto the link, so the comma arrives in byte tx_lane of the link word.

  int          tx_position     = 0;              // frame word position of the next aligned word
  int          tx_lane         = 0;
  logic [31:0] tx_word_prev    = '0;
  logic [3:0]  tx_k_prev       = '0;
  bit          tx_markers      = 1'b0;
  int          markers_dropped = 0;              // next markers left out
  int          false_commas    = 0;              // one stray K28.5 in this many words, 0 for none
  bit          stray_next      = 1'b0;           // one stray K28.5 in the next word
  int          stray_byte      = 1;
  bit          tx_idle         = 1'b1;           // no K flag at all
  bit          tx_noise        = 1'b0;           // random bytes and K flags
  int          chain           = 0;              // valid hop records from hop 0
  int          chain_fixed     = -1;
  int          reset_left      = 0;
  string       scene           = "reset";

  task automatic send();
    logic [31:0] word;
    logic [3:0]  k;
    int          frame;

    word  = $urandom;
    k     = 4'b0000;
    frame = tx_position / BF_WORDS;
    if (tx_noise) begin
      for (int b = 0; b < 4; b++) begin
        if (chance(8)) word[8*b +: 8] = K28_5;
        k[b] = chance(4);
      end
    end else if (!tx_idle) begin
      if (tx_position == 0 && tx_markers) begin
        chain = (chain_fixed >= 0) ? chain_fixed : int'(pick(0, 8));
        if (markers_dropped > 0) begin
          markers_dropped--;
        end else begin
          word[7:0] = K28_5;
          k         = 4'b0001;
        end
      end else if (tx_position % BF_WORDS == 1 && frame >= 1 && frame <= 8) begin
        word[31] = (frame - 1 < chain) || (frame - 1 > chain && chance(3));
      end else if (chance(64)) begin
        int b;
        b = int'(pick(0, 3));
        k[b] = 1'b1;
        if (word[8*b +: 8] == K28_5) word[8*b] = ~word[8*b];
      end
      if (stray_next || (false_commas != 0 && tx_position != 0 && chance(false_commas))) begin
        if (!stray_next) stray_byte = int'(pick(0, 3));
        word[8*stray_byte +: 8] = K28_5;
        k[stray_byte]           = 1'b1;
        stray_next              = 1'b0;
      end
    end

    rx_data      <= 32'({word, tx_word_prev} >> (8 * (4 - tx_lane)));
    rx_k         <= 4'({k, tx_k_prev} >> (4 - tx_lane));
    tx_word_prev  = word;
    tx_k_prev     = k;
    tx_position   = (tx_position + 1) % HF_WORDS;
  endtask

  // Every input changes just after a rising edge, as from the pin registers of the port.
  task automatic tick();
    @(posedge clk_rx);
    cycle++;
    if (reset_left > 0) begin
      reset_left--;
      rst_n <= 1'b0;
    end else begin
      rst_n <= 1'b1;
    end
    send();
  endtask

  task automatic run(longint count);
    for (longint n = 0; n < count; n++) tick();
  endtask

  task automatic link(int lane, int position);
    tx_lane     = lane;
    tx_position = position;
    tx_markers  = 1'b1;
    tx_idle     = 1'b0;
    tx_noise    = 1'b0;
  endtask

  // DIRECTED SCENES
  // Release 1.1 holds the position while searching. Every way into searching is covered with
  // words that carry no comma: after reset, after a lost lock and after a failed verify.

  initial begin
    scene = "searching after reset";
    reset_left = 4;
    tx_idle    = 1'b1;
    run(100);

    scene = "verify and lock on lane 2";
    chain_fixed = 3;
    link(2, HF_WORDS - 20);
    run(2 * HF_WORDS + 200);

    scene = "one missed marker";
    markers_dropped = 1;
    run(2 * HF_WORDS);

    scene = "stray comma while locked";
    run(1000);
    stray_byte = 1;
    stray_next = 1'b1;
    run(HF_WORDS);

    scene = "searching after loss of lock";
    markers_dropped = 2;
    run(2 * HF_WORDS + 300);
    run(HF_WORDS);

    scene = "searching after a failed verify";
    tx_idle = 1'b1;
    run(100);
    link(2, HF_WORDS - 5);
    run(10);
    markers_dropped = 1;
    run(HF_WORDS + 300);

    scene = "comma in verify on another lane";
    run(2000);
    link(2, HF_WORDS - 10);
    run(100);
    chain_fixed = 8;
    link(1, HF_WORDS - 50);
    run(2 * HF_WORDS);

    scene = "reset while locked";
    reset_left = 2;
    run(200);
    chain_fixed = 0;
    link(3, HF_WORDS - 40);
    run(2 * HF_WORDS);

    scene = "idle and lock on lane 0";
    tx_idle = 1'b1;
    run(3 * HF_WORDS);
    chain_fixed = 5;
    link(0, 100);
    run(3 * HF_WORDS);
    chain_fixed = -1;
    directed_problems = shortfall(1'b0);
    $display("RX directed scenes end in cycle %0d%s", cycle,
             directed_problems == "" ? ", every lock state met" : {":", directed_problems});

    // RANDOM EPISODES
    scene = "random";
    forever begin
      case (pick(0, 11))
        0, 1, 2: begin
          tx_markers = 1'b1;
          tx_idle    = 1'b0;
          tx_noise   = 1'b0;
          run(pick(1, 3) * HF_WORDS + pick(0, HF_WORDS - 1));
        end
        3: begin
          markers_dropped = 1;
          run(HF_WORDS + pick(0, HF_WORDS - 1));
        end
        4: begin
          markers_dropped = int'(pick(2, 3));
          run(2 * HF_WORDS + pick(0, HF_WORDS - 1));
        end
        5: begin
          false_commas = int'(pick(100, 5000));
          run(pick(1000, 3 * HF_WORDS));
          false_commas = 0;
        end
        6: begin
          tx_position = int'(pick(0, HF_WORDS - 1));
          run(pick(1, 2000));
        end
        7: begin
          tx_lane = int'(pick(0, 3));
          run(pick(1, 2000));
        end
        8: begin
          tx_idle = 1'b1;
          run(pick(1, 3000));
          tx_idle = 1'b0;
        end
        9: begin
          tx_noise = 1'b1;
          run(pick(1, 3000));
          tx_noise = 1'b0;
        end
        10: begin
          reset_left = int'(pick(1, 4));
          run(pick(5, 2000));
        end
        default: begin
          stray_byte = int'(pick(0, 3));
          stray_next = 1'b1;
          run(pick(1, HF_WORDS));
        end
      endcase
    end
  end

  // INPUT AND STATE HISTORY

  localparam int HISTORY = 12;

  typedef struct {
    longint      cycle;
    string       scene;
    logic        rst_n;
    logic [3:0]  k;
    logic [31:0] data;
    logic        verify;
    logic        locked;
    logic        miss;
    logic [1:0]  lane;
    logic [12:0] position;
    logic [12:0] new_position;
  } snapshot_t;

  snapshot_t history [HISTORY];
  int        history_count = 0;

  // COVERAGE
  // States are read from release 1.1's copy after each edge. A searching cycle without a comma
  // is the one in which the verify branch, if taken, would move the position.

  typedef enum int {FROM_RESET, FROM_LOSS, FROM_VERIFY} origin_t;

  longint search_quiet [3];
  longint searching = 0, verifying = 0, locked_cycles = 0, missing = 0;
  longint locks [4];
  longint losses = 0, verify_failures = 0, verify_restarts = 0, misses_recovered = 0;
  longint toggles = 0, resets_locked = 0, compared = 0;
  longint hop_counts [9];
  origin_t origin = FROM_RESET;
  logic   last_verify = 1'b0, last_locked = 1'b0, last_toggle = 1'b0, last_rst_n = 1'b1;
  bit     armed = 1'b0, failed = 1'b0;
  string  directed_problems = " directed scenes not finished";

  initial begin
    foreach (search_quiet[o]) search_quiet[o] = 0;
    foreach (locks[l]) locks[l] = 0;
    foreach (hop_counts[c]) hop_counts[c] = 0;
  end

  // COMPARISON
  // Every output has a reset, so every one is compared from the first reset on.

  always @(negedge clk_rx) begin
    if (!armed) armed = !rst_n;
    history[cycle % HISTORY] = '{cycle, scene, rst_n, rx_k, rx_data, u_r11.verify_q, u_r11.locked_q,
                                 u_r11.miss_q, u_r11.lane_q, u_r11.position_q, u_new.position_q};
    if (history_count < HISTORY) history_count++;

    if (armed && !failed) begin
      compared++;
      compare("word_data", 256'(new_word_data), 256'(r11_word_data));
      compare("word_index", 256'(new_word_index), 256'(r11_word_index));
      compare("word_marker", 256'(new_word_marker), 256'(r11_word_marker));
      compare("word_locked", 256'(new_word_locked), 256'(r11_word_locked));
      compare("locked", 256'(new_locked), 256'(r11_locked));
      compare("lane", 256'(new_lane), 256'(r11_lane));
      compare("false_marker_toggle", 256'(new_false_marker_toggle), 256'(r11_false_marker_toggle));
      compare("hop_records", 256'(new_hop_records), 256'(r11_hop_records));
      compare("hop_count", 256'(new_hop_count), 256'(r11_hop_count));
      compare("hop_sum", 256'(new_hop_sum), 256'(r11_hop_sum));
      if (failed) begin
        show_history();
        finish_run();
      end
      observe();
    end

    if (cycle >= cycles) finish_run();
  end

  task automatic observe();
    logic verify, locked, expected;

    verify   = u_r11.verify_q;
    locked   = u_r11.locked_q;
    expected = u_r11.expected;
    if (!rst_n) begin
      if (last_locked && last_rst_n) resets_locked++;
      origin = FROM_RESET;
    end else begin
      if (last_locked && !locked) begin
        losses++;
        origin = FROM_LOSS;
      end
      if (last_verify && !verify && !locked) begin
        verify_failures++;
        origin = FROM_VERIFY;
      end
      if (!last_locked && locked) locks[u_r11.lane_q]++;
    end
    if (!verify && !locked) begin
      searching++;
      if (!u_r11.comma_any && rst_n) search_quiet[origin]++;
    end
    if (verify) begin
      verifying++;
      if (u_r11.comma_any && !(expected && u_r11.hit)) verify_restarts++;
    end
    if (locked) begin
      locked_cycles++;
      if (u_r11.miss_q) begin
        missing++;
        if (expected && u_r11.hit) misses_recovered++;
      end
    end
    if (u_r11.false_toggle_q != last_toggle) toggles++;
    if (|u_r11.record_enable) hop_counts[u_r11.hop_count]++;
    last_verify = verify;
    last_locked = locked;
    last_toggle = u_r11.false_toggle_q;
    last_rst_n  = rst_n;
  endtask

  task automatic compare(string name, logic [255:0] present, logic [255:0] reference);
    if (present !== reference) begin
      $display("RX FAIL %s differs in cycle %0d (%s): new %0h, release 1.1 %0h", name, cycle, scene,
               present, reference);
      failed = 1'b1;
    end
  endtask

  task automatic show_history();
    $display("RX inputs, release 1.1's lock state and both positions after each edge, up to the edge that loaded the differing outputs:");
    $display("     cycle rst    k     data verify locked miss lane position new position  scene");
    for (longint c = cycle - history_count + 1; c <= cycle; c++) begin
      snapshot_t s;
      s = history[c % HISTORY];
      $display("  %8d   %b %b %h      %b      %b    %b    %0d     %4d         %4d  %s", s.cycle, s.rst_n, s.k, s.data,
               s.verify, s.locked, s.miss, s.lane, s.position, s.new_position, s.scene);
    end
  endtask

  // REPORT

  function automatic string shortfall(bit all_counts);
    string problems;
    int    lanes_locked;
    int    counts_seen;

    lanes_locked = 0;
    foreach (locks[l]) if (locks[l] != 0) lanes_locked++;
    counts_seen = 0;
    foreach (hop_counts[c]) if (hop_counts[c] != 0) counts_seen++;
    problems = "";
    if (search_quiet[FROM_RESET] == 0) problems = {problems, " no searching after reset"};
    if (search_quiet[FROM_LOSS] == 0) problems = {problems, " no searching after loss of lock"};
    if (search_quiet[FROM_VERIFY] == 0) problems = {problems, " no searching after a failed verify"};
    if (lanes_locked != 4) problems = {problems, $sformatf(" locks on %0d of 4 lanes", lanes_locked)};
    if (verify_restarts == 0) problems = {problems, " no restart in verify"};
    if (misses_recovered == 0) problems = {problems, " no miss recovered"};
    if (toggles == 0) problems = {problems, " no false marker toggle"};
    if (resets_locked == 0) problems = {problems, " no reset while locked"};
    if (all_counts && counts_seen != 9) problems = {problems, $sformatf(" hop counts met %0d of 9", counts_seen)};
    return problems;
  endfunction

  task automatic finish_run();
    string line;
    string problems;

    $display("RX seed %0d: %0d cycles, %0d cycles compared", seed, cycle, compared);
    $display("RX cycles searching %0d, verifying %0d, locked %0d, locked after a miss %0d",
             searching, verifying, locked_cycles, missing);
    $display("RX searching cycles without a comma after reset %0d, after loss of lock %0d, after a failed verify %0d",
             search_quiet[FROM_RESET], search_quiet[FROM_LOSS], search_quiet[FROM_VERIFY]);
    $display("RX locks on lane 0/1/2/3 %0d/%0d/%0d/%0d, losses %0d, failed verifies %0d, restarts in verify %0d, misses recovered %0d",
             locks[0], locks[1], locks[2], locks[3], losses, verify_failures, verify_restarts, misses_recovered);
    line = "RX false marker toggles";
    line = {line, $sformatf(" %0d, resets while locked %0d, record loads by hop count 0 to 8:", toggles, resets_locked)};
    foreach (hop_counts[c]) line = {line, $sformatf(" %0d", hop_counts[c])};
    $display("%s", line);

    // A run that stopped on a difference is not judged on what it covered
    if (failed) begin
      problems = " outputs differ";
    end else begin
      problems = shortfall(1'b1);
      if (directed_problems != "") problems = {problems, " (directed:", directed_problems, ")"};
    end
    if (problems == "") begin
      $display("RX PASS seed %0d", seed);
    end else begin
      $display("RX FAIL seed %0d:%s", seed, problems);
    end
    $finish;
  endtask

endmodule

`timescale 1ns / 1ps

module farrow_tb;
  import deq_pkg::*;

  localparam int VECTOR_W    = 200;
  localparam int MAX_VECTORS = 8192;
  localparam int TAPS        = INTERP_ORDER + 1;
  localparam int PENDING     = 64;

  // CLOCK AND RESET
  logic clk_core = 1'b0;
  logic rst_core_sync_n = 1'b0;
  logic ready = 1'b0;
  int   cycle = 0;

  always #3.636 clk_core = ~clk_core;

  // The bench drives and samples on the falling edge, away from the DUT's edge.
  always @(posedge clk_core) begin
    cycle++;
  end

  // DUT
  logic                                tap_valid = 1'b0;
  logic                                tap_sof = 1'b0;
  logic [1:0]                          tap_carrier = '0;
  logic [11:0]                         tap_phase = '0;
  logic [INTERP_ORDER:0][SAMPLE_W-1:0] tap_i = '0;
  logic [INTERP_ORDER:0][SAMPLE_W-1:0] tap_q = '0;
  logic                                ul_valid;
  logic                                ul_sof;
  logic [1:0]                          ul_carrier;
  logic [SAMPLE_W-1:0]                 ul_i;
  logic [SAMPLE_W-1:0]                 ul_q;

  farrow dut (
    .clk_core        (clk_core),
    .rst_core_sync_n (rst_core_sync_n),
    .ready           (ready),
    .tap_valid       (tap_valid),
    .tap_sof         (tap_sof),
    .tap_carrier     (tap_carrier),
    .tap_phase       (tap_phase),
    .tap_i           (tap_i),
    .tap_q           (tap_q),
    .ul_valid        (ul_valid),
    .ul_sof          (ul_sof),
    .ul_carrier      (ul_carrier),
    .ul_i            (ul_i),
    .ul_q            (ul_q)
  );

  // VECTORS
  logic [VECTOR_W-1:0] vectors [MAX_VECTORS];
  int                  selected [MAX_VECTORS];
  int                  count = 0;
  string               path;

  function automatic logic [SAMPLE_W-1:0] tap_field(input logic [VECTOR_W-1:0] vector,
                                                    input int rail, input int index);
    return vector[180 - 75 * rail - 15 * index -: 15];
  endfunction

  // OUTPUT CHECK
  // Outputs must come back in input order, each after the same number of cycles.
  logic [VECTOR_W-1:0] expected [PENDING];
  int                  issued [PENDING];
  int                  head = 0;
  int                  tail = 0;
  int                  latency = -1;
  int                  checked = 0;
  int                  errors = 0;
  logic [VECTOR_W-1:0] want;

  always @(negedge clk_core) begin
    if (rst_core_sync_n && ul_valid === 1'b1) begin
      if (head == tail) begin
        errors++;
        $display("ERROR cycle %0d: ul_valid with no input outstanding", cycle);
      end else begin
        want = expected[head % PENDING];
        if (latency < 0) begin
          latency = cycle - issued[head % PENDING];
        end else if (cycle - issued[head % PENDING] != latency) begin
          errors++;
          $display("ERROR vector %0d: latency %0d, first was %0d", checked, cycle - issued[head % PENDING], latency);
        end
        if (ul_i !== want[30:16] || ul_q !== want[15:1] || ul_sof !== want[195] || ul_carrier !== want[194:193]) begin
          errors++;
          if (errors <= 20) begin
            $display("ERROR vector %0d phase %0d: got i %0d q %0d sof %b carrier %0d, expected i %0d q %0d sof %b carrier %0d",
                     checked, want[192:181], $signed(ul_i), $signed(ul_q), ul_sof, ul_carrier,
                     $signed(want[30:16]), $signed(want[15:1]), want[195], want[194:193]);
          end
        end
        head++;
        checked++;
      end
    end else if (rst_core_sync_n && ul_valid !== 1'b0) begin
      errors++;
      $display("ERROR cycle %0d: ul_valid is %b", cycle, ul_valid);
    end else if (rst_core_sync_n && (ul_i !== '0 || ul_q !== '0 || ul_carrier !== '0 || ul_sof !== 1'b0)) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR cycle %0d: ul_* not 0 while ul_valid is 0", cycle);
      end
    end
  end

  // STIMULUS
  // Inputs follow the hub NCO, so gaps and back-to-back samples both occur.
  int                  nco = 0;
  int                  next = 0;
  logic [VECTOR_W-1:0] vector;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/farrow_vectors.hex";
    end
    for (int index = 0; index < MAX_VECTORS; index++) begin
      vectors[index] = 'x;
    end
    $readmemh(path, vectors);
    for (int index = 0; index < MAX_VECTORS; index++) begin
      if (vectors[index][199:196] === 4'(INTERP_ORDER)) begin
        selected[count] = index;
        count++;
      end
    end
    if (count == 0) begin
      $display("FARROW FAIL: no vectors of order %0d in %s", INTERP_ORDER, path);
      $fatal(1);
    end

    repeat (3) @(negedge clk_core);
    rst_core_sync_n <= 1'b1;
    repeat (2) @(negedge clk_core);
    ready <= 1'b1;

    while (next < count) begin
      @(negedge clk_core);
      nco = nco + NCO_STEP;
      if (nco >= NCO_MOD) begin
        nco = nco - NCO_MOD;
        vector = vectors[selected[next]];
        tap_valid <= 1'b1;
        tap_sof <= vector[195];
        tap_carrier <= vector[194:193];
        tap_phase <= vector[192:181];
        for (int index = 0; index < TAPS; index++) begin
          tap_i[index] <= tap_field(vector, 0, index);
          tap_q[index] <= tap_field(vector, 1, index);
        end
        expected[tail % PENDING] = vector;
        issued[tail % PENDING] = cycle;
        tail++;
        next++;
      end else begin
        // idle cycles carry junk that must not reach the pins
        tap_valid <= 1'b0;
        tap_sof <= 1'($urandom);
        tap_carrier <= 2'($urandom);
        tap_phase <= 12'($urandom);
        for (int index = 0; index < TAPS; index++) begin
          tap_i[index] <= 15'($urandom);
          tap_q[index] <= 15'($urandom);
        end
      end
    end
    @(negedge clk_core);
    tap_valid <= 1'b0;

    for (int wait_cycles = 0; wait_cycles < 200 && head != tail; wait_cycles++) begin
      @(negedge clk_core);
    end
    repeat (4) @(negedge clk_core);

    // ready low clears the pin registers at the next edge
    tap_valid <= 1'b1;
    ready <= 1'b0;
    repeat (2) @(negedge clk_core);
    if (ul_valid !== 1'b0 || ul_i !== '0 || ul_q !== '0) begin
      errors++;
      $display("ERROR: ul_* not cleared while ready is low");
    end
    tap_valid <= 1'b0;

    // BACK-TO-BACK PASS
    // Every vector once more with an input in every cycle, so that each pipeline stage holds
    // another sample in every cycle.
    ready <= 1'b1;
    repeat (2) @(negedge clk_core);
    for (int index = 0; index < count; index++) begin
      vector = vectors[selected[index]];
      tap_valid <= 1'b1;
      tap_sof <= vector[195];
      tap_carrier <= vector[194:193];
      tap_phase <= vector[192:181];
      for (int tap = 0; tap < TAPS; tap++) begin
        tap_i[tap] <= tap_field(vector, 0, tap);
        tap_q[tap] <= tap_field(vector, 1, tap);
      end
      expected[tail % PENDING] = vector;
      issued[tail % PENDING] = cycle;
      tail++;
      @(negedge clk_core);
    end
    tap_valid <= 1'b0;
    for (int wait_cycles = 0; wait_cycles < 200 && head != tail; wait_cycles++) begin
      @(negedge clk_core);
    end

    if (head != tail) begin
      errors++;
      $display("ERROR: %0d outputs missing", tail - head);
    end
    if (latency != FARROW_LATENCY) begin
      errors++;
      $display("ERROR: latency %0d cycles, FARROW_LATENCY is %0d", latency, FARROW_LATENCY);
    end
    if (errors == 0 && checked == 2 * count) begin
      $display("FARROW PASS order %0d: %0d vectors, latency %0d cycles", INTERP_ORDER, checked, latency);
      $finish;
    end else begin
      $display("FARROW FAIL order %0d: %0d errors, %0d of %0d vectors checked", INTERP_ORDER, errors, checked, 2 * count);
      $fatal(1);
    end
  end

  initial begin
    #1ms;
    $display("FARROW FAIL: watchdog");
    $fatal(1);
  end

endmodule

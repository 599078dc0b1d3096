`timescale 1ns / 1ps

module farrow_lockstep_tb;
  import deq_pkg::*;

  // CLOCK AND RESET
  logic clk_core = 1'b0;
  logic rst_core_sync_n = 1'b0;
  logic ready = 1'b0;
  longint cycle = 0;

  always #3.636 clk_core = ~clk_core;

  // DUT AND REFERENCE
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
  logic                                release_valid;
  logic                                release_sof;
  logic [1:0]                          release_carrier;
  logic [SAMPLE_W-1:0]                 release_i;
  logic [SAMPLE_W-1:0]                 release_q;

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

  farrow_release reference (
    .clk_core        (clk_core),
    .rst_core_sync_n (rst_core_sync_n),
    .ready           (ready),
    .tap_valid       (tap_valid),
    .tap_sof         (tap_sof),
    .tap_carrier     (tap_carrier),
    .tap_phase       (tap_phase),
    .tap_i           (tap_i),
    .tap_q           (tap_q),
    .ul_valid        (release_valid),
    .ul_sof          (release_sof),
    .ul_carrier      (release_carrier),
    .ul_i            (release_i),
    .ul_q            (release_q)
  );

  // STIMULUS
  // A quarter of the taps are full scale or near zero, and a fifth of the phases are 0 or 4095,
  // so that the wrapped widths and the saturation are reached.
  function automatic logic [SAMPLE_W-1:0] pick_tap();
    case ($urandom % 8)
      0: return {1'b0, {(SAMPLE_W-1){1'b1}}};
      1: return {1'b1, {(SAMPLE_W-1){1'b0}}};
      2: return SAMPLE_W'($urandom % 64) - SAMPLE_W'(32);
      default: return SAMPLE_W'($urandom);
    endcase
  endfunction

  longint cycles = 2000000;
  longint compared = 0;
  longint valid_outputs = 0;
  longint resets = 0;
  int     errors = 0;
  int     seed = 1;

  // CHECK
  // Sampled on the falling edge, from the first cycle after the first reset has acted.
  always @(negedge clk_core) begin
    if (cycle > 2) begin
      compared++;
      valid_outputs += longint'(release_valid);
      if ({ul_valid, ul_sof, ul_carrier, ul_i, ul_q} !==
          {release_valid, release_sof, release_carrier, release_i, release_q}) begin
        errors++;
        if (errors <= 10) begin
          $display("FARROW LOCKSTEP FAIL order %0d cycle %0d: valid %b sof %b carrier %0d i %h q %h, release 1.1 %b %b %0d %h %h",
                   INTERP_ORDER, cycle, ul_valid, ul_sof, ul_carrier, ul_i, ul_q,
                   release_valid, release_sof, release_carrier, release_i, release_q);
        end
      end
    end
  end

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (longint n = 0; n < cycles; n++) begin
      @(negedge clk_core);
      cycle++;
      if (cycle < 3) begin
        rst_core_sync_n <= 1'b0;
      end else if ($urandom % 50000 == 0) begin
        rst_core_sync_n <= 1'b0;
        resets++;
      end else begin
        rst_core_sync_n <= 1'b1;
      end
      ready <= ($urandom % 1000) != 0;
      tap_valid <= ($urandom % 10) != 0;
      tap_sof <= 1'($urandom);
      tap_carrier <= 2'($urandom);
      tap_phase <= ($urandom % 5 == 0) ? (($urandom % 2 == 0) ? 12'hfff : 12'h000) : 12'($urandom);
      for (int t = 0; t <= INTERP_ORDER; t++) begin
        tap_i[t] <= pick_tap();
        tap_q[t] <= pick_tap();
      end
    end
    if (errors == 0 && valid_outputs > cycles / 2) begin
      $display("FARROW LOCKSTEP PASS order %0d: %0d cycles compared, %0d valid outputs, %0d resets", INTERP_ORDER,
               compared, valid_outputs, resets);
      $finish;
    end else begin
      $display("FARROW LOCKSTEP FAIL order %0d: %0d differing cycles of %0d, %0d valid outputs", INTERP_ORDER, errors,
               compared, valid_outputs);
      $fatal(1);
    end
  end

endmodule

`timescale 1ns / 1ps

module four_state_tb;
  localparam real CORE_PERIOD = 7.272;
  localparam real RX_PERIOD = 8.138;
  localparam int RESET_CYCLES = 12;
  localparam int SYNC_INTERVAL = 9167;  // core cycles in one nominal hyperframe
  localparam int SYNC_OFFSET = 500;     // first sync, in core cycles after the release
  localparam int RUN_CYCLES = 20000;

  // PORTS
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         clk_rx0 = 1'b0;
  logic         clk_rx1 = 1'b0;
  logic         clk_rx2 = 1'b0;
  logic         clk_rx3 = 1'b0;
  logic         rst_rx0_n = 1'b0;
  logic         rst_rx1_n = 1'b0;
  logic         rst_rx2_n = 1'b0;
  logic         rst_rx3_n = 1'b0;
  logic [31:0]  rx0_data = '0;
  logic [3:0]   rx0_k = '0;
  logic [31:0]  rx1_data = '0;
  logic [3:0]   rx1_k = '0;
  logic [31:0]  rx2_data = '0;
  logic [3:0]   rx2_k = '0;
  logic [31:0]  rx3_data = '0;
  logic [3:0]   rx3_k = '0;
  logic         ul0_valid;
  logic         ul0_sof;
  logic [1:0]   ul0_carrier;
  logic [14:0]  ul0_i;
  logic [14:0]  ul0_q;
  logic         ul1_valid;
  logic         ul1_sof;
  logic [1:0]   ul1_carrier;
  logic [14:0]  ul1_i;
  logic [14:0]  ul1_q;
  logic         ul2_valid;
  logic         ul2_sof;
  logic [1:0]   ul2_carrier;
  logic [14:0]  ul2_i;
  logic [14:0]  ul2_q;
  logic         ul3_valid;
  logic         ul3_sof;
  logic [1:0]   ul3_carrier;
  logic [14:0]  ul3_i;
  logic [14:0]  ul3_q;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         bus_in_valid = 1'b0;
  logic [127:0] bus_in_data = '0;
  logic         bus_out_valid;
  logic [127:0] bus_out_data;
  logic         tx_hf_sync = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [12:0]  scan_in = '0;
  logic [12:0]  scan_out;

  deq_top dut (.*);

  // CLOCKS
  // The receive clocks start at different phases, since they are unrelated to the core clock.
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  initial begin
    #1.3 forever #(RX_PERIOD / 2) clk_rx0 = ~clk_rx0;
  end
  initial begin
    #2.9 forever #(RX_PERIOD / 2) clk_rx1 = ~clk_rx1;
  end
  initial begin
    #0.7 forever #(RX_PERIOD / 2) clk_rx2 = ~clk_rx2;
  end
  initial begin
    #3.6 forever #(RX_PERIOD / 2) clk_rx3 = ~clk_rx3;
  end

  // CONTROL OUTPUTS
  logic [17:0] control;
  assign control = {ul0_valid, ul0_sof, ul0_carrier, ul1_valid, ul1_sof, ul1_carrier,
                    ul2_valid, ul2_sof, ul2_carrier, ul3_valid, ul3_sof, ul3_carrier,
                    reg_ack, bus_out_valid};

  // RESET, SYNC AND CHECK
  // Every reset is asserted from the start and released together after RESET_CYCLES core cycles.
  // Checking starts two core cycles in, once the asynchronous clears have settled.
  int unknown_cycles = 0;
  int first_unknown = -1;

  initial begin
    for (int cycle = 0; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(negedge clk_core);
      if (cycle == RESET_CYCLES) begin
        rst_core_n = 1'b1;
        rst_rx0_n = 1'b1;
        rst_rx1_n = 1'b1;
        rst_rx2_n = 1'b1;
        rst_rx3_n = 1'b1;
      end
      tx_hf_sync = cycle > RESET_CYCLES && (cycle - RESET_CYCLES) % SYNC_INTERVAL == SYNC_OFFSET;
      if (cycle >= 2 && $isunknown(control)) begin
        if (first_unknown < 0) begin
          first_unknown = cycle;
          $display({"Core cycle %0d, valid sof carrier: ul0 %b %b %b, ul1 %b %b %b, ul2 %b %b %b, ul3 %b %b %b, ",
                    "reg_ack %b, bus_out_valid %b"}, cycle, ul0_valid, ul0_sof, ul0_carrier, ul1_valid, ul1_sof, ul1_carrier, ul2_valid, ul2_sof,
                   ul2_carrier, ul3_valid, ul3_sof, ul3_carrier, reg_ack, bus_out_valid);
        end
        unknown_cycles++;
      end
    end

    if (unknown_cycles > 0) begin
      $display("FOUR STATE FAIL: control outputs unknown in %0d of %0d core cycles, first in cycle %0d",
               unknown_cycles, RESET_CYCLES + RUN_CYCLES - 2, first_unknown);
    end else begin
      $display("FOUR STATE PASS: %0d control output bits known in all %0d core cycles from reset",
               $bits(control), RESET_CYCLES + RUN_CYCLES - 2);
    end
    $finish;
  end
endmodule

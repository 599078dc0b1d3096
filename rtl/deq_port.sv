// One port partition of the delay equalizer.
module deq_port
  import deq_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 rst_core_n,
  input  logic                 clk_rx,
  input  logic                 rst_rx_n,

  // RECEIVE LINK
  input  logic [31:0]          rx_data,
  input  logic [3:0]           rx_k,

  // UPLINK
  output logic                 ul_valid,
  output logic                 ul_sof,
  output logic [1:0]           ul_carrier,
  output logic [SAMPLE_W-1:0]  ul_i,
  output logic [SAMPLE_W-1:0]  ul_q,

  // HUB REFERENCE
  input  logic                 hub_strobe,
  input  logic                 hub_hf_start,
  input  logic [12:0]          hub_phase,

  // CHAIN COMPARE
  output logic [TIME_W-1:0]    chn_delay,
  output logic                 chn_delay_valid,
  output logic                 chn_ready,
  input  logic [TIME_W-1:0]    chn_target,

  // CONFIGURATION
  input  logic                 cfg_req,
  input  logic                 cfg_we,
  input  logic [7:0]           cfg_addr,
  input  logic [8:0]           cfg_wdata,
  output logic                 cfg_ack,
  output logic [31:0]          cfg_rdata,

  // TEST
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [1:0]           scan_in,
  output logic [1:0]           scan_out
);

  // RESETS

  logic rst_core_sync_n;
  logic rst_rx_sync_n;
  logic rst_rxc_n;

  deq_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  deq_reset_sync u_rx_reset (
    .clk       (clk_rx),
    .rst_in_n  (rst_rx_n),
    .test_mode (test_mode),
    .rst_out_n (rst_rx_sync_n)
  );

  // The rx reset also clears the core-side ready logic. It asserts at once and
  // releases on the core clock.
  deq_reset_sync u_rxc_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_rx_n),
    .test_mode (test_mode),
    .rst_out_n (rst_rxc_n)
  );

  // CORE PIN REGISTERS

  logic              hub_strobe_q;
  logic              hub_hf_start_q;
  logic [12:0]       hub_phase_q;
  logic [TIME_W-1:0] target_q;
  logic              cfg_req_q;
  logic              cfg_we_q;
  logic [7:0]        cfg_addr_q;
  logic [8:0]        cfg_wdata_q;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      hub_strobe_q   <= 1'b0;
      hub_hf_start_q <= 1'b0;
      hub_phase_q    <= '0;
      target_q       <= '0;
      cfg_req_q      <= 1'b0;
      cfg_we_q       <= 1'b0;
      cfg_addr_q     <= '0;
      cfg_wdata_q    <= '0;
    end else begin
      hub_strobe_q   <= hub_strobe;
      hub_hf_start_q <= hub_hf_start;
      hub_phase_q    <= hub_phase;
      target_q       <= chn_target;
      cfg_req_q      <= cfg_req;
      cfg_we_q       <= cfg_we;
      cfg_addr_q     <= cfg_addr;
      cfg_wdata_q    <= cfg_wdata;
    end
  end

  // RECEIVE SIDE

  logic [31:0]      word_rx_data;
  logic [4:0]       word_rx_index;
  logic             word_rx_marker;
  logic             word_rx_locked;
  logic             rx_locked;
  logic [1:0]       rx_lane;
  logic             false_marker_toggle;
  logic [7:0][21:0] hop_records_rx;
  logic [3:0]       hop_count_rx;
  logic [23:0]      hop_sum_rx;

  rx_frontend u_rx_frontend (
    .clk_rx              (clk_rx),
    .rst_n               (rst_rx_sync_n),
    .scan_en             (scan_en),
    .rx_data             (rx_data),
    .rx_k                (rx_k),
    .word_data           (word_rx_data),
    .word_index          (word_rx_index),
    .word_marker         (word_rx_marker),
    .word_locked         (word_rx_locked),
    .locked              (rx_locked),
    .lane                (rx_lane),
    .false_marker_toggle (false_marker_toggle),
    .hop_records         (hop_records_rx),
    .hop_count           (hop_count_rx),
    .hop_sum             (hop_sum_rx)
  );

  logic [3:0]  wr_en;
  logic [7:0]  wr_addr;
  logic [31:0] wr_data;
  logic [9:0]  wptr_gray;
  logic        marker_toggle;
  logic [9:0]  marker_addr_rx;

  ebuf_write u_ebuf_write (
    .clk_rx        (clk_rx),
    .rst_n         (rst_rx_sync_n),
    .word_data     (word_rx_data),
    .word_index    (word_rx_index),
    .word_marker   (word_rx_marker),
    .word_locked   (word_rx_locked),
    .wr_en         (wr_en),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wptr_gray     (wptr_gray),
    .marker_toggle (marker_toggle),
    .marker_addr   (marker_addr_rx)
  );

  // ELASTIC BUFFER

  logic [3:0]        rd_men;
  logic [7:0]        rd_addr;
  logic [3:0][31:0]  rd_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    deq_sram_2p u_sram (
      .wr_clk  (clk_rx),
      .wr_en   (wr_en[b]),
      .wr_addr (wr_addr),
      .wr_data (wr_data),
      .rd_clk  (clk_core),
      .rd_en   (rd_men[b]),
      .rd_addr (rd_addr),
      .rd_data (rd_data[b])
    );
  end

  // READ SIDE

  logic              ready;
  logic [9:0]        wptr_core;
  logic              rx_locked_core;
  logic [12:0]       hub_word;
  logic              marker_event;
  logic [9:0]        marker_addr;
  logic              slip_en;
  logic              clr_drop;
  logic              clr_repeat;
  logic              word_req;
  logic              word_valid;
  logic [31:0]       word_data;
  logic [4:0]        word_index;
  logic [7:0]        word_bf;
  logic [9:0]        fill;
  logic              fill_low;
  logic              fill_high;
  logic              at_limit;
  logic [15:0]       slip_drop;
  logic [15:0]       slip_repeat;
  logic              watchdog_fire;
  logic              lock_lost;
  logic              slip;

  ebuf_read u_ebuf_read (
    .clk_core        (clk_core),
    .rst_core_sync_n (rst_core_sync_n),
    .rst_rxc_n       (rst_rxc_n),
    .wptr_gray       (wptr_gray),
    .rx_locked       (rx_locked),
    .marker_event    (marker_event),
    .marker_addr     (marker_addr),
    .hub_strobe_q    (hub_strobe_q),
    .hub_hf_start_q  (hub_hf_start_q),
    .hub_word        (hub_word),
    .slip_en         (slip_en),
    .clr_drop        (clr_drop),
    .clr_repeat      (clr_repeat),
    .word_req        (word_req),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_index      (word_index),
    .word_bf         (word_bf),
    .rd_men          (rd_men),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data),
    .ready           (ready),
    .wptr_core       (wptr_core),
    .rx_locked_core  (rx_locked_core),
    .fill            (fill),
    .fill_low        (fill_low),
    .fill_high       (fill_high),
    .at_limit        (at_limit),
    .slip_drop       (slip_drop),
    .slip_repeat     (slip_repeat),
    .watchdog_fire   (watchdog_fire),
    .lock_lost       (lock_lost),
    .slip            (slip)
  );

  logic                                step_up;
  logic                                step_down;
  logic [11:0]                         phase;
  logic                                step_done;
  logic                                meas_valid;
  logic [7:0]                          meas_bf;
  logic [11:0]                         meas_phase;
  logic                                tap_valid;
  logic                                tap_sof;
  logic [1:0]                          tap_carrier;
  logic [11:0]                         tap_phase;
  logic [INTERP_ORDER:0][SAMPLE_W-1:0] tap_i;
  logic [INTERP_ORDER:0][SAMPLE_W-1:0] tap_q;

  iq_unpack u_iq_unpack (
    .clk_core        (clk_core),
    .rst_core_sync_n (rst_core_sync_n),
    .ready           (ready),
    .scan_en         (scan_en),
    .hub_strobe_q    (hub_strobe_q),
    .hub_hf_start_q  (hub_hf_start_q),
    .hub_word        (hub_word),
    .word_req        (word_req),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_index      (word_index),
    .word_bf         (word_bf),
    .step_up         (step_up),
    .step_down       (step_down),
    .phase           (phase),
    .step_done       (step_done),
    .meas_valid      (meas_valid),
    .meas_bf         (meas_bf),
    .meas_phase      (meas_phase),
    .tap_valid       (tap_valid),
    .tap_sof         (tap_sof),
    .tap_carrier     (tap_carrier),
    .tap_phase       (tap_phase),
    .tap_i           (tap_i),
    .tap_q           (tap_q)
  );

  // The uplink is muted until the servo has aligned the port.
  logic aligned;
  logic ul_enable;

  assign ul_enable = ready && aligned;

  farrow u_farrow (
    .clk_core        (clk_core),
    .rst_core_sync_n (rst_core_sync_n),
    .ready           (ul_enable),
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

  logic [3:0]  kp_shift;
  logic [3:0]  ki_shift;
  logic [11:0] offset_n;
  logic [11:0] offset_p;
  logic [21:0] servo_error;
  logic        step_pending;

  pi_servo u_pi_servo (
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
    .step_up         (step_up),
    .step_down       (step_down),
    .phase           (phase),
    .step_done       (step_done),
    .offset_n        (offset_n),
    .offset_p        (offset_p),
    .servo_error     (servo_error),
    .step_pending    (step_pending),
    .aligned         (aligned)
  );

  // CHAIN DELAY

  logic [1:0]        lane;
  logic [3:0]        hop_count;
  logic [23:0]       hop_sum;
  logic [7:0][21:0]  hop_record;
  logic [TIME_W-1:0] phase_delta;

  hop_delay u_hop_delay (
    .clk_core          (clk_core),
    .rst_n             (rst_core_sync_n),
    .rst_rxc_n         (rst_rxc_n),
    .scan_en           (scan_en),
    .wptr_core         (wptr_core),
    .hub_word          (hub_word),
    .hub_phase_q       (hub_phase_q),
    .ready             (ready),
    .rx_locked_core    (rx_locked_core),
    .marker_toggle     (marker_toggle),
    .marker_addr_rx    (marker_addr_rx),
    .marker_lane_rx    (rx_lane),
    .hop_records_rx    (hop_records_rx),
    .hop_count_rx      (hop_count_rx),
    .hop_sum_rx        (hop_sum_rx),
    .marker_event      (marker_event),
    .marker_addr       (marker_addr),
    .lane              (lane),
    .chain_delay       (chn_delay),
    .chain_delay_valid (chn_delay_valid),
    .hop_count         (hop_count),
    .hop_sum           (hop_sum),
    .hop_record        (hop_record),
    .phase_delta       (phase_delta)
  );

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      chn_ready <= 1'b0;
    end else begin
      chn_ready <= ready;
    end
  end

  // PORT REGISTERS

  port_regs u_port_regs (
    .clk_core            (clk_core),
    .rst_n               (rst_core_sync_n),
    .rst_rxc_n           (rst_rxc_n),
    .cfg_req_q           (cfg_req_q),
    .cfg_we_q            (cfg_we_q),
    .cfg_addr_q          (cfg_addr_q),
    .cfg_wdata_q         (cfg_wdata_q),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata),
    .kp_shift            (kp_shift),
    .ki_shift            (ki_shift),
    .slip_en             (slip_en),
    .clr_drop            (clr_drop),
    .clr_repeat          (clr_repeat),
    .rx_locked_core      (rx_locked_core),
    .ready               (ready),
    .lane                (lane),
    .at_limit            (at_limit),
    .step_pending        (step_pending),
    .aligned             (aligned),
    .chain_delay         (chn_delay),
    .target_q            (target_q),
    .offset_n            (offset_n),
    .phase               (offset_p),
    .fill                (fill),
    .slip_drop           (slip_drop),
    .slip_repeat         (slip_repeat),
    .hop_count           (hop_count),
    .hop_sum             (hop_sum),
    .servo_error         (servo_error),
    .phase_delta         (phase_delta),
    .hop_record          (hop_record),
    .lock_lost           (lock_lost),
    .watchdog_fire       (watchdog_fire),
    .false_marker_toggle (false_marker_toggle)
  );

  // SCAN
  // Scan insertion replaces this connection with the stitched chains.

  assign scan_out = scan_in;

endmodule

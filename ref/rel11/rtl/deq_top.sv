// Top level of the cascade delay equalizer: four port partitions and the hub logic.
module deq_top
  import deq_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_rx0,
  input  logic         clk_rx1,
  input  logic         clk_rx2,
  input  logic         clk_rx3,
  input  logic         rst_rx0_n,
  input  logic         rst_rx1_n,
  input  logic         rst_rx2_n,
  input  logic         rst_rx3_n,

  // RECEIVE LINKS
  input  logic [31:0]  rx0_data,
  input  logic [3:0]   rx0_k,
  input  logic [31:0]  rx1_data,
  input  logic [3:0]   rx1_k,
  input  logic [31:0]  rx2_data,
  input  logic [3:0]   rx2_k,
  input  logic [31:0]  rx3_data,
  input  logic [3:0]   rx3_k,

  // UPLINKS
  output logic         ul0_valid,
  output logic         ul0_sof,
  output logic [1:0]   ul0_carrier,
  output logic [14:0]  ul0_i,
  output logic [14:0]  ul0_q,
  output logic         ul1_valid,
  output logic         ul1_sof,
  output logic [1:0]   ul1_carrier,
  output logic [14:0]  ul1_i,
  output logic [14:0]  ul1_q,
  output logic         ul2_valid,
  output logic         ul2_sof,
  output logic [1:0]   ul2_carrier,
  output logic [14:0]  ul2_i,
  output logic [14:0]  ul2_q,
  output logic         ul3_valid,
  output logic         ul3_sof,
  output logic [1:0]   ul3_carrier,
  output logic [14:0]  ul3_i,
  output logic [14:0]  ul3_q,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // PASS-THROUGH BUS
  input  logic         bus_in_valid,
  input  logic [127:0] bus_in_data,
  output logic         bus_out_valid,
  output logic [127:0] bus_out_data,

  // FRAMER SYNC
  input  logic         tx_hf_sync,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [12:0]  scan_in,
  output logic [12:0]  scan_out
);

  // RESET SYNCHRONIZERS
  // The partitions take the raw reset pins and synchronize them in their own domains.
  logic [3:0] clk_rx;
  logic [3:0] rst_rx_n;
  logic [3:0] rst_rx_sync_n;
  logic       rst_core_sync_n;

  assign clk_rx = {clk_rx3, clk_rx2, clk_rx1, clk_rx0};
  assign rst_rx_n = {rst_rx3_n, rst_rx2_n, rst_rx1_n, rst_rx0_n};

  deq_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  for (genvar p = 0; p < 4; p++) begin : g_rx_reset_sync
    deq_reset_sync u_rx_reset_sync (
      .clk       (clk_rx[p]),
      .rst_in_n  (rst_rx_n[p]),
      .test_mode (test_mode),
      .rst_out_n (rst_rx_sync_n[p])
    );
  end

  // RECEIVE LINK REGISTERS
  logic [3:0][31:0] rx_data;
  logic [3:0][3:0]  rx_k;

  rx_retime u_rx_retime (
    .clk_rx    (clk_rx),
    .rst_rx_n  (rst_rx_sync_n),
    .link_data ({rx3_data, rx2_data, rx1_data, rx0_data}),
    .link_k    ({rx3_k, rx2_k, rx1_k, rx0_k}),
    .rx_data   (rx_data),
    .rx_k      (rx_k)
  );

  // HUB FRAME REFERENCE
  logic        sync_pin;
  logic        hub_strobe;
  logic        hub_hf_start;
  logic        hub_bf_start;
  logic [12:0] hub_phase;
  logic [7:0]  hub_hf;
  logic [11:0] hub_bfn;
  logic        hub_locked;
  logic        hub_valid;
  logic [2:0]  hub_stage;
  logic        sync_lost;
  logic        realigned;
  logic [21:0] hub_error;
  logic [18:0] hub_freq;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      sync_pin <= 1'b0;
    end else begin
      sync_pin <= tx_hf_sync;
    end
  end

  hub_ref u_hub_ref (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .sync         (sync_pin),
    .hub_strobe   (hub_strobe),
    .hub_hf_start (hub_hf_start),
    .hub_bf_start (hub_bf_start),
    .hub_phase    (hub_phase),
    .hub_hf       (hub_hf),
    .hub_bfn      (hub_bfn),
    .hub_locked   (hub_locked),
    .hub_valid    (hub_valid),
    .hub_stage    (hub_stage),
    .sync_lost    (sync_lost),
    .realigned    (realigned),
    .hub_error    (hub_error),
    .hub_freq     (hub_freq)
  );

  // CHAIN COMPARE
  logic [3:0][TIME_W-1:0] chn_delay;
  logic [3:0]             chn_delay_valid;
  logic [3:0]             chn_ready;
  logic [3:0][TIME_W-1:0] chn_target;
  logic [3:0]             port_en;
  logic                   manual;
  logic [TIME_W-1:0]      guard;
  logic [TIME_W-1:0]      target_manual;
  logic [TIME_W-1:0]      tolerance;
  logic [TIME_W-1:0]      target;
  logic                   target_held;
  logic [3:0]             qualified;
  logic [3:0]             out_of_reach;
  logic [3:0]             ready;
  logic [3:0][TIME_W-1:0] chain_avg;

  chain_compare u_chain_compare (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .chn_delay       (chn_delay),
    .chn_delay_valid (chn_delay_valid),
    .chn_ready       (chn_ready),
    .chn_target      (chn_target),
    .hub_hf_start    (hub_hf_start),
    .hub_bf_start    (hub_bf_start),
    .hub_valid       (hub_valid),
    .port_en         (port_en),
    .manual          (manual),
    .guard           (guard),
    .target_manual   (target_manual),
    .tolerance       (tolerance),
    .target          (target),
    .target_held     (target_held),
    .qualified       (qualified),
    .out_of_reach    (out_of_reach),
    .ready           (ready),
    .chain_avg       (chain_avg)
  );

  // PASS-THROUGH BUS
  logic [31:0] bus_count;

  bus_pipe u_bus_pipe (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .scan_en       (scan_en),
    .bus_in_valid  (bus_in_valid),
    .bus_in_data   (bus_in_data),
    .bus_out_valid (bus_out_valid),
    .bus_out_data  (bus_out_data),
    .bus_count     (bus_count)
  );

  // REGISTER PORT
  logic [3:0]       cfg_req;
  logic             cfg_we;
  logic [7:0]       cfg_addr;
  logic [8:0]       cfg_wdata;
  logic [3:0]       cfg_ack;
  logic [3:0][31:0] cfg_rdata;

  reg_port u_reg_port (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .port_en       (port_en),
    .manual        (manual),
    .guard         (guard),
    .target_manual (target_manual),
    .tolerance     (tolerance),
    .target        (target),
    .target_held   (target_held),
    .qualified     (qualified),
    .out_of_reach  (out_of_reach),
    .ready         (ready),
    .hub_hf        (hub_hf),
    .hub_bfn       (hub_bfn),
    .bus_count     (bus_count),
    .chain_avg     (chain_avg),
    .hub_locked    (hub_locked),
    .hub_valid     (hub_valid),
    .hub_stage     (hub_stage),
    .sync_lost     (sync_lost),
    .realigned     (realigned),
    .hub_error     (hub_error),
    .hub_freq      (hub_freq)
  );

  // PORT PARTITIONS
  logic [3:0]       port_valid;
  logic [3:0]       port_sof;
  logic [3:0][1:0]  port_carrier;
  logic [3:0][14:0] port_i;
  logic [3:0][14:0] port_q;

  deq_port u_port0 (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_rx          (clk_rx0),
    .rst_rx_n        (rst_rx0_n),
    .rx_data         (rx_data[0]),
    .rx_k            (rx_k[0]),
    .ul_valid        (port_valid[0]),
    .ul_sof          (port_sof[0]),
    .ul_carrier      (port_carrier[0]),
    .ul_i            (port_i[0]),
    .ul_q            (port_q[0]),
    .hub_strobe      (hub_strobe),
    .hub_hf_start    (hub_hf_start),
    .hub_phase       (hub_phase),
    .chn_delay       (chn_delay[0]),
    .chn_delay_valid (chn_delay_valid[0]),
    .chn_ready       (chn_ready[0]),
    .chn_target      (chn_target[0]),
    .cfg_req         (cfg_req[0]),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[0]),
    .cfg_rdata       (cfg_rdata[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[6:5]),
    .scan_out        (scan_out[6:5])
  );

  deq_port u_port1 (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_rx          (clk_rx1),
    .rst_rx_n        (rst_rx1_n),
    .rx_data         (rx_data[1]),
    .rx_k            (rx_k[1]),
    .ul_valid        (port_valid[1]),
    .ul_sof          (port_sof[1]),
    .ul_carrier      (port_carrier[1]),
    .ul_i            (port_i[1]),
    .ul_q            (port_q[1]),
    .hub_strobe      (hub_strobe),
    .hub_hf_start    (hub_hf_start),
    .hub_phase       (hub_phase),
    .chn_delay       (chn_delay[1]),
    .chn_delay_valid (chn_delay_valid[1]),
    .chn_ready       (chn_ready[1]),
    .chn_target      (chn_target[1]),
    .cfg_req         (cfg_req[1]),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[1]),
    .cfg_rdata       (cfg_rdata[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[8:7]),
    .scan_out        (scan_out[8:7])
  );

  deq_port u_port2 (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_rx          (clk_rx2),
    .rst_rx_n        (rst_rx2_n),
    .rx_data         (rx_data[2]),
    .rx_k            (rx_k[2]),
    .ul_valid        (port_valid[2]),
    .ul_sof          (port_sof[2]),
    .ul_carrier      (port_carrier[2]),
    .ul_i            (port_i[2]),
    .ul_q            (port_q[2]),
    .hub_strobe      (hub_strobe),
    .hub_hf_start    (hub_hf_start),
    .hub_phase       (hub_phase),
    .chn_delay       (chn_delay[2]),
    .chn_delay_valid (chn_delay_valid[2]),
    .chn_ready       (chn_ready[2]),
    .chn_target      (chn_target[2]),
    .cfg_req         (cfg_req[2]),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[2]),
    .cfg_rdata       (cfg_rdata[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[10:9]),
    .scan_out        (scan_out[10:9])
  );

  deq_port u_port3 (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_rx          (clk_rx3),
    .rst_rx_n        (rst_rx3_n),
    .rx_data         (rx_data[3]),
    .rx_k            (rx_k[3]),
    .ul_valid        (port_valid[3]),
    .ul_sof          (port_sof[3]),
    .ul_carrier      (port_carrier[3]),
    .ul_i            (port_i[3]),
    .ul_q            (port_q[3]),
    .hub_strobe      (hub_strobe),
    .hub_hf_start    (hub_hf_start),
    .hub_phase       (hub_phase),
    .chn_delay       (chn_delay[3]),
    .chn_delay_valid (chn_delay_valid[3]),
    .chn_ready       (chn_ready[3]),
    .chn_target      (chn_target[3]),
    .cfg_req         (cfg_req[3]),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack[3]),
    .cfg_rdata       (cfg_rdata[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[12:11]),
    .scan_out        (scan_out[12:11])
  );

  // UPLINK REGISTERS
  logic [3:0]       ul_valid;
  logic [3:0]       ul_sof;
  logic [3:0][1:0]  ul_carrier;
  logic [3:0][14:0] ul_i;
  logic [3:0][14:0] ul_q;

  ul_retime u_ul_retime (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .port_valid   (port_valid),
    .port_sof     (port_sof),
    .port_carrier (port_carrier),
    .port_i       (port_i),
    .port_q       (port_q),
    .ul_valid     (ul_valid),
    .ul_sof       (ul_sof),
    .ul_carrier   (ul_carrier),
    .ul_i         (ul_i),
    .ul_q         (ul_q)
  );

  assign ul0_valid = ul_valid[0];
  assign ul0_sof = ul_sof[0];
  assign ul0_carrier = ul_carrier[0];
  assign ul0_i = ul_i[0];
  assign ul0_q = ul_q[0];

  assign ul1_valid = ul_valid[1];
  assign ul1_sof = ul_sof[1];
  assign ul1_carrier = ul_carrier[1];
  assign ul1_i = ul_i[1];
  assign ul1_q = ul_q[1];

  assign ul2_valid = ul_valid[2];
  assign ul2_sof = ul_sof[2];
  assign ul2_carrier = ul_carrier[2];
  assign ul2_i = ul_i[2];
  assign ul2_q = ul_q[2];

  assign ul3_valid = ul_valid[3];
  assign ul3_sof = ul_sof[3];
  assign ul3_carrier = ul_carrier[3];
  assign ul3_i = ul_i[3];
  assign ul3_q = ul_q[3];

  // TOP SCAN CHAINS
  // Chain 0 is the top core domain and chains 1 to 4 the receive link registers. These
  // feedthroughs stand in for them until scan insertion.
  assign scan_out[4:0] = scan_in[4:0];

endmodule

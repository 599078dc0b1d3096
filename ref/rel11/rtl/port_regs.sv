// Per-port configuration and status registers.
module port_regs (
  input  logic               clk_core,
  input  logic               rst_n,
  input  logic               rst_rxc_n,

  // CONFIGURATION ACCESS
  input  logic               cfg_req_q,
  input  logic               cfg_we_q,
  input  logic [7:0]         cfg_addr_q,
  input  logic [8:0]         cfg_wdata_q,
  output logic               cfg_ack,
  output logic [31:0]        cfg_rdata,

  // CONTROLS
  output logic [3:0]         kp_shift,
  output logic [3:0]         ki_shift,
  output logic               slip_en,
  output logic               clr_drop,
  output logic               clr_repeat,

  // STATUS
  input  logic               rx_locked_core,
  input  logic               ready,
  input  logic [1:0]         lane,
  input  logic               at_limit,
  input  logic               step_pending,
  input  logic               aligned,
  input  logic [20:0]        chain_delay,
  input  logic [20:0]        target_q,
  input  logic [11:0]        offset_n,
  input  logic [11:0]        phase,
  input  logic [9:0]         fill,
  input  logic [15:0]        slip_drop,
  input  logic [15:0]        slip_repeat,
  input  logic [3:0]         hop_count,
  input  logic [23:0]        hop_sum,
  input  logic [21:0]        servo_error,
  input  logic [20:0]        phase_delta,
  input  logic [7:0][21:0]   hop_record,

  // EVENTS
  input  logic               lock_lost,
  input  logic               watchdog_fire,
  input  logic               false_marker_toggle   // rx domain
);

  localparam logic [3:0] KP_SHIFT_RESET = 4'd15;
  localparam logic [3:0] KI_SHIFT_RESET = 4'd1;

  localparam logic [7:0] ADDR_PORT_CTRL   = 8'h00;
  localparam logic [7:0] ADDR_PORT_STATUS = 8'h01;
  localparam logic [7:0] ADDR_DELAY       = 8'h02;
  localparam logic [7:0] ADDR_TARGET      = 8'h03;
  localparam logic [7:0] ADDR_OFFSET      = 8'h04;
  localparam logic [7:0] ADDR_FILL        = 8'h05;
  localparam logic [7:0] ADDR_SLIP_DROP   = 8'h06;
  localparam logic [7:0] ADDR_SLIP_REPEAT = 8'h07;
  localparam logic [7:0] ADDR_HOP_COUNT   = 8'h08;
  localparam logic [7:0] ADDR_HOP_SUM     = 8'h09;
  localparam logic [7:0] ADDR_STICKY      = 8'h0A;
  localparam logic [7:0] ADDR_ERROR_NOW   = 8'h0B;
  localparam logic [7:0] ADDR_PHASE       = 8'h0C;

  logic write;

  assign write = cfg_req_q && cfg_we_q;

  // PORT_CTRL

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      kp_shift <= KP_SHIFT_RESET;
      ki_shift <= KI_SHIFT_RESET;
      slip_en  <= 1'b1;
    end else if (write && cfg_addr_q == ADDR_PORT_CTRL) begin
      kp_shift <= cfg_wdata_q[3:0];
      ki_shift <= cfg_wdata_q[7:4];
      slip_en  <= cfg_wdata_q[8];
    end
  end

  // SLIP COUNTER CLEARS
  // The counters sit in the read path. A slip in the cycle of a clear leaves them at 1.

  assign clr_drop   = write && cfg_addr_q == ADDR_SLIP_DROP;
  assign clr_repeat = write && cfg_addr_q == ADDR_SLIP_REPEAT;

  // FALSE MARKER CROSSING
  // These flops are cleared by the rx reset, so the toggle's drop in that reset is not
  // taken for a false marker.

  logic false_sync;
  logic false_seen_q;
  logic false_marker;

  deq_sync #(.STAGES(2), .WIDTH(1)) u_false_sync (
    .clk   (clk_core),
    .rst_n (rst_rxc_n),
    .d     (false_marker_toggle),
    .q     (false_sync)
  );

  always_ff @(posedge clk_core or negedge rst_rxc_n) begin
    if (!rst_rxc_n) begin
      false_seen_q <= 1'b0;
    end else begin
      false_seen_q <= false_sync;
    end
  end

  assign false_marker = false_sync ^ false_seen_q;

  // STICKY
  // A hardware event in the cycle of a clearing write leaves its bit set.

  logic [3:0] sticky_q;
  logic [3:0] sticky_set;
  logic [3:0] sticky_clear;

  assign sticky_set   = {at_limit, false_marker, watchdog_fire, lock_lost};
  assign sticky_clear = (write && cfg_addr_q == ADDR_STICKY) ? cfg_wdata_q[3:0] : 4'd0;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      sticky_q <= '0;
    end else begin
      sticky_q <= (sticky_q & ~sticky_clear) | sticky_set;
    end
  end

  // READ DATA

  logic [31:0] read_value;
  logic [21:0] hop_selected;

  assign hop_selected = hop_record[cfg_addr_q[2:0]];

  always_comb begin
    read_value = '0;
    if (cfg_addr_q[7:3] == 5'b00010) begin
      read_value = {hop_selected[21], 10'd0, hop_selected[20:0]};
    end else begin
      case (cfg_addr_q)
        ADDR_PORT_CTRL:   read_value = {23'd0, slip_en, ki_shift, kp_shift};
        ADDR_PORT_STATUS: read_value = {25'd0, aligned, step_pending, at_limit, lane, ready, rx_locked_core};
        ADDR_DELAY:       read_value = {11'd0, chain_delay};
        ADDR_TARGET:      read_value = {11'd0, target_q};
        ADDR_OFFSET:      read_value = {4'd0, offset_n, 4'd0, phase};
        ADDR_FILL:        read_value = {22'd0, fill};
        ADDR_SLIP_DROP:   read_value = {16'd0, slip_drop};
        ADDR_SLIP_REPEAT: read_value = {16'd0, slip_repeat};
        ADDR_HOP_COUNT:   read_value = {28'd0, hop_count};
        ADDR_HOP_SUM:     read_value = {8'd0, hop_sum};
        ADDR_STICKY:      read_value = {28'd0, sticky_q};
        ADDR_ERROR_NOW:   read_value = {{10{servo_error[21]}}, servo_error};
        ADDR_PHASE:       read_value = {11'd0, phase_delta};
        default:          read_value = '0;
      endcase
    end
  end

  // RESPONSE

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack   <= cfg_req_q;
      cfg_rdata <= (cfg_req_q && !cfg_we_q) ? read_value : 32'd0;
    end
  end

endmodule

// Marker crossing, arrival phase detector and chain delay of one port.
module hop_delay
  import deq_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_n,
  input  logic                rst_rxc_n,        // rx reset on the core clock, asserted at once
  input  logic                scan_en,

  input  logic [9:0]          wptr_core,
  input  logic [12:0]         hub_word,
  input  logic [12:0]         hub_phase_q,
  input  logic                ready,
  input  logic                rx_locked_core,

  input  logic                marker_toggle,    // rx domain
  input  logic [9:0]          marker_addr_rx,   // rx domain, held
  input  logic [1:0]          marker_lane_rx,
  input  logic [7:0][21:0]    hop_records_rx,
  input  logic [3:0]          hop_count_rx,
  input  logic [23:0]         hop_sum_rx,

  output logic                marker_event,
  output logic [9:0]          marker_addr,
  output logic [1:0]          lane,
  output logic [20:0]         chain_delay,
  output logic                chain_delay_valid,
  output logic [3:0]          hop_count,
  output logic [23:0]         hop_sum,
  output logic [7:0][21:0]    hop_record,
  output logic [20:0]         phase_delta
);

  // 2^25 / 6875 is 4880.6. Taking 4881, whose Booth recoding has only five nonzero
  // digits, keeps the multiplier small and errs by at most 0.15 LSB on a full sum.
  localparam logic [13:0] RECIPROCAL   = 14'd4881;
  // 6874 / 13750 word, the mean hub phase over a window
  localparam logic [17:0] MEAN_PHASE   = 18'd128;
  // hub word at capture less this lands within a word of the chain delay
  localparam logic [12:0] COARSE_SHIFT = 13'd4;

  // MARKER CROSSING
  // The toggle drops to 0 in an rx reset. The lock copy crosses through a synchronizer of
  // its own, so the two drops can reach this logic in either order. The rx reset therefore
  // clears the toggle's synchronizer, its edge detect and the capture enable at once, and
  // the drop is never taken for a marker.

  logic       marker_rst_n;
  logic       marker_sync;
  logic       marker_seen_q;
  logic       marker_arrival_q;
  logic [2:0] marker_delay_q;

  assign marker_rst_n = rst_n & rst_rxc_n;

  deq_sync #(.STAGES(2), .WIDTH(1)) u_marker_sync (
    .clk   (clk_core),
    .rst_n (marker_rst_n),
    .d     (marker_toggle),
    .q     (marker_sync)
  );

  always_ff @(posedge clk_core or negedge marker_rst_n) begin
    if (!marker_rst_n) begin
      marker_seen_q    <= 1'b0;
      marker_arrival_q <= 1'b0;
    end else begin
      marker_seen_q    <= marker_sync;
      marker_arrival_q <= (marker_sync ^ marker_seen_q) && rx_locked_core;
    end
  end

  // HELD REGISTER CAPTURE
  // The rx registers hold for at least 32 words after the toggle flips, far longer
  // than the four core cycles it takes to arrive here. An rx reset can clear them just
  // before the capture, so the event follows the capture by three more registers and the
  // ready flag, cleared by the same reset, always falls first.

  logic        capture_clk;
  logic [12:0] coarse_q;

  deq_clock_gate u_capture_gate (
    .clk     (clk_core),
    .enable  (marker_arrival_q),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_addr <= '0;
      lane        <= '0;
      hop_record  <= '0;
      hop_count   <= '0;
      hop_sum     <= '0;
      coarse_q    <= '0;
    end else begin
      marker_addr <= marker_addr_rx;
      lane        <= marker_lane_rx;
      hop_record  <= hop_records_rx;
      hop_count   <= hop_count_rx;
      hop_sum     <= hop_sum_rx;
      coarse_q    <= hub_word - COARSE_SHIFT;
    end
  end

  // PHASE DETECTOR WINDOW
  // A window runs from one hub phase 0 to the next, so it holds every NCO phase once.
  // Each sample is taken relative to the window's first one. With the port ready the
  // two pointers move together and a sample stays within 3 words of the first, so a
  // sample outside -8 to +7 words spoils the window instead of widening the sum.
  // Samples reach the sum one cycle late, so the sum restarts a cycle after the window.

  logic [9:0]  offset;
  logic [9:0]  reference_q;
  logic [9:0]  step;
  logic [3:0]  step_q;
  logic        step_ok_q;
  logic [16:0] sum_q;
  logic        window_start;
  logic        window_start_q;
  logic        window_ok_q;

  assign window_start = (hub_phase_q == '0);
  assign offset       = wptr_core - hub_word[9:0];
  assign step         = offset - reference_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      reference_q    <= '0;
      step_q         <= '0;
      step_ok_q      <= 1'b0;
      window_start_q <= 1'b0;
      sum_q          <= '0;
      window_ok_q    <= 1'b0;
    end else begin
      window_start_q <= window_start;
      if (window_start) begin
        reference_q <= offset;
        step_q      <= '0;
        step_ok_q   <= 1'b1;
      end else begin
        step_q    <= step[3:0];
        step_ok_q <= (step[9:3] == '0) || (step[9:3] == '1);
      end
      if (window_start_q) begin
        sum_q       <= '0;
        window_ok_q <= ready;
      end else begin
        sum_q <= sum_q + {{13{step_q[3]}}, step_q};
        if (!ready || !step_ok_q) begin
          window_ok_q <= 1'b0;
        end
      end
    end
  end

  // WINDOW MEAN
  // The multiplier registers the closing sum on the edge that clears it. The rounded
  // mean is registered before the reference is added.

  logic [9:0]  total_reference_q;
  logic [1:0]  mean_go_q;
  // Bits below the rounding bit carry no information at 1/256 word.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [30:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [17:0] mean_q;
  logic [17:0] delta_q;
  logic        delta_valid_q;

  // Inlined by synthesis, so that the constant reaches the Booth recoding.
  (* inline *)
  booth_mul #(
    .A_WIDTH (17),
    .B_WIDTH (14),
    .STAGES  (1)
  ) u_divide (
    .clk     (clk_core),
    .rst_n   (rst_n),
    .a       (sum_q),
    .b       (RECIPROCAL),
    .product (product)
  );

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      total_reference_q <= '0;
      mean_go_q         <= '0;
      mean_q            <= '0;
      delta_q           <= '0;
      delta_valid_q     <= 1'b0;
    end else begin
      if (window_start) begin
        total_reference_q <= reference_q;
      end
      mean_go_q <= {mean_go_q[0], window_start_q && window_ok_q && ready};
      if (mean_go_q[0]) begin
        mean_q <= {{4{product[30]}}, product[30:17]} + {17'd0, product[16]};
      end
      if (mean_go_q[1]) begin
        delta_q <= {total_reference_q, 8'd0} + mean_q - MEAN_PHASE;
      end
      if (!ready) begin
        delta_valid_q <= 1'b0;
      end else if (mean_go_q[1]) begin
        delta_valid_q <= 1'b1;
      end
    end
  end

  assign phase_delta = {3'd0, delta_q};

  // CHAIN DELAY
  // The captured registers are valid with the marker event. The fine part is exact modulo 1,024 words. The coarse hub word picks the multiple
  // of 1,024 words that lands nearest to it.

  logic [17:0] fine_q;
  logic        publish_q;
  logic [2:0]  wrap;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      marker_delay_q    <= '0;
      marker_event      <= 1'b0;
      fine_q            <= '0;
      publish_q         <= 1'b0;
      chain_delay       <= '0;
      chain_delay_valid <= 1'b0;
    end else begin
      marker_delay_q <= {marker_delay_q[1:0], marker_arrival_q};
      marker_event   <= marker_delay_q[2];
      if (marker_event) begin
        fine_q <= {marker_addr, 8'd0} - delta_q + {10'd0, lane, 6'd0} - C_SYNC[17:0];
      end
      publish_q         <= marker_event && delta_valid_q && ready;
      chain_delay_valid <= publish_q && ready;
      if (publish_q && ready) begin
        chain_delay <= {wrap, fine_q};
      end
    end
  end

  assign wrap = 3'((coarse_q - {3'd0, fine_q[17:8]} + 13'd512) >> 10);

endmodule

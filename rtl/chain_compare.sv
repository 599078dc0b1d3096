// Chain compare: qualifies the ports' chain delays and sets their output latency targets.
module chain_compare
  import deq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // PARTITION LINKS
  input  logic [3:0][TIME_W-1:0] chn_delay,
  input  logic [3:0]             chn_delay_valid,
  input  logic [3:0]             chn_ready,
  output logic [3:0][TIME_W-1:0] chn_target,

  input  logic                   hub_hf_start,
  input  logic                   hub_bf_start,
  input  logic                   hub_valid,      // hub aligned and settled

  // CONTROLS
  input  logic [3:0]             port_en,
  input  logic                   manual,
  input  logic [TIME_W-1:0]      guard,
  input  logic [TIME_W-1:0]      target_manual,
  input  logic [TIME_W-1:0]      tolerance,

  // STATUS
  output logic [TIME_W-1:0]      target,
  output logic                   target_held,
  output logic [3:0]             qualified,
  output logic [3:0]             out_of_reach,
  output logic [3:0]             ready,
  output logic [3:0][TIME_W-1:0] chain_avg
);

  localparam logic [TIME_W-1:0] SLEW = TIME_W'(4);         // a basic frame, so 4 words a hyperframe
  localparam logic [1:0]        LOAD_WAIT = 2'd2;           // hyperframes before a forced first load

  // SCHEDULE
  // One datapath serves the four ports in a fixed 16-cycle round. Averages change only in
  // the commit slots, so the scans that follow read a stable set.
  localparam logic [3:0] SLOT_SNAPSHOT = 4'd4;
  localparam logic [3:0] SLOT_SHORTEST = 4'd5;     // 5 to 8
  localparam logic [3:0] SLOT_REACH    = 4'd9;     // 9 to 12
  localparam logic [3:0] SLOT_RAW      = 4'd13;
  localparam logic [3:0] SLOT_TARGET   = 4'd14;
  localparam logic [3:0] SLOT_OUTPUT   = 4'd15;

  function automatic logic [1:0] port_of(input logic [3:0] slot_number);
    return slot_number[3:2] == 2'd0 ? slot_number[1:0] : 2'(slot_number - 4'd1);
  endfunction

  logic [3:0] slot;
  logic [3:0] next_slot;
  logic [1:0] port;
  logic       commit_phase;
  logic       shortest_phase;
  logic       reach_phase;

  assign next_slot = slot + 4'd1;
  assign port = port_of(slot);
  assign commit_phase = slot[3:2] == 2'd0;
  assign shortest_phase = slot >= SLOT_SHORTEST && slot < SLOT_REACH;
  assign reach_phase = slot >= SLOT_REACH && slot < SLOT_RAW;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= next_slot;
    end
  end

  // INPUT REGISTERS
  logic [3:0][TIME_W-1:0] delay_held;
  logic [3:0]             delay_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_held <= '0;
      delay_new <= '0;
      ready <= '0;
    end else begin
      delay_new <= chn_delay_valid;
      ready <= chn_ready;
      for (int p = 0; p < 4; p++) begin
        delay_held[p] <= chn_delay_valid[p] ? chn_delay[p] : delay_held[p];
      end
    end
  end

  // OPERAND FETCH
  // Operands and their differences are registered one slot ahead to keep the port mux out
  // of the commit. A measurement is committed only from the round after it arrived, so the
  // fetch never misses a value loaded at the same edge.
  logic [1:0]             fetch_port;
  logic [TIME_W-1:0]      fetch_delay;
  logic [TIME_W-1:0]      fetch_last;
  logic [TIME_W-1:0]      fetch_avg;
  logic [3:0][TIME_W-1:0] last_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_port <= port_of(4'd1);
    end else begin
      fetch_port <= port_of(next_slot + 4'd1);
    end
  end

  assign fetch_delay = delay_held[fetch_port];
  assign fetch_last = last_delay[fetch_port];
  assign fetch_avg = chain_avg[fetch_port];

  logic [TIME_W-1:0]      delay_sel;
  logic [TIME_W-1:0]      avg_sel;
  logic [TIME_W:0]        rise;        // delay - last
  logic [TIME_W-1:0]      fall;        // last - delay
  logic signed [TIME_W:0] move;        // delay - average
  logic [TIME_W:0]        fetch_rise;

  // One subtraction serves both differences, since last - delay is -(delay - last) in 21 bits.
  assign fetch_rise = {1'b0, fetch_delay} - {1'b0, fetch_last};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_sel <= '0;
      avg_sel <= '0;
      rise <= '0;
      fall <= '0;
      move <= '0;
    end else begin
      delay_sel <= fetch_delay;
      avg_sel <= fetch_avg;
      rise <= fetch_rise;
      fall <= -fetch_rise[TIME_W-1:0];
      move <= $signed({1'b0, fetch_delay}) - $signed({1'b0, fetch_avg});
    end
  end

  // repeat test
  logic [TIME_W-1:0] spread;
  logic              spread_ok;

  assign spread = rise[TIME_W] ? fall : rise[TIME_W-1:0];
  assign spread_ok = spread <= tolerance;

  // quarter step of the average
  logic [TIME_W-1:0] move_quarter;
  logic [TIME_W-1:0] avg_step;

  assign move_quarter = TIME_W'(move >>> 2);
  assign avg_step = avg_sel + move_quarter;

  // PORT MEASUREMENTS
  logic [3:0] fresh;
  logic [3:0] have_last;
  logic [3:0] have_avg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= '0;
      have_last <= '0;
      have_avg <= '0;
      last_delay <= '0;
      chain_avg <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (!hub_valid) begin
          fresh[p] <= 1'b0;
          have_last[p] <= 1'b0;
          have_avg[p] <= 1'b0;
          last_delay[p] <= '0;
          chain_avg[p] <= '0;
        end else if (!ready[p]) begin
          fresh[p] <= 1'b0;
          have_last[p] <= 1'b0;
          have_avg[p] <= 1'b0;
        end else if (commit_phase && port == 2'(p) && fresh[p]) begin
          fresh[p] <= delay_new[p];
          have_last[p] <= 1'b1;
          last_delay[p] <= delay_sel;
          if (have_last[p] && spread_ok) begin
            have_avg[p] <= 1'b1;
            chain_avg[p] <= have_avg[p] ? avg_step : delay_sel;
          end
        end else begin
          fresh[p] <= fresh[p] || delay_new[p];
        end
      end
    end
  end

  // SHORTEST AND LONGEST
  logic [TIME_W-1:0] shortest;
  logic              shortest_valid;
  logic [TIME_W:0]   reach_limit;
  logic              far;
  logic              near;
  logic [TIME_W-1:0] longest;
  logic              longest_valid;

  // The guard is taken off the range so that the shortest port still reaches the target.
  assign reach_limit = {1'b0, shortest} + {1'b0, E_MAX} - {1'b0, guard};
  assign far = qualified[port] && {1'b0, avg_sel} > reach_limit;
  assign near = qualified[port] && !far;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qualified <= '0;
      shortest <= '0;
      shortest_valid <= 1'b0;
      out_of_reach <= '0;
      longest <= '0;
      longest_valid <= 1'b0;
    end else begin
      if (slot == SLOT_SNAPSHOT) begin
        qualified <= ready & port_en & have_avg;
      end

      if (shortest_phase) begin
        if (slot == SLOT_SHORTEST || (qualified[port] && (!shortest_valid || avg_sel < shortest))) begin
          shortest <= avg_sel;
          shortest_valid <= qualified[port];
        end
      end

      if (reach_phase) begin
        out_of_reach[port] <= far;
        if (slot == SLOT_REACH || (near && (!longest_valid || avg_sel > longest))) begin
          longest <= avg_sel;
          longest_valid <= near;
        end
      end
    end
  end

  // COMMON TARGET
  // The first load waits for every ready and enabled port to qualify, so that ports that
  // start together start on one target, but no longer than two hub hyperframes.
  logic [TIME_W-1:0] target_raw;
  logic              target_raw_valid;
  logic              bf_pending;
  logic              hf_pending;
  logic [3:0]        unqualified;
  logic [1:0]        wait_count;
  logic              load;
  logic [TIME_W-1:0] gap;
  logic              gap_up;
  logic              gap_down;

  assign load = manual || unqualified == '0 || wait_count == LOAD_WAIT;
  assign gap = target_raw - target;
  assign gap_up = !gap[TIME_W-1] && gap > SLEW;
  assign gap_down = gap[TIME_W-1] && gap < -SLEW;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_raw <= '0;
      target_raw_valid <= 1'b0;
      bf_pending <= 1'b0;
      hf_pending <= 1'b0;
      unqualified <= '0;
      wait_count <= '0;
      target <= '0;
      target_held <= 1'b0;
    end else begin
      if (slot == SLOT_RAW) begin
        target_raw <= manual ? target_manual : longest + L_MIN + guard;
        target_raw_valid <= manual || longest_valid;
        unqualified <= ready & port_en & ~qualified;
      end

      if (slot == SLOT_TARGET) begin
        bf_pending <= 1'b0;
        hf_pending <= 1'b0;
      end else begin
        bf_pending <= bf_pending || hub_bf_start;
        hf_pending <= hf_pending || hub_hf_start;
      end

      if (!hub_valid) begin
        target <= '0;
        target_held <= 1'b0;
        wait_count <= '0;
      end else if (slot == SLOT_TARGET && target_raw_valid) begin
        if (!target_held) begin
          if (load) begin
            target <= target_raw;
            target_held <= 1'b1;
          end else if (hf_pending || hub_hf_start) begin
            wait_count <= wait_count + 2'd1;
          end
        end else if (bf_pending || hub_bf_start) begin
          if (gap_up || gap_down) begin
            target <= target + (gap_up ? SLEW : -SLEW);
          end else begin
            target <= target_raw;
          end
        end
      end
    end
  end

  // PORT TARGETS
  // An out-of-reach port is held at its own shortest latency and leaves the common target alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chn_target <= '0;
    end else if (!hub_valid || !target_held) begin
      chn_target <= '0;
    end else if (slot == SLOT_OUTPUT) begin
      for (int p = 0; p < 4; p++) begin
        chn_target[p] <= out_of_reach[p] ? chain_avg[p] + L_MIN : target;
      end
    end
  end

endmodule

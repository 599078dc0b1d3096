// Read side of the elastic buffer: read address, bank mux, fill, slips and port ready.
module ebuf_read
  import deq_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         rst_core_sync_n,
  input  logic                         rst_rxc_n,

  // WRITE SIDE, RAW RX REGISTERS
  input  logic [ADDR_W-1:0]            wptr_gray,
  input  logic                         rx_locked,

  // MARKER FROM HOP DELAY
  // The marker is word 0 of a frame, so the low address bits are always zero.
  input  logic                         marker_event,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ADDR_W-1:0]            marker_addr,
  /* verilator lint_on UNUSEDSIGNAL */

  // HUB
  input  logic                         hub_strobe_q,
  input  logic                         hub_hf_start_q,
  output logic [12:0]                  hub_word,

  // PORT REGISTERS
  input  logic                         slip_en,
  input  logic                         clr_drop,
  input  logic                         clr_repeat,

  // WORDS TO THE UNPACKER
  input  logic                         word_req,
  output logic                         word_valid,
  output logic [WORD_W-1:0]            word_data,
  output logic [4:0]                   word_index,
  output logic [7:0]                   word_bf,

  // MACRO READ PORTS
  output logic [3:0]                   rd_men,
  output logic [7:0]                   rd_addr,
  input  logic [3:0][WORD_W-1:0]       rd_data,

  // STATUS
  output logic                         ready,
  output logic [ADDR_W-1:0]            wptr_core,
  output logic                         rx_locked_core,
  output logic [ADDR_W-1:0]            fill,
  output logic                         fill_low,
  output logic                         fill_high,
  output logic                         at_limit,
  output logic [15:0]                  slip_drop,
  output logic [15:0]                  slip_repeat,
  output logic                         watchdog_fire,
  output logic                         lock_lost,
  output logic                         slip
);

  // HUB WORD COUNT

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      hub_word <= '0;
    end else if (hub_strobe_q) begin
      hub_word <= hub_hf_start_q ? 13'd0 : hub_word + 13'd1;
    end
  end

  // WRITE POINTER AND LOCK CROSSINGS
  // An rx reset changes the Gray pointer and clears the ready flag at the same moment. The
  // pointer gets one register more than the flag's synchronizer needs, so logic always sees
  // the cleared flag a cycle before a pointer taken during the reset.

  logic [ADDR_W-1:0] gray_sync;
  logic [ADDR_W-1:0] wptr_next;
  logic [ADDR_W-1:0] wptr_sync_q;
  logic              locked_sync;
  logic              locked_q;

  deq_sync #(
    .STAGES (2),
    .WIDTH  (ADDR_W)
  ) u_wptr_sync (
    .clk    (clk_core),
    .rst_n  (rst_core_sync_n),
    .d      (wptr_gray),
    .q      (gray_sync)
  );

  deq_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_lock_sync (
    .clk    (clk_core),
    .rst_n  (rst_core_sync_n),
    .d      (rx_locked),
    .q      (locked_sync)
  );

  always_comb begin
    wptr_next[ADDR_W-1] = gray_sync[ADDR_W-1];
    for (int i = ADDR_W - 2; i >= 0; i--) begin
      wptr_next[i] = wptr_next[i+1] ^ gray_sync[i];
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      wptr_sync_q <= '0;
      wptr_core   <= '0;
      locked_q    <= 1'b0;
      lock_lost   <= 1'b0;
    end else begin
      wptr_sync_q <= wptr_next;
      wptr_core   <= wptr_sync_q;
      locked_q    <= locked_sync;
      lock_lost <= locked_q && !locked_sync;
    end
  end

  assign rx_locked_core = locked_q;

  // BASIC FRAME AT THE WRITE POINTER
  // The marker names the write pointer's frame, so the frame number of any read address
  // follows from its distance to the write pointer. The marker address is captured with
  // the event and used a cycle later. The synchronized pointer may still be just short
  // of the marker, so the distance is taken as signed.

  logic [7:0] write_bf;
  logic [4:0] marker_distance;
  logic       marker_event_q;

  assign marker_distance = wptr_sync_q[ADDR_W-1:5] - marker_addr[ADDR_W-1:5];

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      marker_event_q <= 1'b0;
      write_bf       <= '0;
    end else begin
      marker_event_q <= marker_event;
      if (marker_event_q) begin
        write_bf <= {{3{marker_distance[4]}}, marker_distance};
      end else if (wptr_sync_q[ADDR_W-1:5] != wptr_core[ADDR_W-1:5]) begin
        write_bf <= write_bf + 8'd1;
      end
    end
  end

  // WATCHDOG

  logic [2:0]  stall_count;
  logic        stalled;
  logic [14:0] marker_count;
  logic        marker_late;
  logic        healthy;
  logic        cause;
  logic        cause_q;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      stall_count  <= '0;
      stalled      <= 1'b1;
      marker_count <= '0;
      marker_late  <= 1'b0;
      cause_q      <= 1'b0;
    end else begin
      if (wptr_sync_q != wptr_core) begin
        stall_count <= '0;
        stalled     <= 1'b0;
      end else if (stall_count == 3'd7) begin
        stalled     <= 1'b1;
      end else begin
        stall_count <= stall_count + 3'd1;
      end

      if (marker_event) begin
        marker_count <= '0;
        marker_late  <= 1'b0;
      end else if (marker_count == 15'(MARKER_TIMEOUT - 1)) begin
        marker_late  <= 1'b1;
      end else begin
        marker_count <= marker_count + 15'd1;
      end

      cause_q <= cause;
    end
  end

  assign healthy = locked_q && !stalled && !marker_late;
  assign cause   = locked_q && (stalled || marker_late);

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      watchdog_fire <= 1'b0;
    end else begin
      watchdog_fire <= ready && cause && !cause_q;
    end
  end

  // PORT READY
  // The rx reset seen in the core clears the flag register at any moment, so nothing reads
  // it but its synchronizer, and ready is the flag everywhere else.

  logic ready_rst_n;
  logic marker_seen;
  logic ready_arm;
  logic ready_flag;

  assign ready_rst_n = rst_core_sync_n & rst_rxc_n;

  always_ff @(posedge clk_core or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      marker_seen <= 1'b0;
      ready_arm   <= 1'b0;
      ready_flag  <= 1'b0;
    end else begin
      if (marker_event && locked_q && !stalled) begin
        marker_seen <= 1'b1;
      end else if (!healthy) begin
        marker_seen <= 1'b0;
      end
      ready_arm  <= healthy && marker_seen;
      ready_flag <= healthy && (ready_flag || ready_arm);
    end
  end

  deq_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_ready_sync (
    .clk    (clk_core),
    .rst_n  (rst_core_sync_n),
    .d      (ready_flag),
    .q      (ready)
  );

  // FILL AND LIMITS

  logic [ADDR_W-1:0] read_pointer;
  logic [ADDR_W-1:5] centre;
  logic              issue;
  logic              frame_end;
  logic              drop;
  logic              repeat_frame;
  logic [4:0]        read_distance;
  logic [7:0]        read_bf;
  logic              marker_frame_q;              // reading BF 0
  logic              last_frame_q;                // reading BF 255

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      fill      <= '0;
      fill_low  <= 1'b0;
      fill_high <= 1'b0;
    end else begin
      fill      <= wptr_core - read_pointer;
      fill_low  <= ready && (fill < ADDR_W'(LIMIT_LOW));
      fill_high <= ready && (fill > ADDR_W'(LIMIT_HIGH));
    end
  end

  assign at_limit = fill_low || fill_high;

  // READ POINTER AND SLIPS
  // A slip is decided while the last word of a frame is read, so the stream to the
  // unpacker stays whole frames. BF 0 carries the marker's sample, so a drop that would
  // skip it or a repeat that would read it twice waits for the next frame end. While the
  // port is not ready the read address follows the frame boundary nearest to half a buffer
  // behind the write pointer, which re-centres it when ready rises.

  assign read_distance = wptr_core[ADDR_W-1:5] - read_pointer[ADDR_W-1:5];
  assign read_bf       = write_bf - {3'd0, read_distance};

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      marker_frame_q <= 1'b0;
      last_frame_q   <= 1'b0;
    end else begin
      marker_frame_q <= read_bf == 8'd0;
      last_frame_q   <= read_bf == 8'd255;
    end
  end

  assign centre       = wptr_core[ADDR_W-1:5] - 5'd16 + {4'd0, wptr_core[4]};
  assign issue        = ready && word_req;
  assign frame_end    = issue && (read_pointer[4:0] == 5'd31);
  assign drop         = frame_end && slip_en && (fill > ADDR_W'(FILL_MAX)) && !last_frame_q;
  assign repeat_frame = frame_end && slip_en && (fill < ADDR_W'(FILL_MIN)) && !marker_frame_q;
  assign slip         = drop || repeat_frame;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      read_pointer <= '0;
    end else if (!ready) begin
      read_pointer <= {centre, 5'd0};
    end else if (drop) begin
      read_pointer <= read_pointer + ADDR_W'(1 + BF_WORDS);
    end else if (repeat_frame) begin
      read_pointer <= read_pointer + ADDR_W'(1 - BF_WORDS);
    end else if (issue) begin
      read_pointer <= read_pointer + ADDR_W'(1);
    end
  end

  // SLIP COUNTERS
  // A clear and a slip in the same cycle leave the counter at one.

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      slip_drop   <= '0;
      slip_repeat <= '0;
    end else begin
      if (clr_drop) begin
        slip_drop <= {15'd0, drop};
      end else if (drop && slip_drop != 16'hFFFF) begin
        slip_drop <= slip_drop + 16'd1;
      end

      if (clr_repeat) begin
        slip_repeat <= {15'd0, repeat_frame};
      end else if (repeat_frame && slip_repeat != 16'hFFFF) begin
        slip_repeat <= slip_repeat + 16'd1;
      end
    end
  end

  // READ PIPELINE
  // Address and bank enables are registers with nothing after them but the wires to the
  // macro pins. Read data is captured beside B_DOUT and the bank mux follows a cycle later.

  logic [2:0]        stage_valid;
  logic [2:0][1:0]   stage_bank;
  logic [2:0][4:0]   stage_index;
  logic [2:0][7:0]   stage_bf;
  logic [3:0][WORD_W-1:0] capture;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      rd_men      <= '0;
      rd_addr     <= '0;
      stage_valid <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        rd_men[bank] <= issue && (read_pointer[9:8] == 2'(bank));
      end
      if (issue) begin
        rd_addr <= read_pointer[7:0];
      end
      stage_valid <= ready ? {stage_valid[1:0], issue} : 3'b000;
    end
  end

  always_ff @(posedge clk_core) begin
    stage_bank  <= {stage_bank[1:0], read_pointer[9:8]};
    stage_index <= {stage_index[1:0], read_pointer[4:0]};
    stage_bf    <= {stage_bf[1:0], read_bf};
    capture     <= rd_data;
  end

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      word_valid <= 1'b0;
      word_data  <= '0;
      word_index <= '0;
      word_bf    <= '0;
    end else begin
      word_valid <= ready && stage_valid[2];
      word_data  <= capture[stage_bank[2]];
      word_index <= stage_index[2];
      word_bf    <= stage_bf[2];
    end
  end

endmodule

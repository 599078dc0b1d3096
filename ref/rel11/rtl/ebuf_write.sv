// Elastic buffer write side on the recovered clock.
module ebuf_write (
  input  logic        clk_rx,
  input  logic        rst_n,

  input  logic [31:0] word_data,
  input  logic [4:0]  word_index,
  input  logic        word_marker,
  input  logic        word_locked,

  output logic [3:0]  wr_en,              // one per bank
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_data,

  output logic [9:0]  wptr_gray,
  output logic        marker_toggle,
  output logic [9:0]  marker_addr
);

  logic [9:0] wptr_q;
  logic       write;

  // The pointer only moves on a word whose index matches its low bits, so after a
  // relock it waits for the frame position where it stopped.
  assign write = word_locked && (word_index == wptr_q[4:0]);

  // MACRO PORT A REGISTERS

  always_ff @(posedge clk_rx or negedge rst_n) begin
    if (!rst_n) begin
      wr_en   <= '0;
      wr_addr <= '0;
      wr_data <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        wr_en[b] <= write && (wptr_q[9:8] == 2'(b));
      end
      wr_addr <= wptr_q[7:0];
      wr_data <= word_data;
    end
  end

  // WRITE POINTER
  // The Gray copy lags the binary pointer by one cycle so that it changes on the edge
  // that writes the word into the macro, never before.

  always_ff @(posedge clk_rx or negedge rst_n) begin
    if (!rst_n) begin
      wptr_q    <= '0;
      wptr_gray <= '0;
    end else begin
      if (write) begin
        wptr_q <= wptr_q + 10'd1;
      end
      wptr_gray <= wptr_q ^ (wptr_q >> 1);
    end
  end

  // MARKER
  // The marker that completes a lock is written into a buffer that holds almost nothing
  // of the new stream, so it is not passed on. From the next marker on, a whole
  // hyperframe lies behind the marker address and the read side may re-centre on it.

  logic primed_q;

  always_ff @(posedge clk_rx or negedge rst_n) begin
    if (!rst_n) begin
      primed_q      <= 1'b0;
      marker_toggle <= 1'b0;
      marker_addr   <= '0;
    end else begin
      if (!word_locked) begin
        primed_q <= 1'b0;
      end else if (write && word_marker) begin
        primed_q <= 1'b1;
      end
      if (write && word_marker && primed_q) begin
        marker_toggle <= !marker_toggle;
        marker_addr   <= wptr_q;
      end
    end
  end

endmodule

// Link word capture, byte-lane alignment, hyperframe lock and hop record collection.
module rx_frontend
  import deq_pkg::*;
(
  input  logic                     clk_rx,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic [31:0]              rx_data,
  input  logic [3:0]               rx_k,

  output logic [31:0]              word_data,     // aligned, K28.5 in byte 0 of word 0
  output logic [4:0]               word_index,
  output logic                     word_marker,   // word 0 of BF 0, K28.5 found
  output logic                     word_locked,

  output logic                     locked,
  output logic [1:0]               lane,
  output logic                     false_marker_toggle,
  output logic [7:0][21:0]         hop_records,
  output logic [3:0]               hop_count,
  output logic [23:0]              hop_sum
);

  // PIN REGISTERS

  logic [31:0] pin_data;
  logic [3:0]  pin_k;

  always_ff @(posedge clk_rx or negedge rst_n) begin
    if (!rst_n) begin
      pin_data <= '0;
      pin_k    <= '0;
    end else begin
      pin_data <= rx_data;
      pin_k    <= rx_k;
    end
  end

  // COMMA DETECT

  logic [3:0] comma;
  logic       comma_any;
  logic [1:0] comma_lane;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      comma[j] = pin_k[j] && (pin_data[8*j +: 8] == K28_5);
    end
  end

  assign comma_any = |comma;

  always_comb begin
    casez (comma)
      4'b???1: comma_lane = 2'd0;
      4'b??10: comma_lane = 2'd1;
      4'b?100: comma_lane = 2'd2;
      default: comma_lane = 2'd3;
    endcase
  end

  // LOCK STATE

  logic        verify_q;                         // candidate found, waiting one hyperframe
  logic        locked_q;
  logic        miss_q;                           // one expected marker missed
  logic [1:0]  lane_q;
  logic [12:0] position_q;                       // word position of the word in prev_data
  logic        false_toggle_q;
  logic        marker_hit_q;                     // prev_data starts with a K28.5 found in place
  logic        expected;
  logic        hit;

  assign expected = (position_q == 13'(HF_WORDS - 1));
  assign hit      = comma[lane_q];

  always_ff @(posedge clk_rx or negedge rst_n) begin
    if (!rst_n) begin
      verify_q       <= 1'b0;
      locked_q       <= 1'b0;
      miss_q         <= 1'b0;
      lane_q         <= 2'd0;
      position_q     <= '0;
      false_toggle_q <= 1'b0;
      marker_hit_q   <= 1'b0;
    end else begin
      marker_hit_q <= (verify_q || locked_q) && expected && hit;
      if (locked_q) begin
        position_q <= position_q + 13'd1;
        if (expected && hit) begin
          miss_q <= 1'b0;
        end else if (expected && miss_q) begin
          locked_q <= 1'b0;
          miss_q   <= 1'b0;
        end else if (expected) begin
          miss_q <= 1'b1;
        end
        if (comma_any && !(expected && hit)) begin
          false_toggle_q <= !false_toggle_q;
        end
      end else if (verify_q) begin
        position_q <= position_q + 13'd1;
        if (expected && hit) begin
          verify_q <= 1'b0;
          locked_q <= 1'b1;
        end else if (comma_any) begin
          lane_q     <= comma_lane;
          position_q <= '0;
        end else if (expected) begin
          verify_q <= 1'b0;
        end
      end else if (comma_any) begin
        verify_q   <= 1'b1;
        lane_q     <= comma_lane;
        position_q <= '0;
      end
    end
  end

  // BYTE-LANE ALIGNMENT

  logic [31:0] prev_data;
  logic [63:0] byte_stream;

  assign byte_stream = {pin_data, prev_data};

  always_ff @(posedge clk_rx or negedge rst_n) begin
    if (!rst_n) begin
      prev_data   <= '0;
      word_data   <= '0;
      word_index  <= '0;
      word_marker <= 1'b0;
      word_locked <= 1'b0;
    end else begin
      prev_data   <= pin_data;
      word_data   <= byte_stream[8*lane_q +: 32];
      word_index  <= position_q[4:0];
      word_marker <= marker_hit_q;
      word_locked <= locked_q;
    end
  end

  // HOP RECORDS
  // Control word 1 of BF 1 to 8 carries the record of hop 0 to 7. Records arrive one a
  // basic frame, so count and sum are built as they come in, on a single adder.

  logic [7:0] record_enable;
  logic       chain_q;                           // records valid from hop 0 up to here

  always_ff @(posedge clk_rx or negedge rst_n) begin
    if (!rst_n) begin
      record_enable <= '0;
    end else begin
      for (int h = 0; h < 8; h++) begin
        record_enable[h] <= (verify_q || locked_q) && (position_q == 13'((h + 1) * BF_WORDS + 1));
      end
    end
  end

  for (genvar h = 0; h < 8; h++) begin : g_record
    logic        record_clk;
    logic [21:0] record_q;

    deq_clock_gate u_gate (
      .clk     (clk_rx),
      .enable  (record_enable[h]),
      .scan_en (scan_en),
      .gclk    (record_clk)
    );

    always_ff @(posedge record_clk or negedge rst_n) begin
      if (!rst_n) begin
        record_q <= '0;
      end else begin
        record_q <= {word_data[31], word_data[20:0]};
      end
    end

    assign hop_records[h] = record_q;
  end

  logic first_record;
  logic extend;

  assign first_record = record_enable[0];
  assign extend       = word_data[31] && (first_record || chain_q);

  always_ff @(posedge clk_rx or negedge rst_n) begin
    if (!rst_n) begin
      chain_q   <= 1'b0;
      hop_count <= '0;
      hop_sum   <= '0;
    end else if (|record_enable) begin
      chain_q <= extend;
      if (first_record) begin
        hop_count <= {3'd0, extend};
        hop_sum   <= extend ? {3'd0, word_data[20:0]} : '0;
      end else if (extend) begin
        hop_count <= hop_count + 4'd1;
        hop_sum   <= hop_sum + {3'd0, word_data[20:0]};
      end
    end
  end

  // STATUS

  assign locked              = locked_q;
  assign lane                = lane_q;
  assign false_marker_toggle = false_toggle_q;

endmodule

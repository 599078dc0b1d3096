// Hub frame reference for all four ports.
module hub_ref
  import deq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        hub_strobe,
  output logic        hub_hf_start,
  output logic [12:0] hub_phase,
  output logic [7:0]  hub_hf,         // 0 to 149
  output logic [11:0] hub_bfn
);

  // SAMPLE NCO
  logic [13:0] phase_sum;
  logic        phase_wrap;
  logic [12:0] phase_reduced;

  assign phase_sum = {1'b0, hub_phase} + 14'(NCO_STEP);
  assign phase_wrap = phase_sum >= 14'(NCO_MOD);
  assign phase_reduced = 13'(phase_sum - 14'(NCO_MOD));

  // FRAME COUNTERS
  // Slot, basic frame, hyperframe and BFN hold the position of the next strobe, so the
  // first strobe after reset is slot 0 of basic frame 0 of hyperframe 0.
  logic [4:0] slot;
  logic [7:0] basic_frame;
  logic       frame_end;
  logic       hyperframe_end;
  logic       bfn_step;

  assign frame_end = slot == 5'd31;
  assign hyperframe_end = frame_end && basic_frame == 8'd255;
  assign bfn_step = hyperframe_end && hub_hf == 8'd149;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hub_phase <= '0;
      hub_strobe <= 1'b0;
      hub_hf_start <= 1'b0;
      slot <= '0;
      basic_frame <= '0;
      hub_hf <= '0;
      hub_bfn <= '0;
    end else begin
      hub_strobe <= phase_wrap;
      hub_hf_start <= phase_wrap && slot == 5'd0 && basic_frame == 8'd0;

      if (phase_wrap) begin
        hub_phase <= phase_reduced;
      end else begin
        hub_phase <= phase_sum[12:0];
      end

      if (phase_wrap) begin
        slot <= slot + 5'd1;
        if (frame_end) begin
          basic_frame <= basic_frame + 8'd1;
        end
        if (hyperframe_end) begin
          hub_hf <= bfn_step ? 8'd0 : hub_hf + 8'd1;
        end
        if (bfn_step) begin
          hub_bfn <= hub_bfn + 12'd1;
        end
      end
    end
  end

endmodule

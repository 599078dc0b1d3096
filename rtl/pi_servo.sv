// Tracking servo: output latency error to an integer sample offset and a fractional phase.
module pi_servo
  import deq_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         rst_core_sync_n,
  input  logic                         ready,

  // TARGET AND GAINS
  input  logic [TIME_W-1:0]            target_q,
  input  logic [3:0]                   kp_shift,
  input  logic [3:0]                   ki_shift,

  // MEASUREMENT FROM THE UNPACKER
  input  logic                         meas_valid,
  input  logic [7:0]                   meas_bf,
  input  logic [11:0]                  meas_phase,
  input  logic [12:0]                  hub_word,

  // FILL LIMITS AND SLIPS
  input  logic                         fill_low,
  input  logic                         fill_high,
  input  logic                         slip,

  // COMMAND TO THE UNPACKER
  output logic                         step_up,
  output logic                         step_down,
  output logic [11:0]                  phase,
  input  logic                         step_done,

  // STATUS
  output logic [11:0]                  offset_n,
  output logic [11:0]                  offset_p,
  output logic [21:0]                  servo_error,
  output logic                         step_pending,
  output logic                         aligned
);

  // Times below are in 1/1024 word, which is also 1/4096 of a carrier sample, so the
  // error in these units is already the error in samples with 12 fraction bits.
  localparam int TIME_U_W  = TIME_W + 2;
  localparam int ERROR_W   = 21;                     // clamped to +-512 words
  localparam int INTEGRAL_W = 28;                    // samples with 16 fraction bits, modulo 4,096
  localparam int COMMAND_W = 24;                     // samples with 12 fraction bits, modulo 4,096

  localparam logic signed [ERROR_W-1:0] ERROR_LIMIT = ERROR_W'(512 * 1024);

  logic ready_q;
  logic restart;

  assign restart = ready && !ready_q;

  // A target of zero means the chain compare holds none yet, so the servo waits.
  logic target_held;
  logic measure;

  assign target_held = |target_q;
  assign measure     = ready && meas_valid && target_held;

  // OUTPUT TIME AND ERROR
  // The output time of a frame's first sample is its slot less the frame's place in the
  // hyperframe, plus the phase in use and the fixed delay to the pins.

  logic [12:0]                  frame_time;
  logic [TIME_U_W-1:0]          output_time;
  logic [TIME_U_W-1:0]          difference;
  logic signed [TIME_U_W-1:0]   error_raw_q;
  logic                         measured_q;

  assign frame_time  = hub_word - {meas_bf, 5'd0};
  assign output_time = {frame_time, 10'd0} + TIME_U_W'(meas_phase) + {L_PIPE_OUT, 2'd0};
  assign difference  = {target_q, 2'd0} - output_time;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      ready_q     <= 1'b0;
      measured_q  <= 1'b0;
      error_raw_q <= '0;
    end else begin
      ready_q    <= ready;
      measured_q <= measure;
      if (measure) begin
        error_raw_q <= difference;
      end
    end
  end

  // GAINS
  // A shift of 15 turns the proportional path off.

  logic signed [ERROR_W-1:0]    error;
  logic signed [INTEGRAL_W-1:0] integral_step;
  logic signed [COMMAND_W-1:0]  proportional;
  logic signed [INTEGRAL_W-1:0] integral_step_q;
  logic signed [COMMAND_W-1:0]  proportional_q;
  logic                         hold_q;
  logic                         gained_q;
  logic signed [11:0]           applied;
  logic signed [11:0]           offset_gap;

  always_comb begin
    if (error_raw_q > TIME_U_W'(ERROR_LIMIT)) begin
      error = ERROR_LIMIT;
    end else if (error_raw_q < -TIME_U_W'(ERROR_LIMIT)) begin
      error = -ERROR_LIMIT;
    end else begin
      error = error_raw_q[ERROR_W-1:0];
    end
  end

  assign integral_step = (INTEGRAL_W'(error) <<< 4) >>> ki_shift;

  always_comb begin
    if (kp_shift == 4'd15) begin
      proportional = '0;
    end else begin
      proportional = COMMAND_W'(error) >>> kp_shift;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      servo_error     <= '0;
      integral_step_q <= '0;
      proportional_q  <= '0;
      hold_q          <= 1'b0;
      gained_q        <= 1'b0;
    end else begin
      gained_q <= measured_q;
      if (measured_q) begin
        servo_error     <= 22'(error_raw_q >>> 2);
        integral_step_q <= integral_step;
        proportional_q  <= proportional;
        hold_q          <= (error > 0 && (offset_gap > 0 || fill_high)) || (error < 0 && (offset_gap < 0 || fill_low));
      end
    end
  end

  // INTEGRATOR AND COMMAND
  // The integrator holds when the error pushes the way of a step still owed or toward a
  // fill limit, so it cannot wind up. An error the other way is integrated, which frees
  // a step left waiting at a limit after the target has moved. Integrator, command and
  // applied offset count modulo 4,096 samples, because slips move the delay without a
  // step and only the small gap between command and applied offset is used.

  logic signed [INTEGRAL_W-1:0] integral;
  logic signed [COMMAND_W-1:0]  command;
  logic                         integrated_q;

  assign command = COMMAND_W'(integral >>> 4) + proportional_q;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      integral     <= '0;
      integrated_q <= 1'b0;
      offset_n     <= '0;
      offset_p     <= '0;
    end else if (restart) begin
      integral     <= '0;
      integrated_q <= 1'b0;
      offset_n     <= '0;
      offset_p     <= '0;
    end else begin
      integrated_q <= ready && gained_q;
      if (ready && gained_q && !hold_q) begin
        integral <= integral + integral_step_q;
      end
      if (ready && integrated_q) begin
        offset_n <= command[COMMAND_W-1:12];
        offset_p <= command[11:0];
      end
    end
  end

  // INTEGER STEPS
  // The applied offset follows the command one sample at a time, and a step toward a
  // fill limit waits until the fill is back inside. The unpacker takes a step at a window
  // boundary on the request that it sees there and raises step_done in the next cycle, so
  // the step is counted by that request, also where the request has fallen since.
  //
  // The unpacker loads phase at every window boundary, with a step or with a normal move,
  // and holds it while a step down waits for its extra set. The command's phase goes with
  // the step that brings the applied offset to the command, and to every boundary while
  // no step is owed. While a step is owed and not requested (at a fill limit, or in the
  // cycle in which the command moves), phase_kept holds the phase in use with the applied
  // offset, so a window move and its phase change fall on one output sample.

  logic        step_up_q;
  logic        step_down_q;
  logic        step_closes;
  logic [11:0] phase_q;
  logic [11:0] phase_kept;

  assign offset_gap  = offset_n - applied;
  assign step_closes = (step_up && offset_gap == 12'sd1) || (step_down && offset_gap == -12'sd1);
  assign phase       = (offset_gap == 12'sd0 || step_closes) ? offset_p : phase_kept;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      applied     <= '0;
      step_up     <= 1'b0;
      step_down   <= 1'b0;
      step_up_q   <= 1'b0;
      step_down_q <= 1'b0;
      phase_q     <= '0;
      phase_kept  <= '0;
    end else if (!ready || restart) begin
      applied     <= '0;
      step_up     <= 1'b0;
      step_down   <= 1'b0;
      step_up_q   <= 1'b0;
      step_down_q <= 1'b0;
      phase_q     <= '0;
      phase_kept  <= '0;
    end else begin
      step_up_q   <= step_up;
      step_down_q <= step_down;
      phase_q     <= phase;
      if (step_done && step_up_q) begin
        applied <= applied + 12'sd1;
      end else if (step_done && step_down_q) begin
        applied <= applied - 12'sd1;
      end
      if (step_done) begin
        phase_kept <= phase_q;
      end else if (offset_gap == 12'sd0) begin
        phase_kept <= offset_p;
      end
      step_up   <= !step_done && offset_gap > 0 && !fill_high;
      step_down <= !step_done && offset_gap < 0 && !fill_low;
    end
  end

  assign step_pending = offset_gap != 12'sd0;

  // ALIGNMENT
  // A slip moves the output by a frame about a frame before the moved samples reach the
  // taps, so it ends alignment at once instead of waiting for their measurement. The flag
  // sets only with the fill inside the servo limits. A port held at a limit keeps the phase
  // of its last step, and could otherwise align on a target beyond its range.

  localparam int COUNT_W = $clog2(ALIGN_COUNT);

  localparam logic signed [TIME_U_W-1:0] SMALL = TIME_U_W'({ALIGN_SET, 2'd0});
  localparam logic signed [TIME_U_W-1:0] LARGE = TIME_U_W'({ALIGN_CLEAR, 2'd0});

  logic               error_small;
  logic               error_large;
  logic [COUNT_W-1:0] align_count;

  assign error_small = (error_raw_q >= -SMALL) && (error_raw_q <= SMALL);
  assign error_large = (error_raw_q < -LARGE) || (error_raw_q > LARGE);

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      align_count <= '0;
      aligned     <= 1'b0;
    end else if (!ready || !target_held || slip) begin
      align_count <= '0;
      aligned     <= 1'b0;
    end else if (measured_q) begin
      if (!error_small || step_pending || fill_low || fill_high) begin
        align_count <= '0;
      end else if (align_count != COUNT_W'(ALIGN_COUNT - 1)) begin
        align_count <= align_count + COUNT_W'(1);
      end

      if (error_large) begin
        aligned <= 1'b0;
      end else if (error_small && !step_pending && !fill_low && !fill_high
                   && align_count == COUNT_W'(ALIGN_COUNT - 1)) begin
        aligned <= 1'b1;
      end
    end
  end

endmodule

// Farrow interpolator on I and Q, carriers time-shared, with the uplink pin registers.
module farrow
  import deq_pkg::*;
(
  input  logic                                   clk_core,
  input  logic                                   rst_core_sync_n,
  input  logic                                   ready,

  // TAPS FROM THE UNPACKER
  input  logic                                   tap_valid,
  input  logic                                   tap_sof,
  input  logic [1:0]                             tap_carrier,
  input  logic [11:0]                            tap_phase,
  input  logic [INTERP_ORDER:0][SAMPLE_W-1:0]    tap_i,
  input  logic [INTERP_ORDER:0][SAMPLE_W-1:0]    tap_q,

  // UPLINK PIN REGISTERS
  output logic                                   ul_valid,
  output logic                                   ul_sof,
  output logic [1:0]                             ul_carrier,
  output logic [SAMPLE_W-1:0]                    ul_i,
  output logic [SAMPLE_W-1:0]                    ul_q
);

  localparam int ORDER     = INTERP_ORDER;
  localparam int BASE      = (ORDER == 2) ? 0 : 1;             // tap index of x0
  localparam int MUL_STAGES = 1;
  localparam int STEP_CYCLES = MUL_STAGES + 1;                 // multiply, then add the next coefficient
  localparam int TAIL      = (ORDER == 2) ? 1 : 2;             // scaling by 1/2, 1/6 or 1/24
  localparam int LATENCY   = 1 + ORDER * STEP_CYCLES + TAIL;
  localparam int PHASE_W   = 13;                               // phase as a signed operand

  // LAGRANGE WEIGHTS
  // Weights times 2, 6 or 24 of coefficient c (power of mu) on tap t, and the signed
  // widths of each coefficient and of the multiplier input at Horner step j for the
  // full range of 15-bit taps.
  function automatic int weight(input int c, input int t);
    int value;
    value = 0;
    if (ORDER == 2) begin
      case (c)
        1: value = (t == 0) ? -3 : (t == 1) ? 4 : -1;
        2: value = (t == 1) ? -2 : 1;
        default: value = 0;
      endcase
    end else if (ORDER == 3) begin
      case (c)
        1: value = (t == 0) ? -2 : (t == 1) ? -3 : (t == 2) ? 6 : -1;
        2: value = (t == 0) ? 3 : (t == 1) ? -6 : (t == 2) ? 3 : 0;
        3: value = (t == 0 || t == 2) ? ((t == 0) ? -1 : -3) : ((t == 1) ? 3 : 1);
        default: value = 0;
      endcase
    end else begin
      case (c)
        1: value = (t == 0) ? -6 : (t == 1) ? -20 : (t == 2) ? 36 : (t == 3) ? -12 : 2;
        2: value = (t == 0) ? 11 : (t == 1) ? -20 : (t == 2) ? 6 : (t == 3) ? 4 : -1;
        3: value = (t == 0) ? -6 : (t == 1) ? 20 : (t == 2) ? -24 : (t == 3) ? 12 : -2;
        4: value = (t == 0) ? 1 : (t == 1) ? -4 : (t == 2) ? 6 : (t == 3) ? -4 : 1;
        default: value = 0;
      endcase
    end
    return value;
  endfunction

  function automatic int coefficient_width(input int c);
    int width;
    if (ORDER == 2) begin
      width = (c == 1) ? 18 : 17;
    end else if (ORDER == 3) begin
      width = (c == 3) ? 18 : 19;
    end else begin
      width = (c == 1) ? 22 : (c == 4) ? 19 : 21;
    end
    return width;
  endfunction

  function automatic int step_width(input int j);
    int width;
    if (ORDER == 2) begin
      width = (j == 0) ? 17 : 19;
    end else if (ORDER == 3) begin
      width = (j == 0) ? 18 : 20;
    end else begin
      width = (j == 0) ? 19 : (j <= 2) ? 22 : 23;
    end
    return width;
  endfunction

  localparam int H_W     = step_width(ORDER);                   // last Horner result
  localparam int SUM_W   = 24;                                  // widest coefficient sum with margin

  // CONTROL PIPELINE
  logic [LATENCY-2:0]       valid_pipe;
  logic [LATENCY-2:0]       sof_pipe;
  logic [LATENCY-2:0][1:0]  carrier_pipe;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      valid_pipe   <= '0;
      sof_pipe     <= '0;
      carrier_pipe <= '0;
    end else if (!ready) begin
      valid_pipe   <= '0;
      sof_pipe     <= '0;
      carrier_pipe <= '0;
    end else begin
      valid_pipe   <= {valid_pipe[LATENCY-3:0], tap_valid};
      sof_pipe     <= {sof_pipe[LATENCY-3:0], tap_valid && tap_sof};
      carrier_pipe <= {carrier_pipe[LATENCY-3:0], tap_valid ? tap_carrier : 2'd0};
    end
  end

  // PHASE PIPELINE
  // The phase meets the multiplier of step j exactly 1 + j * STEP_CYCLES cycles after the taps.
  localparam int PHASE_DEPTH = 1 + (ORDER - 1) * STEP_CYCLES;
  logic [PHASE_DEPTH-1:0][11:0] phase_pipe;

  always_ff @(posedge clk_core) begin
    phase_pipe <= {phase_pipe[PHASE_DEPTH-2:0], tap_phase};
  end

  // RAILS
  logic [1:0][SAMPLE_W-1:0] rail_out;

  for (genvar rail = 0; rail < 2; rail++) begin : g_rail
    logic signed [SAMPLE_W-1:0] tap [ORDER+1];

    for (genvar t = 0; t <= ORDER; t++) begin : g_tap
      assign tap[t] = (rail == 0) ? $signed(tap_i[t]) : $signed(tap_q[t]);
    end

    // COEFFICIENTS
    // Weights are small constants, so each sum is built from shifted taps.
    logic signed [SUM_W-1:0] coefficient     [1:ORDER];
    logic signed [SUM_W-1:0] coefficient_q   [1:ORDER];

    always_comb begin
      int tap_weight;
      int magnitude;
      for (int c = 1; c <= ORDER; c++) begin
        coefficient[c] = '0;
        for (int t = 0; t <= ORDER; t++) begin
          for (int bit_index = 0; bit_index < 6; bit_index++) begin
            tap_weight = weight(c, t);
            magnitude  = (tap_weight < 0) ? -tap_weight : tap_weight;
            if ((magnitude >> bit_index) % 2 == 1) begin
              if (tap_weight < 0) begin
                coefficient[c] = coefficient[c] - (SUM_W'(tap[t]) <<< bit_index);
              end else begin
                coefficient[c] = coefficient[c] + (SUM_W'(tap[t]) <<< bit_index);
              end
            end
          end
        end
      end
    end

    always_ff @(posedge clk_core) begin
      for (int c = 1; c <= ORDER; c++) begin
        coefficient_q[c] <= coefficient[c];
      end
    end

    // X0 LINE
    // x0 is added in the cycle before the last pipeline register of the rail.
    localparam int X0_DELAY = ORDER * STEP_CYCLES + TAIL - 1;
    logic [X0_DELAY-1:0][SAMPLE_W-1:0] x0_line;
    logic signed [SAMPLE_W-1:0]        x0;

    always_ff @(posedge clk_core) begin
      x0_line[0] <= tap[BASE];
      for (int k = 1; k < X0_DELAY; k++) begin
        x0_line[k] <= x0_line[k-1];
      end
    end
    assign x0 = x0_line[X0_DELAY-1];

    // HORNER STEPS
    // Step j multiplies by the phase and adds coefficient ORDER-1-j, which waits in
    // a delay line of j * STEP_CYCLES + MUL_STAGES cycles.
    for (genvar j = 0; j <= ORDER; j++) begin : g_step
      localparam int S_W = step_width(j);
      logic signed [S_W-1:0] operand_q;

      if (j == 0) begin : g_first
        assign operand_q = S_W'(coefficient_q[ORDER]);
      end else begin : g_next
        localparam int DELAY = (j - 1) * STEP_CYCLES + MUL_STAGES;
        localparam int A_W   = step_width(j - 1);
        // Product bits 12 and up are the floor of the product by 2^12, wrapped to S_W bits. The
        // multiplier registers the carry-save rows after its tree, because Booth select and tree
        // take most of a cycle once placed, so its final adder and the coefficient add share the
        // cycle after.
        logic signed [S_W-1:0] scaled;

        booth_mul #(
          .A_WIDTH   (A_W),
          .B_WIDTH   (PHASE_W),
          .LOW       (12),
          .OUT_WIDTH (S_W),
          .STAGES    (MUL_STAGES)
        ) u_mul (
          .clk     (clk_core),
          .rst_n   (rst_core_sync_n),
          .a       (g_step[j-1].operand_q),
          .b       ($signed({1'b0, phase_pipe[(j - 1) * STEP_CYCLES]})),
          .product (scaled)
        );

        if (j < ORDER) begin : g_add
          localparam int C = ORDER - j;
          localparam int K_W = coefficient_width(C);
          logic [DELAY-1:0][K_W-1:0] delay_line;

          always_ff @(posedge clk_core) begin
            delay_line[0] <= coefficient_q[C][K_W-1:0];
            for (int k = 1; k < DELAY; k++) begin
              delay_line[k] <= delay_line[k-1];
            end
          end

          always_ff @(posedge clk_core) begin
            operand_q <= scaled + S_W'($signed(delay_line[DELAY-1]));
          end
        end else if (ORDER == 2) begin : g_last_half
          assign operand_q = scaled;
        end else begin : g_last
          always_ff @(posedge clk_core) begin
            operand_q <= scaled;
          end
        end
      end
    end

    // SCALING
    logic signed [H_W+1:0] result;

    if (ORDER == 2) begin : g_half
      // 2 x0 joins the last product one bit wider than it, so the halving is exact.
      logic signed [H_W:0] doubled_q;

      always_ff @(posedge clk_core) begin
        doubled_q <= (H_W+1)'(g_step[ORDER].operand_q) + ((H_W+1)'(x0) <<< 1);
      end
      assign result = (H_W+2)'(doubled_q >>> 1);
    end else begin : g_fraction
      // 21845 / 2^17 is 1/6 and 5461 / 2^17 is 1/24. Only the bits above 2^17 are registered.
      localparam int SCALE = (ORDER == 3) ? 21845 : 5461;
      localparam int WIDE  = H_W + 17;
      logic signed [WIDE-1:0] total;
      logic signed [H_W-1:0]  result_q;

      always_comb begin
        total = WIDE'(x0) <<< 17;
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
          if ((SCALE >> bit_index) % 2 == 1) begin
            total = total + (WIDE'(g_step[ORDER].operand_q) <<< bit_index);
          end
        end
      end

      always_ff @(posedge clk_core) begin
        result_q <= total[WIDE-1:17];
      end
      assign result = (H_W+2)'(result_q);
    end

    // SATURATION
    localparam logic signed [H_W+1:0] TOP    = (H_W+2)'(2 ** (SAMPLE_W - 1) - 1);
    localparam logic signed [H_W+1:0] BOTTOM = -(H_W+2)'(2 ** (SAMPLE_W - 1));

    always_comb begin
      if (result > TOP) begin
        rail_out[rail] = TOP[SAMPLE_W-1:0];
      end else if (result < BOTTOM) begin
        rail_out[rail] = BOTTOM[SAMPLE_W-1:0];
      end else begin
        rail_out[rail] = result[SAMPLE_W-1:0];
      end
    end
  end

  // PIN REGISTERS
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      ul_valid   <= 1'b0;
      ul_sof     <= 1'b0;
      ul_carrier <= '0;
      ul_i       <= '0;
      ul_q       <= '0;
    end else if (ready && valid_pipe[LATENCY-2]) begin
      ul_valid   <= 1'b1;
      ul_sof     <= sof_pipe[LATENCY-2];
      ul_carrier <= carrier_pipe[LATENCY-2];
      ul_i       <= rail_out[0];
      ul_q       <= rail_out[1];
    end else begin
      ul_valid   <= 1'b0;
      ul_sof     <= 1'b0;
      ul_carrier <= '0;
      ul_i       <= '0;
      ul_q       <= '0;
    end
  end

endmodule

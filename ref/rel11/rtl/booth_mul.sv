// Signed multiplier with radix-4 Booth partial products and a Wallace tree.
module booth_mul #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 12,
  parameter int STAGES  = 1                       // pipeline registers, 0 to 2
) (
  // Unused when STAGES is 0.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                               clk,
  input  logic                               rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic signed [A_WIDTH-1:0]          a,
  input  logic signed [B_WIDTH-1:0]          b,
  output logic signed [A_WIDTH+B_WIDTH-1:0]  product   // a * b of STAGES cycles before
);

  localparam int WIDTH   = A_WIDTH + B_WIDTH;
  localparam int GROUPS  = (B_WIDTH + 1) / 2;
  localparam int PP_W    = A_WIDTH + 1;          // partial product holds up to 2a
  localparam int ROWS    = GROUPS + 2;           // partial products, last negate bit, sign constant

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    while (count > 2) begin
      count  = 2 * (count / 3) + count % 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();
  localparam int CUT    = (STAGES == 2) ? LEVELS / 2 : LEVELS;   // tree level of the first register

  // Each partial product has its sign bit inverted, so the sum needs the constant
  // -sum(2^(A_WIDTH + 2i)) to restore the sign extension.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int group = 0; group < GROUPS; group++) begin
      total = total - (WIDTH'(1) << (A_WIDTH + 2 * group));
    end
    return total;
  endfunction

  // BOOTH RECODING
  logic [2*GROUPS:0]  b_ext;
  logic [GROUPS-1:0]  negate;
  logic [PP_W-1:0]    pp [GROUPS];

  assign b_ext = {{(2 * GROUPS - B_WIDTH){b[B_WIDTH-1]}}, b, 1'b0};

  for (genvar group = 0; group < GROUPS; group++) begin : g_booth
    logic [2:0]      triplet;
    logic            one;
    logic            two;
    logic [PP_W-1:0] magnitude;

    assign triplet       = b_ext[2*group +: 3];
    assign one           = triplet[1] ^ triplet[0];
    assign two           = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
    assign negate[group] = triplet[2] & ~(triplet[1] & triplet[0]);
    assign magnitude     = ({PP_W{one}} & {a[A_WIDTH-1], a}) | ({PP_W{two}} & {a, 1'b0});
    assign pp[group]     = magnitude ^ {PP_W{negate[group]}};
  end

  // WALLACE TREE
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    logic [WIDTH-1:0] row [COUNT];
    logic [WIDTH-1:0] row_q [COUNT];

    if (level == 0) begin : g_rows
      for (genvar group = 0; group < GROUPS; group++) begin : g_pp
        logic [WIDTH-1:0] placed;
        logic [WIDTH-1:0] negate_bits;

        assign placed = WIDTH'({~pp[group][PP_W-1], pp[group][PP_W-2:0]}) << (2 * group);
        if (group == 0) begin : g_first
          assign negate_bits = '0;
        end else begin : g_carry_in
          assign negate_bits = WIDTH'(negate[group-1]) << (2 * group - 2);
        end
        assign row[group] = placed | negate_bits;
      end
      assign row[GROUPS]     = WIDTH'(negate[GROUPS-1]) << (2 * GROUPS - 2);
      assign row[GROUPS + 1] = sign_constant();
    end else begin : g_compress
      localparam int PREVIOUS = rows_after(level - 1);
      localparam int TRIPLES  = PREVIOUS / 3;

      for (genvar triple = 0; triple < TRIPLES; triple++) begin : g_adder
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        logic [WIDTH-1:0] half;

        assign x = g_level[level-1].row_q[3*triple];
        assign y = g_level[level-1].row_q[3*triple + 1];
        assign z = g_level[level-1].row_q[3*triple + 2];
        assign half = x ^ y;
        assign row[2*triple]     = half ^ z;
        assign row[2*triple + 1] = {((x[WIDTH-2:0] & y[WIDTH-2:0]) | (z[WIDTH-2:0] & half[WIDTH-2:0])), 1'b0};
      end
      for (genvar rest = 3 * TRIPLES; rest < PREVIOUS; rest++) begin : g_pass
        assign row[2*TRIPLES + rest - 3*TRIPLES] = g_level[level-1].row_q[rest];
      end
    end

    // PIPELINE REGISTERS
    if ((STAGES >= 1 && level == LEVELS) || (STAGES == 2 && level == CUT)) begin : g_register
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          for (int i = 0; i < COUNT; i++) begin
            row_q[i] <= '0;
          end
        end else begin
          for (int i = 0; i < COUNT; i++) begin
            row_q[i] <= row[i];
          end
        end
      end
    end else begin : g_wire
      assign row_q = row;
    end
  end

  // CARRY-PROPAGATE ADDER
  assign product = g_level[LEVELS].row_q[0] + g_level[LEVELS].row_q[1];

endmodule

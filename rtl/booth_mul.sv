// Signed multiplier with radix-4 Booth partial products and a Wallace tree.
module booth_mul #(
  parameter int A_WIDTH   = 18,
  parameter int B_WIDTH   = 12,
  parameter int LOW       = 0,                       // product bits dropped below the output
  parameter int OUT_WIDTH = A_WIDTH + B_WIDTH,
  parameter int STAGES    = 1                        // register after the tree, 0 or 1
) (
  // Unused when STAGES is 0.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                         clk,
  input  logic                         rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic signed [A_WIDTH-1:0]    a,
  input  logic signed [B_WIDTH-1:0]    b,
  output logic [OUT_WIDTH-1:0]         product     // (a * b) >>> LOW, modulo 2^OUT_WIDTH
);

  localparam int COLUMNS = LOW + OUT_WIDTH;          // only these columns are built
  localparam int GROUPS  = (B_WIDTH + 1) / 2;
  localparam int PP_W    = A_WIDTH + 1;              // a partial product holds up to 2a
  localparam int MAX_COLUMNS = 64;
  localparam int MAX_LEVELS  = 8;

  if (COLUMNS > MAX_COLUMNS || GROUPS > 12 || A_WIDTH < 2 || STAGES > 1) begin : g_unsupported
    $error("booth_mul: unsupported parameters");
  end

  // LEVEL 0 BITS
  // The bits are numbered in this order: the low A_WIDTH bits of every partial product, their sign
  // bits, the negate bits, then constant ones. Row 0's sign enters as {~s, s, s} and every other
  // row's as {1, ~s}, and the remaining ones complete the sign extension modulo 2^COLUMNS.
  localparam int LOW_BITS   = GROUPS * A_WIDTH;
  localparam int SIGN_BITS  = GROUPS + 2;
  localparam int NEGATE_AT  = LOW_BITS + SIGN_BITS;
  localparam int CONSTANT_AT = NEGATE_AT + GROUPS;
  localparam int ITEMS      = CONSTANT_AT + MAX_COLUMNS;

  function automatic logic [MAX_COLUMNS-1:0] constant_ones();
    logic [MAX_COLUMNS:0] total;
    total = '0;
    for (int group = 0; group < GROUPS; group++) begin
      total = total - ((MAX_COLUMNS + 1)'(1) << (A_WIDTH + 2 * group));
    end
    total = total - ((MAX_COLUMNS + 1)'(3) << A_WIDTH);
    for (int column = COLUMNS; column <= MAX_COLUMNS; column++) begin
      total[column] = 1'b0;
    end
    return total[MAX_COLUMNS-1:0];
  endfunction

  localparam logic [MAX_COLUMNS-1:0] ONES = constant_ones();

  // Column of a bit, or -1 where the bit is not built.
  function automatic int item_column(input int item);
    int column;
    column = -1;
    if (item < LOW_BITS) begin
      column = 2 * (item / A_WIDTH) + item % A_WIDTH;
    end else if (item < NEGATE_AT) begin
      column = (item - LOW_BITS < 3) ? A_WIDTH + item - LOW_BITS : A_WIDTH + 2 * (item - LOW_BITS - 2);
    end else if (item < CONSTANT_AT) begin
      column = 2 * (item - NEGATE_AT);
    end else if (((ONES >> (item - CONSTANT_AT)) & 1) != 0) begin
      column = item - CONSTANT_AT;
    end
    return (column < COLUMNS) ? column : -1;
  endfunction

  // Place of every bit within its column, 8 bits an item.
  function automatic logic [ITEMS*8-1:0] item_slots();
    logic [ITEMS*8-1:0] slots;
    int                 count [MAX_COLUMNS];
    slots = '0;
    for (int c = 0; c < MAX_COLUMNS; c++) begin
      count[c] = 0;
    end
    for (int item = 0; item < ITEMS; item++) begin
      if (item_column(item) >= 0) begin
        slots[item*8 +: 8] = 8'(count[item_column(item)]);
        count[item_column(item)]++;
      end
    end
    return slots;
  endfunction

  localparam logic [ITEMS*8-1:0] SLOTS = item_slots();

  // TREE PLAN
  // Every level reduces the columns to the next height of Dadda's sequence (2, 3, 4, 6, 9, 13),
  // with full adders first and a half adder only where one bit is left over. For each level and
  // column the plan holds four 16-bit fields: height entering the level, full adders, half adders
  // and the bits of all lower columns.
  localparam int FIELDS = (MAX_LEVELS + 1) * (MAX_COLUMNS + 1) * 4;

  function automatic int next_target(input int height);
    int target;
    target = 2;
    while ((target * 3) / 2 < height) begin
      target = (target * 3) / 2;
    end
    return target;
  endfunction

  function automatic logic [FIELDS*16-1:0] make_plan();
    logic [FIELDS*16-1:0] table_bits;
    int height [MAX_COLUMNS + 1];
    int full   [MAX_COLUMNS + 1];
    int half   [MAX_COLUMNS + 1];
    int tallest;
    int target;
    int excess;
    int below;
    int at;
    for (int c = 0; c <= MAX_COLUMNS; c++) begin
      height[c] = 0;
    end
    for (int item = 0; item < ITEMS; item++) begin
      if (item_column(item) >= 0) begin
        height[item_column(item)]++;
      end
    end
    for (int level = 0; level <= MAX_LEVELS; level++) begin
      tallest = 0;
      for (int c = 0; c < COLUMNS; c++) begin
        tallest = (height[c] > tallest) ? height[c] : tallest;
      end
      target = next_target(tallest);
      below = 0;
      for (int c = 0; c <= MAX_COLUMNS; c++) begin
        full[c] = 0;
        half[c] = 0;
        if (tallest > 2 && c < COLUMNS) begin
          excess = height[c] + ((c > 0) ? full[c-1] + half[c-1] : 0) - target;
          if (excess > 0) begin
            full[c] = excess / 2;
            half[c] = excess % 2;
          end
        end
        at = (level * (MAX_COLUMNS + 1) + c) * 4;
        table_bits[at*16 +: 16]       = 16'(height[c]);
        table_bits[(at + 1)*16 +: 16] = 16'(full[c]);
        table_bits[(at + 2)*16 +: 16] = 16'(half[c]);
        table_bits[(at + 3)*16 +: 16] = 16'(below);
        below += height[c];
      end
      for (int c = COLUMNS - 1; c >= 0; c--) begin
        height[c] = height[c] - 2 * full[c] - half[c] + ((c > 0) ? full[c-1] + half[c-1] : 0);
      end
    end
    return table_bits;
  endfunction

  localparam logic [FIELDS*16-1:0] PLAN = make_plan();

  // what: 0 height entering the level, 1 full adders, 2 half adders, 3 bits before the column
  function automatic int plan(input int level, input int column, input int what);
    return int'(PLAN[((level * (MAX_COLUMNS + 1) + column) * 4 + what)*16 +: 16]);
  endfunction

  function automatic int item_slot(input int item);
    return int'(SLOTS[item*8 +: 8]);
  endfunction

  function automatic int tree_levels();
    int levels;
    int tallest;
    levels = 0;
    tallest = MAX_COLUMNS;
    while (tallest > 2) begin
      tallest = 0;
      for (int c = 0; c < COLUMNS; c++) begin
        tallest = (plan(levels, c, 0) > tallest) ? plan(levels, c, 0) : tallest;
      end
      if (tallest > 2) begin
        levels++;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  // BOOTH RECODING
  logic [2*GROUPS:0]  b_ext;
  logic [GROUPS-1:0]  negate;
  logic [GROUPS-1:0]  sign;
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
    assign sign[group]   = pp[group][PP_W-1];
  end

  // WALLACE TREE
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int SIZE = plan(level, COLUMNS, 3);
    logic [SIZE-1:0] bits;

    if (level == 0) begin : g_rows
      for (genvar item = 0; item < ITEMS; item++) begin : g_item
        localparam int COLUMN = item_column(item);
        if (COLUMN >= 0) begin : g_placed
          localparam int AT = plan(0, COLUMN, 3) + item_slot(item);
          if (item < LOW_BITS) begin : g_low
            assign bits[AT] = pp[item / A_WIDTH][item % A_WIDTH];
          end else if (item < LOW_BITS + 2) begin : g_first_sign
            assign bits[AT] = sign[0];
          end else if (item == LOW_BITS + 2) begin : g_first_inverse
            assign bits[AT] = ~sign[0];
          end else if (item < NEGATE_AT) begin : g_sign
            assign bits[AT] = ~sign[item - LOW_BITS - 2];
          end else if (item < CONSTANT_AT) begin : g_negate
            assign bits[AT] = negate[item - NEGATE_AT];
          end else begin : g_one
            assign bits[AT] = 1'b1;
          end
        end
      end
    end else begin : g_compress
      for (genvar column = 0; column < COLUMNS; column++) begin : g_column
        localparam int FROM   = plan(level - 1, column, 3);
        localparam int HEIGHT = plan(level - 1, column, 0);
        localparam int FULL   = plan(level - 1, column, 1);
        localparam int HALF   = plan(level - 1, column, 2);
        localparam int TO     = plan(level, column, 3);
        localparam int PASS   = HEIGHT - 3 * FULL - 2 * HALF;

        if (PASS < 0) begin : g_short
          $error("booth_mul: column %0d of level %0d is short of adder inputs", column, level - 1);
        end

        for (genvar adder = 0; adder < FULL; adder++) begin : g_full
          logic x;
          logic y;
          logic z;
          logic half_sum;

          assign x = g_level[level-1].bits[FROM + 3*adder];
          assign y = g_level[level-1].bits[FROM + 3*adder + 1];
          assign z = g_level[level-1].bits[FROM + 3*adder + 2];
          assign half_sum = x ^ y;
          assign bits[TO + adder] = half_sum ^ z;
          if (column + 1 < COLUMNS) begin : g_carry
            localparam int NEXT = plan(level, column + 1, 3) + plan(level, column + 1, 0) - FULL - HALF;
            assign bits[NEXT + adder] = (x & y) | (z & half_sum);
          end
        end
        for (genvar adder = 0; adder < HALF; adder++) begin : g_half
          logic x;
          logic y;

          assign x = g_level[level-1].bits[FROM + 3*FULL + 2*adder];
          assign y = g_level[level-1].bits[FROM + 3*FULL + 2*adder + 1];
          assign bits[TO + FULL + adder] = x ^ y;
          if (column + 1 < COLUMNS) begin : g_carry
            localparam int NEXT = plan(level, column + 1, 3) + plan(level, column + 1, 0) - FULL - HALF;
            assign bits[NEXT + FULL + adder] = x & y;
          end
        end
        if (PASS > 0) begin : g_pass
          assign bits[TO + FULL + HALF +: PASS] = g_level[level-1].bits[FROM + 3*FULL + 2*HALF +: PASS];
        end
      end
    end
  end

  // CARRY-SAVE ROWS
  logic [COLUMNS-1:0] first_row;
  logic [COLUMNS-1:0] second_row;
  logic               low_carry;                     // carry into column LOW

  for (genvar column = 0; column < COLUMNS; column++) begin : g_final
    localparam int AT     = plan(LEVELS, column, 3);
    localparam int HEIGHT = plan(LEVELS, column, 0);
    if (HEIGHT > 0) begin : g_first
      assign first_row[column] = g_level[LEVELS].bits[AT];
    end else begin : g_first_empty
      assign first_row[column] = 1'b0;
    end
    if (HEIGHT > 1) begin : g_second
      assign second_row[column] = g_level[LEVELS].bits[AT + 1];
    end else begin : g_second_empty
      assign second_row[column] = 1'b0;
    end
  end

  if (LOW > 0) begin : g_low_carry
    logic [LOW:0] low_sum;

    assign low_sum   = {1'b0, first_row[LOW-1:0]} + {1'b0, second_row[LOW-1:0]};
    assign low_carry = low_sum[LOW];
  end else begin : g_no_low_carry
    assign low_carry = 1'b0;
  end

  // PIPELINE REGISTER
  // The register holds the two rows over the output columns and the carry out of the dropped
  // columns, so the final adder runs in the cycle after the tree. The rows reset to 0, so the
  // product reads 0 in reset as a registered result would.
  logic [OUT_WIDTH-1:0] first_q;
  logic [OUT_WIDTH-1:0] second_q;
  logic                 carry_q;

  if (STAGES == 1) begin : g_register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_q  <= '0;
        second_q <= '0;
        carry_q  <= 1'b0;
      end else begin
        first_q  <= first_row[COLUMNS-1:LOW];
        second_q <= second_row[COLUMNS-1:LOW];
        carry_q  <= low_carry;
      end
    end
  end else begin : g_wire
    assign first_q  = first_row[COLUMNS-1:LOW];
    assign second_q = second_row[COLUMNS-1:LOW];
    assign carry_q  = low_carry;
  end

  // CARRY-PROPAGATE ADDER
  // A Sklansky prefix is written out here instead of the Kogge-Stone tree that the flow gives a
  // plain add: same depth, about half the nodes. Position 0 holds the carry in and position i + 1
  // output column i.
  localparam int POSITIONS     = OUT_WIDTH + 1;
  localparam int PREFIX_LEVELS = $clog2(POSITIONS);

  logic [OUT_WIDTH-1:0] half_sum;
  logic [POSITIONS-1:0] generate_bits [PREFIX_LEVELS + 1];
  logic [POSITIONS-1:0] propagate_bits [PREFIX_LEVELS + 1];

  assign half_sum          = first_q ^ second_q;
  assign generate_bits[0]  = {first_q & second_q, carry_q};
  assign propagate_bits[0] = {half_sum, 1'b0};

  for (genvar level = 0; level < PREFIX_LEVELS; level++) begin : g_prefix
    for (genvar position = 0; position < POSITIONS; position++) begin : g_node
      localparam int BELOW = ((position >> level) << level) - 1;
      if ((position >> level) % 2 == 1) begin : g_combine
        assign generate_bits[level+1][position]  = generate_bits[level][position] |
                                                   (propagate_bits[level][position] & generate_bits[level][BELOW]);
        assign propagate_bits[level+1][position] = propagate_bits[level][position] & propagate_bits[level][BELOW];
      end else begin : g_keep
        assign generate_bits[level+1][position]  = generate_bits[level][position];
        assign propagate_bits[level+1][position] = propagate_bits[level][position];
      end
    end
  end

  assign product = half_sum ^ generate_bits[PREFIX_LEVELS][OUT_WIDTH-1:0];

endmodule

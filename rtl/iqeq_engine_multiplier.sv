// ============================================================================
// iqeq_engine_multiplier.sv : Booth multiplier, carry-save output stage
// ============================================================================

module iqeq_engine_multiplier #(
  parameter int X_WIDTH   = 20,
  parameter int Y_WIDTH   = 16,
  parameter int OUT_WIDTH = 40
) (
  input  logic                      clk,
  input  logic signed [X_WIDTH-1:0] x,
  input  logic signed [Y_WIDTH-1:0] y,
  input  logic                      negate,
  output logic [OUT_WIDTH-1:0]      sum,
  output logic [OUT_WIDTH-1:0]      carry
);

  // sum + carry = (negate ? -x y : x y) modulo 2^OUT_WIDTH. The consumer adds
  // the two rows, so every product and sum keeps full precision.

  localparam int DIGITS = (Y_WIDTH + 1) / 2;
  localparam int ROWS   = DIGITS + 1;

  // --------------------------------------------------------------------------
  // Depth of the 3:2 reduction
  // --------------------------------------------------------------------------

  // The tree is kept in this module, not in iqeq_engine_compress, so that the
  // zero corners of the shifted rows fold away when the hierarchy is kept.
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    while (count > 2) begin
      count  = count - count / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Sign extension of every row is replaced by one constant: each row is
  // written as {~s, bits} and -2^X 4^i is added for it.
  function automatic logic [OUT_WIDTH-1:0] extension_constant();
    logic [OUT_WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (X_WIDTH + 2 * digit < OUT_WIDTH) begin
        total = total - (OUT_WIDTH'(1) << (X_WIDTH + 2 * digit));
      end
    end
    return total;
  endfunction

  // --------------------------------------------------------------------------
  // Radix-4 Booth rows
  // --------------------------------------------------------------------------

  wire [LEVELS:0][ROWS-1:0][OUT_WIDTH-1:0] tree;

  logic [2*DIGITS:0]       y_bits;
  logic signed [X_WIDTH:0] x_single;
  logic signed [X_WIDTH:0] x_double;
  logic [DIGITS-1:0]       digit_negative;

  assign y_bits   = {(2*DIGITS)'(y), 1'b0};
  assign x_single = (X_WIDTH+1)'(x);
  assign x_double = {x, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic             top;
    logic             middle;
    logic             bottom;
    logic             single;
    logic             double;
    logic [X_WIDTH:0] selected;
    logic [X_WIDTH:0] signed_row;
    logic [X_WIDTH:0] row;

    assign top    = y_bits[2*digit+2];
    assign middle = y_bits[2*digit+1];
    assign bottom = y_bits[2*digit];

    // digit = -2 top + middle + bottom, its sign flipped by negate
    assign single = middle ^ bottom;
    assign double = (top & !middle & !bottom) | (!top & middle & bottom);
    assign digit_negative[digit] = top ^ negate;

    assign selected   = ({(X_WIDTH+1){single}} & x_single) | ({(X_WIDTH+1){double}} & x_double);
    assign signed_row = selected ^ {(X_WIDTH+1){digit_negative[digit]}};
    assign row        = {!signed_row[X_WIDTH], signed_row[X_WIDTH-1:0]};

    // The +1 of a negative row sits in the free low bits of the next row
    if (digit == 0) begin : g_first
      assign tree[0][digit] = OUT_WIDTH'(row);
    end else begin : g_next
      assign tree[0][digit] = (OUT_WIDTH'(row) << (2 * digit))
                            | (OUT_WIDTH'(digit_negative[digit-1]) << (2 * digit - 2));
    end
  end

  assign tree[0][DIGITS] = extension_constant()
                         + (OUT_WIDTH'(digit_negative[DIGITS-1]) << (2 * DIGITS - 2));

  // --------------------------------------------------------------------------
  // 3:2 reduction to two rows
  // --------------------------------------------------------------------------

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT  = rows_after(level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      wire [OUT_WIDTH-1:0] a;
      wire [OUT_WIDTH-1:0] b;
      wire [OUT_WIDTH-1:0] c;

      assign a = tree[level][3*group];
      assign b = tree[level][3*group+1];
      assign c = tree[level][3*group+2];

      assign tree[level+1][2*group]   = a ^ b ^ c;
      assign tree[level+1][2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar rest = 0; rest < COUNT - 3 * GROUPS; rest++) begin : g_pass
      assign tree[level+1][2*GROUPS+rest] = tree[level][3*GROUPS+rest];
    end

    for (genvar unused = COUNT - GROUPS; unused < ROWS; unused++) begin : g_unused
      assign tree[level+1][unused] = '0;
    end
  end

  always_ff @(posedge clk) begin
    sum   <= tree[LEVELS][0];
    carry <= tree[LEVELS][1];
  end

endmodule

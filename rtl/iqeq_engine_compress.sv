// ============================================================================
// iqeq_engine_compress.sv : 3:2 carry-save reduction of rows
// ============================================================================

module iqeq_engine_compress #(
  parameter int WIDTH = 42,
  parameter int ROWS  = 5
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // sum + carry = sum of the rows, modulo 2^WIDTH (ROWS at least 2)

  // --------------------------------------------------------------------------
  // Depth of the reduction
  // --------------------------------------------------------------------------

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

  // --------------------------------------------------------------------------
  // 3:2 reduction to two rows
  // --------------------------------------------------------------------------

  wire [LEVELS:0][ROWS-1:0][WIDTH-1:0] tree;

  assign tree[0] = rows;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT  = rows_after(level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      wire [WIDTH-1:0] a;
      wire [WIDTH-1:0] b;
      wire [WIDTH-1:0] c;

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

  assign sum   = tree[LEVELS][0];
  assign carry = tree[LEVELS][1];

endmodule

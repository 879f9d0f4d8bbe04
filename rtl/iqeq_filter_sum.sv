// ============================================================================
// iqeq_filter_sum.sv : pipelined four-product sum of one filter output
// ============================================================================

module iqeq_filter_sum #(
  parameter logic [3:0] NEGATE = 4'b0000
) (
  input  logic        clk,
  input  logic [55:0] weights,
  input  logic [63:0] samples,
  output logic [31:0] sum
);

  localparam int PRODUCTS = 4;
  localparam int DIGITS   = 7;
  localparam int ROWS     = PRODUCTS * DIGITS + PRODUCTS;

  // Each digit row is stored as its 17-bit pattern with the sign bit
  // inverted, which adds 2^16 to the row. The bias takes it back for all rows.
  localparam logic [31:0] BIAS = 32'(-PRODUCTS * ((4 ** DIGITS - 1) / 3) * (2 ** 16));

  logic [ROWS-1:0][31:0] rows;
  logic [PRODUCTS-1:0]   top_negate;

  // ---------------------------------------------------------------------------
  // Radix-4 Booth rows of the weights
  // ---------------------------------------------------------------------------

  // A product marked in NEGATE is subtracted by inverting the signs of its
  // digits, so the negated sample, which may not fit 16 bits, is never formed.
  for (genvar j = 0; j < PRODUCTS; j++) begin : g_product
    logic [14:0] weight;
    logic [15:0] sample;
    logic [DIGITS-1:0] negate;

    assign weight = {weights[14*j+13:14*j], 1'b0};
    assign sample = samples[16*j+15:16*j];

    for (genvar i = 0; i < DIGITS; i++) begin : g_digit
      logic [2:0]  triplet;
      logic        one;
      logic        two;
      logic [16:0] magnitude;
      logic [16:0] pattern;

      assign triplet   = weight[2*i+2:2*i];
      assign one       = triplet[1] ^ triplet[0];
      assign two       = (triplet[2] & !triplet[1] & !triplet[0])
                       | (!triplet[2] & triplet[1] & triplet[0]);
      assign negate[i] = triplet[2] ^ NEGATE[j];
      assign magnitude = ({17{one}} & {sample[15], sample}) | ({17{two}} & {sample, 1'b0});
      assign pattern   = magnitude ^ {17{negate[i]}};

      // The +1 of a negated digit goes into the free low bits of the next row
      if (i == 0) begin : g_first
        assign rows[DIGITS*j+i] = 32'({!pattern[16], pattern[15:0]});
      end else begin : g_next
        assign rows[DIGITS*j+i] = (32'({!pattern[16], pattern[15:0]}) << (2 * i))
                                | (32'(negate[i-1]) << (2 * i - 2));
      end
    end

    assign top_negate[j] = negate[DIGITS-1];
  end

  // Bias and the +1 of each top digit, all at bit 12
  assign rows[ROWS-4] = BIAS | (32'(top_negate[0]) << (2 * DIGITS - 2));
  assign rows[ROWS-3] = 32'(top_negate[1]) << (2 * DIGITS - 2);
  assign rows[ROWS-2] = 32'(top_negate[2]) << (2 * DIGITS - 2);
  assign rows[ROWS-1] = 32'(top_negate[3]) << (2 * DIGITS - 2);

  // ---------------------------------------------------------------------------
  // Carry-save reduction
  // ---------------------------------------------------------------------------

  // Each level turns every three rows into a sum row and a carry row, which
  // keeps the total modulo 2^32. The row count falls 32, 22, 15, 10, 7, 5, 4,
  // 3, 2, and the rows left after STORED levels are registered.
  localparam int LEVELS = 8;
  localparam int STORED = 5;

  function automatic int rows_left(input int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = count / 3 * 2 + count % 3;
    end
    return count;
  endfunction

  localparam int PARTIAL_ROWS = rows_left(STORED);

  logic [LEVELS:0][ROWS-1:0][31:0] tree;
  logic [PARTIAL_ROWS-1:0][31:0]   partial;

  assign tree[0] = rows;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT  = rows_left(l);
    localparam int GROUPS = COUNT / 3;

    logic [COUNT-1:0][31:0] source;

    if (l == STORED) begin : g_registered
      assign source = partial;
    end else begin : g_direct
      assign source = tree[l][COUNT-1:0];
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] c;
      logic [31:0] majority;

      assign a        = source[3*g];
      assign b        = source[3*g+1];
      assign c        = source[3*g+2];
      assign majority = (a & b) | (a & c) | (b & c);

      assign tree[l+1][2*g]   = a ^ b ^ c;
      assign tree[l+1][2*g+1] = majority << 1;
    end

    for (genvar r = 2 * GROUPS; r < rows_left(l + 1); r++) begin : g_pass
      assign tree[l+1][r] = source[r+GROUPS];
    end
  end

  // Partial rows, stage 1
  always_ff @(posedge clk) begin
    partial <= tree[STORED][PARTIAL_ROWS-1:0];
  end

  // Carry-save pair, stage 2
  logic [1:0][31:0] carry_save;

  always_ff @(posedge clk) begin
    carry_save <= tree[LEVELS][1:0];
  end

  // Carry-propagate sum, stage 3
  always_ff @(posedge clk) begin
    sum <= carry_save[0] + carry_save[1];
  end

endmodule

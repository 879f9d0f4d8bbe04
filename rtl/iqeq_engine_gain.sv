// ============================================================================
// iqeq_engine_gain.sv : engine window 1, gain g and Q11, Q12 re
// ============================================================================

module iqeq_engine_gain (
  input  logic               clk,
  input  logic [7:0]         phase,
  input  logic signed [17:0] rm,
  input  logic [2:0]         shift,
  input  logic [3:0][19:0]   pi,
  input  logic [71:0]        corr,
  output logic [3:0][19:0]   g,
  output logic [41:0]        q11,
  output logic [41:0]        q12_re,
  output logic [3:0][41:0]   product_sum,
  output logic [3:0][41:0]   product_carry
);

  // --------------------------------------------------------------------------
  // Operands
  // --------------------------------------------------------------------------

  // Phase 2: rm 2^(3 - e_d) times pi, one gain term per multiplier.
  // Phase 5: Q11 and Q12 re, phase 6: Q12 im and Q22. The pi operands stay in
  // place from phase 2, and multipliers 0 and 1 take Im pi2 and Re pi2 from
  // multipliers 3 and 2 at phase 6. Every product is subtracted from P except
  // g1r Im pi2 in Q12 im.
  logic [3:0][19:0]   g_rounded;
  logic signed [21:0] rm_scaled;
  logic [3:0][21:0]   operand_x;
  logic [3:0][19:0]   operand_y;
  logic [3:0]         operand_negate;

  assign rm_scaled = 22'(rm) <<< shift;

  always_ff @(posedge clk) begin
    if (phase[2]) begin
      operand_x[0] <= rm_scaled;
      operand_x[1] <= rm_scaled;
      operand_x[2] <= rm_scaled;
      operand_x[3] <= rm_scaled;
    end else if (phase[5]) begin
      operand_x[0] <= 22'(signed'(g_rounded[0]));
      operand_x[1] <= 22'(signed'(g_rounded[1]));
      operand_x[2] <= 22'(signed'(g_rounded[0]));
      operand_x[3] <= 22'(signed'(g_rounded[1]));
    end else if (phase[6]) begin
      operand_x[0] <= 22'(signed'(g[0]));
      operand_x[1] <= 22'(signed'(g[1]));
      operand_x[2] <= 22'(signed'(g[2]));
      operand_x[3] <= 22'(signed'(g[3]));
    end
  end

  always_ff @(posedge clk) begin
    if (phase[2]) begin
      operand_y[0] <= pi[0];
      operand_y[1] <= pi[1];
      operand_y[2] <= pi[2];
      operand_y[3] <= pi[3];
    end else if (phase[6]) begin
      operand_y[0] <= operand_y[3];
      operand_y[1] <= operand_y[2];
    end
  end

  always_ff @(posedge clk) begin
    operand_negate[0] <= phase[5];
    operand_negate[1] <= phase[5] | phase[6];
    operand_negate[2] <= phase[5] | phase[6];
    operand_negate[3] <= phase[5] | phase[6];
  end

  for (genvar k = 0; k < 4; k++) begin : g_mult
    iqeq_engine_multiplier #(
      .X_WIDTH   (22),
      .Y_WIDTH   (20),
      .OUT_WIDTH (42)
    ) u_mult (
      .clk    (clk),
      .x      (operand_x[k]),
      .y      (operand_y[k]),
      .negate (operand_negate[k]),
      .sum    (product_sum[k]),
      .carry  (product_carry[k])
    );
  end

  // --------------------------------------------------------------------------
  // g to Q5.15 at phase 5, from products at 35 fraction bits
  // --------------------------------------------------------------------------

  // The operands hold from phase 2 to 5, so the product rows and their sum
  // stay valid until the rounding at phase 5.
  logic [3:0][41:0] g_total;

  for (genvar k = 0; k < 4; k++) begin : g_gain
    always_ff @(posedge clk) begin
      g_total[k] <= product_sum[k] + product_carry[k];
    end

    iqeq_round #(
      .IN_WIDTH  (42),
      .DROP      (20),
      .OUT_WIDTH (20)
    ) u_round_g (
      .value  (g_total[k]),
      .result (g_rounded[k])
    );

    always_ff @(posedge clk) begin
      if (phase[5]) begin
        g[k] <= g_rounded[k];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Q11 and Q12 re at phase 7, at 31 fraction bits
  // --------------------------------------------------------------------------

  logic [4:0][41:0] q11_rows;
  logic [4:0][41:0] q12_rows;
  logic [41:0] q11_sum;
  logic [41:0] q11_carry;
  logic [41:0] q12_sum;
  logic [41:0] q12_carry;

  assign q11_rows = {42'(signed'(corr[17:0])) << 16,
                     product_sum[0], product_carry[0], product_sum[1], product_carry[1]};
  assign q12_rows = {42'(signed'(corr[53:36])) << 16,
                     product_sum[2], product_carry[2], product_sum[3], product_carry[3]};

  iqeq_engine_compress #(
    .WIDTH (42),
    .ROWS  (5)
  ) u_compress_q11 (
    .rows  (q11_rows),
    .sum   (q11_sum),
    .carry (q11_carry)
  );

  iqeq_engine_compress #(
    .WIDTH (42),
    .ROWS  (5)
  ) u_compress_q12 (
    .rows  (q12_rows),
    .sum   (q12_sum),
    .carry (q12_carry)
  );

  always_ff @(posedge clk) begin
    if (phase[7]) begin
      q11    <= q11_sum + q11_carry;
      q12_re <= q12_sum + q12_carry;
    end
  end

endmodule

// ============================================================================
// iqeq_engine_pi.sv : engine window 0, pi = P u and delta sum
// ============================================================================

module iqeq_engine_pi (
  input  logic               clk,
  input  logic [7:0]         phase,
  input  logic [3:0]         n,
  input  logic signed [15:0] x_pos_i,
  input  logic signed [15:0] x_pos_q,
  input  logic signed [15:0] x_neg_i,
  input  logic signed [15:0] x_neg_q,
  input  logic [71:0]        corr_in,
  input  logic [71:0]        corr,
  output logic [3:0][19:0]   pi,
  output logic [39:0]        delta_sum
);

  // --------------------------------------------------------------------------
  // Operands
  // --------------------------------------------------------------------------

  // Pair samples, u1 = pos and u2 = conj(neg)
  logic signed [15:0] pos_re;
  logic signed [15:0] pos_im;
  logic signed [15:0] neg_re;
  logic signed [15:0] neg_im;

  always_ff @(posedge clk) begin
    if (phase[0]) begin
      pos_re <= x_pos_i;
      pos_im <= x_pos_q;
      neg_re <= x_neg_i;
      neg_im <= x_neg_q;
    end
  end

  // P terms at start from the ports, later from the correlation pipeline
  logic signed [19:0] p11_in;
  logic signed [19:0] p12_re_in;
  logic signed [19:0] p12_im;
  logic signed [19:0] p22;

  assign p11_in    = 20'(signed'(corr_in[17:0]));
  assign p12_re_in = 20'(signed'(corr_in[53:36]));
  assign p12_im    = 20'(signed'(corr[71:54]));
  assign p22       = 20'(signed'(corr[35:18]));

  // --------------------------------------------------------------------------
  // Multipliers
  // --------------------------------------------------------------------------

  // Products of pi by the multiplier that takes them at phase 0 and 1, with
  // P12 = p + jq, u1 = a + jb and x(-k) = c + jv, so that u2 = c - jv:
  //   Re pi1 = P11 a + p c + q v      (phase 0: 0, 1   phase 1: 0)
  //   Im pi1 = P11 b - p v + q c      (phase 0: 2, 3   phase 1: 1)
  //   Re pi2 = p a + q b + P22 c      (phase 0: 4      phase 1: 2, 3)
  //   Im pi2 = p b - q a - P22 v      (phase 0: 5      phase 1: 4, 5)
  // Phase 4 loads a Re pi1, b Im pi1, c Re pi2 and -v Im pi2 on multipliers
  // 0 to 3 for Re(u^H pi).
  logic [5:0][19:0] operand_x;
  logic [5:0][15:0] operand_y;
  logic [5:0]       operand_negate;
  logic [5:0][39:0] product_sum;
  logic [5:0][39:0] product_carry;
  logic [3:0][19:0] pi_rounded;

  always_ff @(posedge clk) begin
    operand_x[0] <= ({20{phase[0]}} & p11_in)
                  | ({20{phase[1]}} & p12_im)
                  | ({20{phase[4]}} & pi_rounded[0]);
    operand_x[1] <= ({20{phase[0]}} & p12_re_in)
                  | ({20{phase[1]}} & p12_im)
                  | ({20{phase[4]}} & pi_rounded[1]);
    operand_x[2] <= ({20{phase[0]}} & p11_in)
                  | ({20{phase[1]}} & p12_im)
                  | ({20{phase[4]}} & pi_rounded[2]);
    operand_x[3] <= ({20{phase[0]}} & p12_re_in)
                  | ({20{phase[1]}} & p22)
                  | ({20{phase[4]}} & pi_rounded[3]);
    operand_x[4] <= ({20{phase[0]}} & p12_re_in)
                  | ({20{phase[1]}} & p12_im);
    operand_x[5] <= ({20{phase[0]}} & p12_re_in)
                  | ({20{phase[1]}} & p22);
  end

  always_ff @(posedge clk) begin
    operand_y[0] <= ({16{phase[0]}} & x_pos_i)
                  | ({16{phase[1]}} & neg_im)
                  | ({16{phase[4]}} & pos_re);
    operand_y[1] <= ({16{phase[0]}} & x_neg_i)
                  | ({16{phase[1]}} & neg_re)
                  | ({16{phase[4]}} & pos_im);
    operand_y[2] <= ({16{phase[0]}} & x_pos_q)
                  | ({16{phase[1]}} & pos_im)
                  | ({16{phase[4]}} & neg_re);
    operand_y[3] <= ({16{phase[0]}} & x_neg_q)
                  | ({16{phase[1]}} & neg_re)
                  | ({16{phase[4]}} & neg_im);
    operand_y[4] <= ({16{phase[0]}} & x_pos_i)
                  | ({16{phase[1]}} & pos_re);
    operand_y[5] <= ({16{phase[0]}} & x_pos_q)
                  | ({16{phase[1]}} & neg_im);
  end

  always_ff @(posedge clk) begin
    operand_negate[0] <= 1'b0;
    operand_negate[1] <= 1'b0;
    operand_negate[2] <= 1'b0;
    operand_negate[3] <= phase[0] | phase[4];
    operand_negate[4] <= phase[1];
    operand_negate[5] <= phase[1];
  end

  for (genvar k = 0; k < 6; k++) begin : g_mult
    iqeq_engine_multiplier #(
      .X_WIDTH   (20),
      .Y_WIDTH   (16),
      .OUT_WIDTH (40)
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
  // pi sums: first products at phase 2, full sums at phase 3
  // --------------------------------------------------------------------------

  logic [1:0][3:0][35:0] first_rows;
  logic [1:0][35:0]      first_sum;
  logic [1:0][35:0]      first_carry;
  logic [3:0][35:0]      first_total;
  logic [3:0][35:0]      pi_total;

  assign first_rows[0] = {product_sum[0][35:0], product_carry[0][35:0],
                          product_sum[1][35:0], product_carry[1][35:0]};
  assign first_rows[1] = {product_sum[2][35:0], product_carry[2][35:0],
                          product_sum[3][35:0], product_carry[3][35:0]};

  for (genvar k = 0; k < 2; k++) begin : g_first
    iqeq_engine_compress #(
      .WIDTH (36),
      .ROWS  (4)
    ) u_compress (
      .rows  (first_rows[k]),
      .sum   (first_sum[k]),
      .carry (first_carry[k])
    );
  end

  always_ff @(posedge clk) begin
    first_total[0] <= first_sum[0] + first_carry[0];
    first_total[1] <= first_sum[1] + first_carry[1];
    first_total[2] <= product_sum[4][35:0] + product_carry[4][35:0];
    first_total[3] <= product_sum[5][35:0] + product_carry[5][35:0];
  end

  logic [1:0][2:0][35:0] short_rows;
  logic [1:0][4:0][35:0] long_rows;
  logic [3:0][35:0]      full_sum;
  logic [3:0][35:0]      full_carry;

  assign short_rows[0] = {first_total[0], product_sum[0][35:0], product_carry[0][35:0]};
  assign short_rows[1] = {first_total[1], product_sum[1][35:0], product_carry[1][35:0]};
  assign long_rows[0]  = {first_total[2], product_sum[2][35:0], product_carry[2][35:0],
                          product_sum[3][35:0], product_carry[3][35:0]};
  assign long_rows[1]  = {first_total[3], product_sum[4][35:0], product_carry[4][35:0],
                          product_sum[5][35:0], product_carry[5][35:0]};

  for (genvar k = 0; k < 2; k++) begin : g_full
    iqeq_engine_compress #(
      .WIDTH (36),
      .ROWS  (3)
    ) u_compress_short (
      .rows  (short_rows[k]),
      .sum   (full_sum[k]),
      .carry (full_carry[k])
    );

    iqeq_engine_compress #(
      .WIDTH (36),
      .ROWS  (5)
    ) u_compress_long (
      .rows  (long_rows[k]),
      .sum   (full_sum[k+2]),
      .carry (full_carry[k+2])
    );
  end

  for (genvar k = 0; k < 4; k++) begin : g_pi
    always_ff @(posedge clk) begin
      pi_total[k] <= full_sum[k] + full_carry[k];
    end

    // Rounded at phase 4, feeding the operands of Re(u^H pi) directly
    iqeq_round #(
      .IN_WIDTH  (36),
      .DROP      (14),
      .OUT_WIDTH (20)
    ) u_round_pi (
      .value  (pi_total[k]),
      .result (pi_rounded[k])
    );

    always_ff @(posedge clk) begin
      if (phase[4]) begin
        pi[k] <= pi_rounded[k];
      end
    end
  end

  // --------------------------------------------------------------------------
  // delta sum at phase 6, lambda + Re(u^H pi) at 31 fraction bits
  // --------------------------------------------------------------------------

  logic [39:0]      lambda;
  logic [8:0][39:0] delta_rows;
  logic [39:0]      delta_row_sum;
  logic [39:0]      delta_row_carry;

  // lambda = 1 - 2^-n as constants, so that no subtractor sits in front of
  // the sum
  always_comb begin
    case (n)
      4'd4:    lambda = 40'h0078000000;
      4'd5:    lambda = 40'h007C000000;
      4'd6:    lambda = 40'h007E000000;
      4'd7:    lambda = 40'h007F000000;
      default: lambda = 40'h007F800000;   // n = 8
    endcase
  end

  assign delta_rows = {lambda, product_sum[3:0], product_carry[3:0]};

  iqeq_engine_compress #(
    .WIDTH (40),
    .ROWS  (9)
  ) u_compress_delta (
    .rows  (delta_rows),
    .sum   (delta_row_sum),
    .carry (delta_row_carry)
  );

  always_ff @(posedge clk) begin
    delta_sum <= delta_row_sum + delta_row_carry;
  end

endmodule

// ============================================================================
// iqeq_engine_update.sv : engine window 2, W' and P'
// ============================================================================

module iqeq_engine_update (
  input  logic               clk,
  input  logic [7:0]         phase,
  input  logic [3:0]         n,
  input  logic [3:0][19:0]   g,
  input  logic [16:0]        e_pos_i,
  input  logic [16:0]        e_pos_q,
  input  logic [16:0]        e_neg_i,
  input  logic [16:0]        e_neg_q,
  input  logic [111:0]       coef,
  input  logic [71:0]        corr,
  input  logic [41:0]        q11,
  input  logic [41:0]        q12_re,
  input  logic [3:0][41:0]   gain_sum,
  input  logic [3:0][41:0]   gain_carry,
  output logic signed [13:0] w_re,
  output logic signed [13:0] w_im,
  output logic [71:0]        corr_next
);

  // --------------------------------------------------------------------------
  // Q12 im and Q22 from the last gain products
  // --------------------------------------------------------------------------

  logic [4:0][41:0] q12_im_rows;
  logic [4:0][41:0] q22_rows;
  logic [41:0] q12_im_sum;
  logic [41:0] q12_im_carry;
  logic [41:0] q22_sum;
  logic [41:0] q22_carry;
  logic [41:0] q12_im;
  logic [41:0] q22;

  assign q12_im_rows = {42'(signed'(corr[71:54])) << 16,
                        gain_sum[0], gain_carry[0], gain_sum[1], gain_carry[1]};
  assign q22_rows    = {42'(signed'(corr[35:18])) << 16,
                        gain_sum[2], gain_carry[2], gain_sum[3], gain_carry[3]};

  iqeq_engine_compress #(
    .WIDTH (42),
    .ROWS  (5)
  ) u_compress_q12_im (
    .rows  (q12_im_rows),
    .sum   (q12_im_sum),
    .carry (q12_im_carry)
  );

  iqeq_engine_compress #(
    .WIDTH (42),
    .ROWS  (5)
  ) u_compress_q22 (
    .rows  (q22_rows),
    .sum   (q22_sum),
    .carry (q22_carry)
  );

  always_ff @(posedge clk) begin
    if (phase[0]) begin
      q12_im <= q12_im_sum + q12_im_carry;
      q22    <= q22_sum + q22_carry;
    end
  end

  // --------------------------------------------------------------------------
  // W' products
  // --------------------------------------------------------------------------

  logic signed [16:0] ep_re;
  logic signed [16:0] ep_im;
  logic signed [16:0] en_re;
  logic signed [16:0] en_im;

  always_ff @(posedge clk) begin
    if (phase[0]) begin
      ep_re <= e_pos_i;
      ep_im <= e_pos_q;
      en_re <= e_neg_i;
      en_im <= e_neg_q;
    end
  end

  // Loaded at phases 1 to 4 for W11', W12', W21', W22':
  //   Re W' = W + Re e Re g + Im e Im g    (multipliers 0, 1)
  //   Im W' = W + Im e Re g - Re e Im g    (multipliers 2, 3)
  // Row 2 takes e = conj(e_neg), so its Im e_neg products change sign.
  logic               use_g2;
  logic               use_e_neg;
  logic [3:0][19:0]   operand_x;
  logic [3:0][16:0]   operand_y;
  logic [3:0]         operand_negate;
  logic [3:0][41:0]   product_sum;
  logic [3:0][41:0]   product_carry;

  assign use_g2    = phase[2] | phase[4];
  assign use_e_neg = phase[3] | phase[4];

  always_ff @(posedge clk) begin
    operand_x[0] <= use_g2 ? g[2] : g[0];
    operand_x[1] <= use_g2 ? g[3] : g[1];
    operand_x[2] <= use_g2 ? g[2] : g[0];
    operand_x[3] <= use_g2 ? g[3] : g[1];
    operand_y[0] <= use_e_neg ? en_re : ep_re;
    operand_y[1] <= use_e_neg ? en_im : ep_im;
    operand_y[2] <= use_e_neg ? en_im : ep_im;
    operand_y[3] <= use_e_neg ? en_re : ep_re;
    operand_negate[0] <= 1'b0;
    operand_negate[1] <= use_e_neg;
    operand_negate[2] <= use_e_neg;
    operand_negate[3] <= 1'b1;
  end

  for (genvar k = 0; k < 4; k++) begin : g_mult
    iqeq_engine_multiplier #(
      .X_WIDTH   (20),
      .Y_WIDTH   (17),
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

  // W term of each sum, aligned with the products
  logic signed [13:0] base_re;
  logic signed [13:0] base_im;

  always_ff @(posedge clk) begin
    base_re <= ({14{phase[2]}} & coef[13:0])
             | ({14{phase[3]}} & coef[41:28])
             | ({14{phase[4]}} & coef[69:56])
             | ({14{phase[5]}} & coef[97:84]);
    base_im <= ({14{phase[2]}} & coef[27:14])
             | ({14{phase[3]}} & coef[55:42])
             | ({14{phase[4]}} & coef[83:70])
             | ({14{phase[5]}} & coef[111:98]);
  end

  // Sums at 30 fraction bits (phases 3 to 6), rounded one phase later
  logic [4:0][41:0] re_rows;
  logic [4:0][41:0] im_rows;
  logic [41:0] re_row_sum;
  logic [41:0] re_row_carry;
  logic [41:0] im_row_sum;
  logic [41:0] im_row_carry;
  logic [41:0] sum_re;
  logic [41:0] sum_im;

  assign re_rows = {42'(base_re) << 18,
                    product_sum[0], product_carry[0], product_sum[1], product_carry[1]};
  assign im_rows = {42'(base_im) << 18,
                    product_sum[2], product_carry[2], product_sum[3], product_carry[3]};

  iqeq_engine_compress #(
    .WIDTH (42),
    .ROWS  (5)
  ) u_compress_re (
    .rows  (re_rows),
    .sum   (re_row_sum),
    .carry (re_row_carry)
  );

  iqeq_engine_compress #(
    .WIDTH (42),
    .ROWS  (5)
  ) u_compress_im (
    .rows  (im_rows),
    .sum   (im_row_sum),
    .carry (im_row_carry)
  );

  always_ff @(posedge clk) begin
    sum_re <= re_row_sum + re_row_carry;
    sum_im <= im_row_sum + im_row_carry;
  end

  iqeq_round #(
    .IN_WIDTH  (42),
    .DROP      (18),
    .OUT_WIDTH (14)
  ) u_round_w_re (
    .value  (sum_re),
    .result (w_re)
  );

  iqeq_round #(
    .IN_WIDTH  (42),
    .DROP      (18),
    .OUT_WIDTH (14)
  ) u_round_w_im (
    .value  (sum_im),
    .result (w_im)
  );

  // --------------------------------------------------------------------------
  // c_n Q, loaded at phases 0 to 3 in the order Q11, Q12 re, Q12 im, Q22
  // --------------------------------------------------------------------------

  // c_n - 1 at 20 fraction bits, from c_n = round(2^20 2^n / (2^n - 1))
  logic [16:0] scale_fraction;

  always_comb begin
    case (n)
      4'd4:    scale_fraction = 17'd69905;
      4'd5:    scale_fraction = 17'd33825;
      4'd6:    scale_fraction = 17'd16644;
      4'd7:    scale_fraction = 17'd8257;
      default: scale_fraction = 17'd4112;   // n = 8
    endcase
  end

  logic [41:0] scale_select;
  logic [41:0] scale_operand;
  logic [41:0] scale_base;
  logic [62:0] scale_sum;
  logic [62:0] scale_carry;
  logic [62:0] scale_total;

  assign scale_select = ({42{phase[0]}} & q11)
                      | ({42{phase[1]}} & q12_re)
                      | ({42{phase[2]}} & q12_im)
                      | ({42{phase[3]}} & q22);

  always_ff @(posedge clk) begin
    scale_operand <= scale_select;
    scale_base    <= scale_operand;
  end

  iqeq_engine_multiplier #(
    .X_WIDTH   (42),
    .Y_WIDTH   (18),
    .OUT_WIDTH (63)
  ) u_mult_scale (
    .clk    (clk),
    .x      (scale_operand),
    .y      ({1'b0, scale_fraction}),
    .negate (1'b0),
    .sum    (scale_sum),
    .carry  (scale_carry)
  );

  // c_n Q = Q 2^20 + (c_n - 1) Q, at 51 fraction bits (phases 2 to 5)
  logic [2:0][62:0] scale_rows;
  logic [62:0] scale_row_sum;
  logic [62:0] scale_row_carry;

  assign scale_rows = {63'(signed'(scale_base)) << 20, scale_sum, scale_carry};

  iqeq_engine_compress #(
    .WIDTH (63),
    .ROWS  (3)
  ) u_compress_scale (
    .rows  (scale_rows),
    .sum   (scale_row_sum),
    .carry (scale_row_carry)
  );

  always_ff @(posedge clk) begin
    scale_total <= scale_row_sum + scale_row_carry;
  end

  // Rounded to Q3.15 at phases 3 to 6. The wider rounding tells whether the
  // narrow one saturated.
  logic signed [17:0] scale_rounded;
  logic signed [27:0] scale_wide;
  logic [3:0][17:0]   scaled;
  logic [3:0]         overflow;

  iqeq_round #(
    .IN_WIDTH  (63),
    .DROP      (36),
    .OUT_WIDTH (18)
  ) u_round_scale (
    .value  (scale_total),
    .result (scale_rounded)
  );

  iqeq_round #(
    .IN_WIDTH  (63),
    .DROP      (36),
    .OUT_WIDTH (28)
  ) u_round_scale_wide (
    .value  (scale_total),
    .result (scale_wide)
  );

  // Q rounded for the hold case, from the same selection
  logic signed [17:0] held_rounded;
  logic [3:0][17:0]   held;

  iqeq_round #(
    .IN_WIDTH  (42),
    .DROP      (16),
    .OUT_WIDTH (18)
  ) u_round_held (
    .value  (scale_select),
    .result (held_rounded)
  );

  for (genvar k = 0; k < 4; k++) begin : g_term
    always_ff @(posedge clk) begin
      if (phase[k]) begin
        held[k] <= held_rounded;
      end
      if (phase[k + 3]) begin
        scaled[k]   <= scale_rounded;
        overflow[k] <= (scale_wide[27:17] != {11{scale_wide[17]}});
      end
    end
  end

  // --------------------------------------------------------------------------
  // P' at phase 7, with the hold case
  // --------------------------------------------------------------------------

  // When c_n Q saturates any term, all four terms are stored as Q instead
  logic hold;

  assign hold      = |overflow;
  assign corr_next = hold ? {held[2], held[1], held[3], held[0]}
                          : {scaled[2], scaled[1], scaled[3], scaled[0]};

endmodule

// ============================================================================
// iqeq_filter.sv : widely-linear 2x2 filter, y = W u
// ============================================================================

module iqeq_filter #(
  parameter int FILTER_LATENCY = 5
) (
  input  logic         clk,
  input  logic [15:0]  x_pos_i,
  input  logic [15:0]  x_pos_q,
  input  logic [15:0]  x_neg_i,
  input  logic [15:0]  x_neg_q,
  input  logic [111:0] coef,
  output logic [15:0]  eq_pos_i,
  output logic [15:0]  eq_pos_q,
  output logic [15:0]  eq_neg_i,
  output logic [15:0]  eq_neg_q,
  output logic         saturated
);

  // FILTER_LATENCY only reports the depth, which the stages below fix. An
  // instance that passes another value fails elaboration, so the top states
  // the depth it was built for.
  if (FILTER_LATENCY != 5) begin : g_latency_check
    $error("iqeq_filter: FILTER_LATENCY is 5");
  end

  // ---------------------------------------------------------------------------
  // Operand registers
  // ---------------------------------------------------------------------------

  logic [63:0]  samples;
  logic [111:0] weights;

  iqeq_slice #(.WIDTH(64), .HOLD(1'b0)) u_op_slice_x (
    .clk  (clk),
    .load (1'b1),
    .d    ({x_neg_q, x_neg_i, x_pos_q, x_pos_i}),
    .q    (samples)
  );

  iqeq_slice #(.WIDTH(112), .HOLD(1'b0)) u_op_slice_w (
    .clk  (clk),
    .load (1'b1),
    .d    (coef),
    .q    (weights)
  );

  // Samples, u1 = a + jb, x(-k) = c + jd
  logic [15:0] a;
  logic [15:0] b;
  logic [15:0] c;
  logic [15:0] d;

  assign a = samples[15:0];
  assign b = samples[31:16];
  assign c = samples[47:32];
  assign d = samples[63:48];

  // Coefficients
  logic [13:0] w11_re;
  logic [13:0] w11_im;
  logic [13:0] w12_re;
  logic [13:0] w12_im;
  logic [13:0] w21_re;
  logic [13:0] w21_im;
  logic [13:0] w22_re;
  logic [13:0] w22_im;

  assign w11_re = weights[13:0];
  assign w11_im = weights[27:14];
  assign w12_re = weights[41:28];
  assign w12_im = weights[55:42];
  assign w21_re = weights[69:56];
  assign w21_im = weights[83:70];
  assign w22_re = weights[97:84];
  assign w22_im = weights[111:98];

  // ---------------------------------------------------------------------------
  // Full-precision sums, Q5.27, stages 1 to 3
  // ---------------------------------------------------------------------------

  // With u2 = c - jd the sign of d goes into its products. eq_neg takes
  // -Im y2 by subtracting all four of its products, which negates the exact
  // sum before rounding and never forms a negated operand.
  logic [3:0][31:0] sums;

  // Re y1 = W11r a - W11i b + W12r c + W12i d
  iqeq_filter_sum #(.NEGATE(4'b0010)) u_sum_pos_i (
    .clk     (clk),
    .weights ({w12_im, w12_re, w11_im, w11_re}),
    .samples ({d, c, b, a}),
    .sum     (sums[0])
  );

  // Im y1 = W11r b + W11i a + W12i c - W12r d
  iqeq_filter_sum #(.NEGATE(4'b1000)) u_sum_pos_q (
    .clk     (clk),
    .weights ({w12_re, w12_im, w11_im, w11_re}),
    .samples ({d, c, a, b}),
    .sum     (sums[1])
  );

  // Re y2 = W21r a - W21i b + W22r c + W22i d
  iqeq_filter_sum #(.NEGATE(4'b0010)) u_sum_neg_i (
    .clk     (clk),
    .weights ({w22_im, w22_re, w21_im, w21_re}),
    .samples ({d, c, b, a}),
    .sum     (sums[2])
  );

  // -Im y2 = -W21r b - W21i a - W22i c + W22r d
  iqeq_filter_sum #(.NEGATE(4'b0111)) u_sum_neg_q (
    .clk     (clk),
    .weights ({w22_re, w22_im, w21_im, w21_re}),
    .samples ({d, c, a, b}),
    .sum     (sums[3])
  );

  // ---------------------------------------------------------------------------
  // Round half to even and saturate to Q1.15, stage 4, and output, stage 5
  // ---------------------------------------------------------------------------

  logic [3:0][15:0] equalized;
  logic [3:0]       lane_saturated;

  for (genvar k = 0; k < 4; k++) begin : g_output
    logic [15:0] rounded_next;
    logic [15:0] rounded;
    logic        saturated_next;

    iqeq_round #(
      .IN_WIDTH  (32),
      .DROP      (12),
      .OUT_WIDTH (16)
    ) u_round (
      .value     (sums[k]),
      .result    (rounded_next),
      .saturated (saturated_next)
    );

    always_ff @(posedge clk) begin
      rounded           <= rounded_next;
      lane_saturated[k] <= saturated_next;
      equalized[k]      <= rounded;
    end
  end

  // Pair saturation flag
  always_ff @(posedge clk) begin
    saturated <= |lane_saturated;
  end

  assign eq_pos_i = equalized[0];
  assign eq_pos_q = equalized[1];
  assign eq_neg_i = equalized[2];
  assign eq_neg_q = equalized[3];

endmodule

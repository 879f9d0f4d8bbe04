// ============================================================================
// iqeq_engine.sv : RLS update engine, one pair every 8 cycles
// ============================================================================

// The schedule of a pair is cut into 8-cycle windows, window j taking the
// edges 8j to 8j + 7 after start. Every register and arithmetic unit works in
// one window only, on that window's gated clock, so pairs that start 8 or more
// cycles apart never meet on a unit.
module iqeq_engine #(
  parameter  int E_DELAY        = 8,
  localparam int ENGINE_LATENCY = 24
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         start,
  input  logic [10:0]  pair,
  input  logic [3:0]   n,
  input  logic [15:0]  x_pos_i,
  input  logic [15:0]  x_pos_q,
  input  logic [15:0]  x_neg_i,
  input  logic [15:0]  x_neg_q,
  input  logic [111:0] coef,
  input  logic [71:0]  corr,
  input  logic         error_valid,
  input  logic [16:0]  e_pos_i,
  input  logic [16:0]  e_pos_q,
  input  logic [16:0]  e_neg_i,
  input  logic [16:0]  e_neg_q,
  output logic         wb_valid,
  output logic [10:0]  wb_pair,
  output logic [111:0] wb_coef,
  output logic [71:0]  wb_corr
);

  // The errors are captured on the window 1 clock, which runs only for the
  // edges 8 to 15 after start.
  if (E_DELAY < 8 || E_DELAY > 15) begin : g_bad_e_delay
    $error("iqeq_engine: E_DELAY must be 8 to 15");
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  // step[k] is set in the cycle before edge k of a pair, step[0] being start
  logic [ENGINE_LATENCY:1]   step_valid;
  logic [ENGINE_LATENCY-1:0] step;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= '0;
    end else begin
      step_valid <= {step_valid[ENGINE_LATENCY-1:1], start};
    end
  end

  assign step     = {step_valid[ENGINE_LATENCY-1:1], start};
  assign wb_valid = step_valid[ENGINE_LATENCY];

  // Window clocks, with rst opening every gate
  logic [2:0] window_enable;
  logic [2:0] window_clk;

  assign window_enable[0] = (|step[7:0]) | rst;
  assign window_enable[1] = (|step[15:8]) | rst;
  assign window_enable[2] = (|step[23:16]) | rst;

  for (genvar j = 0; j < 3; j++) begin : g_window
    iqeq_icg u_icg (
      .clk         (clk),
      .enable      (window_enable[j]),
      .test_enable (test_enable),
      .gated_clk   (window_clk[j])
    );
  end

  // ==========================================================================
  // Coefficient and correlation pipelines
  // ==========================================================================

  logic [111:0] coef_window0;
  logic [111:0] coef_window1;
  logic [111:0] coef_window2;
  logic [71:0]  corr_window0;
  logic [71:0]  corr_window1;

  iqeq_slice #(.WIDTH(112)) u_coef_pipe0 (
    .clk  (window_clk[0]),
    .load (step[0]),
    .d    (coef),
    .q    (coef_window0)
  );

  iqeq_slice #(.WIDTH(112)) u_coef_pipe1 (
    .clk  (window_clk[1]),
    .load (step[8]),
    .d    (coef_window0),
    .q    (coef_window1)
  );

  iqeq_slice #(.WIDTH(112)) u_coef_pipe2 (
    .clk  (window_clk[2]),
    .load (step[16]),
    .d    (coef_window1),
    .q    (coef_window2)
  );

  iqeq_slice #(.WIDTH(72)) u_corr_pipe0 (
    .clk  (window_clk[0]),
    .load (step[0]),
    .d    (corr),
    .q    (corr_window0)
  );

  iqeq_slice #(.WIDTH(72)) u_corr_pipe1 (
    .clk  (window_clk[1]),
    .load (step[8]),
    .d    (corr_window0),
    .q    (corr_window1)
  );

  // Pair index and n
  logic [10:0] pair_window0;
  logic [10:0] pair_window1;
  logic [10:0] pair_window2;
  logic [3:0]  n_window0;
  logic [3:0]  n_window1;
  logic [3:0]  n_window2;

  always_ff @(posedge window_clk[0]) begin
    if (step[0]) begin
      pair_window0 <= pair;
      n_window0    <= n;
    end
  end

  always_ff @(posedge window_clk[1]) begin
    if (step[8]) begin
      pair_window1 <= pair_window0;
      n_window1    <= n_window0;
    end
  end

  always_ff @(posedge window_clk[2]) begin
    if (step[16]) begin
      pair_window2 <= pair_window1;
      n_window2    <= n_window1;
    end
  end

  // Errors, held on the window 1 clock until window 2 takes them
  logic [16:0] e_pos_re;
  logic [16:0] e_pos_im;
  logic [16:0] e_neg_re;
  logic [16:0] e_neg_im;

  always_ff @(posedge window_clk[1]) begin
    if (error_valid) begin
      e_pos_re <= e_pos_i;
      e_pos_im <= e_pos_q;
      e_neg_re <= e_neg_i;
      e_neg_im <= e_neg_q;
    end
  end

  // ==========================================================================
  // Window 0: pi and delta sum
  // ==========================================================================

  logic [3:0][19:0] pi;
  logic [39:0]      delta_sum;

  iqeq_engine_pi u_pi (
    .clk       (window_clk[0]),
    .phase     (step[7:0]),
    .n         (n_window0),
    .x_pos_i   (x_pos_i),
    .x_pos_q   (x_pos_q),
    .x_neg_i   (x_neg_i),
    .x_neg_q   (x_neg_q),
    .corr_in   (corr),
    .corr      (corr_window0),
    .pi        (pi),
    .delta_sum (delta_sum)
  );

  // ==========================================================================
  // Window 1: reciprocal, gain, Q11 and Q12 re
  // ==========================================================================

  logic signed [17:0] rm;
  logic [2:0]         shift;

  iqeq_recip u_recip (
    .clk_normalize (window_clk[0]),
    .clk_newton    (window_clk[1]),
    .load          (step[7]),
    .delta_sum     (delta_sum),
    .rm            (rm),
    .shift         (shift)
  );

  logic [3:0][19:0]   g;
  logic [41:0]        q11;
  logic [41:0]        q12_re;
  logic [3:0][41:0]   gain_sum;
  logic [3:0][41:0]   gain_carry;

  iqeq_engine_gain u_gain (
    .clk           (window_clk[1]),
    .phase         (step[15:8]),
    .rm            (rm),
    .shift         (shift),
    .pi            (pi),
    .corr          (corr_window1),
    .g             (g),
    .q11           (q11),
    .q12_re        (q12_re),
    .product_sum   (gain_sum),
    .product_carry (gain_carry)
  );

  // ==========================================================================
  // Window 2: W' and P'
  // ==========================================================================

  logic signed [13:0] w_re;
  logic signed [13:0] w_im;
  logic [71:0]        corr_next;

  iqeq_engine_update u_update (
    .clk        (window_clk[2]),
    .phase      (step[23:16]),
    .n          (n_window2),
    .g          (g),
    .e_pos_i    (e_pos_re),
    .e_pos_q    (e_pos_im),
    .e_neg_i    (e_neg_re),
    .e_neg_q    (e_neg_im),
    .coef       (coef_window2),
    .corr       (corr_window1),
    .q11        (q11),
    .q12_re     (q12_re),
    .gain_sum   (gain_sum),
    .gain_carry (gain_carry),
    .w_re       (w_re),
    .w_im       (w_im),
    .corr_next  (corr_next)
  );

  // Write-back word: one W' term at each of steps 20 to 23, P' at step 23
  logic [27:0] w11_next;
  logic [27:0] w12_next;
  logic [27:0] w21_next;
  logic [27:0] w22_next;

  iqeq_slice #(.WIDTH(28)) u_coef_pipe_out11 (
    .clk  (window_clk[2]),
    .load (step[20]),
    .d    ({w_im, w_re}),
    .q    (w11_next)
  );

  iqeq_slice #(.WIDTH(28)) u_coef_pipe_out12 (
    .clk  (window_clk[2]),
    .load (step[21]),
    .d    ({w_im, w_re}),
    .q    (w12_next)
  );

  iqeq_slice #(.WIDTH(28)) u_coef_pipe_out21 (
    .clk  (window_clk[2]),
    .load (step[22]),
    .d    ({w_im, w_re}),
    .q    (w21_next)
  );

  iqeq_slice #(.WIDTH(28)) u_coef_pipe_out22 (
    .clk  (window_clk[2]),
    .load (step[23]),
    .d    ({w_im, w_re}),
    .q    (w22_next)
  );

  assign wb_coef = {w22_next, w21_next, w12_next, w11_next};

  iqeq_slice #(.WIDTH(72)) u_corr_pipe_out (
    .clk  (window_clk[2]),
    .load (step[23]),
    .d    (corr_next),
    .q    (wb_corr)
  );

  always_ff @(posedge window_clk[2]) begin
    if (step[23]) begin
      wb_pair <= pair_window2;
    end
  end

endmodule

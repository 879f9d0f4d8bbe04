// ============================================================================
// iqeq_xbar.sv : image lane select and pair steering
// ============================================================================

module iqeq_xbar (
  input  logic         clk,

  input  logic         pos_s1,
  input  logic [31:0]  sample_s1,
  input  logic [2:0]   lane_s1,
  input  logic         pos_s2,
  input  logic [255:0] word,

  // Filter operands, registered inside the filter at t+3
  output logic [15:0]  x_pos_i,
  output logic [15:0]  x_pos_q,
  output logic [15:0]  x_neg_i,
  output logic [15:0]  x_neg_q,

  // Engine operands, registered at t+3
  output logic [15:0]  u_pos_i,
  output logic [15:0]  u_pos_q,
  output logic [15:0]  u_neg_i,
  output logic [15:0]  u_neg_q
);

  logic [31:0] sample_s2;
  logic [2:0]  lane_s2;

  always_ff @(posedge clk) begin
    if (pos_s1) begin
      sample_s2 <= sample_s1;
      lane_s2   <= lane_s1;
    end
  end

  // Lane select of x(-k)
  logic [31:0] image_sample;

  assign image_sample = word[32*lane_s2 +: 32];

  assign x_pos_i = sample_s2[15:0];
  assign x_pos_q = sample_s2[31:16];
  assign x_neg_i = image_sample[15:0];
  assign x_neg_q = image_sample[31:16];

  // Pair toward the engines
  logic [63:0] pair;

  iqeq_slice #(.WIDTH(64)) u_pair_slice (
    .clk  (clk),
    .load (pos_s2),
    .d    ({image_sample, sample_s2}),
    .q    (pair)
  );

  assign u_pos_i = pair[15:0];
  assign u_pos_q = pair[31:16];
  assign u_neg_i = pair[47:32];
  assign u_neg_q = pair[63:48];

endmodule

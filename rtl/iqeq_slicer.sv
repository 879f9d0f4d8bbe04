// ============================================================================
// iqeq_slicer.sv : per-bin decision and error
// ============================================================================

module iqeq_slicer (
  input  logic        clk,
  input  logic        rst,

  // Pair in the output registers, t+11 to t+12
  input  logic [1:0]  dispatch,
  input  logic [3:0]  code_pos,
  input  logic [3:0]  code_neg,
  input  logic [15:0] eq_pos_i,
  input  logic [15:0] eq_pos_q,
  input  logic [15:0] eq_neg_i,
  input  logic [15:0] eq_neg_q,

  // Errors at t+13
  output logic [1:0]  error_valid,
  output logic [16:0] e_pos_i,
  output logic [16:0] e_pos_q,
  output logic [16:0] e_neg_i,
  output logic [16:0] e_neg_q
);

  // ---------------------------------------------------------------------------
  // Decision of one axis
  // ---------------------------------------------------------------------------

  // Level index floor(v / S) on 2^K levels, limited to the outer levels, and
  // the decision index * S + S / 2. Outside +-0.5 of full scale v[15] and
  // v[14] differ and the index is limited.
  function automatic logic [15:0] qam_level(input logic [15:0] value, input int bits);
    logic signed [15:0] signed_value;
    logic signed [15:0] index;
    logic signed [15:0] highest;

    signed_value = value;
    highest      = 16'((1 << (bits - 1)) - 1);
    if (value[15] != value[14]) begin
      index = value[15] ? -highest - 16'sd1 : highest;
    end else begin
      index = signed_value >>> (15 - bits);
    end
    return 16'(index <<< (15 - bits)) | 16'(1 << (14 - bits));
  endfunction

  // Returns {decided, d}. A code without a decision gives e = 0.
  function automatic logic [16:0] decide(input logic [15:0] value, input logic [3:0] code,
                                         input logic quadrature);
    case (code)
      4'd1:         return quadrature ? {1'b1, 16'd0} : {1'b1, value[15] ? 16'hC000 : 16'h4000};
      4'd4:         return {1'b1, qam_level(value, 2)};
      4'd5, 4'd6:   return {1'b1, qam_level(value, 3)};
      4'd7, 4'd8:   return {1'b1, qam_level(value, 4)};
      4'd9, 4'd10:  return {1'b1, qam_level(value, 5)};
      4'd11, 4'd12: return {1'b1, qam_level(value, 6)};
      default:      return {1'b0, 16'd0};
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Decisions, edge t+12
  // ---------------------------------------------------------------------------

  logic [3:0][16:0] decision;
  logic [3:0][15:0] equalized;
  logic [1:0]       dispatch_d;

  always_ff @(posedge clk) begin
    decision[0]  <= decide(eq_pos_i, code_pos, 1'b0);
    decision[1]  <= decide(eq_pos_q, code_pos, 1'b1);
    decision[2]  <= decide(eq_neg_i, code_neg, 1'b0);
    decision[3]  <= decide(eq_neg_q, code_neg, 1'b1);
    equalized[0] <= eq_pos_i;
    equalized[1] <= eq_pos_q;
    equalized[2] <= eq_neg_i;
    equalized[3] <= eq_neg_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dispatch_d  <= 2'b00;
      error_valid <= 2'b00;
    end else begin
      dispatch_d  <= dispatch;
      error_valid <= dispatch_d;
    end
  end

  // ---------------------------------------------------------------------------
  // Errors e = d - eq, Q2.15, edge t+13
  // ---------------------------------------------------------------------------

  logic [3:0][16:0] error;

  for (genvar axis = 0; axis < 4; axis++) begin : g_error
    always_ff @(posedge clk) begin
      if (decision[axis][16]) begin
        error[axis] <= {decision[axis][15], decision[axis][15:0]}
                     - {equalized[axis][15], equalized[axis]};
      end else begin
        error[axis] <= 17'd0;
      end
    end
  end

  assign e_pos_i = error[0];
  assign e_pos_q = error[1];
  assign e_neg_i = error[2];
  assign e_neg_q = error[3];

endmodule

// ============================================================================
// iqeq_round.sv : round half to even, then saturate
// ============================================================================

module iqeq_round #(
  parameter int IN_WIDTH  = 32,
  parameter int DROP      = 12,
  parameter int OUT_WIDTH = 16
) (
  input  logic signed [IN_WIDTH-1:0]  value,
  output logic signed [OUT_WIDTH-1:0] result,
  output logic                        saturated
);

  localparam int KEEP = IN_WIDTH - DROP;

  // Rounding
  logic signed [KEEP-1:0] kept;
  logic                   guard;
  logic                   sticky;
  logic                   increment;
  logic signed [KEEP:0]   rounded;

  assign kept  = value[IN_WIDTH-1:DROP];
  assign guard = value[DROP-1];

  generate
    if (DROP > 1) begin : g_sticky
      assign sticky = |value[DROP-2:0];
    end else begin : g_no_sticky
      assign sticky = 1'b0;
    end
  endgenerate

  assign increment = guard & (sticky | kept[0]);
  assign rounded   = {kept[KEEP-1], kept} + {{KEEP{1'b0}}, increment};

  // Saturation
  localparam logic signed [OUT_WIDTH-1:0] MAX_OUT = {1'b0, {(OUT_WIDTH-1){1'b1}}};
  localparam logic signed [OUT_WIDTH-1:0] MIN_OUT = {1'b1, {(OUT_WIDTH-1){1'b0}}};

  logic overflow;
  logic underflow;

  generate
    if (KEEP + 1 > OUT_WIDTH) begin : g_clip
      assign overflow  = !rounded[KEEP] && (|rounded[KEEP-1:OUT_WIDTH-1]);
      assign underflow = rounded[KEEP] && !(&rounded[KEEP-1:OUT_WIDTH-1]);
      assign result    = overflow  ? MAX_OUT :
                         underflow ? MIN_OUT :
                                     rounded[OUT_WIDTH-1:0];
    end else begin : g_fits
      assign overflow  = 1'b0;
      assign underflow = 1'b0;
      assign result    = OUT_WIDTH'(rounded);
    end
  endgenerate

  assign saturated = overflow | underflow;

endmodule

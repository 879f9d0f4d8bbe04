// ============================================================================
// iqeq_slice.sv : bit-sliced register column
// ============================================================================

// The placement script finds these registers by the instance path and the
// name bits_reg, and places them in bit order at the pins they serve.
module iqeq_slice #(
  parameter int WIDTH = 39
) (
  input  logic             clk,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] bits;

  always_ff @(posedge clk) begin
    if (load) begin
      bits <= d;
    end
  end

  assign q = bits;

endmodule

// ============================================================================
// iqeq_slice.sv : bit-sliced register column
// ============================================================================

// The placement script finds these registers by the instance path and the
// name bits_reg, and places them in bit order at the pins they serve.
// With HOLD = 0 the column loads every cycle and load is unused, because the
// flow keeps this module as its own level, where a constant load would leave
// a hold multiplexer in front of every flop.
module iqeq_slice #(
  parameter int WIDTH = 39,
  parameter bit HOLD  = 1'b1
) (
  input  logic             clk,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] bits;

  generate
    if (HOLD) begin : g_hold
      always_ff @(posedge clk) begin
        if (load) begin
          bits <= d;
        end
      end
    end else begin : g_free
      always_ff @(posedge clk) begin
        bits <= d;
      end
    end
  endgenerate

  assign q = bits;

endmodule

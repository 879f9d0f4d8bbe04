// ============================================================================
// iqeq_revision_bit.sv : revision bit settable in metal
// ============================================================================

// Both tie cells stand side by side whatever the value. Moving the bit's net
// from one output to the other changes only V1 and M2.
module iqeq_revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  (* keep *) TIEHIx1_ASAP7_75t_L u_high (.H (high));
  (* keep *) TIELOx1_ASAP7_75t_L u_low  (.L (low));

  if (VALUE) begin : g_high
    assign value = high;
  end else begin : g_low
    assign value = low;
  end

endmodule

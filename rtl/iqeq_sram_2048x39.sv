// ============================================================================
// iqeq_sram_2048x39.sv : 2048x39 single-port SRAM wrapper
// ============================================================================

module iqeq_sram_2048x39 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [10:0]   address,
  input  logic [38:0]   write_data,
  output logic [38:0]   read_data
);

  fakeram7_2048x39 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule

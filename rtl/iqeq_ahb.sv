// ============================================================================
// iqeq_ahb.sv : AHB-Lite slave, fabric clock
// ============================================================================

module iqeq_ahb (
  input  logic        hclk,
  input  logic        hrst,
  input  logic        hsel,
  input  logic [16:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        fab_req,
  output logic [16:0] fab_addr,
  output logic        fab_write,
  output logic [2:0]  fab_size,
  output logic [31:0] fab_wdata,
  input  logic        fab_done,
  input  logic [31:0] fab_rdata,
  input  logic        fab_error,
  input  logic        core_in_reset
);

  logic address_phase;
  logic captured_last;
  logic pending;
  logic loaded;
  logic start;
  logic start_request;
  logic start_error;
  logic abandon;
  logic finish;
  logic error_first;
  logic error_second;

  // Address phase
  assign address_phase = hsel & hready & htrans[1];

  // The capture does not look at hrst. A master released one edge ahead of
  // the synchronized reset can end an address phase in its tail, and that
  // transfer is held with hreadyout low until the slave leaves reset.
  always_ff @(posedge hclk) begin
    captured_last <= address_phase;
    if (address_phase) begin
      fab_addr  <= haddr;
      fab_write <= hwrite;
      fab_size  <= hsize;
    end
  end

  // A held transfer survives one more reset edge after its capture, which
  // covers a master that left reset one edge before the synchronizer did.
  // Later reset edges clear it, so the flag is known after two reset edges.
  always_ff @(posedge hclk) begin
    pending <= address_phase | (pending & hrst & captured_last);
  end

  // Data phase
  // The request is raised one edge after hwdata is captured. A master reset
  // at the end of the address phase leaves hwdata undefined, and hrst follows
  // two or three edges after the master's reset, so the extra edge keeps such
  // a write from reaching the core.
  assign start         = pending & ~hrst;
  assign start_request = loaded & ~core_in_reset;
  assign start_error   = loaded & core_in_reset;
  assign abandon       = fab_req & core_in_reset;
  assign finish        = fab_req & fab_done & ~core_in_reset;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      loaded       <= 1'b0;
      fab_req      <= 1'b0;
      error_first  <= 1'b0;
      error_second <= 1'b0;
    end else begin
      loaded       <= start;
      fab_req      <= start_request | (fab_req & ~fab_done & ~core_in_reset);
      error_first  <= start_error | abandon | (finish & fab_error);
      error_second <= error_first;
    end
  end

  always_ff @(posedge hclk) begin
    if (start) begin
      fab_wdata <= hwdata;
    end
    if (finish) begin
      hrdata <= fab_rdata;
    end
  end

  // Response
  assign hreadyout = ~(pending | loaded | fab_req | error_first);
  assign hresp     = error_first | error_second;

endmodule

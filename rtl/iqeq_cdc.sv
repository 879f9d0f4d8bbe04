// ============================================================================
// iqeq_cdc.sv : four-phase handshake between hclk and clk
// ============================================================================

module iqeq_cdc (
  input  logic        hclk,
  input  logic        hrst,
  input  logic        clk,
  input  logic        rst,
  input  logic        fab_req,
  input  logic [16:0] fab_addr,
  input  logic        fab_write,
  input  logic [2:0]  fab_size,
  input  logic [31:0] fab_wdata,
  output logic        fab_done,
  output logic [31:0] fab_rdata,
  output logic        fab_error,
  output logic        core_in_reset,
  output logic        core_req,
  output logic [16:0] core_addr,
  output logic        core_write,
  output logic [2:0]  core_size,
  output logic [31:0] core_wdata,
  input  logic        core_done,
  input  logic [31:0] core_rdata,
  input  logic        core_error
);

  // Fabric to core
  logic        request;
  logic [16:0] request_addr;
  logic        request_write;
  logic [2:0]  request_size;
  logic [31:0] request_wdata;

  // Core to fabric
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        reset_flag;

  iqeq_cdc_fabric u_fabric (
    .hclk           (hclk),
    .hrst           (hrst),
    .fab_req        (fab_req),
    .fab_addr       (fab_addr),
    .fab_write      (fab_write),
    .fab_size       (fab_size),
    .fab_wdata      (fab_wdata),
    .fab_done       (fab_done),
    .fab_rdata      (fab_rdata),
    .fab_error      (fab_error),
    .core_in_reset  (core_in_reset),
    .request        (request),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_size   (request_size),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .reset_flag     (reset_flag)
  );

  iqeq_cdc_core u_core (
    .clk            (clk),
    .rst            (rst),
    .request        (request),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_size   (request_size),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .reset_flag     (reset_flag),
    .core_req       (core_req),
    .core_addr      (core_addr),
    .core_write     (core_write),
    .core_size      (core_size),
    .core_wdata     (core_wdata),
    .core_done      (core_done),
    .core_rdata     (core_rdata),
    .core_error     (core_error)
  );

endmodule

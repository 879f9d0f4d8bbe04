// ============================================================================
// iqeq_cdc_fabric.sv : handshake, fabric clock half
// ============================================================================

module iqeq_cdc_fabric (
  input  logic        hclk,
  input  logic        hrst,
  input  logic        fab_req,
  input  logic [16:0] fab_addr,
  input  logic        fab_write,
  input  logic [2:0]  fab_size,
  input  logic [31:0] fab_wdata,
  output logic        fab_done,
  output logic [31:0] fab_rdata,
  output logic        fab_error,
  output logic        core_in_reset,
  output logic        request,
  output logic [16:0] request_addr,
  output logic        request_write,
  output logic [2:0]  request_size,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error,
  input  logic        reset_flag
);

  logic acknowledge_sync;
  logic launch;
  logic complete;

  // Synchronizers from the core clock
  iqeq_sync u_ack_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  iqeq_sync u_reset_sync (
    .clk (hclk),
    .d   (reset_flag),
    .q   (core_in_reset)
  );

  // Request level
  assign launch   = fab_req & ~core_in_reset & ~request & ~acknowledge_sync & ~fab_done;
  assign complete = request & acknowledge_sync;

  // The request is withdrawn as soon as the core is seen in reset, in the
  // same edge in which the slave ends the transfer with ERROR. The core's
  // hold-off outlasts the withdrawal, so such a transfer never runs after
  // the reset, and one that the core had answered never runs twice.
  always_ff @(posedge hclk) begin
    if (hrst) begin
      request  <= 1'b0;
      fab_done <= 1'b0;
    end else begin
      request  <= launch | (request & ~complete & ~core_in_reset);
      fab_done <= complete & fab_req;
    end
  end

  // Payload, no reset
  always_ff @(posedge hclk) begin
    if (launch) begin
      request_addr  <= fab_addr;
      request_write <= fab_write;
      request_size  <= fab_size;
      request_wdata <= fab_wdata;
    end
    if (complete) begin
      fab_rdata <= response_rdata;
      fab_error <= response_error;
    end
  end

endmodule

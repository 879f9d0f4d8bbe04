// ============================================================================
// iqeq_cdc_core.sv : handshake, core clock half
// ============================================================================

module iqeq_cdc_core (
  input  logic        clk,
  input  logic        rst,
  input  logic        request,
  input  logic [16:0] request_addr,
  input  logic        request_write,
  input  logic [2:0]  request_size,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,
  output logic        reset_flag,
  output logic        core_req,
  output logic [16:0] core_addr,
  output logic        core_write,
  output logic [2:0]  core_size,
  output logic [31:0] core_wdata,
  input  logic        core_done,
  input  logic [31:0] core_rdata,
  input  logic        core_error
);

  logic request_sync;
  logic accept;
  logic answer;
  logic busy;
  logic withdrawn;

  // Synchronizer from the fabric clock
  iqeq_sync u_req_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // Reset state for the fabric side
  always_ff @(posedge clk) begin
    reset_flag <= rst;
  end

  // Acknowledge level
  assign accept = request_sync & ~busy & ~acknowledge;
  assign answer = busy & core_done & request_sync & ~withdrawn;

  // A request that drops while the access runs was withdrawn by a fabric
  // reset. The access still completes, but it is not acknowledged, so a
  // later request cannot take its answer.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_req    <= 1'b0;
      busy        <= 1'b0;
      withdrawn   <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      core_req    <= accept;
      busy        <= accept | (busy & ~core_done);
      withdrawn   <= busy & ~core_done & (withdrawn | ~request_sync);
      acknowledge <= answer | (acknowledge & request_sync);
    end
  end

  // Payload, no reset
  always_ff @(posedge clk) begin
    if (accept) begin
      core_addr  <= request_addr;
      core_write <= request_write;
      core_size  <= request_size;
      core_wdata <= request_wdata;
    end
    if (answer) begin
      response_rdata <= core_rdata;
      response_error <= core_error;
    end
  end

endmodule

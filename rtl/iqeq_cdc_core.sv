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

  // Edges after the core reset before the request may be taken (see the
  // hold-off below). The fabric withdraws a request once it sees the core in
  // reset: its synchronizer shows reset_flag by hclk edge a + 2 + 3r, the
  // request drops one hclk period later, and the request synchronizer shows
  // the drop at edge a + 5 + 4r, a + 21 at r = 4. The request is first taken
  // at edge b + 2 + HOLDOFF_CYCLES from its value after edge b + 1 +
  // HOLDOFF_CYCLES, and b is at least a + 7, so 14 leaves one edge to spare
  // up to r = 4. The same edge covers power-up, where the request is known
  // from edge a + 16 + D with hresetn falling D <= 4 clk periods after rst_n
  // (interface datasheet, section 7.2).
  localparam int HOLDOFF_CYCLES = 14;

  logic       request_sync;
  logic [3:0] holdoff_count;
  logic       holdoff_done;
  logic       accept;
  logic       answer;
  logic       busy;
  logic       withdrawn;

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

  // Hold-off after the core reset. A request raised before the reset ends
  // is either unknown (power-up) or being withdrawn by the fabric, and must
  // never be taken. The request is treated as idle for HOLDOFF_CYCLES edges
  // after the core reset ends. A new request raised after the fabric has seen
  // the core out of reset is at most delayed by it.
  always_ff @(posedge clk) begin
    if (rst) begin
      holdoff_count <= 4'(HOLDOFF_CYCLES - 1);
      holdoff_done  <= 1'b0;
    end else begin
      holdoff_count <= holdoff_count - 4'(holdoff_count != 4'd0);
      holdoff_done  <= holdoff_done | (holdoff_count == 4'd0);
    end
  end

  // Acknowledge level
  assign accept = request_sync & ~busy & ~acknowledge & holdoff_done;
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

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
  // hold-off below). At power-up, with hresetn falling at most D clk periods
  // after rst_n, the fabric clears its request by 3 hclk periods after its
  // fall, and the request synchronizer shows that two clk edges after it
  // samples it: the request is known at edge a + 3 * 4 + 4 + D = a + 16 + D
  // at the latest (interface datasheet, section 7.2). The core leaves reset
  // at edge b + 2, b is at least a + 7, and edge b + 2 + 12 is at least
  // a + 21, so D may be up to one hclk period (4) with an edge to spare. A
  // new request after a core reset alone reaches the core at edge b + 17 at
  // the earliest, after the hold-off.
  localparam int HOLDOFF_CYCLES = 12;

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

  // Hold-off after the core reset. At power-up the fabric's request and
  // payload are unknown until the fabric reset has passed its synchronizer,
  // and a core released at its minimum reset length leaves reset before
  // that. The request is treated as idle for HOLDOFF_CYCLES edges after the
  // core reset ends, and taken from edge b + 2 + HOLDOFF_CYCLES on. A core
  // reset alone only delays a request that the fabric kept raised across
  // it: a new request reaches the core later than that, since the fabric
  // raises it only once it has seen the core out of reset.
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

// ============================================================================
// iqeq_port_sched.sv : single-port SRAM access scheduler
// ============================================================================

// The write slice at the SRAM pins is the head of the write-back queue, and
// a second entry stands behind it. A host write is first staged in the write
// slice and then written in a cycle that no stream access or write-back
// claims. A write-back that arrives while the host word is staged takes the
// slice over, and the host word is staged again afterwards.
module iqeq_port_sched #(
  parameter int ADDRESS_WIDTH = 11,
  parameter bit WRITE_BACK    = 1'b1,
  parameter bit HOST          = 1'b1
) (
  input  logic                     clk,
  input  logic                     rst,

  // Stream access at its fixed edge
  input  logic                     stream_access,
  input  logic                     stream_write,
  input  logic [ADDRESS_WIDTH-1:0] stream_address,

  // Write-back word arriving from the engines
  input  logic                     wb_valid,
  input  logic [ADDRESS_WIDTH-1:0] wb_address,

  // Register file memory access, held until done
  input  logic                     host_req,
  input  logic                     host_write,
  input  logic [ADDRESS_WIDTH-1:0] host_address,
  output logic                     host_done,

  // SRAM pins
  output logic                     sram_enable,
  output logic                     sram_write,
  output logic [ADDRESS_WIDTH-1:0] sram_address,

  // Slice control
  output logic                     read_capture,
  output logic                     head_load,
  output logic                     head_from_queue,
  output logic                     head_from_host,
  output logic                     spill_load
);

  logic                     head_valid;
  logic [ADDRESS_WIDTH-1:0] head_address;
  logic                     spill_valid;
  logic [ADDRESS_WIDTH-1:0] spill_address;
  logic                     host_staged;
  logic                     host_served;
  logic                     host_granted;

  // ---------------------------------------------------------------------------
  // Grants for the coming edge
  // ---------------------------------------------------------------------------

  logic wb_arrive;
  logic wb_grant;
  logic head_free;
  logic host_open;
  logic host_grant;
  logic host_stage;

  assign wb_arrive  = WRITE_BACK && wb_valid && !rst;
  assign wb_grant   = WRITE_BACK && head_valid && !stream_access && !rst;
  assign head_free  = !head_valid || wb_grant;
  assign host_open  = HOST && host_req && !host_served && !rst;
  assign host_grant = host_open && !stream_access && !head_valid && (!host_write || host_staged);
  assign host_stage = host_open && host_write && !host_staged && !head_valid && !wb_arrive;

  assign sram_enable  = stream_access || wb_grant || host_grant;
  assign sram_write   = stream_access ? stream_write : (wb_grant || (host_grant && host_write));
  assign sram_address = stream_access ? stream_address :
                        head_valid    ? head_address   :
                                        host_address;

  // ---------------------------------------------------------------------------
  // Write-back queue
  // ---------------------------------------------------------------------------

  assign head_load       = (wb_arrive && head_free) || (wb_grant && spill_valid) || host_stage;
  assign head_from_queue = spill_valid;
  assign head_from_host  = !wb_arrive && !wb_grant;
  assign spill_load      = wb_arrive && (!head_free || spill_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid  <= 1'b0;
      spill_valid <= 1'b0;
    end else if (wb_arrive) begin
      head_valid  <= 1'b1;
      spill_valid <= !head_free || spill_valid;
    end else if (wb_grant) begin
      head_valid  <= spill_valid;
      spill_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load && !head_from_host) begin
      head_address <= head_from_queue ? spill_address : wb_address;
    end
    if (spill_load) begin
      spill_address <= wb_address;
    end
  end

  // ---------------------------------------------------------------------------
  // Host access
  // ---------------------------------------------------------------------------

  // A request is served once. It must drop for a cycle before the next one.
  always_ff @(posedge clk) begin
    if (rst) begin
      host_staged  <= 1'b0;
      host_served  <= 1'b0;
      host_granted <= 1'b0;
      host_done    <= 1'b0;
    end else begin
      host_staged  <= host_req && (host_stage || (host_staged && !wb_arrive && !host_grant));
      host_served  <= host_req && (host_served || host_grant);
      host_granted <= host_grant;
      host_done    <= host_granted;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data capture on the edge after a read
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      read_capture <= 1'b0;
    end else begin
      read_capture <= sram_enable && !sram_write;
    end
  end

endmodule

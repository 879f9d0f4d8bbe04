// ============================================================================
// iqeq_coef_store.sv : coefficient SRAMs, slices and port scheduler
// ============================================================================

module iqeq_coef_store (
  input  logic         clk,
  input  logic         rst,

  // Stream read of pair k at its accept edge
  input  logic         stream_read,
  input  logic [10:0]  stream_address,
  input  logic         pipe_load,

  // Engine write-back
  input  logic         wb_valid,
  input  logic [10:0]  wb_address,
  input  logic [111:0] wb_coef,

  // Register file access
  input  logic         host_req,
  input  logic         host_write,
  input  logic [10:0]  host_address,
  input  logic [116:0] host_wdata,
  output logic         host_done,

  output logic [116:0] word,
  output logic [111:0] pipe
);

  logic        sram_enable;
  logic        sram_write;
  logic [10:0] sram_address;
  logic        read_capture;
  logic        head_load;
  logic        head_from_queue;
  logic        head_from_host;
  logic        spill_load;

  iqeq_port_sched #(
    .ADDRESS_WIDTH (11),
    .WRITE_BACK    (1'b1),
    .HOST          (1'b1)
  ) u_sched (
    .clk             (clk),
    .rst             (rst),
    .stream_access   (stream_read),
    .stream_write    (1'b0),
    .stream_address  (stream_address),
    .wb_valid        (wb_valid),
    .wb_address      (wb_address),
    .host_req        (host_req),
    .host_write      (host_write),
    .host_address    (host_address),
    .host_done       (host_done),
    .sram_enable     (sram_enable),
    .sram_write      (sram_write),
    .sram_address    (sram_address),
    .read_capture    (read_capture),
    .head_load       (head_load),
    .head_from_queue (head_from_queue),
    .head_from_host  (head_from_host),
    .spill_load      (spill_load)
  );

  // ---------------------------------------------------------------------------
  // Write-back queue and write slices
  // ---------------------------------------------------------------------------

  logic [116:0] wb_word;
  logic [116:0] spill_word;
  logic [116:0] head_next;
  logic [116:0] head_word;

  assign wb_word   = {5'd0, wb_coef};
  assign head_next = head_from_host  ? host_wdata :
                     head_from_queue ? spill_word :
                                       wb_word;

  iqeq_slice #(.WIDTH(117)) u_queue_slice (
    .clk  (clk),
    .load (spill_load),
    .d    (wb_word),
    .q    (spill_word)
  );

  iqeq_slice #(.WIDTH(39)) u_wr_slice0 (
    .clk  (clk),
    .load (head_load),
    .d    (head_next[38:0]),
    .q    (head_word[38:0])
  );

  iqeq_slice #(.WIDTH(39)) u_wr_slice1 (
    .clk  (clk),
    .load (head_load),
    .d    (head_next[77:39]),
    .q    (head_word[77:39])
  );

  iqeq_slice #(.WIDTH(39)) u_wr_slice2 (
    .clk  (clk),
    .load (head_load),
    .d    (head_next[116:78]),
    .q    (head_word[116:78])
  );

  // ---------------------------------------------------------------------------
  // SRAMs
  // ---------------------------------------------------------------------------

  logic [116:0] read_word;

  iqeq_sram_2048x39 u_coef0 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (head_word[38:0]),
    .read_data  (read_word[38:0])
  );

  iqeq_sram_2048x39 u_coef1 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (head_word[77:39]),
    .read_data  (read_word[77:39])
  );

  iqeq_sram_2048x39 u_coef2 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (head_word[116:78]),
    .read_data  (read_word[116:78])
  );

  // ---------------------------------------------------------------------------
  // Read slices
  // ---------------------------------------------------------------------------

  iqeq_slice #(.WIDTH(39)) u_rd_slice0 (
    .clk  (clk),
    .load (read_capture),
    .d    (read_word[38:0]),
    .q    (word[38:0])
  );

  iqeq_slice #(.WIDTH(39)) u_rd_slice1 (
    .clk  (clk),
    .load (read_capture),
    .d    (read_word[77:39]),
    .q    (word[77:39])
  );

  iqeq_slice #(.WIDTH(39)) u_rd_slice2 (
    .clk  (clk),
    .load (read_capture),
    .d    (read_word[116:78]),
    .q    (word[116:78])
  );

  // ---------------------------------------------------------------------------
  // W toward the engine start
  // ---------------------------------------------------------------------------

  iqeq_slice #(.WIDTH(39)) u_coef_pipe0 (
    .clk  (clk),
    .load (pipe_load),
    .d    (word[38:0]),
    .q    (pipe[38:0])
  );

  iqeq_slice #(.WIDTH(39)) u_coef_pipe1 (
    .clk  (clk),
    .load (pipe_load),
    .d    (word[77:39]),
    .q    (pipe[77:39])
  );

  iqeq_slice #(.WIDTH(34)) u_coef_pipe2 (
    .clk  (clk),
    .load (pipe_load),
    .d    (word[111:78]),
    .q    (pipe[111:78])
  );

endmodule

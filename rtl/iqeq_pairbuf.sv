// ============================================================================
// iqeq_pairbuf.sv : pairing buffer, write assembly and read slice
// ============================================================================

module iqeq_pairbuf (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // Positive sample at its accept edge t+1
  input  logic         stream_read,
  input  logic [7:0]   read_row,

  // Negative sample at its accept edge t+1
  input  logic         lane_write,
  input  logic [10:0]  bin,
  input  logic [31:0]  sample,

  output logic [255:0] word
);

  // ---------------------------------------------------------------------------
  // Write assembly, one lane per negative sample
  // ---------------------------------------------------------------------------

  logic         assembly_clk;
  logic [255:0] assembly;

  iqeq_icg u_icg (
    .clk         (clk),
    .enable      (lane_write || rst),
    .test_enable (test_enable),
    .gated_clk   (assembly_clk)
  );

  iqeq_slice #(.WIDTH(32)) u_wr_slice0 (
    .clk  (assembly_clk),
    .load (lane_write && (bin[2:0] == 3'd0)),
    .d    (sample),
    .q    (assembly[31:0])
  );

  iqeq_slice #(.WIDTH(32)) u_wr_slice1 (
    .clk  (assembly_clk),
    .load (lane_write && (bin[2:0] == 3'd1)),
    .d    (sample),
    .q    (assembly[63:32])
  );

  iqeq_slice #(.WIDTH(32)) u_wr_slice2 (
    .clk  (assembly_clk),
    .load (lane_write && (bin[2:0] == 3'd2)),
    .d    (sample),
    .q    (assembly[95:64])
  );

  iqeq_slice #(.WIDTH(32)) u_wr_slice3 (
    .clk  (assembly_clk),
    .load (lane_write && (bin[2:0] == 3'd3)),
    .d    (sample),
    .q    (assembly[127:96])
  );

  iqeq_slice #(.WIDTH(32)) u_wr_slice4 (
    .clk  (assembly_clk),
    .load (lane_write && (bin[2:0] == 3'd4)),
    .d    (sample),
    .q    (assembly[159:128])
  );

  iqeq_slice #(.WIDTH(32)) u_wr_slice5 (
    .clk  (assembly_clk),
    .load (lane_write && (bin[2:0] == 3'd5)),
    .d    (sample),
    .q    (assembly[191:160])
  );

  iqeq_slice #(.WIDTH(32)) u_wr_slice6 (
    .clk  (assembly_clk),
    .load (lane_write && (bin[2:0] == 3'd6)),
    .d    (sample),
    .q    (assembly[223:192])
  );

  iqeq_slice #(.WIDTH(32)) u_wr_slice7 (
    .clk  (assembly_clk),
    .load (lane_write && (bin[2:0] == 3'd7)),
    .d    (sample),
    .q    (assembly[255:224])
  );

  // ---------------------------------------------------------------------------
  // Word write at t+2 after lane 7
  // ---------------------------------------------------------------------------

  logic       write_pending;
  logic [7:0] write_row;
  logic       word_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= lane_write && (bin[2:0] == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (lane_write) begin
      write_row <= bin[10:3];
    end
  end

  // The write of an accepted last bin goes ahead at a core reset edge, since
  // the reset keeps the stored negative half.
  assign word_write = write_pending;

  // ---------------------------------------------------------------------------
  // Port scheduler, stream only
  // ---------------------------------------------------------------------------

  logic       sram_enable;
  logic       sram_write;
  logic [7:0] sram_address;
  logic       read_capture;
  logic       head_load;
  logic       head_from_queue;
  logic       head_from_host;
  logic       spill_load;
  logic       host_done;

  iqeq_port_sched #(
    .ADDRESS_WIDTH (8),
    .WRITE_BACK    (1'b0),
    .HOST          (1'b0)
  ) u_sched (
    .clk             (clk),
    .rst             (rst),
    .stream_access   (stream_read || word_write),
    .stream_write    (word_write),
    .stream_address  (word_write ? write_row : read_row),
    .wb_valid        (1'b0),
    .wb_address      (8'd0),
    .host_req        (1'b0),
    .host_write      (1'b0),
    .host_address    (8'd0),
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
  // SRAM and read slice
  // ---------------------------------------------------------------------------

  logic [255:0] read_word;

  iqeq_sram_256x256 u_buf (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (assembly),
    .read_data  (read_word)
  );

  iqeq_slice #(.WIDTH(256)) u_rd_slice (
    .clk  (clk),
    .load (read_capture),
    .d    (read_word),
    .q    (word)
  );

endmodule

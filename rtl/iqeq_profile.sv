// ============================================================================
// iqeq_profile.sv : profile SRAM and code extraction
// ============================================================================

module iqeq_profile (
  input  logic        clk,
  input  logic        rst,

  // Positive sample at its accept edge t+1
  input  logic        stream_read,
  input  logic [10:0] bin,
  input  logic [10:0] image,

  // Register file access
  input  logic        host_req,
  input  logic        host_write,
  input  logic [7:0]  host_address,
  input  logic [63:0] host_wdata,
  output logic        host_done,

  output logic [63:0] word,
  output logic [3:0]  code_pos,
  output logic [3:0]  code_neg
);

  // ---------------------------------------------------------------------------
  // Stream reads: bin k at t+1, bin -k at t+2
  // ---------------------------------------------------------------------------

  logic       image_read;
  logic       code_load;
  logic [6:0] image_row;
  logic [3:0] nibble_pos_s1;
  logic [3:0] nibble_pos_s2;
  logic [3:0] nibble_neg_s1;
  logic [3:0] nibble_neg_s2;
  logic [3:0] nibble_neg_s3;

  always_ff @(posedge clk) begin
    if (rst) begin
      image_read <= 1'b0;
      code_load  <= 1'b0;
    end else begin
      image_read <= stream_read;
      code_load  <= image_read;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_read) begin
      image_row     <= image[10:4];
      nibble_pos_s1 <= bin[3:0];
      nibble_neg_s1 <= image[3:0];
    end
    nibble_pos_s2 <= nibble_pos_s1;
    nibble_neg_s2 <= nibble_neg_s1;
    nibble_neg_s3 <= nibble_neg_s2;
  end

  logic       stream_access;
  logic [7:0] stream_address;

  assign stream_access  = stream_read || image_read;
  assign stream_address = stream_read ? {1'b1, bin[10:4]} : {1'b0, image_row};

  // ---------------------------------------------------------------------------
  // Port scheduler
  // ---------------------------------------------------------------------------

  logic       sram_enable;
  logic       sram_write;
  logic [7:0] sram_address;
  logic       read_capture;
  logic       head_load;
  logic       head_from_queue;
  logic       head_from_host;
  logic       spill_load;

  iqeq_port_sched #(
    .ADDRESS_WIDTH (8),
    .WRITE_BACK    (1'b0),
    .HOST          (1'b1)
  ) u_sched (
    .clk             (clk),
    .rst             (rst),
    .stream_access   (stream_access),
    .stream_write    (1'b0),
    .stream_address  (stream_address),
    .wb_valid        (1'b0),
    .wb_address      (8'd0),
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
  // SRAM and slices
  // ---------------------------------------------------------------------------

  logic [63:0] write_word;
  logic [63:0] read_word;

  iqeq_slice #(.WIDTH(64)) u_wr_slice (
    .clk  (clk),
    .load (head_load),
    .d    (host_wdata),
    .q    (write_word)
  );

  iqeq_sram_256x64 u_prof (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (write_word),
    .read_data  (read_word)
  );

  iqeq_slice #(.WIDTH(64)) u_rd_slice (
    .clk  (clk),
    .load (read_capture),
    .d    (read_word),
    .q    (word)
  );

  // ---------------------------------------------------------------------------
  // Codes of the pair
  // ---------------------------------------------------------------------------

  // The read slice holds the word of bin k from t+2 and that of bin -k from t+3
  always_ff @(posedge clk) begin
    if (code_load) begin
      code_pos <= word[4*nibble_pos_s2 +: 4];
    end
  end

  assign code_neg = word[4*nibble_neg_s3 +: 4];

endmodule

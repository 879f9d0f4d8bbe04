// ============================================================================
// iqeq.sv : widely-linear IQ-image equalizer, top level
// ============================================================================

module iqeq #(
  parameter int NUM_ENGINES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // FFT input
  input  logic        fft_valid,
  input  logic [11:0] fft_index,
  input  logic [15:0] fft_i,
  input  logic [15:0] fft_q,

  // Equalized pairs
  output logic        eq_valid,
  output logic [11:0] eq_index,
  output logic [15:0] eq_pos_i,
  output logic [15:0] eq_pos_q,
  output logic [15:0] eq_neg_i,
  output logic [15:0] eq_neg_q,

  // AHB-Lite slave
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

  // Scan
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  if (NUM_ENGINES < 1 || NUM_ENGINES > 2) begin : g_engines_check
    $error("iqeq: NUM_ENGINES must be 1 or 2");
  end

  // Stream edges after the capture edge t
  localparam int OPERAND_EDGE   = 3;
  localparam int DISPATCH_EDGE  = 4;
  localparam int OUTPUT_EDGE    = 11;
  localparam int FILTER_LATENCY = 5;
  localparam int OUTPUT_DELAY   = OUTPUT_EDGE - OPERAND_EDGE - FILTER_LATENCY - 1;

  // Error registers at t+13, start registers at t+4
  localparam int E_DELAY = OUTPUT_EDGE + 2 - DISPATCH_EDGE;

  if (OUTPUT_DELAY < 0) begin : g_latency_check
    $error("iqeq: the filter is too deep for the output edge");
  end

  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------

  logic rst_sync;
  logic hrst_sync;
  logic rst;
  logic hrst;

  iqeq_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync)
  );

  iqeq_sync u_hrst_sync (
    .clk (hclk),
    .d   (hresetn),
    .q   (hrst_sync)
  );

  assign rst  = !rst_sync;
  assign hrst = !hrst_sync;

  // ---------------------------------------------------------------------------
  // Bus: AHB slave, handshake and register file
  // ---------------------------------------------------------------------------

  logic         fab_req;
  logic [16:0]  fab_addr;
  logic         fab_write;
  logic [2:0]   fab_size;
  logic [31:0]  fab_wdata;
  logic         fab_done;
  logic [31:0]  fab_rdata;
  logic         fab_error;
  logic         core_in_reset;

  logic         core_req;
  logic [16:0]  core_addr;
  logic         core_write;
  logic [2:0]   core_size;
  logic [31:0]  core_wdata;
  logic         core_done;
  logic [31:0]  core_rdata;
  logic         core_error;

  logic         update_en;
  logic [3:0]   lambda_n;
  logic         drop_event;
  logic         seq_event;
  logic         skip_event;
  logic         update_event;
  logic         sat_event;
  logic         status_flag;
  logic         status_parity;
  logic         status_clean;
  logic         status_update;

  logic         mem_req;
  logic [1:0]   mem_sel;
  logic [10:0]  mem_addr;
  logic         mem_write;
  logic [116:0] mem_wdata;
  logic         mem_done;
  logic [116:0] mem_rdata;

  iqeq_ahb u_ahb (
    .hclk          (hclk),
    .hrst          (hrst),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hburst        (hburst),
    .hprot         (hprot),
    .hmastlock     (hmastlock),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .fab_req       (fab_req),
    .fab_addr      (fab_addr),
    .fab_write     (fab_write),
    .fab_size      (fab_size),
    .fab_wdata     (fab_wdata),
    .fab_done      (fab_done),
    .fab_rdata     (fab_rdata),
    .fab_error     (fab_error),
    .core_in_reset (core_in_reset)
  );

  iqeq_cdc u_cdc (
    .hclk          (hclk),
    .hrst          (hrst),
    .clk           (clk),
    .rst           (rst),
    .fab_req       (fab_req),
    .fab_addr      (fab_addr),
    .fab_write     (fab_write),
    .fab_size      (fab_size),
    .fab_wdata     (fab_wdata),
    .fab_done      (fab_done),
    .fab_rdata     (fab_rdata),
    .fab_error     (fab_error),
    .core_in_reset (core_in_reset),
    .core_req      (core_req),
    .core_addr     (core_addr),
    .core_write    (core_write),
    .core_size     (core_size),
    .core_wdata    (core_wdata),
    .core_done     (core_done),
    .core_rdata    (core_rdata),
    .core_error    (core_error)
  );

  iqeq_regfile u_regfile (
    .clk           (clk),
    .rst           (rst),
    .core_req      (core_req),
    .core_addr     (core_addr),
    .core_write    (core_write),
    .core_size     (core_size),
    .core_wdata    (core_wdata),
    .core_done     (core_done),
    .core_rdata    (core_rdata),
    .core_error    (core_error),
    .update_en     (update_en),
    .lambda_n      (lambda_n),
    .drop_event    (drop_event),
    .seq_event     (seq_event),
    .skip_event    (skip_event),
    .update_event  (update_event),
    .sat_event     (sat_event),
    .status_flag   (status_flag),
    .status_parity (status_parity),
    .status_clean  (status_clean),
    .status_update (status_update),
    .mem_req       (mem_req),
    .mem_sel       (mem_sel),
    .mem_addr      (mem_addr),
    .mem_write     (mem_write),
    .mem_wdata     (mem_wdata),
    .mem_done      (mem_done),
    .mem_rdata     (mem_rdata)
  );

  // ---------------------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------------------

  logic        accept_pos;
  logic        accept_neg;
  logic [10:0] port_bin;
  logic [10:0] port_image;
  logic [31:0] port_sample;
  logic        pos_s1;
  logic [2:0]  lane_s1;
  logic [31:0] sample_s1;
  logic        pos_s2;
  logic        pos_s4;
  logic [10:0] bin_s4;
  logic [3:0]  code_pos_s4;
  logic [3:0]  code_neg_s4;
  logic [3:0]  code_pos;
  logic [3:0]  code_neg;
  logic [1:0]  start;
  logic [3:0]  n_shadow;

  iqeq_input #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_input (
    .clk           (clk),
    .rst           (rst),
    .fft_valid     (fft_valid),
    .fft_index     (fft_index),
    .fft_i         (fft_i),
    .fft_q         (fft_q),
    .update_en     (update_en),
    .lambda_n      (lambda_n),
    .drop_event    (drop_event),
    .seq_event     (seq_event),
    .skip_event    (skip_event),
    .update_event  (update_event),
    .status_flag   (status_flag),
    .status_parity (status_parity),
    .status_clean  (status_clean),
    .status_update (status_update),
    .accept_pos    (accept_pos),
    .accept_neg    (accept_neg),
    .port_bin      (port_bin),
    .port_image    (port_image),
    .port_sample   (port_sample),
    .pos_s1        (pos_s1),
    .lane_s1       (lane_s1),
    .sample_s1     (sample_s1),
    .pos_s2        (pos_s2),
    .pos_s4        (pos_s4),
    .bin_s4        (bin_s4),
    .code_pos_s4   (code_pos_s4),
    .code_neg_s4   (code_neg_s4),
    .code_pos      (code_pos),
    .code_neg      (code_neg),
    .start         (start),
    .n_shadow      (n_shadow)
  );

  // ---------------------------------------------------------------------------
  // Memory access steering
  // ---------------------------------------------------------------------------

  logic         coef_done;
  logic         corr_done;
  logic         prof_done;
  logic [116:0] coef_word;
  logic [77:0]  corr_word;
  logic [63:0]  prof_word;

  assign mem_done  = coef_done || corr_done || prof_done;
  assign mem_rdata = (mem_sel == 2'd0) ? coef_word :
                     (mem_sel == 2'd1) ? 117'(corr_word) :
                                         117'(prof_word);

  // ---------------------------------------------------------------------------
  // Engine write-back merge
  // ---------------------------------------------------------------------------

  logic [1:0]         engine_wb_valid;
  logic [1:0][10:0]   engine_wb_pair;
  logic [1:0][111:0]  engine_wb_coef;
  logic [1:0][71:0]   engine_wb_corr;

  logic         wb_valid;
  logic [10:0]  wb_pair;
  logic [111:0] wb_coef;
  logic [71:0]  wb_corr;

  // Write-backs of the two engines are at least 4 cycles apart
  assign wb_valid = |engine_wb_valid;
  assign wb_pair  = engine_wb_valid[1] ? engine_wb_pair[1] : engine_wb_pair[0];
  assign wb_coef  = engine_wb_valid[1] ? engine_wb_coef[1] : engine_wb_coef[0];
  assign wb_corr  = engine_wb_valid[1] ? engine_wb_corr[1] : engine_wb_corr[0];

  // ---------------------------------------------------------------------------
  // Stores
  // ---------------------------------------------------------------------------

  logic [111:0] coef_pipe;
  logic [71:0]  corr_pipe;
  logic [255:0] buffer_word;

  iqeq_coef_store u_coef_store (
    .clk            (clk),
    .rst            (rst),
    .stream_read    (accept_pos),
    .stream_address (port_bin),
    .pipe_load      (pos_s2),
    .wb_valid       (wb_valid),
    .wb_address     (wb_pair),
    .wb_coef        (wb_coef),
    .host_req       (mem_req && (mem_sel == 2'd0)),
    .host_write     (mem_write),
    .host_address   (mem_addr),
    .host_wdata     (mem_wdata),
    .host_done      (coef_done),
    .word           (coef_word),
    .pipe           (coef_pipe)
  );

  iqeq_corr_store u_corr_store (
    .clk            (clk),
    .rst            (rst),
    .stream_read    (accept_pos),
    .stream_address (port_bin),
    .pipe_load      (pos_s2),
    .wb_valid       (wb_valid),
    .wb_address     (wb_pair),
    .wb_corr        (wb_corr),
    .host_req       (mem_req && (mem_sel == 2'd1)),
    .host_write     (mem_write),
    .host_address   (mem_addr),
    .host_wdata     (mem_wdata[77:0]),
    .host_done      (corr_done),
    .word           (corr_word),
    .pipe           (corr_pipe)
  );

  iqeq_profile u_profile (
    .clk          (clk),
    .rst          (rst),
    .stream_read  (accept_pos),
    .bin          (port_bin),
    .image        (port_image),
    .host_req     (mem_req && (mem_sel == 2'd2)),
    .host_write   (mem_write),
    .host_address (mem_addr[7:0]),
    .host_wdata   (mem_wdata[63:0]),
    .host_done    (prof_done),
    .word         (prof_word),
    .code_pos     (code_pos),
    .code_neg     (code_neg)
  );

  iqeq_pairbuf u_pairbuf (
    .clk         (clk),
    .rst         (rst),
    .test_enable (scan_en),
    .stream_read (accept_pos),
    .read_row    (port_image[10:3]),
    .lane_write  (accept_neg),
    .bin         (port_bin),
    .sample      (port_sample),
    .word        (buffer_word)
  );

  // ---------------------------------------------------------------------------
  // Crossbar and filter
  // ---------------------------------------------------------------------------

  logic [15:0] x_pos_i;
  logic [15:0] x_pos_q;
  logic [15:0] x_neg_i;
  logic [15:0] x_neg_q;
  logic [15:0] u_pos_i;
  logic [15:0] u_pos_q;
  logic [15:0] u_neg_i;
  logic [15:0] u_neg_q;

  iqeq_xbar u_xbar (
    .clk       (clk),
    .pos_s1    (pos_s1),
    .sample_s1 (sample_s1),
    .lane_s1   (lane_s1),
    .pos_s2    (pos_s2),
    .word      (buffer_word),
    .x_pos_i   (x_pos_i),
    .x_pos_q   (x_pos_q),
    .x_neg_i   (x_neg_i),
    .x_neg_q   (x_neg_q),
    .u_pos_i   (u_pos_i),
    .u_pos_q   (u_pos_q),
    .u_neg_i   (u_neg_i),
    .u_neg_q   (u_neg_q)
  );

  logic [63:0] filtered;
  logic        filtered_saturated;

  iqeq_filter #(
    .FILTER_LATENCY (FILTER_LATENCY)
  ) u_filter (
    .clk       (clk),
    .x_pos_i   (x_pos_i),
    .x_pos_q   (x_pos_q),
    .x_neg_i   (x_neg_i),
    .x_neg_q   (x_neg_q),
    .coef      (coef_word[111:0]),
    .eq_pos_i  (filtered[15:0]),
    .eq_pos_q  (filtered[31:16]),
    .eq_neg_i  (filtered[47:32]),
    .eq_neg_q  (filtered[63:48]),
    .saturated (filtered_saturated)
  );

  // ---------------------------------------------------------------------------
  // Pair control from dispatch to the output registers
  // ---------------------------------------------------------------------------

  localparam int LINE = OUTPUT_EDGE - DISPATCH_EDGE;

  logic [LINE:1]       line_valid;
  logic [LINE:1][10:0] line_bin;
  logic [LINE:1][7:0]  line_codes;
  logic [LINE:1][1:0]  line_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= '0;
      line_start <= '0;
    end else begin
      line_valid <= {line_valid[LINE-1:1], pos_s4};
      line_start <= {line_start[LINE-1:1], start};
    end
  end

  always_ff @(posedge clk) begin
    line_bin   <= {line_bin[LINE-1:1], bin_s4};
    line_codes <= {line_codes[LINE-1:1], code_neg_s4, code_pos_s4};
  end

  // ---------------------------------------------------------------------------
  // Output pipeline toward the east edge and output registers
  // ---------------------------------------------------------------------------

  localparam int FILTER_EDGE = OPERAND_EDGE + FILTER_LATENCY;

  logic [OUTPUT_DELAY:0][63:0] pipe;
  logic [OUTPUT_DELAY:1]       pipe_saturated;

  assign pipe[0] = filtered;

  for (genvar stage = 1; stage <= OUTPUT_DELAY; stage++) begin : g_pipe
    iqeq_slice #(.WIDTH(64)) u_pipe_slice (
      .clk  (clk),
      .load (line_valid[FILTER_EDGE + stage - 1 - DISPATCH_EDGE]),
      .d    (pipe[stage-1]),
      .q    (pipe[stage])
    );

    // Plain flop beside the slice, whose instances are placed as bit columns
    logic saturated_in;

    if (stage == 1) begin : g_first
      assign saturated_in = filtered_saturated;
    end else begin : g_next
      assign saturated_in = pipe_saturated[stage-1];
    end

    always_ff @(posedge clk) begin
      if (line_valid[FILTER_EDGE + stage - 1 - DISPATCH_EDGE]) begin
        pipe_saturated[stage] <= saturated_in;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      eq_valid  <= 1'b0;
      sat_event <= 1'b0;
    end else begin
      eq_valid  <= line_valid[LINE-1];
      sat_event <= line_valid[LINE-1] & pipe_saturated[OUTPUT_DELAY];
    end
  end

  always_ff @(posedge clk) begin
    if (line_valid[LINE-1]) begin
      eq_index <= {1'b0, line_bin[LINE-1]};
      eq_pos_i <= pipe[OUTPUT_DELAY][15:0];
      eq_pos_q <= pipe[OUTPUT_DELAY][31:16];
      eq_neg_i <= pipe[OUTPUT_DELAY][47:32];
      eq_neg_q <= pipe[OUTPUT_DELAY][63:48];
    end
  end

  // ---------------------------------------------------------------------------
  // Slicer
  // ---------------------------------------------------------------------------

  logic [1:0]  error_valid;
  logic [16:0] e_pos_i;
  logic [16:0] e_pos_q;
  logic [16:0] e_neg_i;
  logic [16:0] e_neg_q;

  iqeq_slicer u_slicer (
    .clk         (clk),
    .rst         (rst),
    .dispatch    (line_start[LINE]),
    .code_pos    (line_codes[LINE][3:0]),
    .code_neg    (line_codes[LINE][7:4]),
    .eq_pos_i    (eq_pos_i),
    .eq_pos_q    (eq_pos_q),
    .eq_neg_i    (eq_neg_i),
    .eq_neg_q    (eq_neg_q),
    .error_valid (error_valid),
    .e_pos_i     (e_pos_i),
    .e_pos_q     (e_pos_q),
    .e_neg_i     (e_neg_i),
    .e_neg_q     (e_neg_q)
  );

  // ---------------------------------------------------------------------------
  // Update engines
  // ---------------------------------------------------------------------------

  iqeq_engine #(
    .E_DELAY (E_DELAY)
  ) u_engine0 (
    .clk         (clk),
    .rst         (rst),
    .test_enable (scan_en),
    .start       (start[0]),
    .pair        (bin_s4),
    .n           (n_shadow),
    .x_pos_i     (u_pos_i),
    .x_pos_q     (u_pos_q),
    .x_neg_i     (u_neg_i),
    .x_neg_q     (u_neg_q),
    .coef        (coef_pipe),
    .corr        (corr_pipe),
    .error_valid (error_valid[0]),
    .e_pos_i     (e_pos_i),
    .e_pos_q     (e_pos_q),
    .e_neg_i     (e_neg_i),
    .e_neg_q     (e_neg_q),
    .wb_valid    (engine_wb_valid[0]),
    .wb_pair     (engine_wb_pair[0]),
    .wb_coef     (engine_wb_coef[0]),
    .wb_corr     (engine_wb_corr[0])
  );

  if (NUM_ENGINES > 1) begin : g_second
    iqeq_engine #(
      .E_DELAY (E_DELAY)
    ) u_engine1 (
      .clk         (clk),
      .rst         (rst),
      .test_enable (scan_en),
      .start       (start[1]),
      .pair        (bin_s4),
      .n           (n_shadow),
      .x_pos_i     (u_pos_i),
      .x_pos_q     (u_pos_q),
      .x_neg_i     (u_neg_i),
      .x_neg_q     (u_neg_q),
      .coef        (coef_pipe),
      .corr        (corr_pipe),
      .error_valid (error_valid[1]),
      .e_pos_i     (e_pos_i),
      .e_pos_q     (e_pos_q),
      .e_neg_i     (e_neg_i),
      .e_neg_q     (e_neg_q),
      .wb_valid    (engine_wb_valid[1]),
      .wb_pair     (engine_wb_pair[1]),
      .wb_coef     (engine_wb_coef[1]),
      .wb_corr     (engine_wb_corr[1])
    );
  end else begin : g_single
    assign engine_wb_valid[1] = 1'b0;
    assign engine_wb_pair[1]  = '0;
    assign engine_wb_coef[1]  = '0;
    assign engine_wb_corr[1]  = '0;
  end

  // ---------------------------------------------------------------------------
  // Spare cells
  // ---------------------------------------------------------------------------

  // One group for each site of the placement grid that lies in the
  // standard-cell area. The flow stops if the counts differ.
  localparam int SPARE_GROUPS = 50;

  for (genvar group = 0; group < SPARE_GROUPS; group++) begin : g_spare
    iqeq_spare_group u_group ();
  end

endmodule

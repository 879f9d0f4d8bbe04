// ============================================================================
// iqeq_lockstep_tb.sv : main-line RTL against release 2.1 RTL, cycle by cycle
// ============================================================================

`timescale 1ns / 1ps

module iqeq_lockstep_tb;

  // --------------------------------------------------------------------------
  // Sweep and limits
  // --------------------------------------------------------------------------

  // An offset counts clk edges from the hclk edge that ends a transfer's
  // address phase to the clk edge that samples bin -2048.
  localparam int OFFSET_FIRST   = -24;
  localparam int OFFSET_LAST    = 56;
  localparam int OFFSETS        = OFFSET_LAST - OFFSET_FIRST + 1;

  localparam int LEAD_HCLK      = 9;
  localparam int FABRIC_START   = 6;
  localparam int CORE_START     = 40;
  localparam int HOLDOFF_CYCLES = 20;
  localparam int CYCLE_LIMIT    = 600_000;
  localparam int STALL_LIMIT    = 600;
  localparam int TRANSFER_LIMIT = 40;
  localparam int MAX_TRANSFERS  = 1 << 14;

  localparam logic [16:0] ADDR_ID       = 17'h00;
  localparam logic [16:0] ADDR_CTRL     = 17'h04;
  localparam logic [16:0] ADDR_LAMBDA   = 17'h08;
  localparam logic [16:0] ADDR_STATUS   = 17'h0C;
  localparam logic [16:0] ADDR_DROP     = 17'h10;
  localparam logic [16:0] ADDR_SEQ      = 17'h14;
  localparam logic [16:0] ADDR_SKIP     = 17'h18;
  localparam logic [16:0] ADDR_UPDATE   = 17'h1C;
  localparam logic [16:0] ADDR_MEM_ADDR = 17'h20;
  localparam logic [16:0] ADDR_MEM_CMD  = 17'h24;
  localparam logic [16:0] ADDR_SAT      = 17'h28;
  localparam logic [16:0] ADDR_UNMAPPED = 17'h2C;
  localparam logic [16:0] ADDR_DATA0    = 17'h30;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  localparam logic [1:0] RESULT_OKAY  = 2'd0;
  localparam logic [1:0] RESULT_ERROR = 2'd1;
  localparam logic [1:0] RESULT_CUT   = 2'd2;

  // --------------------------------------------------------------------------
  // Shared inputs
  // --------------------------------------------------------------------------

  logic        clk       = 1'b0;
  logic        rst_n     = 1'b0;
  logic        hclk      = 1'b0;
  logic        hresetn   = 1'b0;

  logic        fft_valid = 1'b0;
  logic [11:0] fft_index = '0;
  logic [15:0] fft_i     = '0;
  logic [15:0] fft_q     = '0;

  logic        hsel      = 1'b0;
  logic [16:0] haddr     = '0;
  logic [1:0]  htrans    = HTRANS_IDLE;
  logic        hwrite    = 1'b0;
  logic [2:0]  hsize     = 3'd2;
  logic [2:0]  hburst    = 3'd0;
  logic [3:0]  hprot     = 4'b0011;
  logic        hmastlock = 1'b0;
  logic [31:0] hwdata    = '0;
  logic        hready;

  logic        scan_en   = 1'b0;
  logic [7:0]  scan_in   = '0;

  // --------------------------------------------------------------------------
  // Main-line design
  // --------------------------------------------------------------------------

  logic        eq_valid_main;
  logic [11:0] eq_index_main;
  logic [15:0] eq_pos_i_main;
  logic [15:0] eq_pos_q_main;
  logic [15:0] eq_neg_i_main;
  logic [15:0] eq_neg_q_main;
  logic        hreadyout_main;
  logic        hresp_main;
  logic [31:0] hrdata_main;
  logic [7:0]  scan_out_main;

  iqeq u_main (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .fft_valid (fft_valid),
    .fft_index (fft_index),
    .fft_i     (fft_i),
    .fft_q     (fft_q),
    .eq_valid  (eq_valid_main),
    .eq_index  (eq_index_main),
    .eq_pos_i  (eq_pos_i_main),
    .eq_pos_q  (eq_pos_q_main),
    .eq_neg_i  (eq_neg_i_main),
    .eq_neg_q  (eq_neg_q_main),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hmastlock (hmastlock),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout_main),
    .hresp     (hresp_main),
    .hrdata    (hrdata_main),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out_main)
  );

  // --------------------------------------------------------------------------
  // Release 2.1 design, modules renamed
  // --------------------------------------------------------------------------

  logic        eq_valid_reference;
  logic [11:0] eq_index_reference;
  logic [15:0] eq_pos_i_reference;
  logic [15:0] eq_pos_q_reference;
  logic [15:0] eq_neg_i_reference;
  logic [15:0] eq_neg_q_reference;
  logic        hreadyout_reference;
  logic        hresp_reference;
  logic [31:0] hrdata_reference;
  logic [7:0]  scan_out_reference;

  release21_iqeq u_reference (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .fft_valid (fft_valid),
    .fft_index (fft_index),
    .fft_i     (fft_i),
    .fft_q     (fft_q),
    .eq_valid  (eq_valid_reference),
    .eq_index  (eq_index_reference),
    .eq_pos_i  (eq_pos_i_reference),
    .eq_pos_q  (eq_pos_q_reference),
    .eq_neg_i  (eq_neg_i_reference),
    .eq_neg_q  (eq_neg_q_reference),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hmastlock (hmastlock),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout_reference),
    .hresp     (hresp_reference),
    .hrdata    (hrdata_reference),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out_reference)
  );

  // Both slaves see the main line's hreadyout. The comparison stops
  // at the first difference, before the two could drift apart on it.
  assign hready = hreadyout_main;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  int hclk_phase_ps = 1250;

  initial begin : core_clock
    forever #0.5 clk = ~clk;
  end

  // clk rises at 0.5 ns modulo 1 ns, so that phase would put both clocks on
  // one instant and leave the order of the two domains to the simulator.
  // Every other phase gives the same order of edges, since hclk's period is
  // exactly four of clk's.
  initial begin : fabric_clock
    void'($value$plusargs("hclk_phase_ps=%d", hclk_phase_ps));
    if (hclk_phase_ps < 0 || hclk_phase_ps >= 4000 || hclk_phase_ps % 1000 == 500) begin
      $display("LOCKSTEP FAIL: +hclk_phase_ps=%0d must lie in 0 to 3999 and avoid 500 modulo 1000",
               hclk_phase_ps);
      $finish;
    end
    #(hclk_phase_ps / 1000.0);
    forever #2.0 hclk = ~hclk;
  end

  // --------------------------------------------------------------------------
  // Run state and failure reports
  // --------------------------------------------------------------------------

  string phase_name   = "power-up";
  int    trial_offset = 0;
  bit    stopped      = 1'b0;

  int    cycle        = 0;
  int    hclk_edge    = 0;
  int    clk_at_hclk  = 0;

  task automatic bench_fail(input string message);
    if (!stopped) begin
      $display("LOCKSTEP FAIL: %s (phase %s, offset %0d, clk edge %0d, time %0t)",
               message, phase_name, trial_offset, cycle, $time);
    end
    stopped = 1'b1;
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Comparison
  // --------------------------------------------------------------------------

  bit     compare_on    = 1'b0;
  longint clk_compared  = 0;
  longint hclk_compared = 0;

  always @(rst_n, hresetn) begin
    if (rst_n === 1'b1 && hresetn === 1'b1) begin
      compare_on = 1'b1;
    end
  end

  task automatic report_mismatch(input string domain, input string port, input string main_line,
                                 input string reference);
    if (!stopped) begin
      $display("LOCKSTEP MISMATCH: %s at %0t ps on a rising %s edge (clk edge %0d, hclk edge %0d): main line %s, release 2.1 %s (phase %s, offset %0d)",
               port, $time, domain, cycle, hclk_edge, main_line, reference, phase_name, trial_offset);
      $display("LOCKSTEP FAIL: the designs differ");
    end
    stopped = 1'b1;
    $finish;
  endtask

  `define COMPARE_PORT(port) \
    if (port``_main !== port``_reference) begin \
      report_mismatch(domain, `"port`", $sformatf("'h%h", port``_main), $sformatf("'h%h", port``_reference)); \
    end

  task automatic compare_ports(input string domain);
    `COMPARE_PORT(eq_valid)
    `COMPARE_PORT(eq_index)
    `COMPARE_PORT(eq_pos_i)
    `COMPARE_PORT(eq_pos_q)
    `COMPARE_PORT(eq_neg_i)
    `COMPARE_PORT(eq_neg_q)
    `COMPARE_PORT(hreadyout)
    `COMPARE_PORT(hresp)
    `COMPARE_PORT(hrdata)
    `COMPARE_PORT(scan_out)
  endtask

  `undef COMPARE_PORT

  always @(posedge clk) begin : clk_compare
    if (compare_on && !stopped) begin
      compare_ports("clk");
      clk_compared++;
    end
  end

  always @(posedge hclk) begin : hclk_compare
    if (compare_on && !stopped) begin
      compare_ports("hclk");
      hclk_compared++;
    end
  end

  // --------------------------------------------------------------------------
  // Data
  // --------------------------------------------------------------------------

  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [15:0] qam_level(input logic [1:0] symbol);
    case (symbol)
      2'd0:    return -16'sd12288;
      2'd1:    return -16'sd4096;
      2'd2:    return 16'sd4096;
      default: return 16'sd12288;
    endcase
  endfunction

  // 16-QAM with noise, and one sample in 64 near full scale for the
  // saturation flags
  function automatic logic [31:0] qam_sample();
    logic [31:0] bits;
    logic [15:0] in_phase;
    logic [15:0] quadrature;
    bits       = next_random();
    in_phase   = qam_level(bits[1:0]) + {{7{bits[12]}}, bits[12:4]};
    quadrature = qam_level(bits[3:2]) + {{7{bits[21]}}, bits[21:13]};
    if (bits[31:26] == 6'd0) begin
      in_phase = 16'sd32000;
    end
    return {quadrature, in_phase};
  endfunction

  function automatic logic [116:0] coefficient_word();
    logic [31:0] first;
    logic [31:0] second;
    logic [13:0] w11_re;
    logic [13:0] w11_im;
    logic [13:0] w12_re;
    logic [13:0] w12_im;
    logic [13:0] w21_re;
    logic [13:0] w21_im;
    logic [13:0] w22_re;
    logic [13:0] w22_im;
    first  = next_random();
    second = next_random();
    w11_re = 14'sd4096 + {{6{first[7]}}, first[7:0]};
    w11_im = {{8{first[13]}}, first[13:8]};
    w12_re = {{6{first[21]}}, first[21:14]};
    w12_im = {{6{first[29]}}, first[29:22]};
    w21_re = {{6{second[7]}}, second[7:0]};
    w21_im = {{8{second[13]}}, second[13:8]};
    w22_re = 14'sd4096 + {{6{second[21]}}, second[21:14]};
    w22_im = {{6{second[29]}}, second[29:22]};
    return {5'd0, w22_im, w22_re, w21_im, w21_re, w12_im, w12_re, w11_im, w11_re};
  endfunction

  function automatic logic [77:0] correlation_word();
    logic [31:0] first;
    logic [31:0] second;
    logic [17:0] p11;
    logic [17:0] p22;
    logic [17:0] p12_re;
    logic [17:0] p12_im;
    first  = next_random();
    second = next_random();
    p11    = 18'd16384 + {7'd0, first[10:0]};
    p22    = 18'd16384 + {7'd0, second[10:0]};
    p12_re = {{9{first[19]}}, first[19:11]};
    p12_im = {{9{second[19]}}, second[19:11]};
    return {6'd0, p12_im, p12_re, p22, p11};
  endfunction

  // Bins 0 and -2048 excluded, some pilots, QAM orders 16 to 256 elsewhere
  function automatic logic [3:0] profile_code(input int index);
    if (index == 0 || index == 2048) begin
      return 4'd0;
    end
    if (index % 29 == 13) begin
      return 4'd1;
    end
    return 4'(4 + index % 5);
  endfunction

  // --------------------------------------------------------------------------
  // Memory contents
  // --------------------------------------------------------------------------

  // Neither reset clears the SRAMs, so both designs start from the same
  // words, written straight into the behavioural models.
  `define PRELOAD(design) \
    design.u_coef_store.u_coef0.u_macro.u_model.mem[pair] = coefficient[38:0]; \
    design.u_coef_store.u_coef1.u_macro.u_model.mem[pair] = coefficient[77:39]; \
    design.u_coef_store.u_coef2.u_macro.u_model.mem[pair] = coefficient[116:78]; \
    design.u_corr_store.u_corr0.u_macro.u_model.mem[pair] = correlation[38:0]; \
    design.u_corr_store.u_corr1.u_macro.u_model.mem[pair] = correlation[77:39]; \
    if (pair < 256) begin \
      design.u_profile.u_prof.u_macro.u_model.mem[pair] = codes; \
      design.u_pairbuf.u_buf.u_macro.u_model.mem[pair]  = buffer; \
    end

  task automatic preload();
    logic [116:0] coefficient;
    logic [77:0]  correlation;
    logic [63:0]  codes;
    logic [255:0] buffer;
    for (int pair = 0; pair < 2048; pair++) begin
      coefficient = coefficient_word();
      correlation = correlation_word();
      for (int lane = 0; lane < 16; lane++) begin
        codes[4*lane +: 4] = profile_code(16 * pair + lane);
      end
      for (int lane = 0; lane < 8; lane++) begin
        buffer[32*lane +: 32] = qam_sample();
      end
      `PRELOAD(u_main)
      `PRELOAD(u_reference)
    end
  endtask

  `undef PRELOAD

  // --------------------------------------------------------------------------
  // AHB-Lite master (hclk domain)
  // --------------------------------------------------------------------------

  // A planned transfer names the hclk edge that must end its address phase.
  logic        transfer_write  [MAX_TRANSFERS];
  logic [16:0] transfer_addr   [MAX_TRANSFERS];
  logic [31:0] transfer_data   [MAX_TRANSFERS];
  int          transfer_edge   [MAX_TRANSFERS];
  logic [1:0]  transfer_result [MAX_TRANSFERS];

  int posted    = 0;
  int completed = 0;

  int fabric_reset_request = 0;
  int fabric_reset_taken   = 0;
  int fabric_reset_edge    = 0;
  int fabric_reset_cycles  = 0;
  int fabric_reset_left    = 0;
  bit fabric_started       = 1'b0;

  int address_index = 0;
  int data_index    = 0;
  int next_index    = 0;
  bit address_busy  = 1'b0;
  bit data_busy     = 1'b0;
  int data_cycles   = 0;

  task automatic cut_transfer(input int index);
    transfer_result[index] = RESULT_CUT;
    completed++;
  endtask

  always @(posedge hclk) begin : bus_master
    logic level;

    hclk_edge++;
    clk_at_hclk = cycle;

    // Fabric reset input
    level = hresetn;
    if (!fabric_started) begin
      if (hclk_edge >= FABRIC_START) begin
        level          = 1'b1;
        fabric_started = 1'b1;
      end
    end else if (fabric_reset_request != fabric_reset_taken &&
                 (fabric_reset_edge == 0 || hclk_edge + 1 >= fabric_reset_edge)) begin
      if (fabric_reset_edge != 0 && hclk_edge + 1 > fabric_reset_edge) begin
        bench_fail($sformatf("fabric reset planned for hclk edge %0d, missed", fabric_reset_edge));
      end
      fabric_reset_taken = fabric_reset_request;
      fabric_reset_left  = fabric_reset_cycles;
      level              = 1'b0;
    end else if (fabric_reset_left > 0) begin
      fabric_reset_left--;
      if (fabric_reset_left == 0) begin
        level = 1'b1;
      end
    end
    hresetn <= level;

    // Open transfers
    if (fabric_started && hresetn !== 1'b1) begin
      if (address_busy) begin
        cut_transfer(address_index);
      end
      if (data_busy) begin
        cut_transfer(data_index);
      end
      address_busy = 1'b0;
      data_busy    = 1'b0;
    end else if (fabric_started) begin
      if (data_busy) begin
        data_cycles++;
        if (hready === 1'b1) begin
          transfer_result[data_index] = (hresp_main === 1'b1) ? RESULT_ERROR : RESULT_OKAY;
          if (!transfer_write[data_index]) begin
            transfer_data[data_index] = hrdata_main;
          end
          data_busy = 1'b0;
          completed++;
        end else if (data_cycles > TRANSFER_LIMIT) begin
          bench_fail($sformatf("transfer %0d to 'h%05h open for %0d hclk cycles", data_index,
                               transfer_addr[data_index], data_cycles));
        end
      end
      if (address_busy && hready === 1'b1) begin
        if (transfer_edge[address_index] != 0 && transfer_edge[address_index] != hclk_edge) begin
          bench_fail($sformatf("transfer %0d planned for hclk edge %0d, address phase ended at %0d",
                               address_index, transfer_edge[address_index], hclk_edge));
        end
        address_busy = 1'b0;
        data_busy    = 1'b1;
        data_index   = address_index;
        data_cycles  = 0;
        hwdata      <= transfer_write[data_index] ? transfer_data[data_index] : 32'h0;
      end
    end

    // Next address phase, pipelined behind an open data phase
    if (!address_busy && next_index < posted && transfer_edge[next_index] != 0 &&
        transfer_edge[next_index] <= hclk_edge) begin
      bench_fail($sformatf("transfer %0d planned for hclk edge %0d, not started in time", next_index,
                           transfer_edge[next_index]));
    end
    if (!address_busy && next_index < posted && fabric_started && hresetn === 1'b1 &&
        (transfer_edge[next_index] == 0 || transfer_edge[next_index] == hclk_edge + 1)) begin
      address_index = next_index;
      address_busy  = 1'b1;
      next_index++;
      hsel   <= 1'b1;
      htrans <= HTRANS_NONSEQ;
      haddr  <= transfer_addr[address_index];
      hwrite <= transfer_write[address_index];
      hsize  <= 3'd2;
    end else if (!address_busy) begin
      hsel   <= 1'b0;
      htrans <= HTRANS_IDLE;
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer primitives (clk domain)
  // --------------------------------------------------------------------------

  int core_reset_left = 0;
  int starts          = 0;
  int samples_sent    = 0;
  int core_resets     = 0;
  int fabric_resets   = 0;
  int lambda_writes   = 0;

  // Inputs are driven right after an edge, for the next one.
  task automatic tick();
    @(posedge clk);
    cycle++;
    fft_valid <= 1'b0;
    if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        rst_n  <= 1'b1;
        starts  = 0;
      end
    end
    if (cycle > CYCLE_LIMIT) begin
      bench_fail($sformatf("watchdog: no end within %0d clk cycles", CYCLE_LIMIT));
    end
  endtask

  task automatic ticks(input int count);
    repeat (count) begin
      tick();
    end
  endtask

  task automatic wait_until(input int edge_number);
    if (cycle > edge_number) begin
      bench_fail($sformatf("clk edge %0d planned, already at %0d", edge_number, cycle));
    end
    while (cycle < edge_number) begin
      tick();
    end
  endtask

  // rst_n is sampled low at the next count edges.
  task automatic core_reset(input int count);
    rst_n          <= 1'b0;
    core_reset_left = count;
    core_resets++;
  endtask

  // hresetn is sampled low at count hclk edges, from the edge given (0: next).
  task automatic fabric_reset(input int count, input int edge_number);
    fabric_reset_cycles = count;
    fabric_reset_edge   = edge_number;
    fabric_reset_request++;
    fabric_resets++;
  endtask

  task automatic post(input logic write, input logic [16:0] addr, input logic [31:0] data,
                      input int edge_number);
    if (posted >= MAX_TRANSFERS) begin
      bench_fail("too many transfers");
    end
    transfer_write[posted]  = write;
    transfer_addr[posted]   = addr;
    transfer_data[posted]   = data;
    transfer_edge[posted]   = edge_number;
    transfer_result[posted] = RESULT_CUT;
    posted++;
    if (write && addr == ADDR_LAMBDA) begin
      lambda_writes++;
    end
  endtask

  task automatic wait_bus();
    int last;
    int stalled;
    last    = completed;
    stalled = 0;
    while (completed != posted) begin
      tick();
      stalled = (completed == last) ? stalled + 1 : 0;
      last    = completed;
      if (stalled > STALL_LIMIT) begin
        bench_fail($sformatf("no transfer completed in %0d clk cycles, %0d open", STALL_LIMIT,
                             posted - completed));
      end
    end
  endtask

  task automatic write_register(input logic [16:0] addr, input logic [31:0] data);
    post(1'b1, addr, data, 0);
    wait_bus();
  endtask

  task automatic read_register(input logic [16:0] addr, output logic [31:0] data);
    int index;
    index = posted;
    post(1'b0, addr, 32'h0, 0);
    wait_bus();
    if (transfer_result[index] != RESULT_OKAY) begin
      bench_fail($sformatf("read of 'h%05h did not get OKAY", addr));
    end
    data = transfer_data[index];
  endtask

  // Plans a transfer whose address phase ends at an hclk edge E and returns
  // the clk edge that must sample bin -2048 for the offset, at or after the
  // earliest edge given.
  task automatic plan_transfer(input logic write, input logic [16:0] addr, input logic [31:0] data,
                               input int offset, input int earliest, output int start_edge);
    int edge_number;
    int last_clk;
    edge_number = hclk_edge + LEAD_HCLK;
    last_clk    = clk_at_hclk + 4 * LEAD_HCLK;
    while (last_clk + offset < earliest) begin
      edge_number++;
      last_clk += 4;
    end
    post(write, addr, data, edge_number);
    start_edge = last_clk + offset;
  endtask

  // --------------------------------------------------------------------------
  // Stream
  // --------------------------------------------------------------------------

  task automatic put_sample(input int bin);
    logic [31:0] value;
    value      = qam_sample();
    fft_valid <= 1'b1;
    fft_index <= 12'(bin);
    fft_i     <= value[15:0];
    fft_q     <= value[31:16];
    samples_sent++;
    if (bin == -2048) begin
      starts++;
    end
  endtask

  // Spacing of 4 cycles, plus up to gap more
  task automatic send_bins(input int first, input int last, input int gap);
    for (int bin = first; bin <= last; bin++) begin
      put_sample(bin);
      ticks(4 + ((gap > 0) ? int'(next_random() % (gap + 1)) : 0));
    end
  endtask

  // Bins -2048 to -2044, pairs 1 to 4 and bin 2047
  task automatic short_symbol(input int gap);
    send_bins(-2048, -2044, gap);
    send_bins(1, 4, gap);
    send_bins(2047, 2047, gap);
  endtask

  function automatic int next_parity();
    return (starts % 2 == 0) ? 1 : 0;
  endfunction

  task automatic start_on_parity_one();
    if (next_parity() != 1) begin
      short_symbol(0);
    end
  endtask

  // After a reset whose effect on the first bin -2048 is not planned
  task automatic sync_parity();
    logic [31:0] status;
    read_register(ADDR_STATUS, status);
    starts = status[1] ? 1 : 0;
  endtask

  // Copy at 0 and UPDATE_EN at 0, ready for a start of parity 1
  task automatic copy_zero();
    write_register(ADDR_CTRL, 32'd0);
    start_on_parity_one();
    short_symbol(0);
    short_symbol(0);
  endtask

  // Copy at 1 and UPDATE_EN at 1, ready for a start of parity 1
  task automatic copy_one();
    write_register(ADDR_CTRL, 32'd1);
    start_on_parity_one();
    short_symbol(0);
    short_symbol(0);
  endtask

  // --------------------------------------------------------------------------
  // Sweep records
  // --------------------------------------------------------------------------

  // One bit for each offset, offset OFFSET_FIRST at bit 0
  logic [OFFSETS-1:0] ctrl_set_taken     = '0;
  logic [OFFSETS-1:0] ctrl_clear_taken   = '0;
  logic [OFFSETS-1:0] status_set_seen    = '0;
  logic [OFFSETS-1:0] status_clear_seen  = '0;
  int                 ctrl_writes [4]    = '{0, 0, 0, 0};
  int                 status_reads [2]   = '{0, 0};
  int                 parity_zero_loads  = 0;
  bit                 copy_seen          = 1'b0;
  int                 load_boundary      = OFFSET_LAST + 1;
  int                 load_probes        = 0;
  int                 final_update_count = 0;
  int                 final_sat_count    = 0;
  int                 copy_kept_reads    = 0;

  function automatic string offset_ranges(input logic [OFFSETS-1:0] flags, input bit value);
    string text;
    int    first;
    text  = "";
    first = -1;
    for (int index = 0; index <= OFFSETS; index++) begin
      if (index < OFFSETS && flags[index] == value) begin
        if (first < 0) begin
          first = index;
        end
      end else if (first >= 0) begin
        if (text != "") begin
          text = {text, ", "};
        end
        text  = {text, $sformatf("%+0d to %+0d", first + OFFSET_FIRST, index - 1 + OFFSET_FIRST)};
        first = -1;
      end
    end
    if (text == "") begin
      text = "none";
    end
    return text;
  endfunction

  function automatic int count_flags(input logic [OFFSETS-1:0] flags, input bit value);
    int count;
    count = 0;
    for (int index = 0; index < OFFSETS; index++) begin
      count += (flags[index] == value);
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // CTRL write around bin -2048
  // --------------------------------------------------------------------------

  task automatic ctrl_window(input int offset, input bit value);
    int          start_edge;
    int          parity;
    bit          copy_before;
    logic [31:0] status;

    parity      = next_parity();
    copy_before = copy_seen;
    plan_transfer(1'b1, ADDR_CTRL, {31'd0, value}, offset, cycle + 1, start_edge);
    wait_until(start_edge - 1);
    short_symbol(0);
    wait_bus();

    read_register(ADDR_STATUS, status);
    if (status[1] != parity[0]) begin
      bench_fail($sformatf("STATUS reads parity %0d, the plan has %0d", status[1], parity));
    end
    copy_seen = status[3];
    ctrl_writes[2 * parity + value]++;
    if (parity == 1 && value) begin
      ctrl_set_taken[offset - OFFSET_FIRST] = (status[3] == 1'b1);
    end else if (parity == 1) begin
      ctrl_clear_taken[offset - OFFSET_FIRST] = (status[3] == 1'b0);
    end else if (status[3] != copy_before) begin
      parity_zero_loads++;
    end
  endtask

  // --------------------------------------------------------------------------
  // STATUS read around bin -2048
  // --------------------------------------------------------------------------

  // A start of parity 1 changes the copy to new_copy here.
  task automatic status_window(input int offset, input bit new_copy);
    int          start_edge;
    int          parity;
    int          index;
    logic [31:0] status;

    parity = next_parity();
    index  = posted;
    plan_transfer(1'b0, ADDR_STATUS, 32'h0, offset, cycle + 1, start_edge);
    wait_until(start_edge - 1);
    short_symbol(2);
    wait_bus();
    if (transfer_result[index] != RESULT_OKAY) begin
      bench_fail("planned STATUS read did not get OKAY");
    end

    status = transfer_data[index];
    status_reads[parity]++;
    if (parity == 1 && new_copy) begin
      status_set_seen[offset - OFFSET_FIRST] = (status[3] == 1'b1);
    end else if (parity == 1) begin
      status_clear_seen[offset - OFFSET_FIRST] = (status[3] == 1'b0);
    end else if (status[3] != new_copy) begin
      parity_zero_loads++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Power-up and sweeps
  // --------------------------------------------------------------------------

  task automatic power_up();
    logic [31:0] data;
    phase_name = "power-up";
    wait_until(CORE_START);
    rst_n <= 1'b1;
    ticks(HOLDOFF_CYCLES);
    read_register(ADDR_ID, data);
    write_register(ADDR_LAMBDA, 32'd5);
    write_register(ADDR_CTRL, 32'd0);
    read_register(ADDR_STATUS, data);
  endtask

  // Four starts for each offset, parities 1, 0, 1, 0, each read near it.
  // The copy changes at both starts of parity 1.
  task automatic status_sweep();
    phase_name = "STATUS sweep";
    copy_zero();
    for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
      trial_offset = offset;
      write_register(ADDR_CTRL, 32'd1);
      status_window(offset, 1'b1);
      status_window(offset, 1'b1);
      write_register(ADDR_CTRL, 32'd0);
      status_window(offset, 1'b0);
      status_window(offset, 1'b0);
    end
  endtask

  // Four starts for each offset, parities 1, 0, 1, 0, with a set, clear,
  // clear and set of UPDATE_EN near them. The writes between them make the
  // old value differ from the one written. The copy is 1 for two of the
  // four symbols either way, so SKIP_COUNT is read after each pair of them.
  task automatic ctrl_sweep();
    logic [31:0] data;
    phase_name = "CTRL sweep";
    copy_zero();
    for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
      trial_offset = offset;
      if ((offset - OFFSET_FIRST) % 3 == 0) begin
        write_register(ADDR_LAMBDA, (offset % 9 == 0) ? 32'd9 : 32'(4 + (offset - OFFSET_FIRST) % 5));
      end
      ctrl_window(offset, 1'b1);
      ctrl_window(offset, 1'b0);
      read_register(ADDR_SKIP, data);
      write_register(ADDR_CTRL, 32'd1);
      ctrl_window(offset, 1'b0);
      ctrl_window(offset, 1'b1);
      read_register(ADDR_SKIP, data);
      write_register(ADDR_CTRL, 32'd0);
    end
    for (int index = OFFSETS - 1; index >= 0; index--) begin
      if (ctrl_set_taken[index]) begin
        load_boundary = index + OFFSET_FIRST;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Load offset by bisection
  // --------------------------------------------------------------------------

  task automatic load_probe(input int offset, output bit taken);
    int          start_edge;
    logic [31:0] status;
    trial_offset = offset;
    copy_zero();
    plan_transfer(1'b1, ADDR_CTRL, 32'd1, offset, cycle + 1, start_edge);
    wait_until(start_edge - 1);
    short_symbol(0);
    wait_bus();
    read_register(ADDR_STATUS, status);
    taken = status[3];
    load_probes++;
  endtask

  // First offset at which a CTRL write of 1 reaches the copy
  task automatic find_load_boundary();
    int low;
    int high;
    int middle;
    bit taken;
    phase_name = "load search";
    low        = OFFSET_FIRST;
    high       = OFFSET_LAST;
    load_probe(low, taken);
    if (taken) begin
      bench_fail("a CTRL write reached the copy at the first offset");
    end
    load_probe(high, taken);
    if (!taken) begin
      bench_fail("a CTRL write missed the copy at the last offset");
    end
    while (high - low > 1) begin
      middle = (low + high) / 2;
      load_probe(middle, taken);
      if (taken) begin
        high = middle;
      end else begin
        low = middle;
      end
    end
    load_boundary = high;
  endtask

  // --------------------------------------------------------------------------
  // Whole negative halves
  // --------------------------------------------------------------------------

  // Positive bins up to last, with the next symbol's CTRL write planned
  // while 16 bins remain, so that bin -2048 follows with at most 3 spare
  // cycles.
  task automatic positives_then_planned(input int last, input bit value, input int offset);
    int start_edge;
    send_bins(0, last - 16, 0);
    plan_transfer(1'b1, ADDR_CTRL, {31'd0, value}, offset, cycle + 16 * 4 + 1, start_edge);
    send_bins(last - 15, last, 0);
    wait_until(start_edge - 1);
  endtask

  // Pairs are dispatched, so W and P change. Few positive bins, because a
  // running engine is slow to simulate. The writes one offset before the
  // load land one edge after the copy loads.
  task automatic dispatch_symbols();
    logic [31:0] data;
    phase_name   = "dispatch";
    trial_offset = load_boundary - 1;
    write_register(ADDR_CTRL, 32'd1);
    start_on_parity_one();

    // Parity 1, loads 1
    send_bins(-2048, -1025, 0);
    post(1'b1, ADDR_LAMBDA, 32'd4, 0);
    post(1'b0, ADDR_STATUS, 32'h0, 0);
    send_bins(-1024, -1, 0);
    send_bins(0, 23, 0);

    // Parity 0, UPDATE_EN cleared, the copy holds
    send_bins(-2048, -1501, 0);
    post(1'b1, ADDR_CTRL, 32'd0, 0);
    send_bins(-1500, -1, 0);
    positives_then_planned(23, 1'b1, load_boundary - 1);

    // Parity 1, set one edge late, so the copy loads 0
    send_bins(-2048, -1, 0);
    post(1'b0, ADDR_STATUS, 32'h0, 0);
    send_bins(0, 23, 0);

    // Parity 0, the whole symbol
    send_bins(-2048, -1, 0);
    positives_then_planned(2047, 1'b0, load_boundary - 1);

    // Parity 1, cleared one edge late, so the copy loads 1
    send_bins(-2048, -1, 0);
    post(1'b0, ADDR_STATUS, 32'h0, 0);
    send_bins(0, 23, 0);

    // Parity 0 with gaps, n changed, a drop after bin 8, bins 12 and 13
    // repeated, coefficient word 3 read
    send_bins(-2048, -1201, 3);
    post(1'b1, ADDR_CTRL, 32'd1, 0);
    post(1'b1, ADDR_LAMBDA, 32'd7, 0);
    send_bins(-1200, -1, 3);
    post(1'b1, ADDR_MEM_ADDR, 32'd3, 0);
    post(1'b1, ADDR_MEM_CMD, 32'd0, 0);
    for (int word = 0; word < 4; word++) begin
      post(1'b0, ADDR_DATA0 + 17'(4 * word), 32'h0, 0);
    end
    send_bins(0, 8, 3);
    put_sample(9);
    ticks(2);
    send_bins(10, 15, 3);
    send_bins(12, 13, 3);
    send_bins(16, 23, 3);
    wait_bus();

    read_register(ADDR_DROP, data);
    read_register(ADDR_SEQ, data);
    read_register(ADDR_SKIP, data);
    read_register(ADDR_SAT, data);
    final_sat_count = int'(data[15:0]);
    read_register(ADDR_UPDATE, data);
    final_update_count = int'(data[15:0]);
  endtask

  task automatic stream_stops();
    logic [31:0] data;
    phase_name   = "stream stops";
    trial_offset = 0;
    write_register(ADDR_CTRL, 32'd1);
    start_on_parity_one();

    // Stop in the negative half, then in the positive half with the copy at 1
    send_bins(-2048, -1025, 0);
    ticks(400);
    send_bins(-1024, -1, 0);
    send_bins(0, 15, 0);
    write_register(ADDR_CTRL, 32'd0);
    read_register(ADDR_STATUS, data);
    copy_kept_reads += data[3];
    ticks(300);
    read_register(ADDR_STATUS, data);
    copy_kept_reads += data[3];
    send_bins(16, 31, 0);
    ticks(100);
    short_symbol(0);
    read_register(ADDR_STATUS, data);
    short_symbol(0);
    read_register(ADDR_STATUS, data);

    // Stop right after a load of 1, then a core reset while stopped
    write_register(ADDR_CTRL, 32'd1);
    start_on_parity_one();
    send_bins(-2048, -2047, 0);
    read_register(ADDR_STATUS, data);
    copy_kept_reads += data[3];
    ticks(200);
    core_reset(10);
    ticks(10 + HOLDOFF_CYCLES);
    read_register(ADDR_STATUS, data);
    send_bins(1, 8, 0);
    read_register(ADDR_SKIP, data);
    write_register(ADDR_CTRL, 32'd1);
    short_symbol(0);
    short_symbol(0);
    read_register(ADDR_STATUS, data);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic resets();
    int          start_edge;
    int          reset_edge;
    int          address_edge;
    int          sent;
    logic [31:0] data;

    // Core reset from 4 edges before to 4 after the bin -2048 that reloads
    // a copy of 1
    phase_name = "core reset at a start";
    for (int offset = -4; offset <= 4; offset++) begin
      trial_offset = offset;
      copy_one();
      start_edge = cycle + 8;
      reset_edge = start_edge + offset;
      sent       = 0;
      while (sent < 8 || cycle < reset_edge) begin
        if (cycle == reset_edge - 1) begin
          core_reset(10);
        end
        if (sent < 8 && cycle == start_edge - 1 + 4 * sent) begin
          put_sample(-2048 + sent);
          sent++;
        end
        tick();
      end
      ticks(16 + HOLDOFF_CYCLES);
      sync_parity();
      read_register(ADDR_CTRL, data);
    end

    // First bin -2048 from the release edge b to b + 5
    phase_name = "core reset release";
    for (int offset = 0; offset <= 5; offset++) begin
      trial_offset = offset;
      copy_one();
      core_reset(8);
      wait_until(cycle + 8 + offset);
      short_symbol(0);
      ticks(HOLDOFF_CYCLES);
      sync_parity();
    end

    // Fabric reset from the address phase of a CTRL write to its end
    phase_name = "fabric reset in a write";
    for (int offset = 0; offset <= 9; offset++) begin
      trial_offset = offset;
      copy_one();
      address_edge = hclk_edge + LEAD_HCLK;
      post(1'b1, ADDR_CTRL, 32'd0, address_edge);
      fabric_reset(6, address_edge + offset);
      wait_until(cycle + 4 * (LEAD_HCLK + offset + 12));
      wait_bus();
      read_register(ADDR_CTRL, data);
      short_symbol(0);
      short_symbol(0);
      read_register(ADDR_STATUS, data);
    end

    // Fabric reset in a STATUS read, copy at 1
    phase_name = "fabric reset in a read";
    for (int offset = 2; offset <= 8; offset += 3) begin
      trial_offset = offset;
      copy_one();
      address_edge = hclk_edge + LEAD_HCLK;
      post(1'b0, ADDR_STATUS, 32'h0, address_edge);
      fabric_reset(5, address_edge + offset);
      wait_until(cycle + 4 * (LEAD_HCLK + offset + 10));
      wait_bus();
      read_register(ADDR_STATUS, data);
    end

    // Both resets, copy at 1: core released first, together, fabric first
    phase_name = "both resets";
    for (int order = 0; order < 3; order++) begin
      trial_offset = order;
      copy_one();
      core_reset((order == 0) ? 8 : (order == 1) ? 20 : 60);
      fabric_reset(5, 0);
      ticks(80 + HOLDOFF_CYCLES);
      read_register(ADDR_STATUS, data);
      sync_parity();
      write_register(ADDR_CTRL, 32'd1);
      short_symbol(0);
      read_register(ADDR_STATUS, data);
    end

    // Core reset from 2 edges before to 2 after bin -9, the last bin of
    // buffer group 254, then bins 9 to 16, which read that group
    phase_name = "core reset at a last bin";
    for (int offset = -2; offset <= 2; offset++) begin
      trial_offset = offset;
      start_edge = cycle + 8;
      reset_edge = start_edge + 28 + offset;
      sent       = 0;
      while (sent < 8 || cycle < reset_edge) begin
        if (cycle == reset_edge - 1) begin
          core_reset(8);
        end
        if (sent < 8 && cycle == start_edge - 1 + 4 * sent) begin
          put_sample(-16 + sent);
          sent++;
        end
        tick();
      end
      ticks(8 + 40);
      send_bins(9, 16, 0);
      sync_parity();
    end

    // Core reset during a CTRL write of 1, which must not land after it
    phase_name = "core reset in a write";
    for (int offset = 4; offset <= 28; offset += 8) begin
      trial_offset = offset;
      copy_one();
      plan_transfer(1'b1, ADDR_CTRL, 32'd1, offset, cycle + 1, reset_edge);
      wait_until(reset_edge - 1);
      core_reset(8);
      ticks(60 + HOLDOFF_CYCLES);
      wait_bus();
      read_register(ADDR_CTRL, data);
      sync_parity();
      short_symbol(0);
      short_symbol(0);
      read_register(ADDR_STATUS, data);
    end
  endtask

  task automatic register_tour();
    logic [31:0] data;
    phase_name   = "register tour";
    trial_offset = 0;
    write_register(ADDR_STATUS, 32'hffff_ffff);
    write_register(ADDR_ID, 32'hffff_ffff);
    post(1'b0, ADDR_UNMAPPED, 32'h0, 0);
    for (int index = 0; index < 16; index++) begin
      if (17'(4 * index) != ADDR_MEM_CMD && 17'(4 * index) != ADDR_UNMAPPED) begin
        post(1'b0, 17'(4 * index), 32'h0, 0);
      end
    end
    wait_bus();
    read_register(ADDR_ID, data);
    ticks(100);
  endtask

  // --------------------------------------------------------------------------
  // Summary
  // --------------------------------------------------------------------------

  task automatic report_sweeps();
    bit covered;
    $display("lockstep: offsets count clk edges from the hclk edge that ends the address phase to the clk edge that samples bin -2048");
    $display("lockstep: STATUS reads at %0d offsets, %+0d to %+0d: %0d near starts of parity 1, %0d of parity 0",
             OFFSETS, OFFSET_FIRST, OFFSET_LAST, status_reads[1], status_reads[0]);
    $display("lockstep: parity 1, bit 3 read a new copy of 1 at offsets %s and a new copy of 0 at %s",
             offset_ranges(status_set_seen, 1'b1), offset_ranges(status_clear_seen, 1'b1));
    $display("lockstep: CTRL writes at %0d offsets, %+0d to %+0d: parity 1 %0d set and %0d clear, parity 0 %0d set and %0d clear",
             OFFSETS, OFFSET_FIRST, OFFSET_LAST, ctrl_writes[3], ctrl_writes[2], ctrl_writes[1], ctrl_writes[0]);
    $display("lockstep: parity 1, the copy took a set at offsets %s and a clear at %s",
             offset_ranges(ctrl_set_taken, 1'b1), offset_ranges(ctrl_clear_taken, 1'b1));
    $display("lockstep: %0d copy changes at starts of parity 0", parity_zero_loads);

    // Each sweep must cross the load, or it showed nothing.
    covered = count_flags(ctrl_set_taken, 1'b1) > 0 && count_flags(ctrl_set_taken, 1'b0) > 0 &&
              count_flags(ctrl_clear_taken, 1'b1) > 0 && count_flags(ctrl_clear_taken, 1'b0) > 0 &&
              count_flags(status_set_seen, 1'b1) > 0 && count_flags(status_set_seen, 1'b0) > 0 &&
              count_flags(status_clear_seen, 1'b1) > 0 && count_flags(status_clear_seen, 1'b0) > 0;
    if (!covered) begin
      bench_fail("a sweep did not cross the load of the copy");
    end
    if (parity_zero_loads != 0) begin
      bench_fail("the copy changed at a start of parity 0, so the plan lost the parity");
    end
  endtask

  task automatic report_stream();
    $display("lockstep: %0d bisection probes put the load at offset %+0d, dispatch writes at %+0d",
             load_probes, load_boundary, load_boundary - 1);
    $display("lockstep: UPDATE_COUNT %0d and SAT_COUNT %0d after the dispatch symbols, %0d reads of a kept copy of 1 with the stream stopped",
             final_update_count, final_sat_count, copy_kept_reads);
    if (final_update_count == 0 || copy_kept_reads != 3) begin
      bench_fail("no pair dispatched, or the stopped stream did not keep the copy");
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  // +part=sweeps or +part=stream runs half of the stimulus, so that the two
  // halves can run side by side. +part=resets runs the stream stops and
  // the reset phases alone.
  string part = "all";

  initial begin : sequencer
    void'($value$plusargs("part=%s", part));
    if (part != "all" && part != "sweeps" && part != "stream" && part != "resets") begin
      bench_fail({"+part=", part, " is not all, sweeps, stream or resets"});
    end
    $display("lockstep: part %s, hclk phase %0d ps, clk period 1.0 ns, hclk period 4.0 ns", part, hclk_phase_ps);
    preload();
    power_up();
    if (part == "all" || part == "sweeps") begin
      status_sweep();
      ctrl_sweep();
      report_sweeps();
    end
    if (part == "all" || part == "stream") begin
      find_load_boundary();
      dispatch_symbols();
      stream_stops();
      resets();
      register_tour();
      report_stream();
    end
    if (part == "resets") begin
      stream_stops();
      resets();
    end
    $display("lockstep: %0d samples, %0d transfers, %0d LAMBDA writes, %0d core resets, %0d fabric resets",
             samples_sent, posted, lambda_writes, core_resets, fabric_resets);
    $display("lockstep: every output port compared at %0d clk edges and %0d hclk edges",
             clk_compared, hclk_compared);
    $display("LOCKSTEP PASS");
    $finish;
  end

endmodule

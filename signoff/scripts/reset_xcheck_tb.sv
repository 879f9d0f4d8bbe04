// ============================================================================
// reset_xcheck_tb.sv : known outputs after minimum resets from all-X
// ============================================================================

`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam int RST_CYCLES  = 8;
  localparam int HRST_CYCLES = 5;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic        clk;
  logic        hclk;
  logic        rst_n;
  logic        hresetn;
  logic        fft_valid;
  logic [11:0] fft_index;
  logic [15:0] fft_i;
  logic [15:0] fft_q;
  wire         eq_valid;
  wire  [11:0] eq_index;
  wire  [15:0] eq_pos_i;
  wire  [15:0] eq_pos_q;
  wire  [15:0] eq_neg_i;
  wire  [15:0] eq_neg_q;
  logic        hsel;
  logic [16:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  iqeq dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .fft_valid (fft_valid),
    .fft_index (fft_index),
    .fft_i     (fft_i),
    .fft_q     (fft_q),
    .eq_valid  (eq_valid),
    .eq_index  (eq_index),
    .eq_pos_i  (eq_pos_i),
    .eq_pos_q  (eq_pos_q),
    .eq_neg_i  (eq_neg_i),
    .eq_neg_q  (eq_neg_q),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (3'd0),
    .hprot     (4'd0),
    .hmastlock (1'b0),
    .hwdata    (hwdata),
    .hready    (hreadyout),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Periods in ns. The hclk phase and the hresetn delay below are given in
  // hclk periods, so that one run list serves every clock ratio.
  real clk_period  = 1.0;
  real hclk_period = 4.0;

  // hclk starts at an odd phase, since the clocks are asynchronous
  real hclk_phase = 0.325;

  initial begin
    void'($value$plusargs("clk_period=%f", clk_period));
    if (clk_period <= 0.0) begin
      $display("RESET XCHECK FAIL: clk period %f", clk_period);
      $finish;
    end
    clk = 1'b0;
    forever #(clk_period / 2) clk = !clk;
  end

  initial begin
    void'($value$plusargs("hclk_period=%f", hclk_period));
    void'($value$plusargs("hclk_phase=%f", hclk_phase));
    if (hclk_period <= 0.0) begin
      $display("RESET XCHECK FAIL: hclk period %f", hclk_period);
      $finish;
    end
    hclk = 1'b0;
    #(hclk_phase * hclk_period);
    forever #(hclk_period / 2) hclk = !hclk;
  end

  int clk_edges  = 0;
  int hclk_edges = 0;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Each domain is checked from the edge after its first edge in reset
  // (a+2 of the interface), once the reset has been asserted. An edge is
  // counted in the block that checks it, so the count never races the check.
  int core_check_edge   = -1;
  int fabric_check_edge = -1;
  int errors            = 0;
  int pairs             = 0;

  // Reduction XOR in place of $isunknown, which Icarus gets wrong on a
  // concatenation of two single bits
  function automatic bit unknown(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  // UPDATE_EN copy, 0 from reset until the first sample. A netlist is
  // checked through STATUS bit 3 alone, since the register's name there
  // depends on synthesis.
`ifdef XCHECK_COPY
  wire copy       = dut.u_input.update_copy;
  bit  check_copy = 1'b1;
`else
  wire copy       = 1'b0;
  bit  check_copy = 1'b0;
`endif
  bit  stream_started = 1'b0;

  task automatic report(input string what);
    errors++;
    if (errors <= 10) begin
      $display("X at %0t: %0s", $realtime, what);
    end
  endtask

  always @(posedge clk) begin
    clk_edges++;
    if (core_check_edge >= 0 && clk_edges >= core_check_edge) begin
      if (unknown(eq_valid)) begin
        report("eq_valid");
      end
      // A netlist's scan_out is the last flop of a chain, which has no reset
`ifndef XCHECK_NETLIST
      if (unknown(scan_out)) begin
        report($sformatf("scan_out = %b", scan_out));
      end
`endif
      if (check_copy && !stream_started && copy !== 1'b0) begin
        report($sformatf("UPDATE_EN copy %b before any sample", copy));
      end
      if (eq_valid === 1'b1) begin
        pairs++;
        if (unknown({eq_index, eq_pos_i, eq_pos_q, eq_neg_i, eq_neg_q})) begin
          report($sformatf("pair index %h, %h %h %h %h", eq_index, eq_pos_i, eq_pos_q, eq_neg_i, eq_neg_q));
        end
      end
    end
  end

  // No transfer may reach the core before the bench has made one. An
  // unknown or garbage request left from power-up would show here, in a
  // four-state run as X and in a two-state run as a spurious core_req.
  bit bus_started = 1'b0;

  always @(posedge clk) begin
    if (core_check_edge >= 0 && clk_edges >= core_check_edge && !bus_started) begin
      if (dut.core_req !== 1'b0) begin
        report($sformatf("core_req %b before any bus transfer", dut.core_req));
      end
    end
  end

  always @(posedge hclk) begin
    hclk_edges++;
    if (fabric_check_edge >= 0 && hclk_edges >= fabric_check_edge) begin
      if (unknown({hreadyout, hresp})) begin
        report($sformatf("hreadyout %b, hresp %b", hreadyout, hresp));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Resets at their minimum lengths
  // ---------------------------------------------------------------------------

  // Each reset is driven low just after an edge, so the first edge that
  // samples it low (a) is the next one.
  task automatic core_reset;
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    core_check_edge = clk_edges + 4;
    #(RST_CYCLES * clk_period);
    rst_n = 1'b1;
  endtask

  // Power-up: both resets fall at the same instant, just after an hclk edge,
  // so that the fabric samples them almost a whole hclk period later, and
  // at an odd phase of clk. Each is held for its minimum length.
  //   core_first    rst_n released at its minimum, hresetn at its own
  //                 (the core leaves reset while the fabric is still in it)
  //   together      both released at the same instant, at the later minimum
  //   fabric_first  hresetn released at its minimum, rst_n three hclk
  //                 periods and a bit later (the slave is out of reset and
  //                 the core still in it)
  // +hresetn_late=D lets hresetn fall D hclk periods after rst_n (interface
  // 7.5 allows up to one).
  task automatic both_resets(input string release_order);
    real     hresetn_late = 0.0;
    bit      core_minimum = 1'b0;
    realtime core_release;
    realtime fabric_release;
    void'($value$plusargs("hresetn_late=%f", hresetn_late));
    @(posedge hclk);
    #0.1;
    rst_n = 1'b0;
    core_check_edge = clk_edges + 4;
    fork
      begin
        #(RST_CYCLES * clk_period);
        core_minimum = 1'b1;
        if (release_order != "core_first") begin
          wait (hresetn === 1'b1);
        end
        if (release_order == "fabric_first") begin
          #(3 * hclk_period + 0.3);
        end
        core_release = $realtime;
        rst_n = 1'b1;
      end
      begin
        #(hresetn_late * hclk_period);
        hresetn = 1'b0;
        fabric_check_edge = hclk_edges + 4;
        #(HRST_CYCLES * hclk_period);

        // Below about T(hclk) = 1.6 T(clk) hresetn's minimum ends first. It
        // is then held longer, to the end of rst_n's for together and three
        // hclk periods past it for core_first, which at T(hclk) = 4 T(clk)
        // changes nothing.
        if (release_order == "together") begin
          wait (core_minimum);
        end else if (release_order == "core_first") begin
          wait (rst_n === 1'b1);
          if ($realtime < core_release + 3 * hclk_period) begin
            #(core_release + 3 * hclk_period - $realtime);
          end
        end
        fabric_release = $realtime;
        hresetn = 1'b1;
      end
    join

    if ((release_order == "core_first" && core_release >= fabric_release) ||
        (release_order == "together" && core_release != fabric_release) ||
        (release_order == "fabric_first" && core_release <= fabric_release)) begin
      report($sformatf("%0s not kept: rst_n released at %t, hresetn at %t", release_order,
                       core_release, fabric_release));
    end
  endtask

  task automatic fabric_reset;
    @(posedge hclk);
    #0.2;
    hresetn = 1'b0;
    fabric_check_edge = hclk_edges + 4;
    #(HRST_CYCLES * hclk_period);
    hresetn = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Traffic after reset
  // ---------------------------------------------------------------------------

  // Data and response as the master samples them at the last edge
  logic [31:0] read_data;
  logic        read_response;

  // Edge E, at which an address phase ends
  event address_end;

  task automatic ahb(input logic write, input logic [16:0] address, input logic [31:0] data,
                     input logic check_data, input logic may_fail = 1'b0,
                     input logic at_once = 1'b0);
    int waited;
    if (!at_once) begin
      @(posedge hclk);
      #0.2;
    end
    bus_started = 1'b1;
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    hsize  = 3'd2;
    haddr  = address;
    @(posedge hclk);
    -> address_end;
    #0.2;
    hsel   = 1'b0;
    htrans = 2'b00;
    haddr  = 'x;
    hwrite = 1'bx;
    hwdata = write ? data : 'x;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
      if (waited > 200) begin
        report($sformatf("no response to the transfer at 0x%h", address));
        break;
      end
    end while (hreadyout !== 1'b1);
    read_data     = hrdata;
    read_response = hresp;
    if (unknown(hresp) || (hresp !== 1'b0 && !may_fail)) begin
      $display("%s response at 0x%h", hresp === 1'b1 ? "ERROR" : "unknown", address);
      errors++;
    end
    if (check_data && !write && hresp === 1'b0 && unknown(hrdata)) begin
      report($sformatf("hrdata %h of the read at 0x%h", hrdata, address));
    end
    #0.2;
    hwdata = 'x;
  endtask

  task automatic sample(input int bin, input logic [15:0] in_phase, input logic [15:0] quadrature);
    @(posedge clk);
    #0.2;
    stream_started = 1'b1;
    fft_valid = 1'b1;
    fft_index = 12'(bin);
    fft_i     = in_phase;
    fft_q     = quadrature;
    @(posedge clk);
    #0.2;
    fft_valid = 1'b0;
    fft_index = 'x;
    fft_i     = 'x;
    fft_q     = 'x;
    repeat (2) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // MEM_CMD write cut by a core reset
  // ---------------------------------------------------------------------------

  // Transfers taken by the core, one core_req pulse each
  int taken = 0;

  always @(negedge clk) begin
    if (dut.core_req === 1'b1) begin
      taken++;
    end
  end

  localparam logic [10:0] CUT_WORD = 11'd1366;

  // Word 0, and word CUT_WORD before the first cut
  logic [127:0] word_zero = {11'd0, 21'h1B_5A3C, 32'h8765_4321, 32'h0F0F_1234, 32'h0000_1000};
  logic [127:0] cut_old   = {11'd0, 21'h0C_3C3C, 32'h1357_9BDF, 32'h2468_ACE0, 32'h0000_0800};

  int cut_trials    = 0;
  int cut_not_taken = 0;
  int cut_taken     = 0;
  int cut_completed = 0;

  task automatic load_word(input logic [10:0] word, input logic [127:0] data);
    ahb(1'b1, 17'h00020, {21'd0, word}, 1'b0);
    for (int lane = 0; lane < 4; lane++) begin
      ahb(1'b1, 17'h00030 + 17'(4 * lane), data[32 * lane +: 32], 1'b0);
    end
  endtask

  task automatic read_word(input logic [10:0] word, output logic [127:0] data);
    ahb(1'b1, 17'h00020, {21'd0, word}, 1'b0);
    ahb(1'b1, 17'h00024, 32'd0, 1'b0);
    for (int lane = 0; lane < 4; lane++) begin
      ahb(1'b0, 17'h00030 + 17'(4 * lane), 32'd0, 1'b1);
      data[32 * lane +: 32] = read_data;
    end
  endtask

  task automatic cut_fail(input real offset, input string path, input string what);
    errors++;
    $display("MEM_CMD CUT FAIL: r = %0.2f, rst_n %0.2f ns after E, %0s: %0s",
             hclk_period / clk_period, offset, path, what);
  endtask

  // Write of word CUT_WORD, rst_n falling offset ns after E
  task automatic cut_trial(input real offset);
    logic [127:0] cut_new;
    logic [127:0] word;
    logic         response;
    int           taken_before;
    int           taken_at_reset;
    int           taken_at_rise;
    string        path;

    cut_trials++;
    cut_new = {11'd0, 21'(cut_trials), 32'hC0DE_0000 | 32'(cut_trials), ~32'(cut_trials),
               32'h5A5A_0000 | 32'(cut_trials)};
    load_word(CUT_WORD, cut_new);

    taken_before = taken;
    fork
      ahb(1'b1, 17'h00024, 32'd1, 1'b0, 1'b1);
      begin
        @(address_end);
        #(offset);
        rst_n = 1'b0;
        #(RST_CYCLES * clk_period);
        rst_n = 1'b1;
        taken_at_rise = taken;
      end

      // Edge a+2, the first in reset
      begin
        @(address_end);
        #(offset);
        repeat (3) @(posedge clk);
        taken_at_reset = taken;
      end
    join
    response = read_response;
    repeat (120) @(posedge clk);

    if (response === 1'b0) begin
      path = "completed with OKAY";
      cut_completed++;
    end else if (taken_at_reset > taken_before) begin
      path = "path b (taken before edge a+2)";
      cut_taken++;
    end else begin
      path = "path a (not taken before edge a+2)";
      cut_not_taken++;
    end

    // Taken at most once, and never after the reset
    if (taken - taken_before > 1 || taken != taken_at_rise) begin
      cut_fail(offset, path, $sformatf("core took it %0d time(s), %0d after the reset", taken - taken_before,
                                       taken - taken_at_rise));
    end

    read_word(11'd0, word);
    if (word !== word_zero) begin
      cut_fail(offset, path, $sformatf("word 0 reads %h, not %h", word, word_zero));
      load_word(11'd0, word_zero);
      ahb(1'b1, 17'h00024, 32'd1, 1'b0);
    end

    read_word(CUT_WORD, word);
    if (word !== cut_new && (word !== cut_old || response === 1'b0)) begin
      cut_fail(offset, path, $sformatf("word %0d reads %h, written %h, old %h", CUT_WORD, word, cut_new,
                                       cut_old));
    end
    cut_old = word;
  endtask

  // rst_n falls 3r - 4 to 3r + 12 clk periods after E. That runs from
  // before the slave raises its request, 3 hclk periods after E, to some clk
  // periods after the core raises its acknowledge. A netlist is stepped in
  // whole clk periods, not quarters, because it simulates about 15 times
  // slower and the outcome only changes from one clk edge to the next.
`ifdef XCHECK_NETLIST
  localparam int CUT_STEPS = 1;
`else
  localparam int CUT_STEPS = 4;
`endif

  task automatic cut_sweep;
    real ratio = hclk_period / clk_period;
    real first = 3.0 * ratio - 4.0 < 1.0 ? 1.0 : 3.0 * ratio - 4.0;
    real last  = 3.0 * ratio + 12.0;

    load_word(11'd0, word_zero);
    ahb(1'b1, 17'h00024, 32'd1, 1'b0);
    load_word(CUT_WORD, cut_old);
    ahb(1'b1, 17'h00024, 32'd1, 1'b0);

    for (int step = $rtoi(CUT_STEPS * first); step <= $rtoi(CUT_STEPS * last); step++) begin
      cut_trial(step * clk_period / CUT_STEPS);
    end

    if (cut_not_taken == 0 || cut_taken == 0) begin
      errors++;
      $display("MEM_CMD CUT FAIL: r = %0.2f, path a in %0d and path b in %0d of %0d trials, both are needed",
               ratio, cut_not_taken, cut_taken, cut_trials);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  string order;

  logic [31:0] expected_id;
  string first_response;
  bit    cut         = 1'b0;
  string cut_summary = "";

  initial begin
    $timeformat(-9, 1, " ns", 10);
    rst_n     = 1'bx;
    hresetn   = 1'bx;
    fft_valid = 1'b0;
    fft_index = 'x;
    fft_i     = 'x;
    fft_q     = 'x;
    hsel      = 1'b0;
    htrans    = 2'b00;
    haddr     = 'x;
    hwrite    = 1'bx;
    hsize     = 'x;
    hwdata    = 'x;
    scan_en   = 1'b0;
    scan_in   = 'x;
    if (!$value$plusargs("order=%s", order)) begin
      order = "together";
    end
    cut = $test$plusargs("mem_cmd_cut");

    // The ID of the release under test, 0x49510003 unless +id= gives another
    if (!$value$plusargs("id=%h", expected_id)) begin
      expected_id = 32'h4951_0003;
    end

    // The power-up orders take both resets at the first hclk edge, so that
    // the state is still the start state (unknown, or random in a two-state
    // run) when they fall.
    if (order == "core_first" || order == "together" || order == "fabric_first") begin
      both_resets(order);
    end else if (order == "fabric_then_core") begin
      repeat (3) @(posedge hclk);
      fabric_reset();
      repeat (3) @(posedge hclk);
      core_reset();
    end else begin
      $display("RESET XCHECK FAIL: unknown order %0s", order);
      $finish;
    end

    // A read of ID driven as the later reset is released, so that its
    // address phase ends at the first hclk edge after the release: held
    // and served, or ERROR while the core is still in reset (interface
    // 7.4 and 7.6), never unknown.
    ahb(1'b0, 17'h00000, 32'd0, 1'b1, 1'b1, 1'b1);
    first_response = read_response === 1'b0 ? "OKAY" : "ERROR";
    if (read_response === 1'b0 && read_data !== expected_id) begin
      $display("ID read %h right after reset", read_data);
      errors++;
    end

    // Past b+2 and b'+2, and the first hclk edge after rst_n rises
    repeat (4) @(posedge hclk);

    // Register reads, then coefficients of pair 1 and profile words 127 and
    // 128 (bins -16 to 15), so that pair 1 leaves with known data.
    ahb(1'b0, 17'h00000, 32'd0, 1'b1);
    ahb(1'b0, 17'h0000C, 32'd0, 1'b1);
    if (read_data[3] !== 1'b0) begin
      report($sformatf("STATUS %h after reset, bit 3 not 0", read_data));
    end
    ahb(1'b0, 17'h00010, 32'd0, 1'b1);
    ahb(1'b1, 17'h00020, 32'h0000_0001, 1'b0);
    ahb(1'b1, 17'h00030, 32'h0000_1000, 1'b0);
    ahb(1'b1, 17'h00034, 32'h0000_0000, 1'b0);
    ahb(1'b1, 17'h00038, 32'h0000_0000, 1'b0);
    ahb(1'b1, 17'h0003C, 32'h0000_0000, 1'b0);
    ahb(1'b1, 17'h00024, 32'h0000_0001, 1'b0);
    ahb(1'b1, 17'h00030, 32'h4444_4444, 1'b0);
    ahb(1'b1, 17'h00034, 32'h4444_4444, 1'b0);
    ahb(1'b1, 17'h00020, 32'h0002_007F, 1'b0);
    ahb(1'b1, 17'h00024, 32'h0000_0001, 1'b0);
    ahb(1'b1, 17'h00020, 32'h0002_0080, 1'b0);
    ahb(1'b1, 17'h00024, 32'h0000_0001, 1'b0);

    // Image group of bins -8 to -1, then bin 1
    for (int bin = -8; bin <= -1; bin++) begin
      sample(bin, 16'(bin * 256), 16'(-bin * 128));
    end
    sample(1, 16'h0400, 16'hFC00);
    repeat (20) @(posedge clk);
    ahb(1'b0, 17'h0000C, 32'd0, 1'b1);
    repeat (10) @(posedge clk);

    if (cut) begin
      cut_sweep();
      cut_summary = $sformatf(", %0d MEM_CMD cuts (%0d path a, %0d path b, %0d OKAY)", cut_trials,
                              cut_not_taken, cut_taken, cut_completed);
    end

    if (core_check_edge < 0 || fabric_check_edge < 0) begin
      $display("RESET XCHECK FAIL: a reset was never applied");
    end else if (pairs == 0) begin
      $display("RESET XCHECK FAIL: no pair left the block, so eq_* went unchecked");
    end else if (errors > 0) begin
      $display("RESET XCHECK FAIL: %0d unknown or failed outputs (order %0s)%0s", errors, order, cut_summary);
    end else begin
      $display("order %0s, clk %0.2f ns, hclk %0.2f ns: %0d clk and %0d hclk edges checked, %0d pair(s) out, first read %0s%0s%0s",
               order, clk_period, hclk_period, clk_edges - core_check_edge + 1,
               hclk_edges - fabric_check_edge + 1, pairs, first_response,
               check_copy ? ", UPDATE_EN copy 0" : "", cut_summary);
      $display("RESET XCHECK PASS");
    end
    $finish;
  end

  // Watchdog, longer for the MEM_CMD cuts
  initial begin
    real clk_limit;
    real hclk_limit;
    clk_limit  = 1.0;
    hclk_limit = 4.0;
    void'($value$plusargs("clk_period=%f", clk_limit));
    void'($value$plusargs("hclk_period=%f", hclk_limit));
    if ($test$plusargs("mem_cmd_cut")) begin
      #(20000.0 + 30000.0 * (clk_limit + hclk_limit));
    end else begin
      #20000;
    end
    $display("RESET XCHECK FAIL: watchdog");
    $finish;
  end

endmodule

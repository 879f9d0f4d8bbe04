// ============================================================================
// iqeq_reset_bin_tb.sv : last negative bin against a core reset edge
// ============================================================================

`timescale 1ns / 1ps

module iqeq_reset_bin_tb;

  // --------------------------------------------------------------------------
  // Limits and codes
  // --------------------------------------------------------------------------

  localparam int FIRST_OFFSET     = -1;
  localparam int LAST_OFFSET      = 8;
  localparam int TRIALS           = LAST_OFFSET - FIRST_OFFSET + 1;
  localparam int INPUT_SPACING    = 4;
  localparam int GROUP_GAP        = 12;
  localparam int RESET_CYCLES     = 8;
  localparam int RELEASE_CYCLES   = 40;
  localparam int TRIAL_GAP        = 16;
  localparam int LATENCY          = 12;
  localparam int EDGE_LIMIT       = 12_000;
  localparam int TRANSFER_LIMIT   = 32;
  localparam int REPORT_LIMIT     = 24;

  // Wait states at T(hclk) = 4 T(clk)
  localparam int REGISTER_WAIT_MIN = 7;
  localparam int REGISTER_WAIT_MAX = 8;
  localparam int MEMORY_WAIT_MIN   = 8;
  localparam int MEMORY_WAIT_MAX   = 11;

  // Bins -16 to -9 form buffer group 254, and pairs 16 to 9 read it back.
  localparam int FIRST_BIN        = 9;
  localparam int LAST_BIN         = 16;
  localparam int GROUP_SIZE       = 8;

  localparam logic [16:0] ID_ADDR        = 17'h00;
  localparam logic [16:0] MEM_ADDR_ADDR  = 17'h20;
  localparam logic [16:0] MEM_CMD_ADDR   = 17'h24;
  localparam logic [16:0] MEM_DATA0_ADDR = 17'h30;
  localparam logic [31:0] ID_VALUE       = 32'h49510003;
  localparam logic [31:0] PROFILE_MEMORY = 32'h0002_0000;

  // W11 re and W22 re at 1.0 in Q2.12, bits 13:0 and 97:84 of the word
  localparam logic [127:0] UNIT_WORD     = (128'd4096 << 84) | 128'd4096;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic        clk        = 1'b0;
  logic        rst_n      = 1'b0;
  logic        hclk       = 1'b0;
  logic        hresetn    = 1'b0;

  logic        fft_valid  = 1'b0;
  logic [11:0] fft_index  = '0;
  logic [15:0] fft_i      = '0;
  logic [15:0] fft_q      = '0;

  logic        eq_valid;
  logic [11:0] eq_index;
  logic [15:0] eq_pos_i;
  logic [15:0] eq_pos_q;
  logic [15:0] eq_neg_i;
  logic [15:0] eq_neg_q;

  logic        hsel       = 1'b0;
  logic [16:0] haddr      = '0;
  logic [1:0]  htrans     = HTRANS_IDLE;
  logic        hwrite     = 1'b0;
  logic [2:0]  hsize      = 3'd2;
  logic [2:0]  hburst     = 3'd0;
  logic [3:0]  hprot      = 4'b0011;
  logic        hmastlock  = 1'b0;
  logic [31:0] hwdata     = '0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  logic        scan_en    = 1'b0;
  logic [7:0]  scan_in    = '0;
  logic [7:0]  scan_out;

  assign hready = hreadyout;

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
    .hburst    (hburst),
    .hprot     (hprot),
    .hmastlock (hmastlock),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  real period_ns     = 1.0;
  int  hclk_phase_ps = 0;

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin : fabric_clock
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("hclk_phase_ps=%d", hclk_phase_ps));
    #(hclk_phase_ps / 1000.0);
    forever #(2.0 * period_ns) hclk = ~hclk;
  end

  // Read at a clk edge, the count still holds the number of earlier edges,
  // so every process takes count + 1 as the number of the edge.
  int edge_count = 0;

  always @(posedge clk) begin : edge_counter
    edge_count <= edge_count + 1;
  end

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------

  typedef struct {
    int          trial;
    int          sample_edge;
    logic [11:0] index;
    logic [15:0] pos_i;
    logic [15:0] pos_q;
    logic [15:0] neg_i;
    logic [15:0] neg_q;
  } pair_t;

  pair_t pairs_due [$];

  bit    failed          = 1'b0;
  int    reports         = 0;
  bit    checks_on       = 1'b0;
  int    trial_now       = -1;
  bit    trial_failed [TRIALS];
  int    trial_pairs  [TRIALS];

  // Edges seen by the monitor, for the sequencer's own timing check
  logic  rst_n_sampled   = 1'b0;
  int    last_bin_edge   = -1;
  int    reset_low_edge  = -1;
  int    reset_high_edge = -1;

  // Transfer counts and wait states
  int    register_count  = 0;
  int    register_low    = 1 << 30;
  int    register_high   = 0;
  int    memory_count    = 0;
  int    memory_low      = 1 << 30;
  int    memory_high     = 0;

  // --------------------------------------------------------------------------
  // Failure reports
  // --------------------------------------------------------------------------

  function automatic string offset_name(input int offset);
    if (offset == 0) begin
      return "a = t";
    end
    return (offset > 0) ? $sformatf("a = t+%0d", offset) : $sformatf("a = t%0d", offset);
  endfunction

  function automatic string trial_name(input int trial);
    return (trial < 0) ? "set-up" : offset_name(trial + FIRST_OFFSET);
  endfunction

  // A mismatch is reported and the run goes on, so that one run shows
  // every offset that fails.
  function automatic void report(input int trial, input string message);
    if (reports < REPORT_LIMIT) begin
      $display("BENCH FAIL: %s: %s (clk edge %0d, time %0t)", trial_name(trial), message, edge_count, $time);
    end
    reports++;
    failed = 1'b1;
    if (trial >= 0) begin
      trial_failed[trial] = 1'b1;
    end
  endfunction

  task automatic stop(input string message);
    report(trial_now, message);
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Sample values
  // --------------------------------------------------------------------------

  // Odd multipliers make every code give its own value, so no sample of any
  // group or trial repeats another.
  function automatic logic [31:0] sample_value(input int code);
    logic [15:0] in_phase;
    logic [15:0] quadrature;
    in_phase   = 16'(code * 40503 + 1);
    quadrature = 16'(code * 25033 + 7);
    return {in_phase, quadrature};
  endfunction

  // Phase 0 is the older group, 1 the group sent against the reset, 2 the
  // positive bins.
  function automatic logic [31:0] bin_value(input int trial, input int phase, input int position);
    return sample_value((trial * 3 + phase) * GROUP_SIZE + position);
  endfunction

  // --------------------------------------------------------------------------
  // AHB-Lite master (hclk domain)
  // --------------------------------------------------------------------------

  task automatic bus_transfer(input bit write, input logic [16:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    int cycles;
    int waits;

    // Address phase
    @(posedge hclk);
    hsel   <= 1'b1;
    htrans <= HTRANS_NONSEQ;
    haddr  <= address;
    hwrite <= write;
    hsize  <= 3'd2;
    cycles  = 0;
    do begin
      @(posedge hclk);
      cycles++;
      if (cycles > TRANSFER_LIMIT) begin
        stop($sformatf("address phase of 0x%05h not taken in %0d hclk cycles", address, TRANSFER_LIMIT));
      end
    end while (hready !== 1'b1);
    hsel   <= 1'b0;
    htrans <= HTRANS_IDLE;
    hwdata <= write ? data : 32'h0;

    // Data phase
    cycles = 0;
    waits  = 0;
    do begin
      @(posedge hclk);
      cycles++;
      if (hready === 1'b0 && hresp === 1'b0) begin
        waits++;
      end
      if (cycles > TRANSFER_LIMIT) begin
        stop($sformatf("transfer of 0x%05h not completed in %0d hclk cycles", address, TRANSFER_LIMIT));
      end
    end while (hready !== 1'b1);
    read_data = hrdata;

    if (hresp !== 1'b0) begin
      report(trial_now, $sformatf("%s of 0x%05h got hresp %b, OKAY expected", write ? "write" : "read", address, hresp));
    end
    if (address == MEM_CMD_ADDR) begin
      memory_count++;
      memory_low  = (waits < memory_low)  ? waits : memory_low;
      memory_high = (waits > memory_high) ? waits : memory_high;
      if (waits < MEMORY_WAIT_MIN || waits > MEMORY_WAIT_MAX) begin
        report(trial_now, $sformatf("MEM_CMD transfer with %0d wait states, outside %0d to %0d",
                                    waits, MEMORY_WAIT_MIN, MEMORY_WAIT_MAX));
      end
    end else begin
      register_count++;
      register_low  = (waits < register_low)  ? waits : register_low;
      register_high = (waits > register_high) ? waits : register_high;
      if (waits < REGISTER_WAIT_MIN || waits > REGISTER_WAIT_MAX) begin
        report(trial_now, $sformatf("register transfer of 0x%05h with %0d wait states, outside %0d to %0d",
                                    address, waits, REGISTER_WAIT_MIN, REGISTER_WAIT_MAX));
      end
    end
  endtask

  task automatic bus_write(input logic [16:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bus_transfer(1'b1, address, data, unused);
  endtask

  task automatic bus_read(input logic [16:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bus_transfer(1'b0, address, 32'h0, data);
    if (data !== expected) begin
      report(trial_now, $sformatf("%s reads 0x%08h, expected 0x%08h", what, data, expected));
    end
  endtask

  task automatic write_memory_word(input logic [31:0] address, input logic [127:0] word);
    bus_write(MEM_ADDR_ADDR, address);
    for (int lane = 0; lane < 4; lane++) begin
      bus_write(MEM_DATA0_ADDR + 17'(4 * lane), word[32 * lane +: 32]);
    end
    bus_write(MEM_CMD_ADDR, 32'h1);
  endtask

  // --------------------------------------------------------------------------
  // Stream (clk domain)
  // --------------------------------------------------------------------------

  // Returns just after the given edge, which must still lie ahead.
  task automatic wait_edge(input int target);
    do begin
      @(posedge clk);
    end while (edge_count + 1 < target);
    if (edge_count + 1 != target) begin
      stop($sformatf("sequencer reached edge %0d, past edge %0d", edge_count + 1, target));
    end
  endtask

  task automatic drive_sample(input int bin, input logic [31:0] value);
    fft_valid <= 1'b1;
    fft_index <= 12'(bin);
    fft_i     <= value[31:16];
    fft_q     <= value[15:0];
  endtask

  // One trial: the older group, the same group sent with rst_n first
  // sampled low at edge a = t + offset, and the pairs that read it.
  task automatic run_trial(input int trial);
    int          offset;
    int          start;
    int          last_bin;
    int          reset_low;
    int          reset_high;
    int          first_pair;
    int          finish;
    int          position;
    int          phase;
    bit          new_kept;
    pair_t       pair;
    logic [31:0] value;
    string       group_name;
    string       verdict;

    offset     = trial + FIRST_OFFSET;
    start      = edge_count + 1 + INPUT_SPACING;
    last_bin   = start + 2 * (GROUP_SIZE - 1) * INPUT_SPACING + GROUP_GAP;
    reset_low  = last_bin + offset;
    reset_high = reset_low + RESET_CYCLES;
    first_pair = reset_high + RELEASE_CYCLES;
    finish     = first_pair + (GROUP_SIZE - 1) * INPUT_SPACING + LATENCY + TRIAL_GAP;
    new_kept   = (offset >= 0);
    trial_now  = trial;

    for (int now = start - 1; now < finish; now++) begin
      wait_edge(now);

      // Sample for the next edge
      fft_valid <= 1'b0;
      position   = (now + 1 - start) / INPUT_SPACING;
      phase      = -1;
      if ((now + 1 - start) % INPUT_SPACING == 0 && position < GROUP_SIZE) begin
        phase = 0;
      end else if ((last_bin - now - 1) % INPUT_SPACING == 0 && now + 1 <= last_bin &&
                   last_bin - now - 1 < GROUP_SIZE * INPUT_SPACING) begin
        phase    = 1;
        position = GROUP_SIZE - 1 - (last_bin - now - 1) / INPUT_SPACING;
      end else if ((now + 1 - first_pair) % INPUT_SPACING == 0 && now + 1 >= first_pair &&
                   now + 1 - first_pair < GROUP_SIZE * INPUT_SPACING) begin
        phase    = 2;
        position = (now + 1 - first_pair) / INPUT_SPACING;
      end

      if (phase == 0 || phase == 1) begin
        drive_sample(position - 2 * GROUP_SIZE, bin_value(trial, phase, position));
      end else if (phase == 2) begin
        value            = bin_value(trial, 2, position);
        pair.trial       = trial;
        pair.sample_edge = now + 1;
        pair.index       = 12'(LAST_BIN - position);
        pair.pos_i       = value[31:16];
        pair.pos_q       = value[15:0];
        value            = bin_value(trial, new_kept ? 1 : 0, position);
        pair.neg_i       = value[31:16];
        pair.neg_q       = value[15:0];
        pairs_due.push_back(pair);
        drive_sample(LAST_BIN - position, bin_value(trial, 2, position));
      end

      // rst_n moves half a clk period ahead of the edge that samples it
      if (now + 1 == reset_low || now + 1 == reset_high) begin
        @(negedge clk);
        rst_n <= (now + 1 == reset_high);
      end
    end

    if (last_bin_edge != last_bin || reset_low_edge != reset_low || reset_high_edge != reset_high) begin
      stop($sformatf("bin -9 sampled at edge %0d and rst_n low from edge %0d to %0d, planned %0d, %0d and %0d",
                     last_bin_edge, reset_low_edge, reset_high_edge, last_bin, reset_low, reset_high));
    end
    if (pairs_due.size() != 0 || trial_pairs[trial] != GROUP_SIZE) begin
      report(trial, $sformatf("%0d of %0d pairs seen", trial_pairs[trial], GROUP_SIZE));
    end
    group_name = new_kept ? "new" : "older";
    verdict    = trial_failed[trial] ? "FAIL" : "pass";
    $display("iqeq_reset_bin_tb: %s (bin -9 at edge %0d, rst_n low at edges %0d to %0d), pairs 16 to 9 read the %s group: %s",
             offset_name(offset), last_bin, reset_low, reset_high - 1, group_name, verdict);
  endtask

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  // An always block, since Verilator turns nonblocking assignments in an
  // initial block into blocking ones, which race the DUT's flops.
  always begin : sequencer
    // Start-up reset, hresetn released first
    repeat (8) begin
      @(posedge hclk);
    end
    hresetn <= 1'b1;
    wait_edge(40);
    rst_n <= 1'b1;
    wait_edge(48);
    checks_on = 1'b1;

    // Past the hold-off after the core reset
    repeat (24) begin
      @(posedge hclk);
    end

    // Profile codes 0, and W11 = W22 = 1.0 for pairs 9 to 16
    bus_read(ID_ADDR, ID_VALUE, "ID");
    for (int word = 127; word <= 129; word++) begin
      write_memory_word(PROFILE_MEMORY | 32'(word), 128'h0);
    end
    for (int pair = FIRST_BIN; pair <= LAST_BIN; pair++) begin
      write_memory_word(32'(pair), UNIT_WORD);
    end

    // Read back of one coefficient word
    bus_write(MEM_ADDR_ADDR, 32'(FIRST_BIN + 3));
    bus_write(MEM_CMD_ADDR, 32'h0);
    for (int lane = 0; lane < 4; lane++) begin
      bus_read(MEM_DATA0_ADDR + 17'(4 * lane), UNIT_WORD[32 * lane +: 32], $sformatf("MEM_DATA%0d", lane));
    end

    @(posedge clk);
    for (int trial = 0; trial < TRIALS; trial++) begin
      run_trial(trial);
    end

    $display("iqeq_reset_bin_tb: %0d register transfers at %0d to %0d wait states, %0d MEM_CMD transfers at %0d to %0d",
             register_count, register_low, register_high, memory_count, memory_low, memory_high);
    if (!failed) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", reports);
    end
    $finish;
  end

  // --------------------------------------------------------------------------
  // Output checks (clk domain)
  // --------------------------------------------------------------------------

  always @(posedge clk) begin : output_monitor
    int    this_edge;
    pair_t pair;

    this_edge = edge_count + 1;
    if (this_edge > EDGE_LIMIT) begin
      stop($sformatf("watchdog: run not finished in %0d clk cycles", EDGE_LIMIT));
    end

    // Timing of the stream and of rst_n as the DUT samples them
    if (fft_valid === 1'b1 && fft_index === 12'hFF7) begin
      last_bin_edge = this_edge;
    end
    if (rst_n === 1'b0 && rst_n_sampled === 1'b1) begin
      reset_low_edge = this_edge;
    end
    if (rst_n === 1'b1 && rst_n_sampled === 1'b0) begin
      reset_high_edge = this_edge;
    end
    rst_n_sampled = rst_n;

    if (checks_on) begin
      if (eq_valid !== 1'b0 && eq_valid !== 1'b1) begin
        report(trial_now, "eq_valid unknown");
      end

      if (eq_valid === 1'b1) begin
        if (pairs_due.size() == 0) begin
          report(trial_now, $sformatf("extra output: index %0d", eq_index));
        end else begin
          pair = pairs_due.pop_front();
          trial_pairs[pair.trial]++;
          if (this_edge - pair.sample_edge != LATENCY) begin
            report(pair.trial, $sformatf("pair %0d latency %0d cycles, %0d expected",
                                         pair.index, this_edge - pair.sample_edge, LATENCY));
          end
          if (eq_index !== pair.index || eq_pos_i !== pair.pos_i || eq_pos_q !== pair.pos_q) begin
            report(pair.trial, $sformatf("pair index %0d pos (%0d, %0d), expected index %0d pos (%0d, %0d)",
                                         eq_index, $signed(eq_pos_i), $signed(eq_pos_q),
                                         pair.index, $signed(pair.pos_i), $signed(pair.pos_q)));
          end
          if (eq_neg_i !== pair.neg_i || eq_neg_q !== pair.neg_q) begin
            report(pair.trial, $sformatf("pair %0d eq_neg (%0d, %0d), expected (%0d, %0d)",
                                         pair.index, $signed(eq_neg_i), $signed(eq_neg_q),
                                         $signed(pair.neg_i), $signed(pair.neg_q)));
          end
        end
      end

      // A pair due at this edge and not seen
      if (pairs_due.size() != 0 && this_edge - pairs_due[0].sample_edge >= LATENCY) begin
        pair = pairs_due.pop_front();
        report(pair.trial, $sformatf("missing output: pair %0d, sampled at edge %0d", pair.index, pair.sample_edge));
      end
    end
  end

endmodule

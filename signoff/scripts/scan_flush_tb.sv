// ============================================================================
// scan_flush_tb.sv : scan shift flush of the final netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_flush_tb;

  `include "scan_chains.svh"

  // Walking one, alternating bits, pseudo-random bits, then ones
  localparam int SEGMENT = LONGEST + 16;
  localparam int TOTAL   = 4 * SEGMENT;

  // ---------------------------------------------------------------------------
  // Shift mode at the ports
  // ---------------------------------------------------------------------------

  // clk and hclk are one 100 MHz tester clock, so the lockup latch between
  // the hclk and clk parts of a chain adds no cycle.
  logic       tester_clock = 1'b0;
  logic [7:0] scan_in      = 8'd0;
  wire  [7:0] scan_out;

  always #5 tester_clock = !tester_clock;

  iqeq dut (
    .clk       (tester_clock),
    .rst_n     (1'b1),
    .hclk      (tester_clock),
    .hresetn   (1'b1),
    .fft_valid (1'b0),
    .fft_index (12'd0),
    .fft_i     (16'd0),
    .fft_q     (16'd0),
    .eq_valid  (),
    .eq_index  (),
    .eq_pos_i  (),
    .eq_pos_q  (),
    .eq_neg_i  (),
    .eq_neg_q  (),
    .hsel      (1'b0),
    .haddr     (17'd0),
    .htrans    (2'd0),
    .hwrite    (1'b0),
    .hsize     (3'd2),
    .hburst    (3'd0),
    .hprot     (4'd0),
    .hmastlock (1'b0),
    .hwdata    (32'd0),
    .hready    (1'b1),
    .hreadyout (),
    .hresp     (),
    .hrdata    (),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------

  logic pattern [CHAIN_COUNT][TOTAL];

  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hACE1 ^ 16'(chain * 16'h1357);
      for (int bit_index = 0; bit_index < TOTAL; bit_index++) begin
        case (bit_index / SEGMENT)
          0: pattern[chain][bit_index] = (bit_index == 3 * chain + 1);
          1: pattern[chain][bit_index] = 1'((bit_index + chain) % 2);
          2: begin
            pattern[chain][bit_index] = lfsr[0];
            lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'h0000);
          end
          default: pattern[chain][bit_index] = 1'b1;
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------

  // Inputs change and outputs are sampled on the falling edge. Bit j of a
  // chain of L flops reaches scan_out after rising edge j + L - 1, inverted
  // when L is odd.
  int checked    [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int unknown    [CHAIN_COUNT];
  int first_bad  [CHAIN_COUNT];

  initial begin
    int failed;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      checked[chain]    = 0;
      mismatches[chain] = 0;
      unknown[chain]    = 0;
      first_bad[chain]  = -1;
    end

    #1;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end

    for (int cycle = 0; cycle < TOTAL; cycle++) begin
      @(posedge tester_clock);
      @(negedge tester_clock);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int length;
        int bit_index;
        logic expected;
        length    = chain_length(chain);
        bit_index = cycle + 1 - length;
        if (bit_index >= 0) begin
          expected = pattern[chain][bit_index] ^ 1'(length % 2);
          checked[chain]++;
          if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz) begin
            unknown[chain]++;
          end
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) begin
              first_bad[chain] = bit_index;
            end
          end
        end
        scan_in[chain] = (cycle + 1 < TOTAL) ? pattern[chain][cycle + 1] : 1'b0;
      end
    end

    // Report
    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (mismatches[chain] == 0 && checked[chain] > 3 * SEGMENT) begin
        $display("chain %0d  %5d flops  %0d lockup  %0s  %5d bits  pass", chain, chain_length(chain),
                 chain_latches(chain), (chain_length(chain) % 2) ? "inverting" : "in phase ", checked[chain]);
      end else begin
        failed++;
        $display("chain %0d  %5d flops  %0d lockup  %0s  %5d bits  FAIL: %0d wrong (%0d unknown), first at bit %0d",
                 chain, chain_length(chain), chain_latches(chain),
                 (chain_length(chain) % 2) ? "inverting" : "in phase ", checked[chain],
                 mismatches[chain], unknown[chain], first_bad[chain]);
      end
    end
    if (failed == 0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAIN_COUNT);
    end
    $finish;
  end

endmodule

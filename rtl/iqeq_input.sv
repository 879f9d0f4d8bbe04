// ============================================================================
// iqeq_input.sv : input stage, symbol tracking and dispatch
// ============================================================================

module iqeq_input #(
  parameter int NUM_ENGINES = 2
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        fft_valid,
  input  logic [11:0] fft_index,
  input  logic [15:0] fft_i,
  input  logic [15:0] fft_q,

  input  logic        update_en,
  input  logic [3:0]  lambda_n,
  output logic        drop_event,
  output logic        seq_event,
  output logic        skip_event,
  output logic        update_event,
  output logic        status_flag,
  output logic        status_parity,
  output logic        status_clean,
  output logic        status_update,

  // Accept edge t+1, from the port registers
  output logic        accept_pos,
  output logic        accept_neg,
  output logic [10:0] port_bin,
  output logic [10:0] port_image,
  output logic [31:0] port_sample,

  // Stream stages
  output logic        pos_s1,
  output logic [2:0]  lane_s1,
  output logic [31:0] sample_s1,
  output logic        pos_s2,
  output logic        pos_s4,
  output logic [10:0] bin_s4,
  output logic [3:0]  code_pos_s4,
  output logic [3:0]  code_neg_s4,

  // Profile codes of the pair at t+3
  input  logic [3:0]  code_pos,
  input  logic [3:0]  code_neg,

  // Engine start, one bit per engine, and the n of the symbol
  output logic [1:0]  start,
  output logic [3:0]  n_shadow
);

  localparam logic [11:0] FIRST_BIN = 12'h800;
  localparam logic [11:0] LAST_NEG  = 12'hFFF;
  localparam logic [11:0] SECOND    = 12'h801;

  // ---------------------------------------------------------------------------
  // Port registers, edge t
  // ---------------------------------------------------------------------------

  logic        port_valid;
  logic [11:0] port_index;
  logic [15:0] port_i;
  logic [15:0] port_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= fft_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_index <= fft_index;
    port_i     <= fft_i;
    port_q     <= fft_q;
  end

  // ---------------------------------------------------------------------------
  // Spacing check and accept, edge t+1
  // ---------------------------------------------------------------------------

  logic [2:0] accept_history;
  logic       recent;
  logic       accept;
  logic       drop;
  logic       negative;

  assign recent   = |accept_history;
  assign accept   = port_valid && !rst && !recent;
  assign drop     = port_valid && !rst && recent;
  assign negative = port_index[11];

  assign accept_pos  = accept && !negative;
  assign accept_neg  = accept && negative;
  assign port_bin    = port_index[10:0];
  assign port_image  = 11'(~port_index[10:0]) + 11'd1;
  assign port_sample = {port_q, port_i};

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_history <= '0;
    end else begin
      accept_history <= {accept_history[1:0], accept};
    end
  end

  // ---------------------------------------------------------------------------
  // Symbol and half tracking
  // ---------------------------------------------------------------------------

  logic        flag;
  logic        clean;
  logic        parity;
  logic        toggle;
  logic [11:0] expected;
  logic        seen_pos;
  logic [10:0] highest_pos;

  logic        symbol_start;
  logic        in_sequence;
  logic        order_ok;

  assign symbol_start = accept && (port_index == FIRST_BIN);
  assign in_sequence  = clean && (port_index == expected);
  assign order_ok     = !seen_pos || (port_bin > highest_pos);

  always_ff @(posedge clk) begin
    if (rst) begin
      flag     <= 1'b0;
      clean    <= 1'b0;
      parity   <= 1'b0;
      toggle   <= 1'b0;
      seen_pos <= 1'b0;
      n_shadow <= 4'd6;
    end else if (symbol_start) begin
      flag     <= 1'b0;
      clean    <= 1'b1;
      parity   <= !parity;
      toggle   <= !parity;
      seen_pos <= 1'b0;
      n_shadow <= lambda_n;
    end else if (accept_neg) begin
      if (!in_sequence) begin
        clean <= 1'b0;
        flag  <= 1'b0;
      end else if (port_index == LAST_NEG) begin
        flag <= 1'b1;
      end
    end else if (accept_pos) begin
      seen_pos <= 1'b1;
      toggle   <= !toggle;
    end else if (drop && clean) begin
      // A drop ends a clean negative half. The flag goes with it, so a drop
      // after bin -1 also stops dispatch for the rest of the symbol.
      clean <= 1'b0;
      flag  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_start) begin
      expected <= SECOND;
    end else if (accept_neg && in_sequence) begin
      expected <= expected + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_pos && order_ok) begin
      highest_pos <= port_bin;
    end
  end

  assign status_flag   = flag;
  assign status_parity = parity;
  assign status_clean  = clean;

  // ---------------------------------------------------------------------------
  // UPDATE_EN per symbol pair
  // ---------------------------------------------------------------------------

  // The copy of UPDATE_EN loads at the bin -2048 that starts a parity-1
  // symbol and holds through that symbol and the next, so that a pair is
  // dispatched with updates only for whole symbol pairs. It is 0 after core
  // reset; the first symbol after a reset has parity 1 and loads it.
  logic update_copy;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_copy <= 1'b0;
    end else if (symbol_start && !parity) begin
      update_copy <= update_en;
    end
  end

  assign status_update = update_copy;

  // ---------------------------------------------------------------------------
  // Event pulses
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_event <= 1'b0;
      seq_event  <= 1'b0;
    end else begin
      drop_event <= drop;
      seq_event  <= (accept_neg && !symbol_start && !in_sequence) || (accept_pos && !order_ok);
    end
  end

  // ---------------------------------------------------------------------------
  // Stream stages s1 to s3
  // ---------------------------------------------------------------------------

  // Dispatch terms of the pair, taken at its accept edge
  typedef struct packed {
    logic flag;
    logic order;
    logic enable;
    logic engine;
  } terms_t;

  terms_t      terms_s1;
  terms_t      terms_s2;
  terms_t      terms_s3;
  logic        pos_s3;
  logic [10:0] bin_s1;
  logic [10:0] bin_s2;
  logic [10:0] bin_s3;

  always_ff @(posedge clk) begin
    if (rst) begin
      pos_s1 <= 1'b0;
      pos_s2 <= 1'b0;
      pos_s3 <= 1'b0;
    end else begin
      pos_s1 <= accept_pos;
      pos_s2 <= pos_s1;
      pos_s3 <= pos_s2;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_pos) begin
      bin_s1          <= port_bin;
      lane_s1         <= port_image[2:0];
      sample_s1       <= port_sample;
      terms_s1.flag   <= flag;
      terms_s1.order  <= order_ok;
      terms_s1.enable <= update_copy;
      terms_s1.engine <= toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (pos_s1) begin
      bin_s2   <= bin_s1;
      terms_s2 <= terms_s1;
    end
  end

  always_ff @(posedge clk) begin
    if (pos_s2) begin
      bin_s3   <= bin_s2;
      terms_s3 <= terms_s2;
    end
  end

  // ---------------------------------------------------------------------------
  // Dispatch, edge t+4
  // ---------------------------------------------------------------------------

  logic qam_pos;
  logic qam_neg;
  logic engine_present;
  logic qualified;

  assign qam_pos        = (code_pos >= 4'd4) && (code_pos <= 4'd12);
  assign qam_neg        = (code_neg >= 4'd4) && (code_neg <= 4'd12);
  assign engine_present = (NUM_ENGINES > 1) || !terms_s3.engine;

  // Every condition but the flag
  assign qualified = pos_s3 && qam_pos && qam_neg && terms_s3.order && terms_s3.enable
                     && engine_present;

  always_ff @(posedge clk) begin
    if (rst) begin
      pos_s4       <= 1'b0;
      start        <= 2'b00;
      skip_event   <= 1'b0;
      update_event <= 1'b0;
    end else begin
      pos_s4       <= pos_s3;
      start[0]     <= qualified && terms_s3.flag && !terms_s3.engine;
      start[1]     <= qualified && terms_s3.flag && terms_s3.engine;
      skip_event   <= qualified && !terms_s3.flag;
      update_event <= qualified && terms_s3.flag;
    end
  end

  always_ff @(posedge clk) begin
    if (pos_s3) begin
      bin_s4      <= bin_s3;
      code_pos_s4 <= code_pos;
      code_neg_s4 <= code_neg;
    end
  end

endmodule

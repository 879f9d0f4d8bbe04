// ============================================================================
// iqeq_recip.sv : reciprocal of delta, table seed and Newton step
// ============================================================================

// Normalization runs on the window 0 clock at phase 7, the Newton step on the
// window 1 clock. rm is valid for the edge at window 1 phase 2.
module iqeq_recip (
  input  logic               clk_normalize,
  input  logic               clk_newton,
  input  logic               load,
  input  logic [39:0]        delta_sum,
  output logic signed [17:0] rm,
  output logic [2:0]         shift
);

  // --------------------------------------------------------------------------
  // delta to Q5.19, limited to [0.5, 16 - 2^-19]
  // --------------------------------------------------------------------------

  logic signed [23:0] delta_rounded;
  logic               delta_low;
  logic [22:0]        delta;

  iqeq_round #(
    .IN_WIDTH  (40),
    .DROP      (12),
    .OUT_WIDTH (24)
  ) u_round_delta (
    .value  (delta_sum),
    .result (delta_rounded)
  );

  assign delta_low = delta_rounded[23] | (delta_rounded[22:18] == 5'd0);
  assign delta     = delta_low ? 23'h040000 : delta_rounded[22:0];

  // --------------------------------------------------------------------------
  // Normalization, delta = m 2^e_d with shift = 3 - e_d
  // --------------------------------------------------------------------------

  logic [2:0]  norm_shift;
  logic [22:0] mantissa;

  always_comb begin
    casez (delta[22:18])
      5'b1????: norm_shift = 3'd0;
      5'b01???: norm_shift = 3'd1;
      5'b001??: norm_shift = 3'd2;
      5'b0001?: norm_shift = 3'd3;
      default:  norm_shift = 3'd4;
    endcase
  end

  always_ff @(posedge clk_normalize) begin
    if (load) begin
      mantissa <= delta << norm_shift;
      shift    <= norm_shift;
    end
  end

  // --------------------------------------------------------------------------
  // Seed table
  // --------------------------------------------------------------------------

  // T[i] = round(2^17 / (129 + 2i)) at 10 fraction bits, and T[i]^2 exact at
  // 20 fraction bits. Entries printed by:
  //   python3 -c "[print(i, t, t*t) for i in range(64)
  //               for t in [(2**17 + (129+2*i)//2) // (129+2*i)]]"
  logic [29:0] seed_entry;

  always_comb begin
    case (mantissa[21:16])
      6'd0 : seed_entry = {10'd1016, 20'd1032256};
      6'd1 : seed_entry = {10'd1001, 20'd1002001};
      6'd2 : seed_entry = {10'd 986, 20'd 972196};
      6'd3 : seed_entry = {10'd 971, 20'd 942841};
      6'd4 : seed_entry = {10'd 957, 20'd 915849};
      6'd5 : seed_entry = {10'd 943, 20'd 889249};
      6'd6 : seed_entry = {10'd 930, 20'd 864900};
      6'd7 : seed_entry = {10'd 917, 20'd 840889};
      6'd8 : seed_entry = {10'd 904, 20'd 817216};
      6'd9 : seed_entry = {10'd 892, 20'd 795664};
      6'd10: seed_entry = {10'd 880, 20'd 774400};
      6'd11: seed_entry = {10'd 868, 20'd 753424};
      6'd12: seed_entry = {10'd 857, 20'd 734449};
      6'd13: seed_entry = {10'd 846, 20'd 715716};
      6'd14: seed_entry = {10'd 835, 20'd 697225};
      6'd15: seed_entry = {10'd 824, 20'd 678976};
      6'd16: seed_entry = {10'd 814, 20'd 662596};
      6'd17: seed_entry = {10'd 804, 20'd 646416};
      6'd18: seed_entry = {10'd 794, 20'd 630436};
      6'd19: seed_entry = {10'd 785, 20'd 616225};
      6'd20: seed_entry = {10'd 776, 20'd 602176};
      6'd21: seed_entry = {10'd 767, 20'd 588289};
      6'd22: seed_entry = {10'd 758, 20'd 574564};
      6'd23: seed_entry = {10'd 749, 20'd 561001};
      6'd24: seed_entry = {10'd 741, 20'd 549081};
      6'd25: seed_entry = {10'd 732, 20'd 535824};
      6'd26: seed_entry = {10'd 724, 20'd 524176};
      6'd27: seed_entry = {10'd 716, 20'd 512656};
      6'd28: seed_entry = {10'd 708, 20'd 501264};
      6'd29: seed_entry = {10'd 701, 20'd 491401};
      6'd30: seed_entry = {10'd 694, 20'd 481636};
      6'd31: seed_entry = {10'd 686, 20'd 470596};
      6'd32: seed_entry = {10'd 679, 20'd 461041};
      6'd33: seed_entry = {10'd 672, 20'd 451584};
      6'd34: seed_entry = {10'd 665, 20'd 442225};
      6'd35: seed_entry = {10'd 659, 20'd 434281};
      6'd36: seed_entry = {10'd 652, 20'd 425104};
      6'd37: seed_entry = {10'd 646, 20'd 417316};
      6'd38: seed_entry = {10'd 639, 20'd 408321};
      6'd39: seed_entry = {10'd 633, 20'd 400689};
      6'd40: seed_entry = {10'd 627, 20'd 393129};
      6'd41: seed_entry = {10'd 621, 20'd 385641};
      6'd42: seed_entry = {10'd 615, 20'd 378225};
      6'd43: seed_entry = {10'd 610, 20'd 372100};
      6'd44: seed_entry = {10'd 604, 20'd 364816};
      6'd45: seed_entry = {10'd 599, 20'd 358801};
      6'd46: seed_entry = {10'd 593, 20'd 351649};
      6'd47: seed_entry = {10'd 588, 20'd 345744};
      6'd48: seed_entry = {10'd 583, 20'd 339889};
      6'd49: seed_entry = {10'd 577, 20'd 332929};
      6'd50: seed_entry = {10'd 572, 20'd 327184};
      6'd51: seed_entry = {10'd 567, 20'd 321489};
      6'd52: seed_entry = {10'd 563, 20'd 316969};
      6'd53: seed_entry = {10'd 558, 20'd 311364};
      6'd54: seed_entry = {10'd 553, 20'd 305809};
      6'd55: seed_entry = {10'd 548, 20'd 300304};
      6'd56: seed_entry = {10'd 544, 20'd 295936};
      6'd57: seed_entry = {10'd 539, 20'd 290521};
      6'd58: seed_entry = {10'd 535, 20'd 286225};
      6'd59: seed_entry = {10'd 531, 20'd 281961};
      6'd60: seed_entry = {10'd 526, 20'd 276676};
      6'd61: seed_entry = {10'd 522, 20'd 272484};
      6'd62: seed_entry = {10'd 518, 20'd 268324};
      6'd63: seed_entry = {10'd 514, 20'd 264196};
    endcase
  end

  // --------------------------------------------------------------------------
  // Newton step
  // --------------------------------------------------------------------------

  // r0 (2 - m r0) is formed as 2 r0 - m r0^2 with r0^2 from the table. The
  // value at 42 fraction bits is the same, and one product replaces two in
  // series. The table output feeds the multiplier in the same cycle.
  logic [9:0]  seed;
  logic [43:0] newton_sum;
  logic [43:0] newton_carry;
  logic [2:0][43:0] newton_rows;
  logic [43:0] newton_row_sum;
  logic [43:0] newton_row_carry;
  logic [43:0] newton_total;

  always_ff @(posedge clk_newton) begin
    seed <= seed_entry[29:20];
  end

  iqeq_engine_multiplier #(
    .X_WIDTH   (21),
    .Y_WIDTH   (24),
    .OUT_WIDTH (44)
  ) u_mult_newton (
    .clk    (clk_newton),
    .x      ({1'b0, seed_entry[19:0]}),
    .y      ({1'b0, mantissa}),
    .negate (1'b1),
    .sum    (newton_sum),
    .carry  (newton_carry)
  );

  assign newton_rows = {{1'b0, seed, 33'd0}, newton_sum, newton_carry};

  iqeq_engine_compress #(
    .WIDTH (44),
    .ROWS  (3)
  ) u_compress_newton (
    .rows  (newton_rows),
    .sum   (newton_row_sum),
    .carry (newton_row_carry)
  );

  always_ff @(posedge clk_newton) begin
    newton_total <= newton_row_sum + newton_row_carry;
  end

  iqeq_round #(
    .IN_WIDTH  (44),
    .DROP      (26),
    .OUT_WIDTH (18)
  ) u_round_rm (
    .value  (newton_total),
    .result (rm)
  );

endmodule

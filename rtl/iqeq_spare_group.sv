// ============================================================================
// iqeq_spare_group.sv : spare gates and flop for metal-only changes
// ============================================================================

// Every input is held by a TIELO of the gate's own, and every output is left
// open. The flop's clock is tied as well, so it holds no state and draws no
// clock power until a change connects it to a clk leaf.
module iqeq_spare_group;

  // Gates
  logic tie_nand2_a;
  logic tie_nand2_b;
  logic tie_nor2_a;
  logic tie_nor2_b;
  logic tie_inv_a;
  logic tie_inv_b;
  logic tie_inv_c;
  logic tie_aoi22;
  logic tie_oai22;
  logic tie_xor2;
  logic tie_buf;

  (* keep *) TIELOx1_ASAP7_75t_L u_tie_nand2_a (.L (tie_nand2_a));
  (* keep *) NAND2x1_ASAP7_75t_L u_nand2_a     (.A (tie_nand2_a), .B (tie_nand2_a), .Y ());

  (* keep *) TIELOx1_ASAP7_75t_L u_tie_nand2_b (.L (tie_nand2_b));
  (* keep *) NAND2x1_ASAP7_75t_L u_nand2_b     (.A (tie_nand2_b), .B (tie_nand2_b), .Y ());

  (* keep *) TIELOx1_ASAP7_75t_L u_tie_nor2_a  (.L (tie_nor2_a));
  (* keep *) NOR2x1_ASAP7_75t_L  u_nor2_a      (.A (tie_nor2_a), .B (tie_nor2_a), .Y ());

  (* keep *) TIELOx1_ASAP7_75t_L u_tie_nor2_b  (.L (tie_nor2_b));
  (* keep *) NOR2x1_ASAP7_75t_L  u_nor2_b      (.A (tie_nor2_b), .B (tie_nor2_b), .Y ());

  (* keep *) TIELOx1_ASAP7_75t_L u_tie_inv_a   (.L (tie_inv_a));
  (* keep *) INVx1_ASAP7_75t_L   u_inv_a       (.A (tie_inv_a), .Y ());

  (* keep *) TIELOx1_ASAP7_75t_L u_tie_inv_b   (.L (tie_inv_b));
  (* keep *) INVx1_ASAP7_75t_L   u_inv_b       (.A (tie_inv_b), .Y ());

  (* keep *) TIELOx1_ASAP7_75t_L u_tie_inv_c   (.L (tie_inv_c));
  (* keep *) INVx2_ASAP7_75t_L   u_inv_c       (.A (tie_inv_c), .Y ());

  (* keep *) TIELOx1_ASAP7_75t_L u_tie_aoi22   (.L (tie_aoi22));
  (* keep *) AOI22x1_ASAP7_75t_L u_aoi22       (.A1 (tie_aoi22), .A2 (tie_aoi22), .B1 (tie_aoi22), .B2 (tie_aoi22), .Y ());

  (* keep *) TIELOx1_ASAP7_75t_L u_tie_oai22   (.L (tie_oai22));
  (* keep *) OAI22x1_ASAP7_75t_L u_oai22       (.A1 (tie_oai22), .A2 (tie_oai22), .B1 (tie_oai22), .B2 (tie_oai22), .Y ());

  (* keep *) TIELOx1_ASAP7_75t_L u_tie_xor2    (.L (tie_xor2));
  (* keep *) XOR2x1_ASAP7_75t_L  u_xor2        (.A (tie_xor2), .B (tie_xor2), .Y ());

  (* keep *) TIELOx1_ASAP7_75t_L u_tie_buf     (.L (tie_buf));
  (* keep *) BUFx4_ASAP7_75t_L   u_buf         (.A (tie_buf), .Y ());

  // Flop
  logic tie_flop;

  (* keep *) TIELOx1_ASAP7_75t_L u_tie_flop    (.L (tie_flop));
  (* keep *) SDFHx1_ASAP7_75t_L  u_flop        (.CLK (tie_flop), .D (tie_flop), .SE (tie_flop), .SI (tie_flop), .QN ());

endmodule

// ============================================================================
// kit_cells.v : kit cells as the formal models see them
// ============================================================================

// The clock gate stays a box until clock_gates.py replaces it by enables.
(* blackbox *)
module sg13g2_slgcp_1 (
  output GCLK,
  input  CLK,
  input  GATE,
  input  SCE
);
endmodule

module sg13g2_mux2_2 (
  output X,
  input  A0,
  input  A1,
  input  S
);
  assign X = S ? A1 : A0;
endmodule

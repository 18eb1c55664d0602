// ============================================================================
// kit_cells_latch.v : kit cells for formal runs with several clocks
// ============================================================================

// The clock gate as the kit describes it: the enable is latched while the
// clock is low.
module sg13g2_slgcp_1 (
  output GCLK,
  input  CLK,
  input  GATE,
  input  SCE
);
  reg enable_latched;

  always @* begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;
endmodule

module sg13g2_mux2_2 (
  output X,
  input  A0,
  input  A1,
  input  S
);
  assign X = S ? A1 : A0;
endmodule

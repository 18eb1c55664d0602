// ============================================================================
// miter_16.sv : original against mutant, survivor 16
// ============================================================================

module miter_16
  import dce_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic                     test_se,
  input  logic                     flush,
  input  logic                     halt,
  input  logic                     bist_start,
  input  logic                     bist_ready,
  input  logic                     sig_load,
  input  logic [3:0]               sig_index,
  input  logic [3:0][31:0]         signature_reorder,
  input  logic [1:0][63:0]         signature_bitmap,
  input  logic                     peer_valid,
  input  logic [BEAT_BITS-1:0]     peer_data,
  input  logic                     peer_last,
  input  logic [SLOT_BITS-1:0]     peer_slot,
  input  logic [1:0]               peer_status,
  input  logic                     query_open,
  input  logic                     query_first,
  input  logic                     query_final,
  input  logic                     rebuild_waiting,
  input  logic [LBA_BITS-1:0]      window_base,
  input  logic [15:0]              app_tag,
  input  logic [31:0]              watchdog,
  input  logic                     head_valid,
  input  logic                     head_direct,
  input  logic                     head_rebuilt,
  input  logic                     head_cancelled,
  input  logic                     head_stale,
  input  logic                     head_err,
  input  logic [OFFSET_BITS-1:0]   head_offset,
  input  logic [3:0]               head_reorder_slot,
  input  logic [SLOT_BITS-1:0]     head_stripe_slot,
  input  logic                     grant,
  input  logic                     beat_pop,
  input  logic                     sent,
  input  logic [BEAT_BITS-1:0]     reorder_data,
  input  logic                     set_grant,

  // ------------------------------------------------------------ macro read data
  input  logic [7:0][31:0]         read_a_first,
  input  logic [7:0][31:0]         read_a_second,
  input  logic [7:0][31:0]         read_b_first,
  input  logic [7:0][31:0]         read_b_second
);

  logic [1023:0] observed_original;
  logic [1023:0] observed_mutant;

  scope_16 #(.MUTANT(1'b0)) u_original (.observed(observed_original), .*);
  scope_16 #(.MUTANT(1'b1)) u_mutant   (.observed(observed_mutant),   .*);

  // ------------------------------------------------------------ shared macro contents
  // Both copies read one array: a read of one address in one cycle by both
  // returns one value, any other read returns any value. Every write is
  // compared, so the arrays never part without the claim failing first.
  logic [7:0][147:0] writes_original;
  logic [7:0][147:0] writes_mutant;
  logic [7:0]        function_in_bist;

`define MACRO(index, path) \
  assign u_original.path.oracle_a = read_a_first[index]; \
  assign u_mutant.path.oracle_a   = (u_original.path.a_read & u_mutant.path.a_read \
                                    & (u_original.path.a_addr == u_mutant.path.a_addr)) \
                                  ? read_a_first[index] : read_a_second[index]; \
  assign u_original.path.oracle_b = read_b_first[index]; \
  assign u_mutant.path.oracle_b   = (u_original.path.b_read & u_mutant.path.b_read \
                                    & (u_original.path.b_addr == u_mutant.path.b_addr)) \
                                  ? read_b_first[index] : read_b_second[index]; \
  assign writes_original[index]   = {u_original.path.write_a, u_original.path.write_b}; \
  assign writes_mutant[index]     = {u_mutant.path.write_a, u_mutant.path.write_b}; \
  assign function_in_bist[index]  = u_original.path.A_MEN & u_original.path.A_BIST_EN;

  `MACRO(0, u_stripe_bank0.u_slice0_ram.u_macro)
  `MACRO(1, u_stripe_bank0.u_slice1_ram.u_macro)
  `MACRO(2, u_stripe_bank0.u_slice2_ram.u_macro)
  `MACRO(3, u_stripe_bank0.u_slice3_ram.u_macro)
  `MACRO(4, g_bank1.u_stripe_bank1.u_slice0_ram.u_macro)
  `MACRO(5, g_bank1.u_stripe_bank1.u_slice1_ram.u_macro)
  `MACRO(6, g_bank1.u_stripe_bank1.u_slice2_ram.u_macro)
  `MACRO(7, g_bank1.u_stripe_bank1.u_slice3_ram.u_macro)

`undef MACRO

  // ------------------------------------------------------------ reset first
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // ------------------------------------------------------------ function mode
  // Scan mode and scan shift enable are held low outside scan test
  // ("Troutdale-DCE Interface", section 1.9).
  always_comb begin
    assume (!test_mode);
    assume (!test_se);
  end

  // ------------------------------------------------------------ BIST apart from function
  // A function read never meets BIST on port A: BIST_START needs BIST_READY,
  // which the drain sets only when the peer ingress and the release unit
  // are idle, and the flush leaves no stripe slot open ("Troutdale-DCE
  // Interface", sections 3.2 and 4.7). bist_apart.sby proves it.
  always_comb begin
    assume (function_in_bist == '0);
  end

  // ------------------------------------------------------------ claim
  always_comb begin
    if (started) begin
      assert (observed_original == observed_mutant);
      assert (writes_original == writes_mutant);
    end
  end

endmodule

// ============================================================================
// scope_97.sv : register file, survivor 97
// ============================================================================

module scope_97
  import dce_pkg::*;
#(
  parameter bit MUTANT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [11:0] bus_addr,
  input  logic [31:0] bus_wdata,
  input  status_t     status,
  input  logic        bitmap_ack,
  input  logic [63:0] bitmap_rdata,
  input  logic        bitmap_clear_busy,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic        bist_done_event,
  input  logic [13:0] bist_macro_fail,
  input  logic [31:0] bist_sig_word,
  output logic [511:0] observed
);

  logic        bus_done;
  logic [31:0] bus_rdata;
  logic        bus_error;
  cfg_t        cfg;
  logic        bitmap_req;
  logic        bitmap_write;
  logic [9:0]  bitmap_word;
  logic [63:0] bitmap_wdata;
  logic        bitmap_clear_start;
  logic        bist_start;
  logic        bist_sig_load;
  logic [3:0]  bist_sig_index;
  logic        stat_irq;
  logic        stat_busy;
  logic        stat_done;
  logic        stat_error;
  logic        stat_bist_done;
  logic        stat_bist_fail;

  if (MUTANT) begin : g_regs
    dce_regs_mutant #(.TABLE_DEPTH(32)) u_regs (.*);
  end else begin : g_regs
    dce_regs #(.TABLE_DEPTH(32)) u_regs (.*);
  end

  // ------------------------------------------------------------ outputs of the scope
  assign observed = 512'({bus_done, bus_rdata, bus_error, cfg, bitmap_req, bitmap_write,
                          bitmap_word, bitmap_wdata, bitmap_clear_start, bist_start,
                          bist_sig_load, bist_sig_index, stat_irq, stat_busy, stat_done,
                          stat_error, stat_bist_done, stat_bist_fail});

endmodule

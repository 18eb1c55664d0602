// ============================================================================
// scope_27.sv : source ingress, survivor 27
// ============================================================================

module scope_27
  import dce_pkg::*;
#(
  parameter bit MUTANT = 1'b0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_se,
  input  logic                     flush,
  input  logic                     halt,
  input  logic                     src_valid,
  input  logic [BEAT_BITS-1:0]     src_data,
  input  logic                     src_last,
  input  logic [1:0]               src_status,
  input  logic                     sreq_fire,
  input  logic                     slot_available,
  input  logic [3:0]               slot_free,
  output logic [255:0]             observed
);

  logic                     src_ready;
  logic                     slot_take;
  logic                     slot_release;
  logic [3:0]               slot_release_index;
  logic                     wr_en;
  logic [RAM_ADDR_BITS-1:0] wr_addr;
  logic [BEAT_BITS-1:0]     wr_data;
  logic                     done_valid;
  logic                     done_good;
  logic [3:0]               done_slot;
  logic                     idle;
  logic                     err_orphan;
  logic                     err_frame;

  if (MUTANT) begin : g_ingress
    dce_src_ingress_mutant #(.TABLE_DEPTH(32)) u_src_ingress (.*);
  end else begin : g_ingress
    dce_src_ingress #(.TABLE_DEPTH(32)) u_src_ingress (.*);
  end

  // ------------------------------------------------------------ outputs of the scope
  // The table takes done_good only with done_valid (survivor_27_table.sby).
  assign observed = 256'({src_ready, slot_take, slot_release, slot_release_index,
                          wr_en, wr_addr, wr_data, done_valid, done_valid & done_good,
                          done_slot, idle, err_orphan, err_frame});

endmodule

// ============================================================================
// miter_27_table.sv : table outputs against done_good without done_valid
// ============================================================================

module miter_27_table
  import dce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_se,
  input  logic                   flush,
  input  logic                   alloc_valid,
  input  logic [OFFSET_BITS-1:0] alloc_offset,
  input  logic                   src_done_valid,
  input  logic                   done_good_first,
  input  logic                   done_good_second,
  input  logic [3:0]             src_done_slot,
  input  logic                   scan_assign,
  input  logic [SLOT_BITS-1:0]   scan_slot,
  input  logic                   scan_cancel,
  input  logic                   rebuilt_valid,
  input  logic [4:0]             rebuilt_index,
  input  logic                   rebuilt_err,
  input  logic                   check_valid,
  input  logic [OFFSET_BITS-1:0] check_offset,
  input  logic                   retire
);

  typedef struct packed {
    logic                   full;
    logic                   empty;
    logic                   scan_valid;
    logic [4:0]             scan_index;
    logic [OFFSET_BITS-1:0] scan_offset;
    logic                   scan_stale;
    logic                   check_hit;
    logic                   head_valid;
    logic                   head_direct;
    logic                   head_rebuilt;
    logic                   head_cancelled;
    logic                   head_stale;
    logic                   head_err;
    logic [OFFSET_BITS-1:0] head_offset;
    logic [3:0]             head_reorder_slot;
    logic [SLOT_BITS-1:0]   head_stripe_slot;
  } table_out_t;

  table_out_t first;
  table_out_t second;

  // ------------------------------------------------------------ two tables
  // Each table has its own done_good, equal only while done_valid is 1.
  for (genvar k = 0; k < 2; k++) begin : g_table
    table_out_t out;

    dce_table #(.TABLE_DEPTH(32)) u_table (
      .src_done_good     (k == 0 ? done_good_first : done_good_second),
      .full              (out.full),
      .empty             (out.empty),
      .scan_valid        (out.scan_valid),
      .scan_index        (out.scan_index),
      .scan_offset       (out.scan_offset),
      .scan_stale        (out.scan_stale),
      .check_hit         (out.check_hit),
      .head_valid        (out.head_valid),
      .head_direct       (out.head_direct),
      .head_rebuilt      (out.head_rebuilt),
      .head_cancelled    (out.head_cancelled),
      .head_stale        (out.head_stale),
      .head_err          (out.head_err),
      .head_offset       (out.head_offset),
      .head_reorder_slot (out.head_reorder_slot),
      .head_stripe_slot  (out.head_stripe_slot),
      .*
    );
  end

  assign first  = g_table[0].out;
  assign second = g_table[1].out;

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

  // ------------------------------------------------------------ done_good rule
`ifndef ANY_GOOD
  always_comb begin
    if (src_done_valid) begin
      assume (done_good_first == done_good_second);
    end
  end
`endif

  // ------------------------------------------------------------ claim
  always_comb begin
    if (started) begin
      assert (first == second);
    end
  end

  // ------------------------------------------------------------ induction strengthening
`define FIRST  g_table[0].u_table
`define SECOND g_table[1].u_table

  always_comb begin
    if (started) begin
      assert ({`FIRST.entry_valid, `FIRST.entry_stale, `FIRST.entry_err, `FIRST.head, `FIRST.tail,
               `FIRST.src_pointer, `FIRST.scan_pointer, `FIRST.count, `FIRST.unscanned}
           == {`SECOND.entry_valid, `SECOND.entry_stale, `SECOND.entry_err, `SECOND.head, `SECOND.tail,
               `SECOND.src_pointer, `SECOND.scan_pointer, `SECOND.count, `SECOND.unscanned});
      for (int i = 0; i < 32; i++) begin
        assert (`FIRST.entry_state[i] == `SECOND.entry_state[i]);
        assert (`FIRST.entry_offset[i] == `SECOND.entry_offset[i]);
        assert (`FIRST.entry_reorder[i] == `SECOND.entry_reorder[i]);
        assert (`FIRST.entry_stripe[i] == `SECOND.entry_stripe[i]);
      end
    end
  end

`undef FIRST
`undef SECOND

endmodule

// ============================================================================
// bist_apart.sv : no function read on a stripe bank while BIST holds it
// ============================================================================

// Sweep, table, rebuild unit, peer ingress, stripe banks, release and BIST
// sequencer, with every other unit and the registers free.
module bist_apart
  import dce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   test_se,
  input  logic                   bist_mode,
  input  logic                   clone,
  input  logic                   start,
  input  logic                   window_load,
  input  logic [LBA_BITS-1:0]    window_base,
  input  logic [CHUNKS_BITS-1:0] window_chunks,
  input  logic [3:0]             peers,
  input  logic [15:0]            app_tag,
  input  logic [31:0]            watchdog,
  input  logic                   bitmap_grant,
  input  logic                   bitmap_valid,
  input  logic [63:0]            bitmap_data,
  input  logic                   sreq_ready,
  input  logic                   src_ready,
  input  logic                   host_ready,
  input  logic                   src_idle,
  input  logic                   host_idle,
  input  logic                   host_mirror_idle,
  input  logic                   spare_idle,
  input  logic                   spare_clone_idle,
  input  logic                   src_done_valid,
  input  logic                   src_done_good,
  input  logic [3:0]             src_done_slot,
  input  logic                   check_valid,
  input  logic [OFFSET_BITS-1:0] check_offset,
  input  logic                   rreq_ready,
  input  logic                   peer_valid,
  input  logic [BEAT_BITS-1:0]   peer_data,
  input  logic                   peer_last,
  input  logic [SLOT_BITS-1:0]   peer_slot,
  input  logic [1:0]             peer_status,
  input  logic [BEAT_BITS-1:0]   reorder_data,
  input  logic                   grant,
  input  logic                   beat_pop,
  input  logic                   sent,
  input  logic                   set_grant,
  input  logic                   bist_start,
  input  logic                   sig_load,
  input  logic [3:0]             sig_index,
  input  logic [3:0][31:0]       signature_reorder,
  input  logic [1:0][63:0]       signature_bitmap
);

  // ------------------------------------------------------------ sweep
  logic                   bitmap_req;
  logic [9:0]             bitmap_word;
  logic                   alloc_valid;
  logic [OFFSET_BITS-1:0] alloc_offset;
  logic                   table_full;
  logic                   table_empty;
  logic                   sreq_valid;
  logic [LBA_BITS-1:0]    sreq_lba;
  logic                   sreq_fire;
  logic                   peer_ready;
  logic                   peer_idle;
  logic                   rebuild_idle;
  logic                   release_idle;
  logic                   halt;
  logic                   flush;
  logic                   bist_ready;
  logic                   busy;
  logic                   clone_busy;
  logic                   done;
  logic                   clone_end;
  logic [OFFSET_BITS:0]   position;
  logic                   ev_chunk_skip;
  logic                   err_bist_abort;

`ifndef BAD
  dce_sweep u_sweep (.*);
`else
  dce_sweep_mutant u_sweep (.*);
`endif

  // ------------------------------------------------------------ table
  logic                   scan_valid;
  logic [4:0]             scan_index;
  logic [OFFSET_BITS-1:0] scan_offset;
  logic                   scan_stale;
  logic                   scan_assign;
  logic [SLOT_BITS-1:0]   scan_slot;
  logic                   scan_cancel;
  logic                   rebuilt_valid;
  logic [4:0]             rebuilt_index;
  logic                   rebuilt_err;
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
  logic                   retire;

  dce_table #(.TABLE_DEPTH(32)) u_table (
    .full  (table_full),
    .empty (table_empty),
    .*
  );

  // ------------------------------------------------------------ rebuild unit
  logic                   rreq_valid;
  logic [LBA_BITS-1:0]    rreq_lba;
  logic [SLOT_BITS-1:0]   rreq_slot;
  logic [SLOT_BITS-1:0]   query_slot;
  logic                   query_open;
  logic                   query_first;
  logic                   query_final;
  logic                   peer_start;
  logic [SLOT_BITS-1:0]   peer_start_slot;
  logic                   peer_end;
  logic [SLOT_BITS-1:0]   peer_end_slot;
  logic                   peer_end_err;
  logic                   peer_end_final;
  logic                   stripe_free;
  logic [SLOT_BITS-1:0]   stripe_free_slot;
  logic                   rebuild_waiting;

  dce_rebuild #(.TABLE_DEPTH(32)) u_rebuild (
    .free_valid (stripe_free),
    .free_slot  (stripe_free_slot),
    .waiting    (rebuild_waiting),
    .idle       (rebuild_idle),
    .*
  );

  // ------------------------------------------------------------ peer ingress
  logic [1:0]               acc_ready;
  logic [1:0]               acc_valid;
  logic [RAM_ADDR_BITS-1:0] acc_addr;
  logic                     acc_xor;
  logic [1:0]               wr_valid;
  logic [RAM_ADDR_BITS-1:0] wr_addr;
  logic [BEAT_BITS-1:0]     wr_data;
  logic                     wr_xor;
  logic                     err_idle;
  logic                     err_frame;

  dce_peer_ingress u_peer_ingress (
    .idle (peer_idle),
    .*
  );

  // ------------------------------------------------------------ stripe banks
  mbist_bus_t               mbist;
  logic [1:0]               bank_rd;
  logic [RAM_ADDR_BITS-1:0] rd_addr;
  logic [BEAT_BITS-1:0]     bank0_data;
  logic [BEAT_BITS-1:0]     bank1_data;
  logic [3:0][31:0]         signature0;
  logic [3:0][31:0]         signature1;

  dce_stripe_bank u_stripe_bank0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .test_se   (test_se),
    .rel_rd    (bank_rd[0]),
    .rel_addr  (rd_addr),
    .rd_data   (bank0_data),
    .acc_valid (acc_valid[0]),
    .acc_ready (acc_ready[0]),
    .acc_addr  (acc_addr),
    .acc_xor   (acc_xor),
    .wr_valid  (wr_valid[0]),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .wr_xor    (wr_xor),
    .mbist     (mbist),
    .signature (signature0)
  );

  dce_stripe_bank u_stripe_bank1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .test_se   (test_se),
    .rel_rd    (bank_rd[1]),
    .rel_addr  (rd_addr),
    .rd_data   (bank1_data),
    .acc_valid (acc_valid[1]),
    .acc_ready (acc_ready[1]),
    .acc_addr  (acc_addr),
    .acc_xor   (acc_xor),
    .wr_valid  (wr_valid[1]),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .wr_xor    (wr_xor),
    .mbist     (mbist),
    .signature (signature1)
  );

  // ------------------------------------------------------------ release
  logic                   request;
  logic                   beat_valid;
  logic [BEAT_BITS-1:0]   beat_data;
  logic                   beat_last;
  logic                   beat_err;
  logic [LBA_BITS-1:0]    beat_lba;
  logic                   reorder_rd;
  logic                   reorder_free;
  logic [3:0]             reorder_free_slot;
  logic                   set_req;
  logic [CHUNK_BITS-1:0]  set_chunk;
  logic                   ev_direct;
  logic                   ev_rebuilt;
  logic                   ev_unrecoverable;
  logic                   err_watchdog;

  dce_release u_release (
    .idle (release_idle),
    .*
  );

  // ------------------------------------------------------------ BIST sequencer
  logic [31:0] sig_word;
  logic        bist_running;
  logic        bist_done;
  logic        bist_fail;
  logic        bist_done_event;
  logic [13:0] macro_fail;

  dce_mbist u_mbist (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_se          (test_se),
    .start            (bist_start),
    .ready            (bist_ready),
    .mbist            (mbist),
    .signature_narrow ({signature_reorder, signature1, signature0}),
    .signature_wide   (signature_bitmap),
    .sig_load         (sig_load),
    .sig_index        (sig_index),
    .sig_word         (sig_word),
    .running          (bist_running),
    .done             (bist_done),
    .fail             (bist_fail),
    .done_event       (bist_done_event),
    .macro_fail       (macro_fail)
  );

  // ------------------------------------------------------------ reset first, function mode
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (!test_mode);
    assume (!test_se);
  end

  // ------------------------------------------------------------ guarantee
  // Port A of a bank macro takes a function read only while its collar
  // leaves BIST_EN low. The bad task lets BIST_READY follow bist_mode
  // without the drain, which must fail.
  logic [7:0] function_in_bist;

`define APART(index, path) \
  assign function_in_bist[index] = path.u_macro.A_MEN & path.u_macro.A_BIST_EN;

  `APART(0, u_stripe_bank0.u_slice0_ram)
  `APART(1, u_stripe_bank0.u_slice1_ram)
  `APART(2, u_stripe_bank0.u_slice2_ram)
  `APART(3, u_stripe_bank0.u_slice3_ram)
  `APART(4, u_stripe_bank1.u_slice0_ram)
  `APART(5, u_stripe_bank1.u_slice1_ram)
  `APART(6, u_stripe_bank1.u_slice2_ram)
  `APART(7, u_stripe_bank1.u_slice3_ram)

`undef APART

  always_comb begin
    if (started) begin
      assert (function_in_bist == 8'd0);
    end
  end

endmodule

// ============================================================================
// dce.sv : drive clone and sector-rebuild engine, top level
// ============================================================================

module dce
  import dce_pkg::*;
#(
  parameter int TABLE_DEPTH = 32
) (
  // ------------------------------------------------------------ core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // ------------------------------------------------------------ source sectors in
  input  logic         src_valid,
  output logic         src_ready,
  input  logic [127:0] src_data,
  input  logic         src_last,
  input  logic [1:0]   src_status,

  // ------------------------------------------------------------ peer sectors in
  input  logic         peer_valid,
  output logic         peer_ready,
  input  logic [127:0] peer_data,
  input  logic         peer_last,
  input  logic [4:0]   peer_slot,
  input  logic [1:0]   peer_status,

  // ------------------------------------------------------------ spare writes out
  output logic         spw_valid,
  input  logic         spw_ready,
  output logic [127:0] spw_data,
  output logic         spw_last,
  output logic [47:0]  spw_lba,
  output logic         spw_err,

  // ------------------------------------------------------------ source read requests
  output logic         sreq_valid,
  input  logic         sreq_ready,
  output logic [47:0]  sreq_lba,

  // ------------------------------------------------------------ rebuild requests
  output logic         rreq_valid,
  input  logic         rreq_ready,
  output logic [47:0]  rreq_lba,
  output logic [4:0]   rreq_slot,

  // ------------------------------------------------------------ host writes in
  input  logic         host_valid,
  output logic         host_ready,
  input  logic [127:0] host_data,
  input  logic         host_last,
  input  logic [47:0]  host_lba,

  // ------------------------------------------------------------ APB slave
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  // ------------------------------------------------------------ status
  output logic         stat_irq,
  output logic         stat_busy,
  output logic         stat_done,
  output logic         stat_error,
  output logic         stat_bist_done,
  output logic         stat_bist_fail,

  // ------------------------------------------------------------ test
  input  logic         test_mode,
  input  logic         test_se,
  input  logic         bist_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ------------------------------------------------------------ core reset and mode
  logic                rst_sync_n;
  logic                bist_sync;

  dce_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sync_n)
  );

  dce_sync u_bist_sync (
    .clk   (clk),
    .rst_n (rst_sync_n),
    .d     (bist_mode),
    .q     (bist_sync)
  );

  // ------------------------------------------------------------ peripheral wiring
  cfg_t                cfg;
  status_t             status;

  logic                bus_valid;
  logic                bus_write;
  logic [11:0]         bus_addr;
  logic [31:0]         bus_wdata;
  logic                bus_done;
  logic [31:0]         bus_rdata;
  logic                bus_error;

  logic                bitmap_reg_req;
  logic                bitmap_reg_write;
  logic [9:0]          bitmap_reg_word;
  logic [63:0]         bitmap_reg_wdata;
  logic                bitmap_reg_ack;
  logic [63:0]         bitmap_reg_rdata;
  logic                bitmap_clear_start;
  logic                bitmap_clear_busy;

  logic                bitmap_rd_req;
  logic [9:0]          bitmap_rd_word;
  logic                bitmap_rd_grant;
  logic                bitmap_rd_valid;
  logic [63:0]         bitmap_rd_data;
  logic                bitmap_set_req;
  logic [15:0]         bitmap_set_chunk;
  logic                bitmap_set_grant;

  mbist_bus_t          mbist;
  logic [11:0][31:0]   bist_signature_narrow;
  logic [1:0][63:0]    bist_signature_wide;
  logic                bist_start;
  logic                bist_running;
  logic                bist_done;
  logic                bist_fail;
  logic                bist_done_event;
  logic [13:0]         bist_macro_fail;
  logic                bist_sig_load;
  logic [3:0]          bist_sig_index;
  logic [31:0]         bist_sig_word;

  // ------------------------------------------------------------ APB bridge
  dce_apb_bridge u_apb_bridge (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .test_mode  (test_mode),
    .test_se    (test_se),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .bus_valid  (bus_valid),
    .bus_write  (bus_write),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .bus_done   (bus_done),
    .bus_rdata  (bus_rdata),
    .bus_error  (bus_error)
  );

  // ------------------------------------------------------------ registers
  dce_regs #(.TABLE_DEPTH(TABLE_DEPTH)) u_regs (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .test_se            (test_se),
    .bus_valid          (bus_valid),
    .bus_write          (bus_write),
    .bus_addr           (bus_addr),
    .bus_wdata          (bus_wdata),
    .bus_done           (bus_done),
    .bus_rdata          (bus_rdata),
    .bus_error          (bus_error),
    .cfg                (cfg),
    .status             (status),
    .bitmap_req         (bitmap_reg_req),
    .bitmap_write       (bitmap_reg_write),
    .bitmap_word        (bitmap_reg_word),
    .bitmap_wdata       (bitmap_reg_wdata),
    .bitmap_ack         (bitmap_reg_ack),
    .bitmap_rdata       (bitmap_reg_rdata),
    .bitmap_clear_start (bitmap_clear_start),
    .bitmap_clear_busy  (bitmap_clear_busy),
    .bist_start         (bist_start),
    .bist_running       (bist_running),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_done_event    (bist_done_event),
    .bist_macro_fail    (bist_macro_fail),
    .bist_sig_load      (bist_sig_load),
    .bist_sig_index     (bist_sig_index),
    .bist_sig_word      (bist_sig_word),
    .stat_irq           (stat_irq),
    .stat_busy          (stat_busy),
    .stat_done          (stat_done),
    .stat_error         (stat_error),
    .stat_bist_done     (stat_bist_done),
    .stat_bist_fail     (stat_bist_fail)
  );

  // ------------------------------------------------------------ memory BIST
  dce_mbist u_mbist (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .test_se          (test_se),
    .start            (bist_start),
    .ready            (status.bist_ready),
    .mbist            (mbist),
    .signature_narrow (bist_signature_narrow),
    .signature_wide   (bist_signature_wide),
    .sig_load         (bist_sig_load),
    .sig_index        (bist_sig_index),
    .sig_word         (bist_sig_word),
    .running          (bist_running),
    .done             (bist_done),
    .fail             (bist_fail),
    .done_event       (bist_done_event),
    .macro_fail       (bist_macro_fail)
  );

  // ------------------------------------------------------------ clone bitmap
  dce_bitmap u_bitmap (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .test_mode    (test_mode),
    .test_se      (test_se),
    .rd_req       (bitmap_rd_req),
    .rd_word      (bitmap_rd_word),
    .rd_grant     (bitmap_rd_grant),
    .rd_valid     (bitmap_rd_valid),
    .rd_data      (bitmap_rd_data),
    .set_req      (bitmap_set_req),
    .set_chunk    (bitmap_set_chunk),
    .set_grant    (bitmap_set_grant),
    .reg_req      (bitmap_reg_req),
    .reg_write    (bitmap_reg_write),
    .reg_word     (bitmap_reg_word),
    .reg_wdata    (bitmap_reg_wdata),
    .reg_ack      (bitmap_reg_ack),
    .reg_rdata    (bitmap_reg_rdata),
    .clear_start  (bitmap_clear_start),
    .clear_busy   (bitmap_clear_busy),
    .mbist        (mbist),
    .signature    (bist_signature_wide)
  );


  // ------------------------------------------------------------ engine wiring
  localparam int INDEX_BITS = $clog2(TABLE_DEPTH);

  logic                     halt;
  logic                     flush;
  logic                     engine_busy;
  logic                     clone_busy;
  logic                     engine_done;
  logic                     clone_end;
  logic                     bist_ready;
  logic [OFFSET_BITS:0]     sweep_position;
  logic                     ev_chunk_skip;
  logic                     err_bist_abort;

  logic                     alloc_valid;
  logic [OFFSET_BITS-1:0]   alloc_offset;
  logic                     table_full;
  logic                     table_empty;
  logic                     sreq_fire;

  logic                     src_done_valid;
  logic                     src_done_good;
  logic [3:0]               src_done_slot;
  logic                     src_idle;
  logic                     err_src_orphan;
  logic                     err_frame_src;

  logic                     reorder_available;
  logic [3:0]               reorder_free;
  logic                     reorder_take;
  logic                     reorder_fail;
  logic [3:0]               reorder_fail_slot;
  logic                     reorder_release;
  logic [3:0]               reorder_release_slot;
  logic                     reorder_empty;
  logic                     reorder_wr_en;
  logic [RAM_ADDR_BITS-1:0] reorder_wr_addr;
  logic [BEAT_BITS-1:0]     reorder_wr_data;
  logic                     reorder_rd;
  logic [BEAT_BITS-1:0]     reorder_data;

  logic                     scan_valid;
  logic [INDEX_BITS-1:0]    scan_index;
  logic [OFFSET_BITS-1:0]   scan_offset;
  logic                     scan_stale;
  logic                     scan_assign;
  logic [SLOT_BITS-1:0]     scan_slot;
  logic                     scan_cancel;
  logic                     rebuilt_valid;
  logic [INDEX_BITS-1:0]    rebuilt_index;
  logic                     rebuilt_err;
  logic                     rebuild_waiting;
  logic                     rebuild_idle;

  logic [SLOT_BITS-1:0]     query_slot;
  logic                     query_open;
  logic                     query_first;
  logic                     query_final;
  logic                     peer_start;
  logic [SLOT_BITS-1:0]     peer_start_slot;
  logic                     peer_end;
  logic [SLOT_BITS-1:0]     peer_end_slot;
  logic                     peer_end_err;
  logic                     peer_end_final;
  logic                     peer_idle;
  logic                     err_peer_idle;
  logic                     err_frame_peer;

  logic [1:0]               acc_ready;
  logic [1:0]               acc_valid;
  logic [RAM_ADDR_BITS-1:0] acc_addr;
  logic                     acc_xor;
  logic [1:0]               acc_wr_valid;
  logic [RAM_ADDR_BITS-1:0] acc_wr_addr;
  logic [BEAT_BITS-1:0]     acc_wr_data;
  logic                     acc_wr_xor;
  logic [1:0]               bank_rd;
  logic [BEAT_BITS-1:0]     bank0_data;
  logic [BEAT_BITS-1:0]     bank1_data;
  logic [RAM_ADDR_BITS-1:0] release_rd_addr;

  logic                     check_valid;
  logic [OFFSET_BITS-1:0]   check_offset;
  logic                     check_hit;

  logic                     head_valid;
  logic                     head_direct;
  logic                     head_rebuilt;
  logic                     head_cancelled;
  logic                     head_stale;
  logic                     head_err;
  logic [OFFSET_BITS-1:0]   head_offset;
  logic [3:0]               head_reorder_slot;
  logic [SLOT_BITS-1:0]     head_stripe_slot;
  logic                     retire;

  logic                     stripe_free;
  logic [SLOT_BITS-1:0]     stripe_free_slot;
  logic                     release_idle;
  logic                     ev_direct;
  logic                     ev_rebuilt;
  logic                     ev_unrecoverable;
  logic                     err_watchdog;

  logic                     rel_request;
  logic                     rel_grant;
  logic                     rel_valid;
  logic [BEAT_BITS-1:0]     rel_data;
  logic                     rel_last;
  logic                     rel_err;
  logic [LBA_BITS-1:0]      rel_lba;
  logic                     rel_pop;
  logic                     rel_sent;

  logic                     host_request;
  logic                     host_grant;
  logic                     host_beat_valid;
  logic [BEAT_BITS-1:0]     host_beat_data;
  logic                     host_beat_last;
  logic                     host_beat_err;
  logic [LBA_BITS-1:0]      host_beat_lba;
  logic                     host_pop;
  logic                     host_sent;
  logic                     host_idle;
  logic                     host_mirror_idle;
  logic                     err_frame_host;
  logic                     err_host_guard;
  logic                     spare_idle;
  logic                     spare_clone_idle;
  logic                     spare_host_idle;
  logic                     ev_host;
  logic                     ev_retire;

  // ------------------------------------------------------------ status to registers
  // The engine's busy leaves out the bitmap clear and BIST, which the
  // register block adds itself.
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      ev_host   <= 1'b0;
      ev_retire <= 1'b0;
    end else begin
      ev_host   <= host_sent;
      ev_retire <= retire & ~flush;
    end
  end

  assign status.busy             = engine_busy;
  assign status.clone_busy       = clone_busy;
  assign status.done             = engine_done;
  assign status.clone_end        = clone_end;
  assign status.bist_ready       = bist_ready;
  assign status.clone_flush      = flush;
  assign status.sweep_pos        = sweep_position;
  assign status.ev_retire        = ev_retire;
  assign status.ev_direct        = ev_direct;
  assign status.ev_rebuilt       = ev_rebuilt;
  assign status.ev_unrecoverable = ev_unrecoverable;
  assign status.ev_host          = ev_host;
  assign status.ev_host_hit      = check_hit;
  assign status.ev_chunk_skip    = ev_chunk_skip;
  assign status.err_src_orphan   = err_src_orphan;
  assign status.err_peer_idle    = err_peer_idle;
  assign status.err_frame_src    = err_frame_src;
  assign status.err_frame_peer   = err_frame_peer;
  assign status.err_frame_host   = err_frame_host;
  assign status.err_host_guard   = err_host_guard;
  assign status.err_watchdog     = err_watchdog;
  assign status.err_bist_abort   = err_bist_abort;

  // ------------------------------------------------------------ window sweep
  dce_sweep u_sweep (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .clone          (cfg.clone),
    .start          (cfg.start),
    .window_load    (cfg.window_load),
    .window_base    (cfg.window_base),
    .window_chunks  (cfg.window_chunks),
    .bitmap_req     (bitmap_rd_req),
    .bitmap_word    (bitmap_rd_word),
    .bitmap_grant   (bitmap_rd_grant),
    .bitmap_valid   (bitmap_rd_valid),
    .bitmap_data    (bitmap_rd_data),
    .alloc_valid    (alloc_valid),
    .alloc_offset   (alloc_offset),
    .table_full     (table_full),
    .table_empty    (table_empty),
    .sreq_valid     (sreq_valid),
    .sreq_ready     (sreq_ready),
    .sreq_lba       (sreq_lba),
    .sreq_fire      (sreq_fire),
    .bist_mode      (bist_sync),
    .src_ready      (src_ready),
    .peer_ready     (peer_ready),
    .host_ready     (host_ready),
    .src_idle       (src_idle),
    .peer_idle      (peer_idle),
    .host_idle      (host_idle),
    .host_mirror_idle (host_mirror_idle & spare_host_idle),
    .rebuild_idle   (rebuild_idle),
    .release_idle   (release_idle),
    .spare_idle     (spare_idle),
    .spare_clone_idle (spare_clone_idle),
    .halt           (halt),
    .flush          (flush),
    .bist_ready     (bist_ready),
    .busy           (engine_busy),
    .clone_busy     (clone_busy),
    .done           (engine_done),
    .clone_end      (clone_end),
    .position       (sweep_position),
    .ev_chunk_skip  (ev_chunk_skip),
    .err_bist_abort (err_bist_abort)
  );

  // ------------------------------------------------------------ in-flight table
  dce_table #(.TABLE_DEPTH(TABLE_DEPTH)) u_table (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .test_se           (test_se),
    .flush             (flush),
    .alloc_valid       (alloc_valid),
    .alloc_offset      (alloc_offset),
    .full              (table_full),
    .empty             (table_empty),
    .src_done_valid    (src_done_valid),
    .src_done_good     (src_done_good),
    .src_done_slot     (src_done_slot),
    .scan_valid        (scan_valid),
    .scan_index        (scan_index),
    .scan_offset       (scan_offset),
    .scan_stale        (scan_stale),
    .scan_assign       (scan_assign),
    .scan_slot         (scan_slot),
    .scan_cancel       (scan_cancel),
    .rebuilt_valid     (rebuilt_valid),
    .rebuilt_index     (rebuilt_index),
    .rebuilt_err       (rebuilt_err),
    .check_valid       (check_valid),
    .check_offset      (check_offset),
    .check_hit         (check_hit),
    .head_valid        (head_valid),
    .head_direct       (head_direct),
    .head_rebuilt      (head_rebuilt),
    .head_cancelled    (head_cancelled),
    .head_stale        (head_stale),
    .head_err          (head_err),
    .head_offset       (head_offset),
    .head_reorder_slot (head_reorder_slot),
    .head_stripe_slot  (head_stripe_slot),
    .retire            (retire)
  );

  // ------------------------------------------------------------ source ingress
  dce_src_ingress #(.TABLE_DEPTH(TABLE_DEPTH)) u_src_ingress (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .test_se            (test_se),
    .flush              (flush),
    .halt               (halt),
    .src_valid          (src_valid),
    .src_ready          (src_ready),
    .src_data           (src_data),
    .src_last           (src_last),
    .src_status         (src_status),
    .sreq_fire          (sreq_fire),
    .slot_available     (reorder_available),
    .slot_free          (reorder_free),
    .slot_take          (reorder_take),
    .slot_release       (reorder_fail),
    .slot_release_index (reorder_fail_slot),
    .wr_en              (reorder_wr_en),
    .wr_addr            (reorder_wr_addr),
    .wr_data            (reorder_wr_data),
    .done_valid         (src_done_valid),
    .done_good          (src_done_good),
    .done_slot          (src_done_slot),
    .idle               (src_idle),
    .err_orphan         (err_src_orphan),
    .err_frame          (err_frame_src)
  );

  // ------------------------------------------------------------ reorder queue
  dce_reorder u_reorder (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .test_mode       (test_mode),
    .test_se         (test_se),
    .flush           (flush),
    .slot_available  (reorder_available),
    .slot_free       (reorder_free),
    .slot_take       (reorder_take),
    .release_a       (reorder_fail),
    .release_a_index (reorder_fail_slot),
    .release_b       (reorder_release),
    .release_b_index (reorder_release_slot),
    .empty           (reorder_empty),
    .wr_en           (reorder_wr_en),
    .wr_addr         (reorder_wr_addr),
    .wr_data         (reorder_wr_data),
    .rd_en           (reorder_rd),
    .rd_addr         (release_rd_addr),
    .rd_data         (reorder_data),
    .mbist           (mbist),
    .signature       (bist_signature_narrow[11:8])
  );

  // ------------------------------------------------------------ rebuild control
  dce_rebuild #(.TABLE_DEPTH(TABLE_DEPTH)) u_rebuild (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .flush           (flush),
    .halt            (halt),
    .window_base     (cfg.window_base),
    .peers           (cfg.peers),
    .scan_valid      (scan_valid),
    .scan_index      (scan_index),
    .scan_offset     (scan_offset),
    .scan_stale      (scan_stale),
    .scan_assign     (scan_assign),
    .scan_slot       (scan_slot),
    .scan_cancel     (scan_cancel),
    .rreq_valid      (rreq_valid),
    .rreq_ready      (rreq_ready),
    .rreq_lba        (rreq_lba),
    .rreq_slot       (rreq_slot),
    .query_slot      (query_slot),
    .query_open      (query_open),
    .query_first     (query_first),
    .query_final     (query_final),
    .peer_start      (peer_start),
    .peer_start_slot (peer_start_slot),
    .peer_end        (peer_end),
    .peer_end_slot   (peer_end_slot),
    .peer_end_err    (peer_end_err),
    .peer_end_final  (peer_end_final),
    .rebuilt_valid   (rebuilt_valid),
    .rebuilt_index   (rebuilt_index),
    .rebuilt_err     (rebuilt_err),
    .free_valid      (stripe_free),
    .free_slot       (stripe_free_slot),
    .waiting         (rebuild_waiting),
    .idle            (rebuild_idle)
  );

  // ------------------------------------------------------------ peer ingress
  dce_peer_ingress u_peer_ingress (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .test_se         (test_se),
    .flush           (flush),
    .halt            (halt),
    .peer_valid      (peer_valid),
    .peer_ready      (peer_ready),
    .peer_data       (peer_data),
    .peer_last       (peer_last),
    .peer_slot       (peer_slot),
    .peer_status     (peer_status),
    .query_slot      (query_slot),
    .query_open      (query_open),
    .query_first     (query_first),
    .query_final     (query_final),
    .rebuild_waiting (rebuild_waiting),
    .peer_start      (peer_start),
    .peer_start_slot (peer_start_slot),
    .peer_end        (peer_end),
    .peer_end_slot   (peer_end_slot),
    .peer_end_err    (peer_end_err),
    .peer_end_final  (peer_end_final),
    .acc_ready       (acc_ready),
    .acc_valid       (acc_valid),
    .acc_addr        (acc_addr),
    .acc_xor         (acc_xor),
    .wr_valid        (acc_wr_valid),
    .wr_addr         (acc_wr_addr),
    .wr_data         (acc_wr_data),
    .wr_xor          (acc_wr_xor),
    .idle            (peer_idle),
    .err_idle        (err_peer_idle),
    .err_frame       (err_frame_peer)
  );

  // ------------------------------------------------------------ stripe banks
  dce_stripe_bank u_stripe_bank0 (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .test_mode (test_mode),
    .test_se   (test_se),
    .rel_rd    (bank_rd[0]),
    .rel_addr  (release_rd_addr),
    .rd_data   (bank0_data),
    .acc_valid (acc_valid[0]),
    .acc_ready (acc_ready[0]),
    .acc_addr  (acc_addr),
    .acc_xor   (acc_xor),
    .wr_valid  (acc_wr_valid[0]),
    .wr_addr   (acc_wr_addr),
    .wr_data   (acc_wr_data),
    .wr_xor    (acc_wr_xor),
    .mbist     (mbist),
    .signature (bist_signature_narrow[3:0])
  );

  dce_stripe_bank u_stripe_bank1 (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .test_mode (test_mode),
    .test_se   (test_se),
    .rel_rd    (bank_rd[1]),
    .rel_addr  (release_rd_addr),
    .rd_data   (bank1_data),
    .acc_valid (acc_valid[1]),
    .acc_ready (acc_ready[1]),
    .acc_addr  (acc_addr),
    .acc_xor   (acc_xor),
    .wr_valid  (acc_wr_valid[1]),
    .wr_addr   (acc_wr_addr),
    .wr_data   (acc_wr_data),
    .wr_xor    (acc_wr_xor),
    .mbist     (mbist),
    .signature (bist_signature_narrow[7:4])
  );

  // ------------------------------------------------------------ host ingress
  dce_host_ingress u_host_ingress (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .test_se       (test_se),
    .flush         (flush),
    .halt          (halt),
    .mirror        (cfg.mirror),
    .window_base   (cfg.window_base),
    .window_chunks (cfg.window_chunks),
    .host_valid    (host_valid),
    .host_ready    (host_ready),
    .host_data     (host_data),
    .host_last     (host_last),
    .host_lba      (host_lba),
    .check_valid   (check_valid),
    .check_offset  (check_offset),
    .request       (host_request),
    .grant         (host_grant),
    .beat_valid    (host_beat_valid),
    .beat_data     (host_beat_data),
    .beat_last     (host_beat_last),
    .beat_err      (host_beat_err),
    .beat_lba      (host_beat_lba),
    .beat_pop      (host_pop),
    .idle          (host_idle),
    .mirror_idle   (host_mirror_idle),
    .err_frame     (err_frame_host),
    .err_guard     (err_host_guard)
  );

  // ------------------------------------------------------------ release
  dce_release u_release (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .test_se           (test_se),
    .flush             (flush),
    .halt              (halt),
    .window_base       (cfg.window_base),
    .app_tag           (cfg.app_tag),
    .watchdog          (cfg.watchdog),
    .head_valid        (head_valid),
    .head_direct       (head_direct),
    .head_rebuilt      (head_rebuilt),
    .head_cancelled    (head_cancelled),
    .head_stale        (head_stale),
    .head_err          (head_err),
    .head_offset       (head_offset),
    .head_reorder_slot (head_reorder_slot),
    .head_stripe_slot  (head_stripe_slot),
    .retire            (retire),
    .request           (rel_request),
    .grant             (rel_grant),
    .beat_valid        (rel_valid),
    .beat_data         (rel_data),
    .beat_last         (rel_last),
    .beat_err          (rel_err),
    .beat_lba          (rel_lba),
    .beat_pop          (rel_pop),
    .sent              (rel_sent),
    .reorder_rd        (reorder_rd),
    .bank_rd           (bank_rd),
    .rd_addr           (release_rd_addr),
    .reorder_data      (reorder_data),
    .bank0_data        (bank0_data),
    .bank1_data        (bank1_data),
    .reorder_free      (reorder_release),
    .reorder_free_slot (reorder_release_slot),
    .stripe_free       (stripe_free),
    .stripe_free_slot  (stripe_free_slot),
    .set_req           (bitmap_set_req),
    .set_chunk         (bitmap_set_chunk),
    .set_grant         (bitmap_set_grant),
    .ev_direct         (ev_direct),
    .ev_rebuilt        (ev_rebuilt),
    .ev_unrecoverable  (ev_unrecoverable),
    .err_watchdog      (err_watchdog),
    .idle              (release_idle)
  );

  // ------------------------------------------------------------ spare stream
  dce_spare_arb u_spare_arb (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .test_se      (test_se),
    .flush        (flush),
    .rel_request  (rel_request),
    .rel_grant    (rel_grant),
    .rel_valid    (rel_valid),
    .rel_data     (rel_data),
    .rel_last     (rel_last),
    .rel_err      (rel_err),
    .rel_lba      (rel_lba),
    .rel_pop      (rel_pop),
    .rel_sent     (rel_sent),
    .host_request (host_request),
    .host_grant   (host_grant),
    .host_valid   (host_beat_valid),
    .host_data    (host_beat_data),
    .host_last    (host_beat_last),
    .host_err     (host_beat_err),
    .host_lba     (host_beat_lba),
    .host_pop     (host_pop),
    .host_sent    (host_sent),
    .spw_valid    (spw_valid),
    .spw_ready    (spw_ready),
    .spw_data     (spw_data),
    .spw_last     (spw_last),
    .spw_lba      (spw_lba),
    .spw_err      (spw_err),
    .idle         (spare_idle),
    .clone_idle   (spare_clone_idle),
    .host_idle    (spare_host_idle)
  );

  // Scan chains are stitched after placement. Until then the outputs are tied.
  assign scan_out = 8'd0;

endmodule

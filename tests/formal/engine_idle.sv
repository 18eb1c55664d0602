// ============================================================================
// engine_idle.sv : clone work, bitmap clear and BIST start only when asked
// ============================================================================

// ------------------------------------------------------------ clone work
// Sweep, table, release and spare arbiter, with every other unit free.
module idle_clone
  import dce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_se,
  input  logic                   clone,
  input  logic                   start,
  input  logic                   window_load,
  input  logic [LBA_BITS-1:0]    window_base,
  input  logic [CHUNKS_BITS-1:0] window_chunks,
  input  logic [15:0]            app_tag,
  input  logic [31:0]            watchdog,
  input  logic                   bitmap_grant,
  input  logic                   bitmap_valid,
  input  logic [63:0]            bitmap_data,
  input  logic                   sreq_ready,
  input  logic                   bist_mode,
  input  logic                   src_ready,
  input  logic                   peer_ready,
  input  logic                   host_ready,
  input  logic                   src_idle,
  input  logic                   peer_idle,
  input  logic                   host_idle,
  input  logic                   host_mirror_idle,
  input  logic                   rebuild_idle,
  input  logic                   src_done_valid,
  input  logic                   src_done_good,
  input  logic [3:0]             src_done_slot,
  input  logic                   scan_assign,
  input  logic [SLOT_BITS-1:0]   scan_slot,
  input  logic                   scan_cancel,
  input  logic                   rebuilt_valid,
  input  logic [4:0]             rebuilt_index,
  input  logic                   rebuilt_err,
  input  logic                   check_valid,
  input  logic [OFFSET_BITS-1:0] check_offset,
  input  logic [BEAT_BITS-1:0]   reorder_data,
  input  logic [BEAT_BITS-1:0]   bank0_data,
  input  logic [BEAT_BITS-1:0]   bank1_data,
  input  logic                   set_grant,
  input  logic                   host_request,
  input  logic                   host_valid,
  input  logic [BEAT_BITS-1:0]   host_data,
  input  logic                   host_last,
  input  logic                   host_err,
  input  logic [LBA_BITS-1:0]    host_lba,
  input  logic                   spw_ready
);

  logic                   bitmap_req;
  logic [9:0]             bitmap_word;
  logic                   alloc_valid;
  logic [OFFSET_BITS-1:0] alloc_offset;
  logic                   table_full;
  logic                   table_empty;
  logic                   sreq_valid;
  logic [LBA_BITS-1:0]    sreq_lba;
  logic                   sreq_fire;
  logic                   release_idle;
  logic                   spare_idle;
  logic                   spare_clone_idle;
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

  dce_sweep u_sweep (.*);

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
  logic                   retire;

  dce_table #(.TABLE_DEPTH(32)) u_table (
    .full  (table_full),
    .empty (table_empty),
    .*
  );

  logic                   rel_request;
  logic                   rel_grant;
  logic                   rel_valid;
  logic [BEAT_BITS-1:0]   rel_data;
  logic                   rel_last;
  logic                   rel_err;
  logic [LBA_BITS-1:0]    rel_lba;
  logic                   rel_pop;
  logic                   rel_sent;
  logic                   reorder_rd;
  logic [1:0]             bank_rd;
  logic [RAM_ADDR_BITS-1:0] rd_addr;
  logic                   reorder_free;
  logic [3:0]             reorder_free_slot;
  logic                   stripe_free;
  logic [SLOT_BITS-1:0]   stripe_free_slot;
  logic                   set_req;
  logic [CHUNK_BITS-1:0]  set_chunk;
  logic                   ev_direct;
  logic                   ev_rebuilt;
  logic                   ev_unrecoverable;
  logic                   err_watchdog;

  dce_release u_release (
    .request    (rel_request),
    .grant      (rel_grant),
    .beat_valid (rel_valid),
    .beat_data  (rel_data),
    .beat_last  (rel_last),
    .beat_err   (rel_err),
    .beat_lba   (rel_lba),
    .beat_pop   (rel_pop),
    .sent       (rel_sent),
    .idle       (release_idle),
    .*
  );

  logic                   host_grant;
  logic                   host_pop;
  logic                   host_sent;
  logic                   spw_valid;
  logic [BEAT_BITS-1:0]   spw_data;
  logic                   spw_last;
  logic [LBA_BITS-1:0]    spw_lba;
  logic                   spw_err;
  logic                   spare_host_idle;

  dce_spare_arb u_spare_arb (
    .idle       (spare_idle),
    .clone_idle (spare_clone_idle),
    .host_idle  (spare_host_idle),
    .*
  );

  // ------------------------------------------------------------ reset first
  logic started = 1'b0;
  logic clone_busy_before;

  always_ff @(posedge clk) begin
    started           <= 1'b1;
    clone_busy_before <= clone_busy;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (!test_se);
  end

  // ------------------------------------------------------------ guarantee
  always_comb begin
    if (started) begin
      if (clone) begin
        assert (clone_busy);
      end
`ifndef BAD
      if (!clone_busy_before & !clone) begin
`else
      if (!clone_busy_before) begin
`endif
        assert (!clone_busy);
      end
    end
  end

  // ------------------------------------------------------------ induction strengthening
  always_comb begin
    if (started) begin
      assert (u_spare_arb.order_count != 2'd3);
      assert (u_spare_arb.order_write == (u_spare_arb.order_read ^ (u_spare_arb.order_count == 2'd1)));
    end
  end

endmodule

// ------------------------------------------------------------ bitmap clear
module idle_clear
  import dce_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  test_se,
  input  logic                  rd_req,
  input  logic [9:0]            rd_word,
  input  logic                  set_req,
  input  logic [CHUNK_BITS-1:0] set_chunk,
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [9:0]            reg_word,
  input  logic [63:0]           reg_wdata,
  input  logic                  clear_start,
  input  mbist_bus_t            mbist
);

  logic              rd_grant;
  logic              rd_valid;
  logic [63:0]       rd_data;
  logic              set_grant;
  logic              reg_ack;
  logic [63:0]       reg_rdata;
  logic              clear_busy;
  logic [1:0][63:0]  signature;

  dce_bitmap u_bitmap (.*);

  logic started = 1'b0;
  logic clear_busy_before;
  logic clear_start_before;

  always_ff @(posedge clk) begin
    started            <= 1'b1;
    clear_busy_before  <= clear_busy;
    clear_start_before <= clear_start;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (started) begin
`ifndef BAD
      if (!clear_busy_before & !clear_start_before) begin
`else
      if (!clear_busy_before) begin
`endif
        assert (!clear_busy);
      end
    end
  end

endmodule

// ------------------------------------------------------------ BIST start
module idle_bist
  import dce_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_se,
  input  logic              start,
  input  logic              ready,
  input  logic [11:0][31:0] signature_narrow,
  input  logic [1:0][63:0]  signature_wide,
  input  logic              sig_load,
  input  logic [3:0]        sig_index
);

  mbist_bus_t  mbist;
  logic [31:0] sig_word;
  logic        running;
  logic        done;
  logic        fail;
  logic        done_event;
  logic [13:0] macro_fail;

  dce_mbist u_mbist (.*);

  logic started = 1'b0;
  logic running_before;
  logic start_before;

  always_ff @(posedge clk) begin
    started        <= 1'b1;
    running_before <= running;
    start_before   <= start;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (started) begin
`ifndef BAD
      if (!running_before & !start_before) begin
`else
      if (!running_before) begin
`endif
        assert (!running);
      end
    end
  end

endmodule

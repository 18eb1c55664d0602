// ============================================================================
// scope_16.sv : peer ingress, stripe banks, release and BIST, survivor 16
// ============================================================================

module scope_16
  import dce_pkg::*;
#(
  parameter bit MUTANT = 1'b0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic                     test_se,
  input  logic                     flush,
  input  logic                     halt,

  // ------------------------------------------------------------ BIST control and other collars
  input  logic                     bist_start,
  input  logic                     bist_ready,
  input  logic                     sig_load,
  input  logic [3:0]               sig_index,
  input  logic [3:0][31:0]         signature_reorder,
  input  logic [1:0][63:0]         signature_bitmap,

  // ------------------------------------------------------------ peer stream and rebuild unit
  input  logic                     peer_valid,
  input  logic [BEAT_BITS-1:0]     peer_data,
  input  logic                     peer_last,
  input  logic [SLOT_BITS-1:0]     peer_slot,
  input  logic [1:0]               peer_status,
  input  logic                     query_open,
  input  logic                     query_first,
  input  logic                     query_final,
  input  logic                     rebuild_waiting,

  // ------------------------------------------------------------ release neighbours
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

  output logic [1023:0]            observed
);

  // ------------------------------------------------------------ peer ingress
  logic                     peer_ready;
  logic [SLOT_BITS-1:0]     query_slot;
  logic                     peer_start;
  logic [SLOT_BITS-1:0]     peer_start_slot;
  logic                     peer_end;
  logic [SLOT_BITS-1:0]     peer_end_slot;
  logic                     peer_end_err;
  logic                     peer_end_final;
  logic [1:0]               acc_ready;
  logic [1:0]               acc_valid;
  logic [RAM_ADDR_BITS-1:0] acc_addr;
  logic                     acc_xor;
  logic [1:0]               wr_valid;
  logic [RAM_ADDR_BITS-1:0] wr_addr;
  logic [BEAT_BITS-1:0]     wr_data;
  logic                     wr_xor;
  logic                     peer_idle;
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

  if (MUTANT) begin : g_bank1
    dce_stripe_bank_mutant u_stripe_bank1 (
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
  end else begin : g_bank1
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
  end

  // ------------------------------------------------------------ release
  logic                     retire;
  logic                     request;
  logic                     beat_valid;
  logic [BEAT_BITS-1:0]     beat_data;
  logic                     beat_last;
  logic                     beat_err;
  logic [LBA_BITS-1:0]      beat_lba;
  logic                     reorder_rd;
  logic                     reorder_free;
  logic [3:0]               reorder_free_slot;
  logic                     stripe_free;
  logic [SLOT_BITS-1:0]     stripe_free_slot;
  logic                     set_req;
  logic [CHUNK_BITS-1:0]    set_chunk;
  logic                     ev_direct;
  logic                     ev_rebuilt;
  logic                     ev_unrecoverable;
  logic                     err_watchdog;
  logic                     release_idle;

  dce_release u_release (
    .idle (release_idle),
    .*
  );

  // ------------------------------------------------------------ memory BIST
  logic [31:0]              sig_word;
  logic                     bist_running;
  logic                     bist_done;
  logic                     bist_fail;
  logic                     bist_done_event;
  logic [13:0]              macro_fail;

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

  // ------------------------------------------------------------ outputs of the scope
  // Bank read data, the port A handshake and the bank signatures stay
  // inside. The macro writes are compared by the miter.
  assign observed = 1024'({peer_ready, query_slot, peer_start, peer_start_slot, peer_end,
                           peer_end_slot, peer_end_err, peer_end_final, peer_idle, err_idle,
                           err_frame, mbist, sig_word, bist_running, bist_done, bist_fail,
                           bist_done_event, macro_fail,
                           retire, request, beat_valid, beat_data, beat_last, beat_err, beat_lba,
                           reorder_rd, rd_addr, reorder_free, reorder_free_slot, stripe_free,
                           stripe_free_slot, set_req, set_chunk, ev_direct, ev_rebuilt,
                           ev_unrecoverable, err_watchdog, release_idle});

endmodule

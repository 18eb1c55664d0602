// ============================================================================
// dce_sweep.sv : window walk, allocation, completion and BIST drain
// ============================================================================

module dce_sweep
  import dce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // ------------------------------------------------------------ configuration
  input  logic                   clone,
  input  logic                   start,
  input  logic                   window_load,
  input  logic [LBA_BITS-1:0]    window_base,
  input  logic [CHUNKS_BITS-1:0] window_chunks,

  // ------------------------------------------------------------ clone bitmap
  output logic                   bitmap_req,
  output logic [9:0]             bitmap_word,
  input  logic                   bitmap_grant,
  input  logic                   bitmap_valid,
  input  logic [63:0]            bitmap_data,

  // ------------------------------------------------------------ table allocation
  output logic                   alloc_valid,
  output logic [OFFSET_BITS-1:0] alloc_offset,
  input  logic                   table_full,
  input  logic                   table_empty,

  // ------------------------------------------------------------ source read requests
  output logic                   sreq_valid,
  input  logic                   sreq_ready,
  output logic [LBA_BITS-1:0]    sreq_lba,
  output logic                   sreq_fire,

  // ------------------------------------------------------------ unit states
  input  logic                   bist_mode,
  input  logic                   src_ready,
  input  logic                   peer_ready,
  input  logic                   host_ready,
  input  logic                   src_idle,
  input  logic                   peer_idle,
  input  logic                   host_idle,
  input  logic                   host_mirror_idle,
  input  logic                   rebuild_idle,
  input  logic                   release_idle,
  input  logic                   spare_idle,
  input  logic                   spare_clone_idle,
  output logic                   halt,
  output logic                   flush,
  output logic                   bist_ready,

  // ------------------------------------------------------------ status
  output logic                   busy,
  output logic                   clone_busy,
  output logic                   done,
  output logic                   clone_end,
  output logic [OFFSET_BITS:0]   position,
  output logic                   ev_chunk_skip,
  output logic                   err_bist_abort
);

  // Allocation waits this many cycles after a start, so that every host
  // write converted with the old window registers has passed the table check.
  localparam logic [2:0] START_WAIT = 3'd5;

  logic [OFFSET_BITS:0]  window_end;
  logic                  window_dirty;
  logic [2:0]            start_wait;
  logic                  running;
  logic                  at_end;
  logic                  cache_valid;
  logic [9:0]            cache_word;
  logic [63:0]           cache_data;
  logic                  cache_hit;
  logic                  read_wait;
  logic                  chunk_done;
  logic                  skip;
  logic                  bist_seen;
  logic                  flushed;
  logic                  abort_busy;
  logic                  drained;
  logic                  finish;
  logic                  armed;

  // ------------------------------------------------------------ walk decode
  assign window_end   = {window_chunks, 3'd0};
  // A flush disarms the walk, so that only a new start resumes it.
  assign running      = clone & armed & ~start & ~done & ~halt & (start_wait == 3'd0);
  assign at_end       = (position >= window_end);
  assign cache_hit    = cache_valid & (cache_word == position[OFFSET_BITS-1:9]);
  assign chunk_done   = cache_data[position[8:3]];
  assign skip         = running & ~at_end & cache_hit & (position[2:0] == 3'd0) & chunk_done;
  assign alloc_valid  = running & ~at_end & cache_hit & ~skip & ~table_full & ~sreq_valid;
  assign alloc_offset = position[OFFSET_BITS-1:0];
  assign bitmap_req   = running & ~at_end & ~cache_hit & ~read_wait;
  assign bitmap_word  = position[OFFSET_BITS-1:9];
  assign sreq_fire    = sreq_valid & sreq_ready;
  assign finish       = clone & armed & ~start & ~done & ~halt & (start_wait == 3'd0) & at_end & table_empty
                      & release_idle & ~sreq_valid;

  // ------------------------------------------------------------ walk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position      <= '0;
      done          <= 1'b0;
      window_dirty  <= 1'b0;
      start_wait    <= '0;
      cache_valid   <= 1'b0;
      cache_word    <= '0;
      read_wait     <= 1'b0;
      clone_end     <= 1'b0;
      ev_chunk_skip <= 1'b0;
      armed         <= 1'b0;
    end else if (flush) begin
      position      <= '0;
      done          <= 1'b0;
      window_dirty  <= 1'b0;
      start_wait    <= '0;
      cache_valid   <= 1'b0;
      cache_word    <= '0;
      read_wait     <= 1'b0;
      clone_end     <= 1'b0;
      ev_chunk_skip <= 1'b0;
      armed         <= 1'b0;
    end else begin
      clone_end     <= finish;
      ev_chunk_skip <= skip;
      if (finish) begin
        done <= 1'b1;
      end
      if (window_load) begin
        window_dirty <= 1'b1;
        cache_valid  <= 1'b0;
      end
      if (start) begin
        armed       <= 1'b1;
        start_wait  <= START_WAIT;
        cache_valid <= 1'b0;
        if (done | window_dirty) begin
          position     <= '0;
          done         <= 1'b0;
          window_dirty <= 1'b0;
        end
      end else begin
        if (start_wait != 3'd0) begin
          start_wait <= start_wait - 1'b1;
        end
        if (skip) begin
          position <= position + (OFFSET_BITS + 1)'(SECTORS_PER_CHUNK);
        end else if (alloc_valid) begin
          position <= position + 1'b1;
        end
      end
      if (bitmap_req & bitmap_grant) begin
        read_wait   <= 1'b1;
        cache_valid <= 1'b0;
        cache_word  <= bitmap_word;
      end
      if (bitmap_valid & read_wait) begin
        read_wait <= 1'b0;
        if (~start & ~window_load) begin
          cache_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bitmap_valid & read_wait) begin
      cache_data <= bitmap_data;
    end
  end

  // ------------------------------------------------------------ source request port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sreq_valid <= 1'b0;
      sreq_lba   <= '0;
    end else if (flush) begin
      sreq_valid <= 1'b0;
      sreq_lba   <= '0;
    end else begin
      if (alloc_valid) begin
        sreq_valid <= 1'b1;
        sreq_lba   <= window_base + LBA_BITS'(position);
      end else if (sreq_ready) begin
        sreq_valid <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------ BIST drain
  // A rising bist_mode halts new work. Once every issued request has been
  // answered and every stream is between sectors, the clone state is
  // discarded in one cycle and BIST may start. The unit idle flags are
  // registered state and miss a first beat taken at the pins in the same
  // cycle, so the drain also waits for each port's ready to be low. A port
  // closed at a sector boundary stays closed while halted, so no beat is
  // transferred in the flush cycle.
  assign clone_busy = clone | ~table_empty | ~release_idle | ~spare_clone_idle;
  assign busy       = clone_busy | ~host_mirror_idle;
  assign halt       = bist_mode;
  assign drained    = bist_mode & ~sreq_valid & ~src_ready & ~peer_ready & ~host_ready
                    & src_idle & peer_idle & host_idle & rebuild_idle & release_idle & spare_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_seen      <= 1'b0;
      flushed        <= 1'b0;
      abort_busy     <= 1'b0;
      flush          <= 1'b0;
      err_bist_abort <= 1'b0;
    end else begin
      bist_seen      <= bist_mode;
      flush          <= drained & ~flushed & ~flush;
      err_bist_abort <= drained & ~flushed & ~flush & abort_busy;
      if (bist_mode & ~bist_seen) begin
        abort_busy <= busy;
      end
      if (~bist_mode) begin
        flushed <= 1'b0;
      end else if (flush) begin
        flushed <= 1'b1;
      end
    end
  end

  assign bist_ready = flushed;

endmodule

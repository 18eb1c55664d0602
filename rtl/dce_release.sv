// ============================================================================
// dce_release.sv : in-order retire, slot read-out and chunk completion
// ============================================================================

module dce_release
  import dce_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_se,
  input  logic                     flush,
  input  logic                     halt,
  input  logic [LBA_BITS-1:0]      window_base,
  input  logic [15:0]              app_tag,
  input  logic [31:0]              watchdog,

  // ------------------------------------------------------------ table head
  input  logic                     head_valid,
  input  logic                     head_direct,
  input  logic                     head_rebuilt,
  input  logic                     head_cancelled,
  input  logic                     head_stale,
  input  logic                     head_err,
  input  logic [OFFSET_BITS-1:0]   head_offset,
  input  logic [3:0]               head_reorder_slot,
  input  logic [SLOT_BITS-1:0]     head_stripe_slot,
  output logic                     retire,

  // ------------------------------------------------------------ spare arbiter
  output logic                     request,
  input  logic                     grant,
  output logic                     beat_valid,
  output logic [BEAT_BITS-1:0]     beat_data,
  output logic                     beat_last,
  output logic                     beat_err,
  output logic [LBA_BITS-1:0]      beat_lba,
  input  logic                     beat_pop,
  input  logic                     sent,

  // ------------------------------------------------------------ slot reads
  output logic                     reorder_rd,
  output logic [1:0]               bank_rd,
  output logic [RAM_ADDR_BITS-1:0] rd_addr,
  input  logic [BEAT_BITS-1:0]     reorder_data,
  input  logic [BEAT_BITS-1:0]     bank0_data,
  input  logic [BEAT_BITS-1:0]     bank1_data,

  // ------------------------------------------------------------ slot release
  output logic                     reorder_free,
  output logic [3:0]               reorder_free_slot,
  output logic                     stripe_free,
  output logic [SLOT_BITS-1:0]     stripe_free_slot,

  // ------------------------------------------------------------ bitmap set
  output logic                     set_req,
  output logic [CHUNK_BITS-1:0]    set_chunk,
  input  logic                     set_grant,

  // ------------------------------------------------------------ events
  output logic                     ev_direct,
  output logic                     ev_rebuilt,
  output logic                     ev_unrecoverable,
  output logic                     err_watchdog,
  output logic                     idle
);

  localparam logic [5:0] LAST_BEAT  = 6'd32;
  localparam int         FIFO_DEPTH = 4;

  // ------------------------------------------------------------ read sequencer
  logic                     seq_active;
  logic [2:0]               seq_target;
  logic [RAM_ADDR_BITS-1:0] seq_base;
  logic [5:0]               seq_beat;
  logic [SLOT_BITS-1:0]     seq_slot;
  logic                     seq_issue;
  logic                     seq_finish;
  logic                     seq_free;
  logic                     first_issue;
  logic [RAM_ADDR_BITS-1:0] head_reorder_base;
  logic [RAM_ADDR_BITS-1:0] head_stripe_base;
  logic [3:0]               head_bank_slot;
  logic                     head_high;
  logic                     credit;
  logic [2:0]               occupancy;

  // ------------------------------------------------------------ read pipeline
  logic [2:0]               pipe_valid;
  logic [2:0]               pipe_target [3];
  logic [BEAT_BITS-1:0]     read_data;

  // ------------------------------------------------------------ beat buffer
  logic [BEAT_BITS-1:0]     fifo_data [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0]    fifo_clk;
  logic [1:0]               fifo_write;
  logic [1:0]               fifo_read;
  logic [2:0]               fifo_count;
  logic                     fifo_push;
  logic                     fifo_pop;
  logic [BEAT_BITS-1:0]     raw_data;
  logic [5:0]               out_beat;

  // ------------------------------------------------------------ sector descriptors
  logic [LBA_BITS-1:0]      desc_lba     [2];
  logic [1:0]               desc_err;
  logic [1:0]               desc_rebuilt;
  logic [1:0]               desc_chunk_end;
  logic                     desc_write;
  logic                     desc_read;
  logic [1:0]               desc_count;
  logic [LBA_BITS-1:0]      grant_lba;
  logic                     sector_out;

  logic                     sent_rebuilt;
  logic                     sent_err;
  logic                     sent_chunk_end;
  logic [CHUNK_BITS-1:0]    sent_chunk;
  logic [CHUNK_BITS-1:0]    desc_chunk [2];

  // ------------------------------------------------------------ retire control
  logic                     chunk_end;
  logic                     chunk_inflight;
  logic [2:0]               outstanding;
  logic                     chunk_ok;
  logic                     stale_retire;
  logic [31:0]              head_age;
  logic                     watchdog_fired;

  // ------------------------------------------------------------ head decode
  assign chunk_end         = (head_offset[2:0] == 3'd7);
  assign head_reorder_base = {head_reorder_slot, 5'd0} + RAM_ADDR_BITS'(head_reorder_slot);
  assign head_high         = (head_stripe_slot >= SLOT_BITS'(BANK_SLOTS));
  assign head_bank_slot    = head_high ? 4'(head_stripe_slot - SLOT_BITS'(BANK_SLOTS))
                                       : head_stripe_slot[3:0];
  assign head_stripe_base  = {head_bank_slot, 5'd0} + RAM_ADDR_BITS'(head_bank_slot);

  // A chunk's last sector waits until the previous chunk's bit has been
  // handed to the bitmap, so one pending set is enough.
  assign chunk_ok = ~chunk_end | (~chunk_inflight & ~set_req);

  // ------------------------------------------------------------ credits
  assign occupancy  = fifo_count + 3'(pipe_valid[0]) + 3'(pipe_valid[1]) + 3'(pipe_valid[2]);
  assign credit     = (occupancy < 3'(FIFO_DEPTH));
  assign seq_issue  = seq_active & credit;
  assign seq_finish = seq_issue & (seq_beat == LAST_BEAT);
  assign seq_free   = ~seq_active | seq_finish;

  // ------------------------------------------------------------ request and retire
  assign request = head_valid & ~head_stale & (head_direct | head_rebuilt) & ~halt
                 & seq_free & (desc_count != 2'd2) & chunk_ok;

  // A stale entry leaves without a spare write. It waits for a cycle in which
  // the sequencer frees no slot, so that each slot list sees one release.
  assign stale_retire = head_valid & head_stale & (head_direct | head_rebuilt | head_cancelled)
                      & ~seq_finish
                      & (~chunk_end | ((outstanding == 3'd0) & ~set_req));

  assign retire = (request & grant) | stale_retire;

  // A sector reads its first beat in the cycle of its grant: a direct sector
  // from the reorder queue, which has no other reader, and a rebuilt sector
  // from its stripe bank, whose port A the release read always wins.
  assign first_issue = request & grant & ~seq_active & credit;

  // ------------------------------------------------------------ slot reads
  always_comb begin
    reorder_rd = 1'b0;
    bank_rd    = 2'b00;
    rd_addr    = seq_base + RAM_ADDR_BITS'(seq_beat);
    if (first_issue & head_direct) begin
      reorder_rd = 1'b1;
      rd_addr    = head_reorder_base;
    end else if (first_issue) begin
      bank_rd    = head_high ? 2'b10 : 2'b01;
      rd_addr    = head_stripe_base;
    end else if (seq_issue) begin
      reorder_rd = seq_target[0];
      bank_rd    = seq_target[2:1];
    end
  end

  // ------------------------------------------------------------ slot frees
  always_comb begin
    reorder_free      = 1'b0;
    reorder_free_slot = seq_slot[3:0];
    stripe_free       = 1'b0;
    stripe_free_slot  = seq_slot;
    if (seq_finish) begin
      reorder_free = seq_target[0];
      stripe_free  = ~seq_target[0];
    end else if (stale_retire) begin
      reorder_free      = head_direct;
      reorder_free_slot = head_reorder_slot;
      stripe_free       = head_rebuilt;
      stripe_free_slot  = head_stripe_slot;
    end
  end

  // ------------------------------------------------------------ sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_active <= 1'b0;
      seq_target <= 3'b001;
      seq_base   <= '0;
      seq_beat   <= '0;
      seq_slot   <= '0;
    end else if (flush) begin
      seq_active <= 1'b0;
      seq_target <= 3'b001;
      seq_base   <= '0;
      seq_beat   <= '0;
      seq_slot   <= '0;
    end else begin
      if (request & grant) begin
        seq_active <= 1'b1;
        seq_target <= head_direct ? 3'b001 : (head_high ? 3'b100 : 3'b010);
        seq_base   <= head_direct ? head_reorder_base : head_stripe_base;
        seq_beat   <= first_issue ? 6'd1 : 6'd0;
        seq_slot   <= head_direct ? SLOT_BITS'(head_reorder_slot) : head_stripe_slot;
      end else if (seq_finish) begin
        seq_active <= 1'b0;
      end else if (seq_issue) begin
        seq_beat <= seq_beat + 1'b1;
      end
    end
  end

  // ------------------------------------------------------------ read pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      for (int i = 0; i < 3; i++) begin
        pipe_target[i] <= '0;
      end
    end else if (flush) begin
      pipe_valid <= '0;
      for (int i = 0; i < 3; i++) begin
        pipe_target[i] <= '0;
      end
    end else begin
      pipe_valid     <= {pipe_valid[1:0], reorder_rd | (|bank_rd)};
      pipe_target[0] <= {bank_rd, reorder_rd};
      pipe_target[1] <= pipe_target[0];
      pipe_target[2] <= pipe_target[1];
    end
  end

  always_comb begin
    read_data = reorder_data;
    if (pipe_target[2][1]) begin
      read_data = bank0_data;
    end else if (pipe_target[2][2]) begin
      read_data = bank1_data;
    end
  end

  // ------------------------------------------------------------ beat buffer
  // Read data bypasses the buffer when it is empty and the arbiter takes the
  // beat, which keeps the direct latency at seven cycles.
  assign fifo_pop  = beat_pop & (fifo_count != 3'd0);
  assign fifo_push = pipe_valid[2] & ~(beat_pop & (fifo_count == 3'd0));

  // The gate opens on every read beat for the next free entry, whether the
  // beat is buffered or bypassed. Keeping spw_ready out of the enable leaves
  // the port path the whole cycle instead of the early gate clock's share.
  for (genvar k = 0; k < FIFO_DEPTH; k++) begin : g_fifo
    dce_clock_gate u_gate (
      .clk     (clk),
      .enable  (pipe_valid[2] & (fifo_write == 2'(k))),
      .test_en (test_se),
      .gclk    (fifo_clk[k])
    );

    logic [BEAT_BITS-1:0] data_q;

    always_ff @(posedge fifo_clk[k]) begin
      data_q <= read_data;
    end

    assign fifo_data[k] = data_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
      out_beat   <= '0;
    end else if (flush) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
      out_beat   <= '0;
    end else begin
      if (fifo_push) begin
        fifo_write <= fifo_write + 1'b1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 1'b1;
      end
      fifo_count <= fifo_count + 3'(fifo_push) - 3'(fifo_pop);
      if (beat_pop) begin
        out_beat <= beat_last ? 6'd0 : out_beat + 1'b1;
      end
    end
  end

  assign beat_valid = (fifo_count != 3'd0) | pipe_valid[2];
  assign raw_data   = (fifo_count != 3'd0) ? fifo_data[fifo_read] : read_data;
  assign beat_last  = (out_beat == LAST_BEAT);
  assign beat_err   = beat_last & desc_err[desc_read];
  assign beat_lba   = desc_lba[desc_read];

  // A rebuilt sector leaves with its reference tag set to the LBA and its
  // application tag set to the programmed value, because the XOR of the
  // peers' tags means nothing. The guard stays the XOR of the guards.
  always_comb begin
    beat_data = raw_data;
    if (beat_last & desc_rebuilt[desc_read]) begin
      beat_data[23:16] = app_tag[15:8];
      beat_data[31:24] = app_tag[7:0];
      beat_data[39:32] = desc_lba[desc_read][31:24];
      beat_data[47:40] = desc_lba[desc_read][23:16];
      beat_data[55:48] = desc_lba[desc_read][15:8];
      beat_data[63:56] = desc_lba[desc_read][7:0];
    end
  end

  // ------------------------------------------------------------ descriptors
  assign grant_lba  = window_base + LBA_BITS'(head_offset);
  assign sector_out = beat_pop & beat_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_write     <= 1'b0;
      desc_read      <= 1'b0;
      desc_count     <= '0;
      desc_err       <= '0;
      desc_rebuilt   <= '0;
      desc_chunk_end <= '0;
    end else if (flush) begin
      desc_write     <= 1'b0;
      desc_read      <= 1'b0;
      desc_count     <= '0;
      desc_err       <= '0;
      desc_rebuilt   <= '0;
      desc_chunk_end <= '0;
    end else begin
      if (request & grant) begin
        desc_write                 <= ~desc_write;
        desc_err[desc_write]       <= head_rebuilt & head_err;
        desc_rebuilt[desc_write]   <= head_rebuilt;
        desc_chunk_end[desc_write] <= chunk_end;
      end
      if (sector_out) begin
        desc_read <= ~desc_read;
      end
      desc_count <= desc_count + 2'(request & grant) - 2'(sector_out);
    end
  end

  always_ff @(posedge clk) begin
    if (request & grant) begin
      desc_lba[desc_write]   <= grant_lba;
      desc_chunk[desc_write] <= head_offset[OFFSET_BITS-1:3];
    end
  end

  // ------------------------------------------------------------ sent sectors
  // The chunk bit is set only when the spare has taken the last beat of the
  // chunk's last sector, so a reset never leaves a bit over a partial chunk.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_rebuilt     <= 1'b0;
      sent_err         <= 1'b0;
      sent_chunk_end   <= 1'b0;
      sent_chunk       <= '0;
      chunk_inflight   <= 1'b0;
      outstanding      <= '0;
      set_req          <= 1'b0;
      set_chunk        <= '0;
      ev_direct        <= 1'b0;
      ev_rebuilt       <= 1'b0;
      ev_unrecoverable <= 1'b0;
    end else if (flush) begin
      sent_rebuilt     <= 1'b0;
      sent_err         <= 1'b0;
      sent_chunk_end   <= 1'b0;
      sent_chunk       <= '0;
      chunk_inflight   <= 1'b0;
      outstanding      <= '0;
      set_req          <= 1'b0;
      set_chunk        <= '0;
      ev_direct        <= 1'b0;
      ev_rebuilt       <= 1'b0;
      ev_unrecoverable <= 1'b0;
    end else begin
      outstanding <= outstanding + 3'(request & grant) - 3'(sent);
      if (sector_out) begin
        sent_rebuilt   <= desc_rebuilt[desc_read];
        sent_err       <= desc_err[desc_read];
        sent_chunk_end <= desc_chunk_end[desc_read];
        sent_chunk     <= desc_chunk[desc_read];
      end
      ev_direct        <= sent & ~sent_rebuilt;
      ev_rebuilt       <= sent & sent_rebuilt & ~sent_err;
      ev_unrecoverable <= sent & sent_rebuilt & sent_err;
      if (request & grant & chunk_end) begin
        chunk_inflight <= 1'b1;
      end else if (sent & sent_chunk_end) begin
        chunk_inflight <= 1'b0;
      end
      if (sent & sent_chunk_end) begin
        set_req   <= 1'b1;
        set_chunk <= sent_chunk;
      end else if (stale_retire & chunk_end) begin
        set_req   <= 1'b1;
        set_chunk <= head_offset[OFFSET_BITS-1:3];
      end else if (set_grant) begin
        set_req <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------ head watchdog
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_age       <= '0;
      watchdog_fired <= 1'b0;
      err_watchdog   <= 1'b0;
    end else if (flush) begin
      head_age       <= '0;
      watchdog_fired <= 1'b0;
      err_watchdog   <= 1'b0;
    end else begin
      err_watchdog <= 1'b0;
      if (retire | ~head_valid) begin
        head_age       <= '0;
        watchdog_fired <= 1'b0;
      end else begin
        if (head_age != 32'hFFFF_FFFF) begin
          head_age <= head_age + 1'b1;
        end
        if ((watchdog != 32'd0) & (head_age >= watchdog) & ~watchdog_fired) begin
          err_watchdog   <= 1'b1;
          watchdog_fired <= 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------ drain state
  assign idle = ~seq_active & (desc_count == 2'd0) & (outstanding == 3'd0) & ~set_req
              & ~|pipe_valid & (fifo_count == 3'd0);

endmodule

// ============================================================================
// dce_host_ingress.sv : host stream ports, guard, offset and transport
// ============================================================================

module dce_host_ingress
  import dce_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_se,
  input  logic                     flush,
  input  logic                     halt,
  input  logic                     mirror,
  input  logic [LBA_BITS-1:0]      window_base,
  input  logic [CHUNKS_BITS-1:0]   window_chunks,

  // ------------------------------------------------------------ host stream
  input  logic                     host_valid,
  output logic                     host_ready,
  input  logic [BEAT_BITS-1:0]     host_data,
  input  logic                     host_last,
  input  logic [LBA_BITS-1:0]      host_lba,

  // ------------------------------------------------------------ table check
  output logic                     check_valid,
  output logic [OFFSET_BITS-1:0]   check_offset,

  // ------------------------------------------------------------ spare arbiter
  output logic                     request,
  input  logic                     grant,
  output logic                     beat_valid,
  output logic [BEAT_BITS-1:0]     beat_data,
  output logic                     beat_last,
  output logic                     beat_err,
  output logic [LBA_BITS-1:0]      beat_lba,
  input  logic                     beat_pop,

  // ------------------------------------------------------------ status
  output logic                     idle,
  output logic                     mirror_idle,
  output logic                     err_frame,
  output logic                     err_guard
);

  localparam logic [5:0] LAST_BEAT  = 6'd32;
  localparam int         FIFO_DEPTH = 8;

  // ------------------------------------------------------------ port buffer
  logic [BEAT_BITS-1:0]  buffer_data [2];
  logic [LBA_BITS-1:0]   buffer_lba  [2];
  logic [5:0]            buffer_beat [2];
  logic [1:0]            buffer_first;
  logic [1:0]            buffer_end;
  logic [1:0]            buffer_frame;
  logic [1:0]            buffer_drop;
  logic [1:0]            buffer_clk;
  logic [1:0]            buffer_count;
  logic [1:0]            buffer_count_next;
  logic                  write_pointer;
  logic                  read_pointer;
  logic                  push;
  logic                  pop;

  // ------------------------------------------------------------ pin framing
  logic [5:0]            pin_beat;
  logic                  pin_dropping;
  logic                  pin_first;
  logic                  pin_end;
  logic                  pin_frame;
  logic                  pin_mid;
  logic                  pin_mid_next;
  logic                  pin_dropping_next;
  logic                  ready_next;

  // ------------------------------------------------------------ beat generator
  logic                  head_first;
  logic                  head_end;
  logic                  head_frame;
  logic                  head_drop;
  logic [5:0]            head_beat;
  logic [BEAT_BITS-1:0]  head_data;
  logic [LBA_BITS-1:0]   head_lba;
  logic                  padding;
  logic [5:0]            pad_beat;
  logic                  sector_drop;
  logic                  sector_skip;
  logic                  beat_drop;
  logic                  frame_now;
  logic                  emit;
  logic [5:0]            emit_beat;
  logic [BEAT_BITS-1:0]  emit_data;
  logic                  emit_last;
  logic                  emit_err;
  logic [15:0]           crc;
  logic [15:0]           crc_next;
  logic [15:0]           guard;
  logic                  guard_bad;
  logic [3:0]            credits;
  logic [1:0]            credit_return;
  logic                  early_end;

  // ------------------------------------------------------------ transport stages
  logic [2:0]            stage_valid;
  logic [2:0]            stage_first;
  logic [2:0]            stage_last;
  logic [2:0]            stage_err;
  logic [BEAT_BITS-1:0]  stage0_data;
  logic [BEAT_BITS-1:0]  stage1_data;
  logic [BEAT_BITS-1:0]  stage2_data;
  logic [LBA_BITS-1:0]   stage0_lba;
  logic [LBA_BITS-1:0]   stage1_lba;
  logic [LBA_BITS-1:0]   stage2_lba;
  logic [LBA_BITS:0]     stage_diff;
  logic                  window_hit_first;
  logic                  window_hit_second;
  logic [OFFSET_BITS-1:0] offset_first;
  logic [OFFSET_BITS-1:0] offset_second;
  logic [2:0]            stage_enable;
  logic [2:0]            lba_enable;
  logic [2:0]            stage_clk;
  logic [2:0]            lba_clk;
  logic                  window_hit;

  // ------------------------------------------------------------ beat buffer
  logic [BEAT_BITS-1:0]  fifo_data [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0] fifo_first;
  logic [FIFO_DEPTH-1:0] fifo_last;
  logic [FIFO_DEPTH-1:0] fifo_err;
  logic [FIFO_DEPTH-1:0] fifo_clk;
  logic [2:0]            fifo_write;
  logic [2:0]            fifo_read;
  logic [3:0]            fifo_count;
  logic                  fifo_push;
  logic [LBA_BITS-1:0]   lba_queue [2];
  logic                  lba_write;
  logic                  lba_read;
  logic                  granted;

  // ------------------------------------------------------------ pin side
  // At a sector boundary the port closes while the engine is halted.
  assign push      = host_valid & host_ready;
  assign pin_first = (pin_beat == 6'd0) & ~pin_dropping;
  assign pin_end   = ~pin_dropping & (host_last | (pin_beat == LAST_BEAT));
  assign pin_frame = ~pin_dropping & (host_last != (pin_beat == LAST_BEAT));

  always_comb begin
    pin_mid_next      = pin_mid;
    pin_dropping_next = pin_dropping;
    if (push) begin
      if (pin_dropping) begin
        pin_dropping_next = ~host_last;
      end else begin
        pin_mid_next      = ~pin_end;
        pin_dropping_next = (pin_beat == LAST_BEAT) & ~host_last;
      end
    end
  end

  assign buffer_count_next = buffer_count + 2'(push) - 2'(pop);
  assign ready_next        = (buffer_count_next != 2'd2)
                           & (~halt | pin_mid_next | pin_dropping_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_ready    <= 1'b0;
      pin_beat      <= '0;
      pin_dropping  <= 1'b0;
      pin_mid       <= 1'b0;
      buffer_count  <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else if (flush) begin
      host_ready    <= 1'b0;
      pin_beat      <= '0;
      pin_dropping  <= 1'b0;
      pin_mid       <= 1'b0;
      buffer_count  <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      host_ready   <= ready_next;
      pin_mid      <= pin_mid_next;
      pin_dropping <= pin_dropping_next;
      buffer_count <= buffer_count_next;
      if (push) begin
        write_pointer <= ~write_pointer;
        if (pin_dropping | pin_end) begin
          pin_beat <= '0;
        end else begin
          pin_beat <= pin_beat + 1'b1;
        end
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_buffer
    dce_clock_gate u_gate (
      .clk     (clk),
      .enable  (push & (write_pointer == k[0])),
      .test_en (test_se),
      .gclk    (buffer_clk[k])
    );

    logic [BEAT_BITS-1:0] data_q;
    logic [LBA_BITS-1:0]  lba_q;
    logic [5:0]           beat_q;
    logic                 first_q;
    logic                 end_q;
    logic                 frame_q;
    logic                 drop_q;

    always_ff @(posedge buffer_clk[k]) begin
      data_q  <= host_data;
      lba_q   <= host_lba;
      beat_q  <= pin_beat;
      first_q <= pin_first;
      end_q   <= pin_end;
      frame_q <= pin_frame;
      drop_q  <= pin_dropping;
    end

    assign buffer_data[k]  = data_q;
    assign buffer_lba[k]   = lba_q;
    assign buffer_beat[k]  = beat_q;
    assign buffer_first[k] = first_q;
    assign buffer_end[k]   = end_q;
    assign buffer_frame[k] = frame_q;
    assign buffer_drop[k]  = drop_q;
  end

  assign head_data  = buffer_data[read_pointer];
  assign head_lba   = buffer_lba[read_pointer];
  assign head_beat  = buffer_beat[read_pointer];
  assign head_first = buffer_first[read_pointer];
  assign head_end   = buffer_end[read_pointer];
  assign head_frame = buffer_frame[read_pointer];
  assign head_drop  = buffer_drop[read_pointer];

  // ------------------------------------------------------------ beat generator
  // Every host sector leaves with exactly 33 beats. After an early last the
  // generator pads the sector with zero beats and holds the buffer.
  assign sector_drop = head_first ? ~mirror : 1'b0;
  assign beat_drop   = head_drop | (head_first ? ~mirror : sector_skip);
  assign early_end   = head_end & (head_beat != LAST_BEAT);
  assign frame_now   = head_end & head_frame;

  always_comb begin
    pop       = 1'b0;
    emit      = 1'b0;
    emit_beat = head_beat;
    emit_data = head_data;
    if (padding) begin
      emit      = (credits != 4'd0);
      emit_beat = pad_beat;
      emit_data = '0;
    end else if (buffer_count != 2'd0) begin
      if (beat_drop) begin
        pop = 1'b1;
      end else if (credits != 4'd0) begin
        pop  = 1'b1;
        emit = 1'b1;
      end
    end
  end

  assign emit_last = (emit_beat == LAST_BEAT);
  assign guard     = {emit_data[7:0], emit_data[15:8]};
  assign guard_bad = (guard != crc);

  dce_crc16 u_crc (
    .crc_in  ((emit_beat == 6'd0) ? 16'd0 : crc),
    .data    (emit_data),
    .crc_out (crc_next)
  );

  // The framing flag of the sector is known at its end beat, or it was
  // already raised at an early end and the padding carries it to beat 32.
  assign emit_err = emit_last & (padding | frame_now | guard_bad);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      padding       <= 1'b0;
      pad_beat      <= '0;
      sector_skip  <= 1'b0;
      crc           <= '0;
      credits       <= 4'(FIFO_DEPTH);
      err_frame     <= 1'b0;
      err_guard     <= 1'b0;
    end else if (flush) begin
      padding       <= 1'b0;
      pad_beat      <= '0;
      sector_skip  <= 1'b0;
      crc           <= '0;
      credits       <= 4'(FIFO_DEPTH);
      err_frame     <= 1'b0;
      err_guard     <= 1'b0;
    end else begin
      credits   <= credits - 4'(emit) + 4'(credit_return[1]);
      err_frame <= pop & ~head_drop & frame_now;
      err_guard <= emit & emit_last & ~padding & ~frame_now & guard_bad;
      if (pop & head_first & ~head_drop) begin
        sector_skip <= sector_drop;
      end
      if (emit & ~emit_last) begin
        crc <= crc_next;
      end
      if (padding) begin
        if (emit) begin
          pad_beat <= pad_beat + 1'b1;
          if (emit_last) begin
            padding <= 1'b0;
          end
        end
      end else if (emit & early_end) begin
        padding  <= 1'b1;
        pad_beat <= head_beat + 1'b1;
      end
    end
  end

  // ------------------------------------------------------------ transport stages
  // Stage 0 sits at the port beside the guard check, stages 1 and 2 carry
  // the beat down the east spine, and the table check is made from stage 2.
  assign window_hit = ~stage_diff[LBA_BITS] & (stage_diff[LBA_BITS-1:20] == '0)
                & (stage_diff[19:0] < {window_chunks, 3'd0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last  <= '0;
      stage_err   <= '0;
    end else if (flush) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last  <= '0;
      stage_err   <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], emit};
      stage_first <= {stage_first[1:0], emit & (emit_beat == 6'd0)};
      stage_last  <= {stage_last[1:0], emit & emit_last};
      stage_err   <= {stage_err[1:0], emit_err};
    end
  end

  assign stage_enable[0] = emit;
  assign stage_enable[1] = stage_valid[0];
  assign stage_enable[2] = stage_valid[1];
  assign lba_enable[0]   = emit & (emit_beat == 6'd0);
  assign lba_enable[1]   = stage_valid[0] & stage_first[0];
  assign lba_enable[2]   = stage_valid[1] & stage_first[1];

  for (genvar k = 0; k < 3; k++) begin : g_stage_gate
    dce_clock_gate u_data_gate (
      .clk     (clk),
      .enable  (stage_enable[k]),
      .test_en (test_se),
      .gclk    (stage_clk[k])
    );

    dce_clock_gate u_lba_gate (
      .clk     (clk),
      .enable  (lba_enable[k]),
      .test_en (test_se),
      .gclk    (lba_clk[k])
    );
  end

  always_ff @(posedge stage_clk[0]) begin
    stage0_data <= emit_data;
  end

  always_ff @(posedge stage_clk[1]) begin
    stage1_data <= stage0_data;
  end

  always_ff @(posedge stage_clk[2]) begin
    stage2_data <= stage1_data;
  end

  always_ff @(posedge lba_clk[0]) begin
    stage0_lba <= head_lba;
    stage_diff   <= {1'b0, head_lba} - {1'b0, window_base};
  end

  always_ff @(posedge lba_clk[1]) begin
    stage1_lba  <= stage0_lba;
    window_hit_first  <= window_hit;
    offset_first  <= stage_diff[OFFSET_BITS-1:0];
  end

  always_ff @(posedge lba_clk[2]) begin
    stage2_lba  <= stage1_lba;
    window_hit_second <= window_hit_first;
    offset_second <= offset_first;
  end

  // ------------------------------------------------------------ table check
  assign check_valid  = stage_valid[2] & stage_first[2] & window_hit_second;
  assign check_offset = offset_second;

  // ------------------------------------------------------------ beat buffer
  assign fifo_push = stage_valid[2];

  for (genvar k = 0; k < FIFO_DEPTH; k++) begin : g_fifo
    dce_clock_gate u_gate (
      .clk     (clk),
      .enable  (fifo_push & (fifo_write == 3'(k))),
      .test_en (test_se),
      .gclk    (fifo_clk[k])
    );

    logic [BEAT_BITS-1:0] data_q;
    logic                 first_q;
    logic                 last_q;
    logic                 err_q;

    always_ff @(posedge fifo_clk[k]) begin
      data_q  <= stage2_data;
      first_q <= stage_first[2];
      last_q  <= stage_last[2];
      err_q   <= stage_err[2];
    end

    assign fifo_data[k]  = data_q;
    assign fifo_first[k] = first_q;
    assign fifo_last[k]  = last_q;
    assign fifo_err[k]   = err_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write    <= '0;
      fifo_read     <= '0;
      fifo_count    <= '0;
      lba_write     <= 1'b0;
      lba_read      <= 1'b0;
      granted       <= 1'b0;
      credit_return <= '0;
    end else if (flush) begin
      fifo_write    <= '0;
      fifo_read     <= '0;
      fifo_count    <= '0;
      lba_write     <= 1'b0;
      lba_read      <= 1'b0;
      granted       <= 1'b0;
      credit_return <= '0;
    end else begin
      credit_return <= {credit_return[0], beat_pop};
      if (fifo_push) begin
        fifo_write <= fifo_write + 1'b1;
      end
      if (beat_pop) begin
        fifo_read <= fifo_read + 1'b1;
      end
      fifo_count <= fifo_count + 4'(fifo_push) - 4'(beat_pop);
      if (fifo_push & stage_first[2]) begin
        lba_write <= ~lba_write;
      end
      if (beat_pop & beat_last) begin
        lba_read <= ~lba_read;
      end
      if (grant) begin
        granted <= 1'b1;
      end else if (beat_pop) begin
        granted <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push & stage_first[2]) begin
      lba_queue[lba_write] <= stage2_lba;
    end
  end

  assign request    = (fifo_count != 4'd0) & fifo_first[fifo_read] & ~granted;
  assign beat_valid = (fifo_count != 4'd0);
  assign beat_data  = fifo_data[fifo_read];
  assign beat_last  = fifo_last[fifo_read];
  assign beat_err   = fifo_err[fifo_read];
  assign beat_lba   = lba_queue[lba_read];

  // ------------------------------------------------------------ drain state
  assign idle = ~pin_mid & ~pin_dropping & (buffer_count == 2'd0) & ~padding
              & ~|stage_valid & (fifo_count == 4'd0) & ~granted;

  // A sector dropped with MIRROR 0 never leaves the port buffer
  assign mirror_idle = ~padding & ~|stage_valid & (fifo_count == 4'd0) & ~granted;

endmodule

// ============================================================================
// dce_src_ingress.sv : source stream ports, framing, guard and slot write
// ============================================================================

module dce_src_ingress
  import dce_pkg::*;
#(
  parameter  int TABLE_DEPTH = 32,
  localparam int COUNT_BITS  = $clog2(TABLE_DEPTH + 1)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_se,
  input  logic                     flush,
  input  logic                     halt,

  // ------------------------------------------------------------ source stream
  input  logic                     src_valid,
  output logic                     src_ready,
  input  logic [BEAT_BITS-1:0]     src_data,
  input  logic                     src_last,
  input  logic [1:0]               src_status,

  // ------------------------------------------------------------ requests issued
  input  logic                     sreq_fire,

  // ------------------------------------------------------------ reorder slots
  input  logic                     slot_available,
  input  logic [3:0]               slot_free,
  output logic                     slot_take,
  output logic                     slot_release,
  output logic [3:0]               slot_release_index,

  // ------------------------------------------------------------ reorder write port
  output logic                     wr_en,
  output logic [RAM_ADDR_BITS-1:0] wr_addr,
  output logic [BEAT_BITS-1:0]     wr_data,

  // ------------------------------------------------------------ completion to the table
  output logic                     done_valid,
  output logic                     done_good,
  output logic [3:0]               done_slot,

  // ------------------------------------------------------------ status
  output logic                     idle,
  output logic                     err_orphan,
  output logic                     err_frame
);

  localparam logic [5:0] LAST_BEAT = 6'd32;

  // ------------------------------------------------------------ port buffer
  logic [BEAT_BITS-1:0]  buffer_data     [2];
  logic [1:0]            buffer_status   [2];
  logic [5:0]            buffer_beat     [2];
  logic [1:0]            buffer_first;
  logic [1:0]            buffer_end;
  logic [1:0]            buffer_frame;
  logic [1:0]            buffer_drop;
  logic [1:0]            buffer_orphan;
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
  logic                  pin_orphan;
  logic                  sector_orphan;
  logic [COUNT_BITS-1:0] outstanding;
  logic [COUNT_BITS-1:0] outstanding_next;
  logic                  pin_mid;
  logic                  pin_mid_next;
  logic                  pin_dropping_next;
  logic                  ready_next;

  // ------------------------------------------------------------ sector state
  logic                  head_first;
  logic                  head_end;
  logic                  head_drop;
  logic                  head_orphan;
  logic                  head_frame;
  logic [5:0]            head_beat;
  logic [BEAT_BITS-1:0]  head_data;
  logic [1:0]            head_status;
  logic [3:0]            current_slot;
  logic                  discarding;
  logic                  discard;
  logic                  beat_drop;
  logic [3:0]            beat_slot;
  logic [15:0]           crc;
  logic [15:0]           crc_next;
  logic [15:0]           guard;
  logic                  stage_valid;
  logic                  stage_clk;
  logic [RAM_ADDR_BITS-1:0] slot_base;

  // ------------------------------------------------------------ pin side
  // Beats are counted as they are accepted, so the buffer entries already
  // carry the framing decision and the drain logic sees sector boundaries.
  assign push      = src_valid & src_ready;
  assign pin_first = (pin_beat == 6'd0) & ~pin_dropping;
  assign pin_end   = ~pin_dropping & (src_last | (pin_beat == LAST_BEAT));
  assign pin_frame = ~pin_dropping & (src_last != (pin_beat == LAST_BEAT));
  assign pin_orphan = pin_first ? (outstanding == '0) : sector_orphan;

  always_comb begin
    outstanding_next  = outstanding + COUNT_BITS'(sreq_fire);
    pin_mid_next      = pin_mid;
    pin_dropping_next = pin_dropping;
    if (push) begin
      if (pin_first & (outstanding != '0)) begin
        outstanding_next = outstanding + COUNT_BITS'(sreq_fire) - 1'b1;
      end
      if (pin_dropping) begin
        pin_dropping_next = ~src_last;
      end else begin
        pin_mid_next      = ~pin_end;
        pin_dropping_next = (pin_beat == LAST_BEAT) & ~src_last;
      end
    end
  end

  assign buffer_count_next = buffer_count + 2'(push) - 2'(pop);
  assign ready_next        = (buffer_count_next != 2'd2)
                           & (~halt | (outstanding_next != '0) | pin_mid_next | pin_dropping_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      src_ready     <= 1'b0;
      pin_beat      <= '0;
      pin_dropping  <= 1'b0;
      pin_mid       <= 1'b0;
      sector_orphan <= 1'b0;
      outstanding   <= '0;
      buffer_count  <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else if (flush) begin
      src_ready     <= 1'b0;
      pin_beat      <= '0;
      pin_dropping  <= 1'b0;
      pin_mid       <= 1'b0;
      sector_orphan <= 1'b0;
      outstanding   <= '0;
      buffer_count  <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      src_ready    <= ready_next;
      outstanding  <= outstanding_next;
      pin_mid      <= pin_mid_next;
      pin_dropping <= pin_dropping_next;
      buffer_count <= buffer_count_next;
      if (push) begin
        write_pointer <= ~write_pointer;
        if (pin_first) begin
          sector_orphan <= (outstanding == '0);
        end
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

  // ------------------------------------------------------------ buffer entries
  for (genvar k = 0; k < 2; k++) begin : g_buffer
    dce_clock_gate u_gate (
      .clk     (clk),
      .enable  (push & (write_pointer == k[0])),
      .test_en (test_se),
      .gclk    (buffer_clk[k])
    );

    logic [BEAT_BITS-1:0] data_q;
    logic [1:0]           status_q;
    logic [5:0]           beat_q;
    logic                 first_q;
    logic                 end_q;
    logic                 frame_q;
    logic                 drop_q;
    logic                 orphan_q;

    always_ff @(posedge buffer_clk[k]) begin
      data_q   <= src_data;
      status_q <= src_status;
      beat_q   <= pin_beat;
      first_q  <= pin_first;
      end_q    <= pin_end;
      frame_q  <= pin_frame;
      drop_q   <= pin_dropping | pin_orphan;
      orphan_q <= pin_first & (outstanding == '0);
    end

    assign buffer_data[k]   = data_q;
    assign buffer_status[k] = status_q;
    assign buffer_beat[k]   = beat_q;
    assign buffer_first[k]  = first_q;
    assign buffer_end[k]    = end_q;
    assign buffer_frame[k]  = frame_q;
    assign buffer_drop[k]   = drop_q;
    assign buffer_orphan[k] = orphan_q;
  end

  assign head_data   = buffer_data[read_pointer];
  assign head_status = buffer_status[read_pointer];
  assign head_beat   = buffer_beat[read_pointer];
  assign head_first  = buffer_first[read_pointer];
  assign head_end    = buffer_end[read_pointer];
  assign head_frame  = buffer_frame[read_pointer];
  assign head_drop   = buffer_drop[read_pointer];
  assign head_orphan = buffer_orphan[read_pointer];

  // ------------------------------------------------------------ slot and guard
  // The first beat of an answered sector waits here for a free reorder slot.
  // While the engine drains for BIST no slot is freed, so a sector that finds
  // none is taken and discarded. It still completes its entry, as a failed
  // read, so that the entry goes to rebuild if bist_mode falls before the
  // flush and the next sector is matched to the next entry.
  assign discard    = head_first ? (halt & ~slot_available) : discarding;
  assign beat_drop  = head_drop | discard;
  assign pop        = (buffer_count != 2'd0) & (~head_first | head_drop | slot_available | halt);
  assign slot_take  = pop & head_first & ~beat_drop;
  assign beat_slot  = head_first ? slot_free : current_slot;
  assign guard      = {head_data[7:0], head_data[15:8]};

  dce_crc16 u_crc (
    .crc_in  (head_first ? 16'd0 : crc),
    .data    (head_data),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_slot       <= '0;
      discarding         <= 1'b0;
      crc                <= '0;
      done_valid         <= 1'b0;
      done_good          <= 1'b0;
      done_slot          <= '0;
      slot_release       <= 1'b0;
      slot_release_index <= '0;
      err_orphan         <= 1'b0;
      err_frame          <= 1'b0;
      stage_valid        <= 1'b0;
    end else if (flush) begin
      current_slot       <= '0;
      discarding         <= 1'b0;
      crc                <= '0;
      done_valid         <= 1'b0;
      done_good          <= 1'b0;
      done_slot          <= '0;
      slot_release       <= 1'b0;
      slot_release_index <= '0;
      err_orphan         <= 1'b0;
      err_frame          <= 1'b0;
      stage_valid        <= 1'b0;
    end else begin
      done_valid   <= pop & head_end & ~head_drop;
      done_good    <= (head_beat == LAST_BEAT) & ~head_frame & (head_status == STATUS_OK)
                    & (guard == crc) & ~discard;
      done_slot    <= beat_slot;
      slot_release <= pop & head_end & ~beat_drop
                    & ~((head_beat == LAST_BEAT) & ~head_frame & (head_status == STATUS_OK)
                    & (guard == crc));
      slot_release_index <= beat_slot;
      err_orphan   <= pop & head_orphan;
      err_frame    <= pop & head_end & head_frame;
      stage_valid  <= pop & ~beat_drop;
      if (pop & head_first & ~head_drop) begin
        discarding <= discard;
      end
      if (slot_take) begin
        current_slot <= slot_free;
      end
      if (pop & ~beat_drop & (head_beat != LAST_BEAT)) begin
        crc <= crc_next;
      end
    end
  end

  // ------------------------------------------------------------ reorder write stage
  assign slot_base = {beat_slot, 5'd0} + RAM_ADDR_BITS'(beat_slot);

  dce_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (pop & ~beat_drop),
    .test_en (test_se),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    wr_data <= head_data;
    wr_addr <= slot_base + RAM_ADDR_BITS'(head_beat);
  end

  assign wr_en = stage_valid;

  // ------------------------------------------------------------ drain state
  assign idle = (outstanding == '0) & ~pin_mid & ~pin_dropping & (buffer_count == 2'd0)
              & ~stage_valid & ~done_valid;

endmodule

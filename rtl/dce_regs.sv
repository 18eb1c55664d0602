// ============================================================================
// dce_regs.sv : APB register file in the core clock domain
// ============================================================================

module dce_regs
  import dce_pkg::*;
#(
  parameter int TABLE_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,

  // ------------------------------------------------------------ register bus from the bridge
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [11:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_done,
  output logic [31:0] bus_rdata,
  output logic        bus_error,

  // ------------------------------------------------------------ engine
  output cfg_t        cfg,
  input  status_t     status,

  // ------------------------------------------------------------ bitmap
  output logic        bitmap_req,
  output logic        bitmap_write,
  output logic [9:0]  bitmap_word,
  output logic [63:0] bitmap_wdata,
  input  logic        bitmap_ack,
  input  logic [63:0] bitmap_rdata,
  output logic        bitmap_clear_start,
  input  logic        bitmap_clear_busy,

  // ------------------------------------------------------------ memory BIST
  output logic        bist_start,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic        bist_done_event,
  input  logic [13:0] bist_macro_fail,
  output logic        bist_sig_load,
  output logic [3:0]  bist_sig_index,
  input  logic [31:0] bist_sig_word,

  // ------------------------------------------------------------ status pins
  output logic        stat_irq,
  output logic        stat_busy,
  output logic        stat_done,
  output logic        stat_error,
  output logic        stat_bist_done,
  output logic        stat_bist_fail
);

  // ------------------------------------------------------------ register map
  localparam logic [11:0] ADDR_CTRL              = 12'h000;
  localparam logic [11:0] ADDR_STATUS            = 12'h004;
  localparam logic [11:0] ADDR_IRQ_ENABLE        = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS        = 12'h00C;
  localparam logic [11:0] ADDR_WINDOW_BASE_LO    = 12'h010;
  localparam logic [11:0] ADDR_WINDOW_BASE_HI    = 12'h014;
  localparam logic [11:0] ADDR_WINDOW_CHUNKS     = 12'h018;
  localparam logic [11:0] ADDR_PEERS             = 12'h01C;
  localparam logic [11:0] ADDR_REBUILD_APP_TAG   = 12'h020;
  localparam logic [11:0] ADDR_WATCHDOG          = 12'h024;
  localparam logic [11:0] ADDR_SWEEP_POS         = 12'h028;
  localparam logic [11:0] ADDR_PROGRESS          = 12'h02C;
  localparam logic [11:0] ADDR_CNT_SKIPPED       = 12'h044;
  localparam logic [11:0] ADDR_BITMAP_INDEX      = 12'h050;
  localparam logic [11:0] ADDR_BITMAP_DATA_LO    = 12'h054;
  localparam logic [11:0] ADDR_BITMAP_DATA_HI    = 12'h058;
  localparam logic [11:0] ADDR_BIST_STATUS       = 12'h060;
  localparam logic [11:0] ADDR_ID                = 12'h0FC;

  localparam logic [31:0] ID_VALUE         = 32'hDCE0_0000 | 32'(TABLE_DEPTH[7:0]);
  localparam logic [31:0] CHUNKS_MAX       = 32'd65536;
  localparam logic [3:0]  PEERS_MIN        = 4'd2;
  localparam logic [3:0]  PEERS_RESET      = 4'd2;
  localparam int          COUNTER_COUNT    = 7;
  localparam int          PROGRESS_BITS    = 20;

  // Counter numbering, in address order from PROGRESS (0x02C) to CNT_SKIPPED (0x044)
  localparam int CNT_PROGRESS       = 0;
  localparam int CNT_DIRECT         = 1;
  localparam int CNT_REBUILT        = 2;
  localparam int CNT_UNRECOVERABLE  = 3;
  localparam int CNT_HOST           = 4;
  localparam int CNT_HOST_HIT       = 5;
  localparam int CNT_SKIPPED        = 6;

  // ------------------------------------------------------------ registers
  logic                     mirror;
  logic                     clone;
  logic [2:0]               irq_enable;
  logic [2:0]               irq_status;
  logic [LBA_BITS-1:0]      window_base;
  logic [CHUNKS_BITS-1:0]   window_chunks;
  logic [3:0]               peers;
  logic [15:0]              app_tag;
  logic [31:0]              watchdog;
  logic [9:0]               bitmap_index;
  logic [31:0]              bitmap_staged;
  logic [8:0]               sticky;
  logic                     window_dirty;
  logic                     start_pulse;
  logic                     window_load_pulse;
  logic                     counter_clear;
  logic [31:0]              counter [COUNTER_COUNT];

  // ------------------------------------------------------------ access decode
  logic        busy;
  logic        clone_busy;
  logic        aligned;
  logic        access_read;
  logic        hit_ctrl;
  logic        hit_status;
  logic        hit_irq_enable;
  logic        hit_irq_status;
  logic        hit_base_lo;
  logic        hit_base_hi;
  logic        hit_chunks;
  logic        hit_peers;
  logic        hit_app_tag;
  logic        hit_watchdog;
  logic        hit_bitmap_index;
  logic        hit_bitmap_lo;
  logic        hit_bitmap_hi;
  logic        hit_signature;
  logic        hit_read_only;
  logic        hit_writable;
  logic        value_error;
  logic        idle_error;
  logic        access_error;
  logic        write_ok;
  logic        clone_rise;
  logic        restart;
  logic        bitmap_access;
  logic        bitmap_wait;
  logic        signature_read;
  logic [1:0]  signature_wait;
  logic [31:0] read_value;
  logic        response_en;
  logic        response_clk;
  logic        config_clk;
  logic [8:0]  error_events;
  logic [COUNTER_COUNT-1:0] counter_event;
  logic        bist_allowed;
  logic [2:0]  counter_index;

  // Host sectors in flight make the engine busy but do not refuse the
  // idle-only writes: a host sector is converted with the window registers
  // of its first beat and checked two cycles later, and the sweep waits five
  // cycles after a start before it allocates.
  assign busy       = status.busy | bitmap_clear_busy | bist_running;
  assign clone_busy = status.clone_busy | bitmap_clear_busy | bist_running;

  assign aligned        = (bus_addr[1:0] == 2'b00);
  assign hit_ctrl       = (bus_addr == ADDR_CTRL);
  assign hit_status     = (bus_addr == ADDR_STATUS);
  assign hit_irq_enable = (bus_addr == ADDR_IRQ_ENABLE);
  assign hit_irq_status = (bus_addr == ADDR_IRQ_STATUS);
  assign hit_base_lo    = (bus_addr == ADDR_WINDOW_BASE_LO);
  assign hit_base_hi    = (bus_addr == ADDR_WINDOW_BASE_HI);
  assign hit_chunks     = (bus_addr == ADDR_WINDOW_CHUNKS);
  assign hit_peers      = (bus_addr == ADDR_PEERS);
  assign hit_app_tag    = (bus_addr == ADDR_REBUILD_APP_TAG);
  assign hit_watchdog   = (bus_addr == ADDR_WATCHDOG);
  assign hit_bitmap_index = (bus_addr == ADDR_BITMAP_INDEX);
  assign hit_bitmap_lo  = (bus_addr == ADDR_BITMAP_DATA_LO);
  assign hit_bitmap_hi  = (bus_addr == ADDR_BITMAP_DATA_HI);
  assign hit_signature  = aligned & (bus_addr[11:6] == 6'b000010);

  assign hit_writable = hit_ctrl | hit_status | hit_irq_enable | hit_irq_status
                      | hit_base_lo | hit_base_hi | hit_chunks | hit_peers
                      | hit_app_tag | hit_watchdog | hit_bitmap_index
                      | hit_bitmap_lo | hit_bitmap_hi;

  assign hit_read_only = (bus_addr == ADDR_SWEEP_POS)
                       | (aligned & (bus_addr >= ADDR_PROGRESS) & (bus_addr <= ADDR_CNT_SKIPPED))
                       | (bus_addr == ADDR_BIST_STATUS)
                       | hit_signature
                       | (bus_addr == ADDR_ID);

  // ------------------------------------------------------------ write checks
  // BIST_START needs the engine drained for BIST and nothing else running.
  assign bist_allowed = status.bist_ready & ~busy;

  assign value_error = (hit_chunks & (bus_wdata > CHUNKS_MAX))
                     | (hit_peers & ((bus_wdata[31:4] != '0) | (bus_wdata[3:0] < PEERS_MIN)))
                     | (hit_ctrl & bus_wdata[3] & ~bist_allowed);

  assign idle_error = clone_busy & (hit_base_lo | hit_base_hi | hit_chunks | hit_peers
                              | hit_bitmap_hi | (hit_ctrl & bus_wdata[2]));

  assign access_error = bus_write ? (~hit_writable | value_error | idle_error)
                                  : ~(hit_writable | hit_read_only);

  assign write_ok     = bus_valid & bus_write & ~access_error;
  assign access_read  = bus_valid & ~bus_write & ~access_error;

  // CLONE counts as cleared in the cycle of its self-clear, so that a write
  // of CLONE 1 then restarts the window instead of leaving CLONE set with DONE
  assign clone_rise = write_ok & hit_ctrl & bus_wdata[1] & (~clone | status.clone_end)
                    & ~status.bist_ready & ~status.clone_flush;
  assign restart    = clone_rise & (status.done | window_dirty);

  assign bitmap_access  = bus_valid & ~access_error & (hit_bitmap_hi | (~bus_write & hit_bitmap_lo));
  assign signature_read = access_read & hit_signature;

  // ------------------------------------------------------------ configuration registers
  // One clock gate for the whole group, opened by register writes. It also
  // opens during reset, so that PEERS takes its non-zero reset value in
  // simulation even when the synchronized reset never makes an edge.
  dce_clock_gate u_config_gate (
    .clk     (clk),
    .enable  (write_ok | ~rst_n),
    .test_en (test_se),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable    <= '0;
      window_base   <= '0;
      window_chunks <= '0;
      peers         <= PEERS_RESET;
      app_tag       <= '0;
      watchdog      <= '0;
      bitmap_index  <= '0;
      bitmap_staged <= '0;
    end else begin
      if (hit_irq_enable) begin
        irq_enable <= bus_wdata[2:0];
      end
      if (hit_base_lo) begin
        window_base[31:0] <= bus_wdata;
      end
      if (hit_base_hi) begin
        window_base[47:32] <= bus_wdata[15:0];
      end
      if (hit_chunks) begin
        window_chunks <= bus_wdata[CHUNKS_BITS-1:0];
      end
      if (hit_peers) begin
        peers <= bus_wdata[3:0];
      end
      if (hit_app_tag) begin
        app_tag <= bus_wdata[15:0];
      end
      if (hit_watchdog) begin
        watchdog <= bus_wdata;
      end
      if (hit_bitmap_index) begin
        bitmap_index <= bus_wdata[9:0];
      end
      if (hit_bitmap_lo) begin
        bitmap_staged <= bus_wdata;
      end
    end
  end

  // ------------------------------------------------------------ control
  // A CTRL write in the cycle that DONE is reported takes precedence over
  // the self-clear of CLONE.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mirror             <= 1'b0;
      clone              <= 1'b0;
      window_dirty       <= 1'b0;
      start_pulse        <= 1'b0;
      counter_clear      <= 1'b0;
      window_load_pulse  <= 1'b0;
      bitmap_clear_start <= 1'b0;
      bist_start         <= 1'b0;
    end else begin
      start_pulse        <= clone_rise;
      counter_clear      <= restart;
      window_load_pulse  <= write_ok & (hit_base_lo | hit_base_hi | hit_chunks);
      bitmap_clear_start <= write_ok & hit_ctrl & bus_wdata[2];
      bist_start         <= write_ok & hit_ctrl & bus_wdata[3];

      // The drain's flush discards the clone, so CLONE reads 0 from then on
      // and the sweep does not restart by itself when bist_mode falls. This
      // holds also when bist_mode falls in the flush cycle and BIST_READY is
      // never set.
      if (status.bist_ready | status.clone_flush) begin
        clone <= 1'b0;
        if (write_ok & hit_ctrl) begin
          mirror <= bus_wdata[0];
        end
      end else if (write_ok & hit_ctrl) begin
        mirror <= bus_wdata[0];
        clone  <= bus_wdata[1];
      end else if (status.clone_end) begin
        clone <= 1'b0;
      end

      if (write_ok & (hit_base_lo | hit_base_hi | hit_chunks)) begin
        window_dirty <= 1'b1;
      end else if (clone_rise) begin
        window_dirty <= 1'b0;
      end
    end
  end

  always_comb begin
    cfg               = '0;
    cfg.mirror        = mirror;
    cfg.clone         = clone;
    cfg.start         = start_pulse;
    cfg.window_load   = window_load_pulse;
    cfg.window_base   = window_base;
    cfg.window_chunks = window_chunks;
    cfg.peers         = peers;
    cfg.app_tag       = app_tag;
    cfg.watchdog      = watchdog;
  end

  // ------------------------------------------------------------ sticky errors and interrupts
  // A new error wins over a write-1-to-clear in the same cycle.
  assign error_events = {status.err_bist_abort,
                         status.err_watchdog,
                         status.ev_unrecoverable,
                         status.err_host_guard,
                         status.err_frame_host,
                         status.err_frame_peer,
                         status.err_frame_src,
                         status.err_peer_idle,
                         status.err_src_orphan};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky     <= '0;
      irq_status <= '0;
    end else begin
      if (write_ok & hit_status) begin
        sticky <= (sticky & ~bus_wdata[16:8]) | error_events;
      end else begin
        sticky <= sticky | error_events;
      end

      if (write_ok & hit_irq_status) begin
        irq_status[0] <= (irq_status[0] & ~bus_wdata[0]) | status.clone_end;
        irq_status[1] <= (irq_status[1] & ~bus_wdata[1]) | (|(error_events & ~sticky));
        irq_status[2] <= (irq_status[2] & ~bus_wdata[2]) | bist_done_event;
      end else begin
        irq_status[0] <= irq_status[0] | status.clone_end;
        irq_status[1] <= irq_status[1] | (|(error_events & ~sticky));
        irq_status[2] <= irq_status[2] | bist_done_event;
      end
    end
  end

  // ------------------------------------------------------------ counters
  // PROGRESS counts sectors retired in this window, the others count events.
  // All of them clear in the cycle that cfg.start is given for a restart.
  assign counter_event[CNT_PROGRESS]      = status.ev_retire;
  assign counter_event[CNT_DIRECT]        = status.ev_direct;
  assign counter_event[CNT_REBUILT]       = status.ev_rebuilt;
  assign counter_event[CNT_UNRECOVERABLE] = status.ev_unrecoverable;
  assign counter_event[CNT_HOST]          = status.ev_host;
  assign counter_event[CNT_HOST_HIT]      = status.ev_host_hit;
  assign counter_event[CNT_SKIPPED]       = status.ev_chunk_skip;

  for (genvar i = 0; i < COUNTER_COUNT; i++) begin : g_counter
    localparam int BITS = (i == CNT_PROGRESS) ? PROGRESS_BITS : 32;

    logic counter_clk;
    logic [BITS-1:0] count;

    dce_clock_gate u_gate (
      .clk     (clk),
      .enable  (counter_event[i] | counter_clear),
      .test_en (test_se),
      .gclk    (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (counter_clear) begin
        count <= '0;
      end else begin
        count <= count + 1'b1;
      end
    end

    assign counter[i] = 32'(count);
  end

  // ------------------------------------------------------------ read data
  assign bist_sig_index = bus_addr[5:2];
  assign counter_index  = 3'(bus_addr[11:2] - ADDR_PROGRESS[11:2]);

  always_comb begin
    read_value = '0;
    if (aligned & (bus_addr >= ADDR_PROGRESS) & (bus_addr <= ADDR_CNT_SKIPPED)) begin
      read_value = counter[counter_index];
    end
    case (bus_addr)
      ADDR_CTRL:            read_value = {28'd0, 1'b0, bitmap_clear_busy, clone, mirror};
      ADDR_STATUS:          read_value = {15'd0, sticky, 5'd0, status.bist_ready, status.done, busy};
      ADDR_IRQ_ENABLE:      read_value = {29'd0, irq_enable};
      ADDR_IRQ_STATUS:      read_value = {29'd0, irq_status};
      ADDR_WINDOW_BASE_LO:  read_value = window_base[31:0];
      ADDR_WINDOW_BASE_HI:  read_value = {16'd0, window_base[47:32]};
      ADDR_WINDOW_CHUNKS:   read_value = 32'(window_chunks);
      ADDR_PEERS:           read_value = {28'd0, peers};
      ADDR_REBUILD_APP_TAG: read_value = {16'd0, app_tag};
      ADDR_WATCHDOG:        read_value = watchdog;
      ADDR_SWEEP_POS:       read_value = 32'(status.sweep_pos);
      ADDR_BITMAP_INDEX:    read_value = {22'd0, bitmap_index};
      ADDR_BIST_STATUS:     read_value = {2'd0, bist_macro_fail, 12'd0, status.bist_ready, bist_running, bist_fail, bist_done};
      ADDR_ID:              read_value = ID_VALUE;
      default:              ;
    endcase
  end

  // ------------------------------------------------------------ bitmap access
  // BITMAP_DATA_LO and _HI reads, and the _HI write, go through the bitmap
  // arbiter; the bridge holds the bus fields until bus_done.
  assign bitmap_word  = bitmap_index;
  assign bitmap_wdata = {bus_wdata, bitmap_staged};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bitmap_req   <= 1'b0;
      bitmap_write <= 1'b0;
      bitmap_wait  <= 1'b0;
    end else begin
      if (bitmap_access) begin
        bitmap_req   <= 1'b1;
        bitmap_write <= bus_write;
        bitmap_wait  <= 1'b1;
      end else if (bitmap_ack) begin
        bitmap_req   <= 1'b0;
        bitmap_write <= 1'b0;
        bitmap_wait  <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------ signature read
  // The BIST unit registers the signature word twice, so a BIST_SIG read is
  // answered two cycles after the others. The bridge holds bus_addr until then.
  assign bist_sig_load  = signature_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      signature_wait <= 2'b00;
    end else begin
      signature_wait <= {signature_wait[0], signature_read};
    end
  end

  // ------------------------------------------------------------ response
  assign response_en = (bus_valid & ~bitmap_access & ~signature_read)
                     | (bitmap_wait & bitmap_ack)
                     | signature_wait[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_done  <= 1'b0;
      bus_error <= 1'b0;
    end else begin
      bus_done <= response_en;
      if (response_en) begin
        bus_error <= bus_valid & access_error;
      end
    end
  end

  dce_clock_gate u_response_gate (
    .clk     (clk),
    .enable  (response_en),
    .test_en (test_se),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_rdata <= '0;
    end else if (bitmap_wait) begin
      bus_rdata <= bitmap_write ? 32'd0 : (hit_bitmap_hi ? bitmap_rdata[63:32] : bitmap_rdata[31:0]);
    end else if (signature_wait[1]) begin
      bus_rdata <= bist_sig_word;
    end else begin
      bus_rdata <= access_read ? read_value : 32'd0;
    end
  end

  // ------------------------------------------------------------ status pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_irq       <= 1'b0;
      stat_busy      <= 1'b0;
      stat_done      <= 1'b0;
      stat_error     <= 1'b0;
      stat_bist_done <= 1'b0;
      stat_bist_fail <= 1'b0;
    end else begin
      stat_irq       <= |(irq_status & irq_enable);
      stat_busy      <= busy;
      stat_done      <= status.done;
      stat_error     <= |sticky;
      stat_bist_done <= bist_done;
      stat_bist_fail <= bist_fail;
    end
  end

endmodule

// ============================================================================
// dce_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module dce_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // ------------------------------------------------------------ registers
  localparam logic [11:0] REG_CTRL           = 12'h000;
  localparam logic [11:0] REG_STATUS         = 12'h004;
  localparam logic [11:0] REG_IRQ_ENABLE     = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS     = 12'h00C;
  localparam logic [11:0] REG_WINDOW_BASE_LO = 12'h010;
  localparam logic [11:0] REG_WINDOW_BASE_HI = 12'h014;
  localparam logic [11:0] REG_WINDOW_CHUNKS  = 12'h018;
  localparam logic [11:0] REG_PEERS          = 12'h01C;
  localparam logic [11:0] REG_APP_TAG        = 12'h020;
  localparam logic [11:0] REG_WATCHDOG       = 12'h024;
  localparam logic [11:0] REG_SWEEP_POS      = 12'h028;
  localparam logic [11:0] REG_PROGRESS       = 12'h02C;
  localparam logic [11:0] REG_CNT_DIRECT     = 12'h030;
  localparam logic [11:0] REG_CNT_REBUILT    = 12'h034;
  localparam logic [11:0] REG_CNT_UNRECOV    = 12'h038;
  localparam logic [11:0] REG_CNT_HOST       = 12'h03C;
  localparam logic [11:0] REG_CNT_HOST_HIT   = 12'h040;
  localparam logic [11:0] REG_CNT_SKIPPED    = 12'h044;
  localparam logic [11:0] REG_BITMAP_INDEX   = 12'h050;
  localparam logic [11:0] REG_BITMAP_LO      = 12'h054;
  localparam logic [11:0] REG_BITMAP_HI      = 12'h058;
  localparam logic [11:0] REG_BIST_STATUS    = 12'h060;
  localparam logic [11:0] REG_BIST_SIG       = 12'h080;
  localparam logic [11:0] REG_ID             = 12'h0FC;

  // ------------------------------------------------------------ register fields
  localparam int CTRL_MIRROR       = 0;
  localparam int CTRL_CLONE        = 1;
  localparam int CTRL_BITMAP_CLEAR = 2;
  localparam int CTRL_BIST_START   = 3;
  localparam int ST_BUSY           = 0;
  localparam int ST_DONE           = 1;
  localparam int ST_BIST_READY     = 2;
  localparam int ERR_SRC_ORPHAN    = 8;
  localparam int ERR_PEER_IDLE     = 9;
  localparam int ERR_FRAME_SRC     = 10;
  localparam int ERR_FRAME_PEER    = 11;
  localparam int ERR_FRAME_HOST    = 12;
  localparam int ERR_HOST_GUARD    = 13;
  localparam int ERR_UNRECOVERABLE = 14;
  localparam int ERR_WATCHDOG      = 15;
  localparam int ERR_BIST_ABORT    = 16;
  localparam logic [31:0] STICKY_MASK = 32'h0001_FF00;
  localparam logic [31:0] ID_VALUE    = 32'hDCE0_0020;

  // ------------------------------------------------------------ scenarios of the case files
  localparam int SC_DIRECT      = 0;
  localparam int SC_PEAK        = 1;
  localparam int SC_REBUILD_P4  = 2;
  localparam int SC_REBUILD_P5  = 3;
  localparam int SC_REBUILD_P2  = 4;
  localparam int SC_REBUILD_P15 = 5;
  localparam int SC_CARRY       = 6;
  localparam int SC_FRAMING     = 7;
  localparam int SC_EDGES       = 8;
  localparam int SC_LASTSKIP    = 9;
  localparam int SC_ZERO        = 10;
  localparam int SC_HOSTGOOD    = 11;
  localparam int SC_HOSTFAIL    = 12;
  localparam int SC_RANDOM      = 13;
  localparam int SC_RESET       = 14;
  localparam int SC_BIST        = 15;
  localparam int SC_BLOCKED     = 16;
  localparam int SC_WATCHDOG    = 17;
  localparam int SC_OLDWINDOW   = 18;
  localparam int SC_NEWWINDOW   = 19;
  localparam int SC_LASTSTALE   = 20;
  localparam int SC_MIRROR      = 21;
  localparam int SC_SATURATE    = 22;
  localparam int SC_HALVES      = 23;
  localparam int SCENARIO_WORDS = 32;

  // ------------------------------------------------------------ fault codes of the model
  localparam int SRC_GOOD        = 0;
  localparam int SRC_READ_ERROR  = 1;
  localparam int SRC_TIMEOUT     = 2;
  localparam int SRC_STATUS_3    = 3;
  localparam int SRC_BAD_GUARD   = 4;
  localparam int SRC_EARLY_LAST  = 5;
  localparam int SRC_LATE_LAST   = 6;
  localparam int PEER_GOOD       = 0;
  localparam int PEER_READ_ERROR = 1;
  localparam int PEER_TIMEOUT    = 2;
  localparam int PEER_BAD_GUARD  = 3;
  localparam int PEER_EARLY_LAST = 4;
  localparam int PEER_LATE_LAST  = 5;
  localparam int HOST_GOOD       = 0;
  localparam int HOST_BAD_GUARD  = 1;
  localparam int HOST_EARLY_LAST = 2;
  localparam int HOST_LATE_LAST  = 3;
  localparam int CHECK_NONE      = 0;
  localparam int CHECK_DATA      = 1;
  localparam int CHECK_FULL      = 2;
  localparam int CORRUPT_BEAT    = 7;
  localparam int EARLY_LAST_BEAT = 20;
  localparam int LATE_LAST_BEAT  = 34;
  localparam int IMAGE_NONE      = 12'hFFF;

  // ------------------------------------------------------------ latency stages
  localparam int DIRECT_STAGES     = 7;
  localparam int ACCUMULATE_STAGES = 3;
  localparam int COMPLETION_STAGES = 1;
  localparam int QUIET_CYCLES      = 16;

  // ------------------------------------------------------------ sizes
  localparam int BEATS        = 33;
  localparam int MAX_IMAGES   = 4096;
  localparam int MAX_OFFSETS  = 65536 * 8;
  localparam int MAX_HOST     = 4096;
  localparam int STRIPE_SLOTS = 30;
  localparam int BANK_SLOTS   = 15;
  localparam int APB_TIMEOUT  = 4000;

  // Inputs change this long after the clock edge. The design clocks its
  // flops from gated and multiplexed copies of clk and pclk, and an input
  // that changed at the edge itself would race those copies.
  localparam real DRIVE_NS    = 1.0;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         src_valid;
  logic         src_ready;
  logic [127:0] src_data;
  logic         src_last;
  logic [1:0]   src_status;
  logic         peer_valid;
  logic         peer_ready;
  logic [127:0] peer_data;
  logic         peer_last;
  logic [4:0]   peer_slot;
  logic [1:0]   peer_status;
  logic         spw_valid;
  logic         spw_ready;
  logic [127:0] spw_data;
  logic         spw_last;
  logic [47:0]  spw_lba;
  logic         spw_err;
  logic         sreq_valid;
  logic         sreq_ready;
  logic [47:0]  sreq_lba;
  logic         rreq_valid;
  logic         rreq_ready;
  logic [47:0]  rreq_lba;
  logic [4:0]   rreq_slot;
  logic         host_valid;
  logic         host_ready;
  logic [127:0] host_data;
  logic         host_last;
  logic [47:0]  host_lba;
  logic         pclk;
  logic         presetn;
  logic         apb_sel;
  logic         apb_enable;
  logic         apb_write;
  logic [11:0]  apb_addr;
  logic [31:0]  apb_wdata;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         stat_irq;
  logic         stat_busy;
  logic         stat_done;
  logic         stat_error;
  logic         stat_bist_done;
  logic         stat_bist_fail;
  logic         test_mode;
  logic         test_se;
  logic         bist_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  dce dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .src_valid      (src_valid),
    .src_ready      (src_ready),
    .src_data       (src_data),
    .src_last       (src_last),
    .src_status     (src_status),
    .peer_valid     (peer_valid),
    .peer_ready     (peer_ready),
    .peer_data      (peer_data),
    .peer_last      (peer_last),
    .peer_slot      (peer_slot),
    .peer_status    (peer_status),
    .spw_valid      (spw_valid),
    .spw_ready      (spw_ready),
    .spw_data       (spw_data),
    .spw_last       (spw_last),
    .spw_lba        (spw_lba),
    .spw_err        (spw_err),
    .sreq_valid     (sreq_valid),
    .sreq_ready     (sreq_ready),
    .sreq_lba       (sreq_lba),
    .rreq_valid     (rreq_valid),
    .rreq_ready     (rreq_ready),
    .rreq_lba       (rreq_lba),
    .rreq_slot      (rreq_slot),
    .host_valid     (host_valid),
    .host_ready     (host_ready),
    .host_data      (host_data),
    .host_last      (host_last),
    .host_lba       (host_lba),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_sel        (apb_sel),
    .apb_enable     (apb_enable),
    .apb_write      (apb_write),
    .apb_addr       (apb_addr),
    .apb_wdata      (apb_wdata),
    .apb_rdata      (apb_rdata),
    .apb_ready      (apb_ready),
    .apb_slverr     (apb_slverr),
    .stat_irq       (stat_irq),
    .stat_busy      (stat_busy),
    .stat_done      (stat_done),
    .stat_error     (stat_error),
    .stat_bist_done (stat_bist_done),
    .stat_bist_fail (stat_bist_fail),
    .test_mode      (test_mode),
    .test_se        (test_se),
    .bist_mode      (bist_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real clk_half_ns  = 4.0;
  real pclk_half_ns = 10.0;
  real pclk_phase_ns = 3.3;

  // Added once to the next low phase of pclk, to move the phase between the
  // clocks
  real pclk_stretch_ns = 0.0;
  int  pclk_stretches  = 0;

  initial begin
    real period_ns;
    int  pclk_ps;
    period_ns = 8.0;
    pclk_ps = 20000;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      clk_half_ns = period_ns / 2.0;
    end
    if ($value$plusargs("pclk_ps=%d", pclk_ps)) begin
      pclk_half_ns = real'(pclk_ps) / 2000.0;
    end
  end

  initial begin
    clk = 1'b0;
    forever begin
      #(clk_half_ns);
      clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    #(pclk_phase_ns);
    forever begin
      #(pclk_half_ns);
      pclk = ~pclk;
      if (!pclk && pclk_stretch_ns > 0.0) begin
        pclk_stretches = pclk_stretches + 1;
        #(pclk_stretch_ns);
        pclk_stretch_ns = 0.0;
      end
    end
  end

  // ==========================================================================
  // Case files from the reference model
  // ==========================================================================

  logic [127:0] images    [0:MAX_IMAGES*BEATS-1];
  logic [31:0]  layout    [0:15];
  logic [31:0]  scenarios [0:2047];
  logic [31:0]  sectors   [0:8191];
  logic [63:0]  expects   [0:4095];
  logic [31:0]  bist_sigs [0:31];

  int noise_base;
  int noise_count;
  int host_base;
  int host_count;

  initial begin
    $readmemh("tests/cases/images.hex", images);
    $readmemh("tests/cases/layout.hex", layout);
    $readmemh("tests/cases/scenarios.hex", scenarios);
    $readmemh("tests/cases/sectors.hex", sectors);
    $readmemh("tests/cases/expect.hex", expects);
    $readmemh("tests/cases/bist.hex", bist_sigs);
    noise_base  = int'(layout[2]);
    noise_count = int'(layout[3]);
    host_base   = int'(layout[4]);
    host_count  = int'(layout[5]);
  end

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  int    errors = 0;
  string test_name = "workload";

  function automatic void fail(input string message);
    errors = errors + 1;
    $display("BENCH FAIL [%0t ns] %s: %s", $time, test_name, message);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  function automatic void fatal(input string message);
    fail(message);
    $display("BENCH FAIL stopped");
    $finish;
  endfunction

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // ------------------------------------------------------------ settings of the drive model
  int src_delay        = 2;
  int src_gap_pct      = 0;
  bit src_block        = 1'b0;
  int peer_delay       = 2;
  int peer_gap_pct     = 0;
  bit peer_interleave  = 1'b0;
  bit peer_block       = 1'b0;
  int host_gap_pct     = 0;
  int host_space       = 0;
  bit host_block       = 1'b0;
  int spw_ready_pct    = 100;
  bit spw_hold         = 1'b0;
  int sreq_ready_pct   = 100;
  int rreq_ready_pct   = 100;

  // Sectors that the drive model may still start, -1 for no limit
  int src_sectors_allowed  = -1;
  int peer_sectors_allowed = -1;

  // ------------------------------------------------------------ host generator
  bit              host_gen_on    = 1'b0;
  longint unsigned host_gen_base  = 0;
  int              host_gen_span  = 1;
  int              host_gen_next  = 0;
  int              host_gen_fault_pct = 0;
  bit              host_gen_random = 1'b0;

  // ------------------------------------------------------------ global state
  longint unsigned cycle        = 0;
  bit              checks_on    = 1'b0;
  bit              bist_hold    = 1'b0;
  bit              mirror_now   = 1'b0;
  bit              measure_on   = 1'b0;
  int              spw_sectors  = 0;
  int              spw_clone    = 0;
  int              spw_host     = 0;

  // ------------------------------------------------------------ current window
  int              win_scenario = -1;
  longint unsigned win_base     = 0;
  int              win_chunks   = 0;
  int              win_peers    = 2;
  int              win_app      = 0;
  int              win_sectors  = 0;
  int              win_preset_mode = 0;
  int              win_preset_list [0:3];
  int              sector_index = 0;
  int              sector_first = 0;
  int              offsets_used = 0;
  int              expect_index = 0;
  int              expect_count = 0;
  int              expect_of    [0:MAX_OFFSETS-1];
  bit              clone_written[0:MAX_OFFSETS-1];
  longint          sreq_cycle_of[0:MAX_OFFSETS-1];
  longint          src_done_cycle_of[0:MAX_OFFSETS-1];
  longint          rreq_cycle_of[0:MAX_OFFSETS-1];
  int              rreq_slot_of [0:MAX_OFFSETS-1];
  longint          peer_done_cycle_of[0:MAX_OFFSETS-1];
  longint          spw_cycle_of [0:MAX_OFFSETS-1];
  longint          spw_last_cycle_of [0:MAX_OFFSETS-1];
  int              last_sreq_offset  = -1;
  int              last_clone_offset = -1;
  int              sreq_count   = 0;
  int              rreq_count   = 0;

  // ------------------------------------------------------------ drive contents and read snapshots
  int drive_image   [longint unsigned];
  int drive_version [longint unsigned];
  int sreq_image    [longint unsigned];
  int sreq_version  [longint unsigned];
  int rreq_image    [longint unsigned];
  int rreq_version  [longint unsigned];
  int spw_version   [longint unsigned];
  bit src_failed    [longint unsigned];
  longint src_last_cycle [longint unsigned];

  // Good source sectors that the engine drops during a BIST drain, which it
  // must rebuild when the clone goes on
  bit drain_dropped [longint unsigned];
  bit pairing_watch = 1'b0;

  // ------------------------------------------------------------ host writes, by sequence number
  int              host_seq = 0;
  longint unsigned host_rec_lba   [0:MAX_HOST-1];
  int              host_rec_image [0:MAX_HOST-1];
  int              host_rec_fault [0:MAX_HOST-1];
  bit              host_rec_expect[0:MAX_HOST-1];
  bit              host_rec_lost  [0:MAX_HOST-1];
  int              host_rec_seen  [0:MAX_HOST-1];

  // ------------------------------------------------------------ source requests
  typedef struct packed {
    logic [47:0] lba;
    logic [11:0] image;
    logic [3:0]  fault;
    logic        orphan;
    logic [63:0] due;
  } source_request_t;

  source_request_t src_queue [$];
  bit              src_active = 1'b0;
  int              src_beat   = 0;
  int              src_last_index = 32;
  source_request_t src_current;

  // ------------------------------------------------------------ rebuild requests
  typedef struct packed {
    logic [47:0] lba;
    logic [4:0]  slot;
    logic [11:0] image;
    logic [3:0]  peers;
    logic [3:0]  fault;
    logic [3:0]  fault_index;
    logic [3:0]  next;
    logic        orphan;
    logic [63:0] due;
  } rebuild_request_t;

  rebuild_request_t peer_queue [$];
  bit               peer_active = 1'b0;
  int               peer_index  = 0;
  int               peer_rr     = 0;
  int               peer_beat   = 0;
  int               peer_last_index = 32;
  logic [127:0]     peer_closing [0:BEATS-1];
  bit               slot_busy [0:31];

  // ------------------------------------------------------------ host writes to send
  typedef struct packed {
    logic [47:0] lba;
    logic [11:0] image;
    logic [3:0]  fault;
  } host_write_t;

  host_write_t host_queue [$];
  bit          host_active = 1'b0;
  int          host_beat   = 0;
  int          host_last_index = 32;
  int          host_current_seq = 0;
  host_write_t host_current;
  int          host_image_next = 0;
  int          host_accepted = 0;
  longint      host_idle_until = 0;

  // ------------------------------------------------------------ spare sink
  int              spw_beat = 0;
  logic [127:0]    spw_buffer [0:BEATS-1];
  logic [47:0]     spw_current_lba;
  longint          spw_first_cycle;
  bit              prev_spw_valid  = 1'b0;
  bit              prev_spw_ready  = 1'b0;
  logic [127:0]    prev_spw_data;
  logic            prev_spw_last;
  logic            prev_spw_err;
  logic [47:0]     prev_spw_lba;
  bit              prev_sreq_wait  = 1'b0;
  logic [47:0]     prev_sreq_lba;
  bit              prev_rreq_wait  = 1'b0;
  logic [47:0]     prev_rreq_lba;
  logic [4:0]      prev_rreq_slot;

  // ------------------------------------------------------------ throughput and latency
  longint          direct_first_cycles [$];
  int              direct_latency_max = 0;
  int              src_stall_cycles   = 0;
  int              peer_sectors_done  = 0;
  int              src_sectors_done   = 0;

  // ==========================================================================
  // Image functions
  // ==========================================================================

  function automatic logic [127:0] image_beat(input int image, input int beat);
    if (image < 0 || image >= MAX_IMAGES || beat < 0 || beat >= BEATS) begin
      return 128'd0;
    end
    return images[image * BEATS + beat];
  endfunction

  function automatic int noise_image(input logic [47:0] lba, input int peer);
    return noise_base + ((int'(lba[15:0]) * 7 + 13 * peer) % noise_count);
  endfunction

  function automatic logic [127:0] rebuilt_tuple(input logic [127:0] beat32,
                                                 input logic [47:0] lba,
                                                 input int app_tag);
    logic [127:0] out;
    out = beat32;
    out[23:16] = app_tag[15:8];
    out[31:24] = app_tag[7:0];
    out[39:32] = lba[31:24];
    out[47:40] = lba[23:16];
    out[55:48] = lba[15:8];
    out[63:56] = lba[7:0];
    return out;
  endfunction

  function automatic logic [127:0] host_form_beat(input int image, input int fault,
                                                  input int beat);
    logic [127:0] value;
    value = image_beat(image, beat);
    if (fault == HOST_BAD_GUARD && beat == CORRUPT_BEAT) begin
      value[0] = ~value[0];
    end
    if (fault == HOST_EARLY_LAST && beat > EARLY_LAST_BEAT) begin
      value = 128'd0;
    end
    return value;
  endfunction

  function automatic logic [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // ==========================================================================
  // Window bookkeeping
  // ==========================================================================

  function automatic logic [31:0] scenario_word(input int scenario, input int word);
    return scenarios[scenario * SCENARIO_WORDS + word];
  endfunction

  function automatic bit chunk_preset(input int chunk);
    bit listed;
    listed = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (win_preset_list[i] == chunk) begin
        listed = 1'b1;
      end
    end
    if (win_preset_mode == 1) begin
      return !listed;
    end
    if (win_preset_mode == 2) begin
      return listed;
    end
    return 1'b0;
  endfunction

  function automatic bit in_window(input logic [47:0] lba);
    longint unsigned offset;
    if (win_scenario < 0 || lba < win_base) begin
      return 1'b0;
    end
    offset = lba - win_base;
    return offset < longint'(win_sectors);
  endfunction

  // The case files list sectors from the first chunk that is not preset.
  function automatic logic [31:0] sector_word(input int offset);
    if (offset < sector_first) begin
      return 32'(IMAGE_NONE);
    end
    return sectors[sector_index + offset - sector_first];
  endfunction

  function automatic int sector_fault(input int offset);
    return int'(sector_word(offset)[15:12]);
  endfunction

  function automatic int sector_peer_fault(input int offset);
    return int'(sector_word(offset)[19:16]);
  endfunction

  function automatic int sector_peer_index(input int offset);
    return int'(sector_word(offset)[23:20]);
  endfunction

  function automatic int sector_image(input int offset);
    return int'(sector_word(offset)[11:0]);
  endfunction

  function automatic void clear_offsets(input int first, input int last);
    for (int i = first; i < last; i++) begin
      clone_written[i]     = 1'b0;
      sreq_cycle_of[i]     = -1;
      src_done_cycle_of[i] = -1;
      rreq_cycle_of[i]     = -1;
      rreq_slot_of[i]      = -1;
      peer_done_cycle_of[i] = -1;
      spw_cycle_of[i]      = -1;
      spw_last_cycle_of[i] = -1;
    end
  endfunction

  function automatic void load_scenario(input int scenario);
    logic [31:0] key;
    win_scenario = scenario;
    win_base     = {scenario_word(scenario, 1)[15:0], scenario_word(scenario, 0)};
    win_chunks   = int'(scenario_word(scenario, 2));
    win_peers    = int'(scenario_word(scenario, 3));
    win_app      = int'(scenario_word(scenario, 4));
    sector_index = int'(scenario_word(scenario, 5));
    expect_index = int'(scenario_word(scenario, 6));
    expect_count = int'(scenario_word(scenario, 7));
    win_preset_mode = int'(scenario_word(scenario, 8));
    for (int i = 0; i < 4; i++) begin
      win_preset_list[i] = int'(scenario_word(scenario, 9 + i));
    end
    sector_first = int'(scenario_word(scenario, 20));
    win_sectors = win_chunks * 8;
    if (win_sectors > MAX_OFFSETS) begin
      fatal($sformatf("scenario %0d too large for the bench", scenario));
    end

    // Only offsets that some window has reached are cleared.
    if (win_sectors > offsets_used) begin
      clear_offsets(offsets_used, win_sectors);
      offsets_used = win_sectors;
    end
    for (int i = 0; i < offsets_used; i++) begin
      expect_of[i] = -1;
    end
    for (int i = 0; i < expect_count; i++) begin
      expect_of[int'(expects[expect_index + i][18:0])] = expect_index + i;
    end
    key = scenario_word(scenario, 19);
    if (key == 32'd0) begin
      fatal($sformatf("scenario %0d missing from tests/cases", scenario));
    end
  endfunction

  // A restart makes the sweep begin again at offset 0.
  function automatic void sweep_restart();
    clear_offsets(0, offsets_used);
    last_sreq_offset  = -1;
    last_clone_offset = -1;
    sreq_image.delete();
    sreq_version.delete();
    rreq_image.delete();
    rreq_version.delete();
    src_failed.delete();
  endfunction

  function automatic int current_version(input logic [47:0] lba);
    if (drive_version.exists(lba)) begin
      return drive_version[lba];
    end
    return 0;
  endfunction

  function automatic int current_image(input logic [47:0] lba);
    longint unsigned offset;
    if (drive_image.exists(lba)) begin
      return drive_image[lba];
    end
    if (!in_window(lba)) begin
      return IMAGE_NONE;
    end
    offset = lba - win_base;
    return sector_image(int'(offset));
  endfunction

  // ==========================================================================
  // Drive model, spare sink and checker, all on the core clock
  // ==========================================================================

  // ------------------------------------------------------------ source read requests
  task automatic accept_sreq(input logic [47:0] lba);
    source_request_t request;
    longint unsigned offset;
    int              fault;
    sreq_count = sreq_count + 1;
    if (!in_window(lba)) begin
      fail($sformatf("sreq_lba %h outside the window %h + %0d", lba, win_base, win_sectors));
      return;
    end
    offset = lba - win_base;
    if (chunk_preset(int'(offset) / 8)) begin
      fail($sformatf("sreq_lba %h lies in chunk %0d, which the bitmap skips", lba, offset / 8));
    end
    if (int'(offset) <= last_sreq_offset) begin
      fail($sformatf("sreq_lba %h out of order, offset %0d after %0d", lba, offset,
                     last_sreq_offset));
    end
    last_sreq_offset = int'(offset);
    sreq_cycle_of[offset] = longint'(cycle);
    fault = sector_fault(int'(offset));
    sreq_image[lba]   = current_image(lba);
    sreq_version[lba] = current_version(lba);
    request.lba    = lba;
    request.image  = 12'(sreq_image[lba]);
    request.fault  = 4'(fault);
    request.orphan = 1'b0;
    request.due    = 64'(cycle + longint'(src_delay));
    src_queue.push_back(request);
  endtask

  // ------------------------------------------------------------ source sectors
  task automatic source_finished();
    longint unsigned offset;
    src_sectors_done = src_sectors_done + 1;
    if (!src_current.orphan && in_window(src_current.lba)) begin
      offset = src_current.lba - win_base;
      src_done_cycle_of[offset] = longint'(cycle);
      src_last_cycle[src_current.lba] = longint'(cycle);
      if (src_current.fault != SRC_GOOD) begin
        src_failed[src_current.lba] = 1'b1;
      end
    end
    void'(src_queue.pop_front());
    src_active = 1'b0;
  endtask

  task automatic source_side();
    bit transfer;
    bit gap;
    logic [1:0] status;
    logic [127:0] value;
    transfer = (src_valid === 1'b1) && (src_ready === 1'b1);
    if ((src_valid === 1'b1) && (src_ready !== 1'b1)) begin
      src_stall_cycles = src_stall_cycles + 1;
    end
    if (transfer) begin
      if (src_beat == src_last_index) begin
        source_finished();
      end else begin
        src_beat = src_beat + 1;
      end
    end
    if ((src_valid !== 1'b1) || transfer) begin
      if (!src_active && src_queue.size() > 0 && !src_block && !bist_hold
          && src_sectors_allowed != 0) begin
        if (src_queue[0].due <= 64'(cycle)) begin
          if (src_sectors_allowed > 0) begin
            src_sectors_allowed = src_sectors_allowed - 1;
          end
          src_active = 1'b1;
          src_current = src_queue[0];
          src_beat = 0;
          src_last_index = 32;
          if (src_current.fault == SRC_EARLY_LAST) begin
            src_last_index = EARLY_LAST_BEAT;
          end
          if (src_current.fault == SRC_LATE_LAST) begin
            src_last_index = LATE_LAST_BEAT;
          end
        end
      end
      gap = (src_gap_pct > 0) && ($urandom_range(0, 99) < src_gap_pct);
      if (src_active && !gap) begin
        value = image_beat(int'(src_current.image), src_beat);
        if (src_beat > 32) begin
          value = random_beat();
        end
        if (src_current.fault == SRC_BAD_GUARD && src_beat == CORRUPT_BEAT) begin
          value[0] = ~value[0];
        end
        src_valid  <= #(DRIVE_NS) 1'b1;
        src_data   <= #(DRIVE_NS) value;
        src_last   <= #(DRIVE_NS) (src_beat == src_last_index);
        status = 2'($urandom);
        if (src_beat == src_last_index) begin
          case (int'(src_current.fault))
            SRC_READ_ERROR: status = 2'd1;
            SRC_TIMEOUT:    status = 2'd2;
            SRC_STATUS_3:   status = 2'd3;
            default:        status = 2'd0;
          endcase
        end
        src_status <= #(DRIVE_NS) status;
      end else begin
        src_valid <= #(DRIVE_NS) 1'b0;
        src_last  <= #(DRIVE_NS) 1'b0;
      end
    end
  endtask

  // ------------------------------------------------------------ rebuild requests
  task automatic accept_rreq(input logic [47:0] lba, input logic [4:0] slot);
    rebuild_request_t request;
    longint unsigned  offset;
    rreq_count = rreq_count + 1;
    if (!in_window(lba)) begin
      fail($sformatf("rreq_lba %h outside the window", lba));
      return;
    end
    offset = lba - win_base;
    if (!src_failed.exists(lba)) begin
      fail($sformatf("rreq_lba %h without a failed source sector", lba));
    end
    if (int'(slot) >= STRIPE_SLOTS) begin
      fail($sformatf("rreq_slot %0d out of range", slot));
    end else if (slot_busy[slot]) begin
      fail($sformatf("rreq_slot %0d reused before its last peer", slot));
    end
    slot_busy[slot] = 1'b1;
    rreq_cycle_of[offset] = longint'(cycle);
    rreq_slot_of[offset]  = int'(slot);
    rreq_image[lba]   = current_image(lba);
    rreq_version[lba] = current_version(lba);
    request.lba         = lba;
    request.slot        = slot;
    request.image       = 12'(rreq_image[lba]);
    request.peers       = 4'(win_peers);
    request.fault       = 4'(sector_peer_fault(int'(offset)));
    request.fault_index = 4'(sector_peer_index(int'(offset)));
    request.next        = 4'd0;
    request.orphan      = 1'b0;
    request.due         = 64'(cycle + longint'(peer_delay));
    peer_queue.push_back(request);
  endtask

  // ------------------------------------------------------------ peer sectors
  function automatic void prepare_closing_peer(input rebuild_request_t request);
    logic [127:0] value;
    for (int beat = 0; beat < BEATS; beat++) begin
      value = image_beat(int'(request.image), beat);
      for (int peer = 0; peer < int'(request.peers) - 1; peer++) begin
        value = value ^ image_beat(noise_image(request.lba, peer), beat);
      end
      peer_closing[beat] = value;
    end
  endfunction

  task automatic peer_side();
    bit               transfer;
    bit               gap;
    bit               faulty;
    logic [1:0]       status;
    int               peer;
    logic [127:0]     value;
    rebuild_request_t request;
    transfer = (peer_valid === 1'b1) && (peer_ready === 1'b1);
    if (transfer) begin
      if (peer_beat == peer_last_index) begin
        request = peer_queue[peer_index];
        request.next = request.next + 4'd1;
        peer_sectors_done = peer_sectors_done + 1;
        if (request.next == request.peers) begin
          if (!request.orphan) begin
            slot_busy[request.slot] = 1'b0;
            if (in_window(request.lba)) begin
              peer_done_cycle_of[request.lba - win_base] = longint'(cycle);
            end
          end
          peer_queue.delete(peer_index);
        end else begin
          peer_queue[peer_index] = request;
        end
        peer_active = 1'b0;
      end else begin
        peer_beat = peer_beat + 1;
      end
    end
    if ((peer_valid !== 1'b1) || transfer) begin
      if (!peer_active && peer_queue.size() > 0 && !peer_block && !bist_hold
          && peer_sectors_allowed != 0) begin
        peer_index = 0;
        if (peer_interleave) begin
          peer_rr = peer_rr + 1;
          peer_index = peer_rr % peer_queue.size();
        end
        if (peer_queue[peer_index].due > 64'(cycle)) begin
          peer_index = 0;
        end
        if (peer_queue[peer_index].due <= 64'(cycle)) begin
          if (peer_sectors_allowed > 0) begin
            peer_sectors_allowed = peer_sectors_allowed - 1;
          end
          request = peer_queue[peer_index];
          peer_active = 1'b1;
          peer_beat = 0;
          peer_last_index = 32;
          if (request.fault_index == request.next) begin
            if (request.fault == PEER_EARLY_LAST) begin
              peer_last_index = EARLY_LAST_BEAT;
            end
            if (request.fault == PEER_LATE_LAST) begin
              peer_last_index = LATE_LAST_BEAT;
            end
          end
          if (request.next == request.peers - 4'd1) begin
            prepare_closing_peer(request);
          end
        end
      end
      gap = (peer_gap_pct > 0) && ($urandom_range(0, 99) < peer_gap_pct);
      if (peer_active && !gap) begin
        request = peer_queue[peer_index];
        peer = int'(request.next);
        faulty = (request.fault != PEER_GOOD) && (request.fault_index == request.next);
        if (peer == int'(request.peers) - 1) begin
          value = peer_closing[(peer_beat > 32) ? 32 : peer_beat];
        end else begin
          value = image_beat(noise_image(request.lba, peer), (peer_beat > 32) ? 32 : peer_beat);
        end
        if (peer_beat > 32) begin
          value = random_beat();
        end
        if (faulty && request.fault == PEER_BAD_GUARD && peer_beat == CORRUPT_BEAT) begin
          value[0] = ~value[0];
        end
        peer_valid  <= #(DRIVE_NS) 1'b1;
        peer_data   <= #(DRIVE_NS) value;
        peer_last   <= #(DRIVE_NS) (peer_beat == peer_last_index);
        peer_slot   <= #(DRIVE_NS) (peer_beat == 0) ? request.slot : 5'($urandom);
        status = 2'($urandom);
        if (peer_beat == peer_last_index) begin
          status = 2'd0;
          if (faulty && request.fault == PEER_READ_ERROR) begin
            status = 2'd1;
          end
          if (faulty && request.fault == PEER_TIMEOUT) begin
            status = 2'd2;
          end
        end
        peer_status <= #(DRIVE_NS) status;
      end else begin
        peer_valid <= #(DRIVE_NS) 1'b0;
        peer_last  <= #(DRIVE_NS) 1'b0;
      end
    end
  endtask

  // ------------------------------------------------------------ host writes
  function automatic host_write_t next_generated_host();
    host_write_t write;
    int          fault;
    fault = HOST_GOOD;
    if (host_gen_fault_pct > 0 && $urandom_range(0, 99) < host_gen_fault_pct) begin
      fault = HOST_BAD_GUARD;
    end
    if (fault != HOST_GOOD) begin
      write.lba = 48'(host_gen_base + longint'($urandom_range(0, 15)));
    end else if (host_gen_random) begin
      write.lba = 48'(host_gen_base + longint'($urandom_range(0, host_gen_span - 1)));
    end else begin
      write.lba = 48'(host_gen_base + longint'(host_gen_next % host_gen_span));
      host_gen_next = host_gen_next + 1;
    end
    write.image = 12'(host_base + (host_image_next % host_count));
    host_image_next = host_image_next + 1;
    write.fault = 4'(fault);
    return write;
  endfunction

  task automatic host_side();
    bit           transfer;
    bit           gap;
    logic [127:0] value;
    transfer = (host_valid === 1'b1) && (host_ready === 1'b1);
    if (transfer) begin
      if (host_beat == 0) begin
        host_rec_expect[host_current_seq] = mirror_now;
      end
      if (host_beat == host_last_index) begin
        host_active = 1'b0;
        host_accepted = host_accepted + 1;
        host_idle_until = longint'(cycle) + longint'($urandom_range(0, host_space));
      end else begin
        host_beat = host_beat + 1;
      end
    end
    if ((host_valid !== 1'b1) || transfer) begin
      if (!host_active && host_queue.size() == 0 && host_gen_on) begin
        host_queue.push_back(next_generated_host());
      end
      if (!host_active && host_queue.size() > 0 && !host_block && !bist_hold
          && longint'(cycle) >= host_idle_until) begin
        // The drive port logic queues the write to the source drive before
        // it presents the sector, so later reads of that LBA see its data.
        host_current = host_queue.pop_front();
        host_seq = host_seq + 1;
        if (host_seq >= MAX_HOST) begin
          fatal("too many host writes for the bench");
        end
        host_current_seq = host_seq;
        host_rec_lba[host_seq]    = host_current.lba;
        host_rec_image[host_seq]  = int'(host_current.image);
        host_rec_fault[host_seq]  = int'(host_current.fault);
        host_rec_expect[host_seq] = 1'b0;
        host_rec_lost[host_seq]   = 1'b0;
        host_rec_seen[host_seq]   = 0;
        if (host_current.fault != HOST_BAD_GUARD && host_current.fault != HOST_EARLY_LAST) begin
          drive_image[host_current.lba]   = int'(host_current.image);
          drive_version[host_current.lba] = host_seq;
        end
        host_active = 1'b1;
        host_beat = 0;
        host_last_index = 32;
        if (host_current.fault == HOST_EARLY_LAST) begin
          host_last_index = EARLY_LAST_BEAT;
        end
        if (host_current.fault == HOST_LATE_LAST) begin
          host_last_index = LATE_LAST_BEAT;
        end
      end
      gap = (host_gap_pct > 0) && ($urandom_range(0, 99) < host_gap_pct);
      if (host_active && !gap) begin
        value = image_beat(int'(host_current.image), (host_beat > 32) ? 32 : host_beat);
        if (host_beat > 32) begin
          value = random_beat();
        end
        if (host_current.fault == HOST_BAD_GUARD && host_beat == CORRUPT_BEAT) begin
          value[0] = ~value[0];
        end
        host_valid <= #(DRIVE_NS) 1'b1;
        host_data  <= #(DRIVE_NS) value;
        host_last  <= #(DRIVE_NS) (host_beat == host_last_index);
        host_lba   <= #(DRIVE_NS) (host_beat == 0) ? host_current.lba : 48'({$urandom, $urandom});
      end else begin
        host_valid <= #(DRIVE_NS) 1'b0;
        host_last  <= #(DRIVE_NS) 1'b0;
      end
    end
  endtask

  // ------------------------------------------------------------ spare sector check
  function automatic bit spare_is_image(input int image, input int first, input int last);
    for (int beat = first; beat <= last; beat++) begin
      if (spw_buffer[beat] !== image_beat(image, beat)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit spare_is_host(input int seq);
    for (int beat = 0; beat < BEATS; beat++) begin
      if (spw_buffer[beat] !== host_form_beat(host_rec_image[seq], host_rec_fault[seq], beat)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // A clone write of the original data, checked against the model's list.
  function automatic bit spare_is_model(input int record, input bit err);
    logic [63:0] word;
    int          image;
    int          check;
    word  = expects[record];
    image = int'(word[31:20]);
    check = int'(word[34:33]);
    if (err !== word[32]) begin
      return 1'b0;
    end
    if (check == CHECK_FULL) begin
      return spare_is_image(image, 0, 32);
    end
    if (check == CHECK_DATA) begin
      return spare_is_image(image, 0, 31);
    end
    return 1'b1;
  endfunction

  // A clone write of data that a host write had put on the source drive.
  function automatic bit spare_is_derived(input int offset, input logic [47:0] lba,
                                          input bit err, input bit rebuilt, input int image);
    if (!rebuilt) begin
      return !err && spare_is_image(image, 0, 32);
    end
    if (sector_peer_fault(offset) != PEER_GOOD) begin
      return err;
    end
    return !err && spare_is_image(image, 0, 31)
           && (spw_buffer[32] === rebuilt_tuple(image_beat(image, 32), lba, win_app));
  endfunction

  // A window sector without host writes carries the source data of its own
  // offset. Names the offset whose data it carries instead.
  function automatic void check_pairing(input logic [47:0] lba);
    int offset;
    int owner;
    offset = int'(lba - win_base);
    if (current_version(lba) != 0 || spare_is_image(sector_image(offset), 0, 31)) begin
      return;
    end
    owner = -1;
    for (int other = offset - 4; other <= offset + 4; other++) begin
      if (other >= sector_first && other < win_sectors && other != offset
          && spare_is_image(sector_image(other), 0, 31)) begin
        owner = other;
      end
    end
    fail($sformatf("spare sector at window offset %0d (LBA %h) carries %s: each source sector belongs to the oldest entry still waiting for its sector",
                   offset, lba, (owner < 0) ? "no source data of the window"
                                            : $sformatf("the source data of offset %0d", owner)));
  endfunction

  task automatic check_spare_sector(input bit err);
    logic [47:0]     lba;
    int              version;
    bit              matched;
    bit              rebuilt;
    int              offset;
    int              fault;
    longint          latency;
    lba = spw_current_lba;
    matched = 1'b0;
    version = 0;
    spw_sectors = spw_sectors + 1;

    // host sector, as sent and not yet seen
    for (int seq = 1; seq <= host_seq && !matched; seq++) begin
      if (host_rec_lba[seq] == lba && host_rec_expect[seq] && host_rec_seen[seq] == 0) begin
        if (err === (host_rec_fault[seq] != HOST_GOOD) && spare_is_host(seq)) begin
          matched = 1'b1;
          version = seq;
          host_rec_seen[seq] = host_rec_seen[seq] + 1;
          spw_host = spw_host + 1;
        end
      end
    end

    // clone data of another offset
    if (!matched && pairing_watch && in_window(lba)) begin
      check_pairing(lba);
    end

    // clone sector, from the snapshot of its read
    if (!matched && in_window(lba)) begin
      offset = int'(lba - win_base);
      fault = sector_fault(offset);
      rebuilt = (fault != SRC_GOOD) || drain_dropped.exists(lba);
      if (!rebuilt && !sreq_version.exists(lba)) begin
        fail($sformatf("spare write of LBA %h, which was never read", lba));
      end else if (rebuilt && !rreq_version.exists(lba)) begin
        fail($sformatf("spare write of failed LBA %h, which was never rebuilt", lba));
      end else begin
        version = rebuilt ? rreq_version[lba] : sreq_version[lba];
        if (version == 0 && drain_dropped.exists(lba)) begin
          matched = spare_is_derived(offset, lba, err, 1'b1, rreq_image[lba]);
        end else if (version == 0) begin
          if (expect_of[offset] < 0) begin
            fail($sformatf("spare write of LBA %h, which the model does not expect", lba));
          end else if (spare_is_model(expect_of[offset], err)) begin
            matched = 1'b1;
          end
        end else begin
          matched = spare_is_derived(offset, lba, err, rebuilt,
                                     rebuilt ? rreq_image[lba] : sreq_image[lba]);
        end
        if (matched) begin
          spw_clone = spw_clone + 1;
          if (clone_written[offset] && version == 0) begin
            fail($sformatf("LBA %h written twice by the clone", lba));
          end
          clone_written[offset] = 1'b1;
          spw_cycle_of[offset] = spw_first_cycle;
          spw_last_cycle_of[offset] = longint'(cycle);
          if (version == 0) begin
            if (offset <= last_clone_offset) begin
              fail($sformatf("clone write of offset %0d after offset %0d", offset,
                             last_clone_offset));
            end
            last_clone_offset = offset;
          end
          if (measure_on && !rebuilt && src_last_cycle.exists(lba)) begin
            latency = spw_first_cycle - src_last_cycle[lba];
            if (int'(latency) > direct_latency_max) begin
              direct_latency_max = int'(latency);
            end
            direct_first_cycles.push_back(spw_first_cycle);
          end
        end
      end
    end

    if (!matched) begin
      fail($sformatf("spare sector LBA %h err %0d matches no expected write (beat0 %h, beat32 %h)",
                     lba, err, spw_buffer[0], spw_buffer[32]));
      return;
    end

    // older data must never follow newer data on one LBA
    if (spw_version.exists(lba) && version < spw_version[lba]) begin
      fail($sformatf("LBA %h: version %0d written after version %0d", lba, version,
                     spw_version[lba]));
    end
    spw_version[lba] = version;
  endtask

  // ------------------------------------------------------------ spare stream
  task automatic spare_side();
    bit transfer;
    if (checks_on && spw_valid === 1'b1 && prev_spw_valid && !prev_spw_ready) begin
      if (spw_data !== prev_spw_data || spw_last !== prev_spw_last || spw_err !== prev_spw_err) begin
        fail("spare beat changed while waiting for spw_ready");
      end
      if (spw_beat == 0 && spw_lba !== prev_spw_lba) begin
        fail("spw_lba changed while waiting for spw_ready");
      end
    end
    if (checks_on && prev_spw_valid && !prev_spw_ready && spw_valid !== 1'b1) begin
      fail("spw_valid withdrawn before the transfer");
    end
    transfer = (spw_valid === 1'b1) && (spw_ready === 1'b1);
    if (transfer) begin
      if (spw_beat == 0) begin
        spw_current_lba = spw_lba;
        spw_first_cycle = longint'(cycle);
      end
      if (spw_beat != 0 && spw_lba !== spw_current_lba) begin
        fail($sformatf("spw_lba changed from %h to %h on beat %0d", spw_current_lba, spw_lba,
                       spw_beat));
      end
      spw_buffer[spw_beat] = spw_data;
      if (spw_last !== 1'b1 && spw_err !== 1'b0) begin
        fail($sformatf("spw_err %b on beat %0d, before the last beat", spw_err, spw_beat));
      end
      if (spw_last === 1'b1) begin
        if (spw_beat != 32) begin
          fail($sformatf("spare sector LBA %h ended after %0d beats", spw_current_lba,
                         spw_beat + 1));
        end else begin
          check_spare_sector(spw_err);
        end
        spw_beat = 0;
      end else if (spw_beat == 32) begin
        fail($sformatf("spare sector LBA %h has no spw_last on beat 32", spw_current_lba));
        spw_beat = 0;
      end else begin
        spw_beat = spw_beat + 1;
      end
    end
    prev_spw_valid = (spw_valid === 1'b1);
    prev_spw_ready = (spw_ready === 1'b1);
    prev_spw_data  = spw_data;
    prev_spw_last  = spw_last;
    prev_spw_err   = spw_err;
    prev_spw_lba   = spw_lba;
    if (spw_hold || bist_hold) begin
      spw_ready <= #(DRIVE_NS) 1'b0;
    end else if (spw_ready_pct >= 100) begin
      spw_ready <= #(DRIVE_NS) 1'b1;
    end else begin
      spw_ready <= #(DRIVE_NS) ($urandom_range(0, 99) < spw_ready_pct);
    end
  endtask

  // ------------------------------------------------------------ request streams
  task automatic request_side();
    if (checks_on && prev_sreq_wait) begin
      if (sreq_valid !== 1'b1 || sreq_lba !== prev_sreq_lba) begin
        fail("sreq changed before the transfer");
      end
    end
    if (checks_on && prev_rreq_wait) begin
      if (rreq_valid !== 1'b1 || rreq_lba !== prev_rreq_lba || rreq_slot !== prev_rreq_slot) begin
        fail("rreq changed before the transfer");
      end
    end
    prev_sreq_wait = (sreq_valid === 1'b1) && (sreq_ready !== 1'b1);
    prev_sreq_lba  = sreq_lba;
    prev_rreq_wait = (rreq_valid === 1'b1) && (rreq_ready !== 1'b1);
    prev_rreq_lba  = rreq_lba;
    prev_rreq_slot = rreq_slot;
    if (sreq_valid === 1'b1 && sreq_ready === 1'b1) begin
      accept_sreq(sreq_lba);
    end
    if (rreq_valid === 1'b1 && rreq_ready === 1'b1) begin
      accept_rreq(rreq_lba, rreq_slot);
    end
    if (bist_hold) begin
      sreq_ready <= #(DRIVE_NS) 1'b0;
      rreq_ready <= #(DRIVE_NS) 1'b0;
    end else begin
      sreq_ready <= #(DRIVE_NS) (sreq_ready_pct >= 100) || ($urandom_range(0, 99) < sreq_ready_pct);
      rreq_ready <= #(DRIVE_NS) (rreq_ready_pct >= 100) || ($urandom_range(0, 99) < rreq_ready_pct);
    end
  endtask

  // ------------------------------------------------------------ output checks
  bit reset_seen_cycles = 1'b0;
  int reset_cycles = 0;
  bit quiet_expected = 1'b0;

  task automatic output_checks();
    if ($isunknown({spw_valid, sreq_valid, rreq_valid, src_ready, peer_ready, host_ready,
                    stat_irq, stat_busy, stat_done, stat_error, stat_bist_done,
                    stat_bist_fail})) begin
      fail("a stream handshake or status output is unknown");
    end
    if (rst_n !== 1'b1) begin
      reset_cycles = reset_cycles + 1;
    end else begin
      reset_cycles = 0;
    end
    if (reset_cycles >= 2 || quiet_expected) begin
      if (src_ready === 1'b1 || peer_ready === 1'b1 || host_ready === 1'b1) begin
        fail($sformatf("a stream is ready while %s", quiet_expected ? "BIST holds it off" : "rst_n is low"));
      end
      if (spw_valid === 1'b1 || sreq_valid === 1'b1 || rreq_valid === 1'b1) begin
        fail($sformatf("an output stream is valid while %s", quiet_expected ? "BIST holds it off" : "rst_n is low"));
      end
    end
    if (reset_cycles >= 2) begin
      if ({stat_irq, stat_busy, stat_done, stat_error, stat_bist_done, stat_bist_fail} !== 6'd0) begin
        fail($sformatf("status outputs %b while rst_n is low, expected the reset values",
                       {stat_irq, stat_busy, stat_done, stat_error, stat_bist_done, stat_bist_fail}));
      end
    end
  endtask

  // ------------------------------------------------------------ reset of the drive model
  // The drive port logic answers no request made before a core reset.
  task automatic drive_reset();
    src_queue.delete();
    peer_queue.delete();
    src_active  = 1'b0;
    peer_active = 1'b0;
    if (host_active) begin
      host_rec_lost[host_current_seq] = 1'b1;
    end
    host_active = 1'b0;
    spw_beat    = 0;
    for (int i = 0; i < 32; i++) begin
      slot_busy[i] = 1'b0;
    end
    src_valid  <= #(DRIVE_NS) 1'b0;
    src_last   <= #(DRIVE_NS) 1'b0;
    peer_valid <= #(DRIVE_NS) 1'b0;
    peer_last  <= #(DRIVE_NS) 1'b0;
    host_valid <= #(DRIVE_NS) 1'b0;
    host_last  <= #(DRIVE_NS) 1'b0;
    spw_ready  <= #(DRIVE_NS) 1'b0;
    sreq_ready <= #(DRIVE_NS) 1'b0;
    rreq_ready <= #(DRIVE_NS) 1'b0;
    prev_spw_valid = 1'b0;
    prev_sreq_wait = 1'b0;
    prev_rreq_wait = 1'b0;
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (checks_on) begin
      output_checks();
    end
    if (rst_n !== 1'b1) begin
      drive_reset();
    end else begin
      request_side();
      source_side();
      peer_side();
      host_side();
      spare_side();
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  int  apb_accesses = 0;
  int  apb_since_reset = 0;
  bit  apb_aborted  = 1'b0;

  // One process drives the bus and checks the response, so that every access
  // site in the tests stays small for the simulator's compiler.
  localparam int CHECK_PLAIN     = 0;
  localparam int CHECK_OK        = 1;
  localparam int CHECK_ERROR     = 2;
  localparam int CHECK_VALUE     = 3;
  localparam int CHECK_READ_ZERO = 4;

  bit          apb_request_write  = 1'b0;
  logic [11:0] apb_request_addr   = 12'd0;
  logic [31:0] apb_request_wdata  = 32'd0;
  int          apb_request_check  = 0;
  logic [31:0] apb_request_mask   = 32'd0;
  logic [31:0] apb_request_value  = 32'd0;
  string       apb_request_what   = "";
  logic [31:0] apb_response_rdata = 32'd0;
  bit          apb_response_error = 1'b0;
  int          apb_requests  = 0;
  int          apb_responses = 0;

  function automatic void apb_judge();
    case (apb_request_check)
      CHECK_OK: begin
        if (apb_response_error) begin
          fail($sformatf("APB %s %03h (%08h): unexpected slverr", apb_request_write ? "write" : "read",
                         apb_request_addr, apb_request_wdata));
        end
      end
      CHECK_ERROR: begin
        if (!apb_response_error) begin
          fail($sformatf("APB %s %03h (%08h): slverr expected", apb_request_write ? "write" : "read",
                         apb_request_addr, apb_request_wdata));
        end
      end
      CHECK_VALUE: begin
        if (apb_response_error) begin
          fail($sformatf("%s: APB read %03h: unexpected slverr", apb_request_what, apb_request_addr));
        end else if ((apb_response_rdata & apb_request_mask) !== (apb_request_value & apb_request_mask)) begin
          fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h",
                         apb_request_what, apb_request_addr, apb_response_rdata,
                         apb_request_value, apb_request_mask));
        end
      end
      CHECK_READ_ZERO: begin
        if (!apb_response_error || apb_response_rdata !== 32'd0) begin
          fail($sformatf("APB read %03h: slverr %0d data %08h, expected slverr with data 0",
                         apb_request_addr, apb_response_error, apb_response_rdata));
        end
      end
      default: begin
      end
    endcase
  endfunction

  initial begin : apb_master
    int waited;
    forever begin
      @(posedge pclk);
      if (apb_requests != apb_responses && presetn === 1'b1) begin
        apb_response_rdata = 32'd0;
        apb_response_error = 1'b1;
        apb_aborted = 1'b0;
        apb_sel    <= #(DRIVE_NS) 1'b1;
        apb_enable <= #(DRIVE_NS) 1'b0;
        apb_write  <= #(DRIVE_NS) apb_request_write;
        apb_addr   <= #(DRIVE_NS) apb_request_addr;
        apb_wdata  <= #(DRIVE_NS) apb_request_wdata;
        @(posedge pclk);
        apb_enable <= #(DRIVE_NS) 1'b1;
        waited = 0;
        forever begin
          @(posedge pclk);
          if (presetn !== 1'b1) begin
            // The master is in the same reset domain, so it drops the access.
            apb_aborted = 1'b1;
            break;
          end
          if (apb_ready === 1'b1) begin
            break;
          end
          waited = waited + 1;
          if (waited > APB_TIMEOUT) begin
            fatal($sformatf("APB access to %03h never completed", apb_request_addr));
          end
        end
        if (!apb_aborted) begin
          apb_response_rdata = apb_rdata;
          apb_response_error = (apb_slverr === 1'b1);
          if ($isunknown(apb_slverr) || (!apb_request_write && $isunknown(apb_rdata))) begin
            fail($sformatf("APB access to %03h returned unknown bits", apb_request_addr));
          end
          apb_judge();
        end
        apb_accesses = apb_accesses + 1;
        apb_since_reset = apb_since_reset + 1;
        apb_sel    <= #(DRIVE_NS) 1'b0;
        apb_enable <= #(DRIVE_NS) 1'b0;
        apb_responses = apb_requests;
      end
    end
  end

  // ------------------------------------------------------------ wait states after presetn
  // The pclk half leaves its reset two pclk edges after presetn rises and
  // then needs the acknowledge low for two more edges. An access started in
  // the first pclk cycle after presetn therefore waits at least 3 pclk edges
  // longer than the quickest ordinary access.
  int apb_latency_min = 1000;
  int presetn_edges   = 1000;
  int first_latencies [$];

  initial begin : apb_latency
    int edges;
    int stretches;
    bit waiting;
    bit first;
    edges     = 0;
    stretches = 0;
    waiting   = 1'b0;
    first     = 1'b0;
    forever begin
      @(posedge pclk);
      if (presetn !== 1'b1) begin
        presetn_edges = 0;
        waiting = 1'b0;
      end else begin
        if (presetn_edges < 1000) begin
          presetn_edges = presetn_edges + 1;
        end
        if (waiting) begin
          edges = edges + 1;
          if (apb_ready === 1'b1) begin
            waiting = 1'b0;
            if (apb_slverr !== 1'b1 && first) begin
              first_latencies.push_back(edges);
            end else if (apb_slverr !== 1'b1 && edges < apb_latency_min
                         && pclk_stretches == stretches) begin
              apb_latency_min = edges;
            end
          end
        end else if (apb_sel === 1'b1 && apb_enable === 1'b0) begin
          waiting   = 1'b1;
          edges     = 0;
          stretches = pclk_stretches;
          first     = (presetn_edges == 2) && (rst_n === 1'b1);
        end
      end
    end
  end

  function automatic void check_presetn_latency();
    foreach (first_latencies[i]) begin
      if (first_latencies[i] < apb_latency_min + 3) begin
        fail($sformatf("an access in the first pclk cycle after presetn took %0d pclk edges, the quickest ordinary one %0d",
                       first_latencies[i], apb_latency_min));
      end
    end
    if (test_name == "reset" && first_latencies.size() == 0) begin
      fail("no APB access started in the first pclk cycle after presetn");
    end
  endfunction

  // ------------------------------------------------------------ edge log
  // Times of the recent edges of both clocks, so that a crossing can be
  // counted in edges of either clock once an access has completed.
  localparam int EDGE_LOG = 512;

  longint  core_edges = 0;
  longint  pclk_edges = 0;
  realtime core_edge_time [0:EDGE_LOG-1];
  realtime pclk_edge_time [0:EDGE_LOG-1];

  // core edges before the pclk edge that samples the setup phase, and the
  // pclk edge that samples apb_ready
  longint  access_setup_edge = 0;
  longint  access_ready_pclk = 0;
  int      access_setups     = 0;
  int      access_readies    = 0;

  // pclk stretch applied once inside the next access, after its setup phase
  real     access_stretch_ns = 0.0;

  always @(posedge clk) begin
    core_edges = core_edges + 1;
    core_edge_time[core_edges % EDGE_LOG] = $realtime;
  end

  always @(posedge pclk) begin
    pclk_edges = pclk_edges + 1;
    pclk_edge_time[pclk_edges % EDGE_LOG] = $realtime;
    if (apb_sel === 1'b1 && apb_enable === 1'b0) begin
      access_setup_edge = core_edges;
      access_setups = access_setups + 1;
      if (access_stretch_ns > 0.0) begin
        pclk_stretch_ns = access_stretch_ns;
        access_stretch_ns = 0.0;
      end
    end
    if (apb_sel === 1'b1 && apb_enable === 1'b1 && apb_ready === 1'b1) begin
      access_ready_pclk = pclk_edges;
      access_readies = access_readies + 1;
    end
  end

  // ------------------------------------------------------------ status pin edges
  // Sampled at the falling edge, so each change is stamped with the core
  // edge that made it.
  longint irq_change_edge  = 0;
  int     irq_changes      = 0;
  longint busy_rise_edge   = 0;
  longint busy_fall_edge   = 0;
  longint bist_done_edge   = 0;
  logic   irq_seen         = 1'b0;
  logic   busy_seen        = 1'b0;
  logic   bist_done_seen   = 1'b0;

  // clear cycle of the last BIST run, -1 while the signatures hold their
  // reset value
  longint march_start      = -1;

  always @(negedge clk) begin
    if (stat_irq !== irq_seen) begin
      irq_change_edge = core_edges;
      irq_changes = irq_changes + 1;
      irq_seen = stat_irq;
    end
    if (stat_busy !== busy_seen) begin
      if (stat_busy === 1'b1) begin
        busy_rise_edge = core_edges;
      end else begin
        busy_fall_edge = core_edges;
      end
      busy_seen = stat_busy;
    end
    if (stat_bist_done === 1'b1 && bist_done_seen !== 1'b1) begin
      bist_done_edge = core_edges;
    end
    bist_done_seen = stat_bist_done;
    if (rst_n !== 1'b1) begin
      march_start = -1;
    end
  end

  // Index of the first pclk edge after core edge edge_number, or -1 when the
  // log no longer holds it or when edges of the two clocks fall together.
  function automatic longint pclk_after(input longint edge_number);
    realtime at;
    longint  index;
    if (edge_number > core_edges || edge_number <= core_edges - EDGE_LOG) begin
      return -1;
    end
    at = core_edge_time[edge_number % EDGE_LOG];
    index = pclk_edges + 1;
    while (index - 1 > pclk_edges - EDGE_LOG && index > 1
           && pclk_edge_time[(index - 1) % EDGE_LOG] > at) begin
      index = index - 1;
    end
    if (index - 1 <= pclk_edges - EDGE_LOG || index > pclk_edges) begin
      return -1;
    end
    if (pclk_edge_time[index % EDGE_LOG] - at < 0.01
        || (index > 1 && at - pclk_edge_time[(index - 1) % EDGE_LOG] < 0.01)) begin
      return -1;
    end
    return index;
  endfunction

  // ------------------------------------------------------------ crossing delays
  // The core makes an access a fixed number of core edges after the pclk
  // edge that samples its setup phase, and apb_ready follows the answer edge
  // by a fixed number of pclk edges, once the bridge has been idle for a few
  // pclk cycles. Writes to IRQ_ENABLE give both numbers, because stat_irq
  // changes at the edge after the access cycle, which is also the answer edge.
  int  request_edges   = -1;
  int  answer_edges    = -1;
  int  crossing_writes = 0;
  int  phase_step      = 0;
  bit  irq_enable_bit  = 1'b0;

  // Stretches pclk so that the next access has its setup phase sampled
  // phase_ns after a clk edge, and never at one. A second stretch inside
  // the access moves the later pclk edges against the answer edge, so that
  // an answer one core cycle early or late would move apb_ready.
  task automatic apb_phase(input real phase_ns);
    real     period;
    real     offset;
    real     stretch;
    real     spread;
    repeat (6) @(posedge pclk);
    period  = 2.0 * clk_half_ns;
    offset  = $realtime + 4.0 * pclk_half_ns - core_edge_time[core_edges % EDGE_LOG];
    stretch = phase_ns - offset;
    stretch = stretch - period * $floor(stretch / period);
    spread  = real'(phase_step) * 0.381966;
    spread  = spread - $floor(spread);
    spread  = period * (0.025 + 0.45 * spread) - phase_ns;
    spread  = spread - 0.5 * period * $floor(spread / (0.5 * period));
    #(DRIVE_NS);
    pclk_stretch_ns   = stretch;
    access_stretch_ns = spread + 0.5 * period * real'(phase_step % 5);
  endtask

  // Setup phases spread over the clk period, away from both clk edges
  function automatic real next_phase();
    real period;
    real spread;
    period = 2.0 * clk_half_ns;
    spread = real'(phase_step) * 0.618034;
    spread = spread - $floor(spread);
    phase_step = phase_step + 1;
    return period * (0.025 + 0.45 * spread + 0.5 * real'(phase_step % 2));
  endfunction

  // One IRQ_ENABLE write that turns bit enable_bit of stat_irq on or off
  task automatic crossing_write(input logic [31:0] enable_bit, input string what);
    int     changes;
    int     setups;
    int     readies;
    longint access;
    longint answer;
    int     request_delay;
    int     answer_delay;
    apb_phase(next_phase());
    changes = irq_changes;
    setups  = access_setups;
    readies = access_readies;
    irq_enable_bit = ~irq_enable_bit;
    apb_wr(REG_IRQ_ENABLE, irq_enable_bit ? enable_bit : 32'd0);
    #(DRIVE_NS);
    if (access_setups != setups + 1 || access_readies != readies + 1) begin
      fail($sformatf("%s: IRQ_ENABLE write seen with %0d setup and %0d ready edges", what,
                     access_setups - setups, access_readies - readies));
      return;
    end
    if (irq_changes != changes + 1 || stat_irq !== irq_enable_bit) begin
      fail($sformatf("%s: stat_irq %b changed %0d times after IRQ_ENABLE %0d", what, stat_irq,
                     irq_changes - changes, irq_enable_bit));
      return;
    end
    access = irq_change_edge - 1;
    answer = pclk_after(access + 1);
    if (answer < 0) begin
      fail($sformatf("%s: the answer edge of an IRQ_ENABLE write cannot be placed", what));
      return;
    end
    request_delay = int'(access - access_setup_edge);
    answer_delay  = int'(access_ready_pclk - answer);
    if (crossing_writes == 0) begin
      request_edges = request_delay;
      answer_edges  = answer_delay;
      $display("%s: access cycle %0d core edges after the setup sample, apb_ready %0d pclk edges after the first one past the answer edge",
               what, request_edges, answer_edges);
    end else if (request_delay != request_edges || answer_delay != answer_edges) begin
      fail($sformatf("%s: IRQ_ENABLE write made %0d core edges after its setup and answered %0d pclk edges late, earlier writes %0d and %0d",
                     what, request_delay, answer_delay, request_edges, answer_edges));
    end
    crossing_writes = crossing_writes + 1;
  endtask

  // Needs an IRQ_STATUS bit set in enable_bit, and leaves IRQ_ENABLE at 0
  task automatic crossing_calibrate(input logic [31:0] enable_bit, input int count,
                                    input string what);
    apb_wr(REG_IRQ_ENABLE, 32'd0);
    wait_clk(4);
    irq_enable_bit = 1'b0;
    if (stat_irq !== 1'b0) begin
      fail($sformatf("%s: stat_irq %b with IRQ_ENABLE 0", what, stat_irq));
    end
    repeat (count) begin
      crossing_write(enable_bit, what);
    end
    if (irq_enable_bit) begin
      crossing_write(enable_bit, what);
    end
  endtask

  task automatic apb_call(input int check, input bit write, input logic [11:0] addr,
                          input logic [31:0] wdata, input logic [31:0] mask,
                          input logic [31:0] value, input string what);
    apb_request_check = check;
    apb_request_write = write;
    apb_request_addr  = addr;
    apb_request_wdata = wdata;
    apb_request_mask  = mask;
    apb_request_value = value;
    apb_request_what  = what;
    apb_requests = apb_requests + 1;
    wait (apb_responses == apb_requests);
  endtask

  task automatic apb_rw(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit slverr);
    apb_call(CHECK_PLAIN, write, addr, wdata, 32'd0, 32'd0, "");
    rdata  = apb_response_rdata;
    slverr = apb_response_error;
  endtask

  task automatic apb_write_check(input logic [11:0] addr, input logic [31:0] data,
                                 input bit expect_error);
    apb_call(expect_error ? CHECK_ERROR : CHECK_OK, 1'b1, addr, data, 32'd0, 32'd0, "");
  endtask

  task automatic apb_wr(input logic [11:0] addr, input logic [31:0] data);
    apb_call(CHECK_OK, 1'b1, addr, data, 32'd0, 32'd0, "");
  endtask

  task automatic apb_rd_retry(input logic [11:0] addr, output logic [31:0] data);
    int tries;
    tries = 0;
    apb_call(CHECK_PLAIN, 1'b0, addr, 32'd0, 32'd0, 32'd0, "");
    while (apb_response_error) begin
      tries = tries + 1;
      if (tries > 20) begin
        fatal($sformatf("APB read %03h refused %0d times", addr, tries));
      end
      apb_call(CHECK_PLAIN, 1'b0, addr, 32'd0, 32'd0, 32'd0, "");
    end
    data = apb_response_rdata;
  endtask

  task automatic apb_rd(input logic [11:0] addr, output logic [31:0] data);
    apb_call(CHECK_OK, 1'b0, addr, 32'd0, 32'd0, 32'd0, "");
    data = apb_response_rdata;
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] mask,
                            input logic [31:0] value, input string what);
    apb_call(CHECK_VALUE, 1'b0, addr, 32'd0, mask, value, what);
  endtask

  task automatic apb_read_error(input logic [11:0] addr);
    apb_call(CHECK_READ_ZERO, 1'b0, addr, 32'd0, 32'd0, 32'd0, "");
  endtask

  // Retries an idle-only write that the engine refuses while busy
  task automatic apb_wr_retry(input logic [11:0] addr, input logic [31:0] data);
    int tries;
    tries = 0;
    apb_call(CHECK_PLAIN, 1'b1, addr, data, 32'd0, 32'd0, "");
    while (apb_response_error) begin
      tries = tries + 1;
      if (tries > 500) begin
        fatal($sformatf("APB write %03h never accepted", addr));
      end
      apb_call(CHECK_PLAIN, 1'b1, addr, data, 32'd0, 32'd0, "");
    end
  endtask

  // ==========================================================================
  // Firmware steps
  // ==========================================================================

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic apply_resets();
    rst_n   = 1'b1;
    presetn = 1'b1;
    #1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    wait_clk(6);
    checks_on = 1'b1;
    wait_clk(4);
    #1.3;
    rst_n   = 1'b1;
    presetn = 1'b1;
    wait_clk(8);
  endtask

  task automatic write_ctrl(input bit clone, input bit bitmap_clear, input bit bist_start);
    apb_wr(REG_CTRL, {28'd0, bist_start, bitmap_clear, clone, mirror_now});
  endtask

  task automatic set_mirror(input bit mirror);
    mirror_now = mirror;
    apb_wr(REG_CTRL, {30'd0, 1'b0, mirror});
  endtask

  // ------------------------------------------------------------ firmware process
  // The longer steps run in one process and the tests hand them over, again
  // to keep each call site small.
  localparam int FW_PROGRAM       = 1;
  localparam int FW_START         = 2;
  localparam int FW_WAIT_DONE     = 3;
  localparam int FW_WAIT_IDLE     = 4;
  localparam int FW_HOST_DRAINED  = 5;
  localparam int FW_WINDOW_CHECK  = 6;
  localparam int FW_HOST_CHECK    = 7;
  localparam int FW_COUNTERS      = 8;
  localparam int FW_RUN_WINDOW    = 9;
  localparam int FW_BITMAP_CLEAR  = 10;
  localparam int FW_BITMAP_WRITE  = 11;
  localparam int FW_BITMAP_READ   = 12;
  localparam int FW_WAIT_EVENT    = 13;
  localparam int FW_DRIVE_IDLE    = 14;

  localparam int EVENT_SREQ     = 0;
  localparam int EVENT_SRC_DONE = 1;
  localparam int EVENT_RREQ     = 2;
  localparam int EVENT_SPARE    = 3;

  int          fw_op        = 0;
  int          fw_arg0      = 0;
  int          fw_arg1      = 0;
  logic [63:0] fw_data      = 64'd0;
  string       fw_what      = "";
  int          fw_requests  = 0;
  int          fw_responses = 0;

  task automatic fw_call(input int op, input int arg0, input int arg1, input logic [63:0] data,
                         input string what);
    fw_op   = op;
    fw_arg0 = arg0;
    fw_arg1 = arg1;
    fw_data = data;
    fw_what = what;
    fw_requests = fw_requests + 1;
    wait (fw_responses == fw_requests);
  endtask

  task automatic program_window(input int scenario, input bit full_clear);
    fw_call(FW_PROGRAM, scenario, int'(full_clear), 64'd0, "");
  endtask

  task automatic start_clone(input bit restart);
    fw_call(FW_START, int'(restart), 0, 64'd0, "");
  endtask

  task automatic wait_done(input int limit, input string what);
    fw_call(FW_WAIT_DONE, limit, 0, 64'd0, what);
  endtask

  task automatic wait_idle(input int limit, input string what);
    fw_call(FW_WAIT_IDLE, limit, 0, 64'd0, what);
  endtask

  task automatic wait_host_drained(input int limit);
    fw_call(FW_HOST_DRAINED, limit, 0, 64'd0, "");
  endtask

  task automatic check_window_complete(input string what);
    fw_call(FW_WINDOW_CHECK, 0, 0, 64'd0, what);
  endtask

  task automatic check_host_complete(input string what);
    fw_call(FW_HOST_CHECK, 0, 0, 64'd0, what);
  endtask

  task automatic check_counters(input int scenario, input int host_hits, input string what);
    fw_call(FW_COUNTERS, scenario, host_hits, 64'd0, what);
  endtask

  task automatic run_window(input int scenario, input string what);
    fw_call(FW_RUN_WINDOW, scenario, 0, 64'd0, what);
  endtask

  task automatic bitmap_clear();
    fw_call(FW_BITMAP_CLEAR, 0, 0, 64'd0, "");
  endtask

  task automatic bitmap_write(input int index, input logic [63:0] value);
    fw_call(FW_BITMAP_WRITE, index, 0, value, "");
  endtask

  task automatic bitmap_read(input int index, output logic [63:0] value);
    fw_call(FW_BITMAP_READ, index, 0, 64'd0, "");
    value = fw_data;
  endtask

  task automatic wait_sreq(input int offset, input int limit);
    fw_call(FW_WAIT_EVENT, offset, limit, 64'(EVENT_SREQ), "");
  endtask

  task automatic wait_src_done(input int offset, input int limit);
    fw_call(FW_WAIT_EVENT, offset, limit, 64'(EVENT_SRC_DONE), "");
  endtask

  task automatic wait_rreq(input int offset, input int limit);
    fw_call(FW_WAIT_EVENT, offset, limit, 64'(EVENT_RREQ), "");
  endtask

  task automatic wait_spare(input int offset, input int limit);
    fw_call(FW_WAIT_EVENT, offset, limit, 64'(EVENT_SPARE), "");
  endtask

  task automatic wait_drive_idle(input int limit);
    fw_call(FW_DRIVE_IDLE, limit, 0, 64'd0, "");
  endtask

  // ------------------------------------------------------------ steps in the firmware process
  task automatic do_bitmap_write(input int index, input logic [63:0] value);
    apb_wr(REG_BITMAP_INDEX, 32'(index));
    apb_wr(REG_BITMAP_LO, value[31:0]);
    apb_wr(REG_BITMAP_HI, value[63:32]);
  endtask

  task automatic do_bitmap_read(input int index, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    apb_wr(REG_BITMAP_INDEX, 32'(index));
    apb_rd(REG_BITMAP_LO, low);
    apb_rd(REG_BITMAP_HI, high);
    value = {high, low};
  endtask

  task automatic do_bitmap_clear();
    logic [31:0] data;
    int          polls;
    write_ctrl(1'b0, 1'b1, 1'b0);
    polls = 0;
    data = 32'hFFFF_FFFF;
    while (data[CTRL_BITMAP_CLEAR]) begin
      apb_rd(REG_CTRL, data);
      polls = polls + 1;
      if (polls > 400) begin
        fatal("BITMAP_CLEAR never finished");
      end
    end
  endtask

  function automatic logic [63:0] preset_word(input int word);
    logic [63:0] value;
    int          chunk;
    value = 64'd0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      chunk = word * 64 + bit_index;
      if (chunk >= win_chunks) begin
        value[bit_index] = (win_preset_mode == 1);
      end else begin
        value[bit_index] = chunk_preset(chunk);
      end
    end
    return value;
  endfunction

  // Program a window from the case files, with a cleared and preset bitmap.
  task automatic do_program_window(input int scenario, input bit full_clear);
    logic [63:0] value;
    load_scenario(scenario);
    apb_wr(REG_WINDOW_BASE_LO, win_base[31:0]);
    apb_wr(REG_WINDOW_BASE_HI, {16'd0, win_base[47:32]});
    apb_wr(REG_WINDOW_CHUNKS, 32'(win_chunks));
    apb_wr(REG_PEERS, 32'(win_peers));
    apb_wr(REG_APP_TAG, 32'(win_app));
    if (full_clear) begin
      do_bitmap_clear();
    end else begin
      do_bitmap_write(0, 64'd0);
    end
    for (int word = 0; word < (win_chunks + 63) / 64; word++) begin
      value = preset_word(word);
      if (value != 64'd0) begin
        do_bitmap_write(word, value);
      end
    end
    apb_wr(REG_STATUS, STICKY_MASK);
    apb_wr(REG_IRQ_STATUS, 32'h7);
  endtask

  task automatic do_start_clone(input bit restart);
    if (restart) begin
      sweep_restart();
    end
    write_ctrl(1'b1, 1'b0, 1'b0);
  endtask

  task automatic do_wait_done(input int limit, input string what);
    int waited;
    waited = 0;
    while (stat_done !== 1'b1) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > limit) begin
        fatal($sformatf("DONE not reached after %0d cycles: %s (sreq %0d, rreq %0d, spare %0d)",
                        limit, what, sreq_count, rreq_count, spw_sectors));
      end
    end
  endtask

  task automatic do_wait_idle(input int limit, input string what);
    int waited;
    waited = 0;
    while (stat_busy !== 1'b0) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > limit) begin
        fatal($sformatf("engine still busy after %0d cycles: %s", limit, what));
      end
    end
  endtask

  task automatic do_wait_host_drained(input int limit);
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    while (quiet < 80) begin
      @(posedge clk);
      if (host_queue.size() == 0 && !host_active && spw_valid !== 1'b1) begin
        quiet = quiet + 1;
      end else begin
        quiet = 0;
      end
      waited = waited + 1;
      if (waited > limit) begin
        fatal("host writes never drained to the spare");
      end
    end
  endtask

  function automatic longint event_cycle(input int kind, input int offset);
    case (kind)
      EVENT_SREQ:     return sreq_cycle_of[offset];
      EVENT_SRC_DONE: return src_done_cycle_of[offset];
      EVENT_RREQ:     return rreq_cycle_of[offset];
      default:        return spw_cycle_of[offset];
    endcase
  endfunction

  task automatic do_wait_event(input int kind, input int offset, input int limit);
    int waited;
    waited = 0;
    while (event_cycle(kind, offset) < 0) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > limit) begin
        fatal($sformatf("event %0d of offset %0d never came (0 read, 1 source sector, 2 rebuild, 3 spare)",
                        kind, offset));
      end
    end
  endtask

  task automatic do_wait_drive_idle(input int limit);
    int waited;
    waited = 0;
    while (src_queue.size() > 0 || peer_queue.size() > 0 || src_active || peer_active) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > limit) begin
        fatal("the engine stopped taking source or peer sectors");
      end
    end
  endtask

  // ------------------------------------------------------------ end-of-window checks
  function automatic void do_check_window_complete(input string what);
    logic [47:0] lba;
    int          newest;
    for (int offset = 0; offset < win_sectors; offset++) begin
      if (!chunk_preset(offset / 8)) begin
        lba = 48'(win_base + longint'(offset));
        newest = current_version(lba);
        if (newest == 0) begin
          if (!clone_written[offset]) begin
            fail($sformatf("%s: offset %0d (LBA %h) never written to the spare", what, offset,
                           lba));
          end
        end else if (!spw_version.exists(lba) || spw_version[lba] != newest) begin
          fail($sformatf("%s: LBA %h ends with version %0d on the spare, newest is %0d", what,
                         lba, spw_version.exists(lba) ? spw_version[lba] : -1, newest));
        end
      end
    end
  endfunction

  function automatic void do_check_host_complete(input string what);
    for (int seq = 1; seq <= host_seq; seq++) begin
      if (host_rec_expect[seq] && !host_rec_lost[seq] && host_rec_seen[seq] == 0) begin
        fail($sformatf("%s: host write %0d to LBA %h never reached the spare", what, seq,
                       host_rec_lba[seq]));
      end
    end
  endfunction

  task automatic do_check_counters(input int scenario, input int host_hits, input string what);
    logic [31:0] status;
    apb_expect(REG_CNT_DIRECT, 32'hFFFF_FFFF, scenario_word(scenario, 13) - 32'(host_hits),
               {what, " CNT_DIRECT"});
    apb_expect(REG_CNT_REBUILT, 32'hFFFF_FFFF, scenario_word(scenario, 14), {what, " CNT_REBUILT"});
    apb_expect(REG_CNT_UNRECOV, 32'hFFFF_FFFF, scenario_word(scenario, 15),
               {what, " CNT_UNRECOVERABLE"});
    apb_expect(REG_CNT_SKIPPED, 32'hFFFF_FFFF, scenario_word(scenario, 16), {what, " CNT_SKIPPED"});
    apb_expect(REG_PROGRESS, 32'h000F_FFFF, scenario_word(scenario, 17), {what, " PROGRESS"});
    apb_expect(REG_SWEEP_POS, 32'h000F_FFFF, 32'(win_sectors), {what, " SWEEP_POS"});
    apb_rd(REG_STATUS, status);
    if ((status & STICKY_MASK) !== scenario_word(scenario, 18)) begin
      fail($sformatf("%s: STATUS sticky bits %05h, expected %05h", what, status & STICKY_MASK,
                     scenario_word(scenario, 18)));
    end
    if (!status[ST_DONE]) begin
      fail($sformatf("%s: STATUS.DONE is 0 after the window", what));
    end
    if ((stat_error === 1'b1) != (scenario_word(scenario, 18) != 0)) begin
      fail($sformatf("%s: stat_error %b disagrees with the sticky bits", what, stat_error));
    end
  endtask

  // Whole window, from start to the model's counters.
  task automatic do_run_window(input int scenario, input string what);
    do_program_window(scenario, 1'b1);
    do_start_clone(1'b1);
    do_wait_done(400000, what);
    apb_expect(REG_CTRL, 32'h2, 32'h0, {what, ": CTRL.CLONE after DONE"});
    do_wait_idle(20000, what);
    do_check_window_complete(what);
    do_check_counters(scenario, 0, what);
  endtask

  initial begin : firmware
    logic [63:0] value;
    forever begin
      wait (fw_requests != fw_responses);
      case (fw_op)
        FW_PROGRAM:      do_program_window(fw_arg0, fw_arg1 != 0);
        FW_START:        do_start_clone(fw_arg0 != 0);
        FW_WAIT_DONE:    do_wait_done(fw_arg0, fw_what);
        FW_WAIT_IDLE:    do_wait_idle(fw_arg0, fw_what);
        FW_HOST_DRAINED: do_wait_host_drained(fw_arg0);
        FW_WINDOW_CHECK: do_check_window_complete(fw_what);
        FW_HOST_CHECK:   do_check_host_complete(fw_what);
        FW_COUNTERS:     do_check_counters(fw_arg0, fw_arg1, fw_what);
        FW_RUN_WINDOW:   do_run_window(fw_arg0, fw_what);
        FW_BITMAP_CLEAR: do_bitmap_clear();
        FW_BITMAP_WRITE: do_bitmap_write(fw_arg0, fw_data);
        FW_BITMAP_READ: begin
          do_bitmap_read(fw_arg0, value);
          fw_data = value;
        end
        FW_WAIT_EVENT:   do_wait_event(int'(fw_data), fw_arg0, fw_arg1);
        FW_DRIVE_IDLE:   do_wait_drive_idle(fw_arg0);
        default:         fatal($sformatf("unknown firmware step %0d", fw_op));
      endcase
      fw_responses = fw_requests;
    end
  end

  task automatic check_ctrl_clone_clear(input string what);
    apb_expect(REG_CTRL, 32'h2, 32'h0, {what, " CTRL.CLONE after DONE"});
  endtask

  task automatic host_write(input logic [47:0] lba, input int fault);
    host_write_t write;
    write.lba   = lba;
    write.image = 12'(host_base + (host_image_next % host_count));
    write.fault = 4'(fault);
    host_image_next = host_image_next + 1;
    host_queue.push_back(write);
  endtask

  task automatic inject_orphan_source();
    source_request_t request;
    request.lba    = 48'h0;
    request.image  = 12'(noise_base);
    request.fault  = 4'(SRC_GOOD);
    request.orphan = 1'b1;
    request.due    = 64'd0;
    src_queue.push_back(request);
  endtask

  task automatic inject_idle_peer(input int slot);
    rebuild_request_t request;
    request.lba         = 48'h0;
    request.slot        = 5'(slot);
    request.image       = 12'(noise_base + 1);
    request.peers       = 4'd1;
    request.fault       = 4'(PEER_GOOD);
    request.fault_index = 4'd0;
    request.next        = 4'd0;
    request.orphan      = 1'b1;
    request.due         = 64'd0;
    peer_queue.push_back(request);
  endtask

  task automatic default_traffic();
    src_delay       = 2;
    src_gap_pct     = 0;
    src_block       = 1'b0;
    peer_delay      = 2;
    peer_gap_pct    = 0;
    peer_interleave = 1'b0;
    peer_block      = 1'b0;
    host_gap_pct    = 0;
    host_space      = 0;
    host_block      = 1'b0;
    spw_ready_pct   = 100;
    spw_hold        = 1'b0;
    sreq_ready_pct  = 100;
    rreq_ready_pct  = 100;
    host_gen_on     = 1'b0;
    src_sectors_allowed  = -1;
    peer_sectors_allowed = -1;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // ------------------------------------------------------------ workload
  task automatic test_workload();
    real cycles_per_sector;
    int  first;
    int  count;
    real peak_start;
    real peak_end;

    // phase 1: good sectors streaming
    default_traffic();
    program_window(SC_DIRECT, 1'b1);
    direct_first_cycles.delete();
    direct_latency_max = 0;
    measure_on = 1'b1;
    start_clone(1'b1);
    wait_done(100000, "workload phase 1");
    measure_on = 1'b0;
    wait_idle(2000, "workload phase 1");
    check_window_complete("workload phase 1");
    check_counters(SC_DIRECT, 0, "workload phase 1");
    count = direct_first_cycles.size();
    first = 16;
    if (count < first + 16) begin
      fail($sformatf("workload phase 1 measured only %0d direct sectors", count));
    end else begin
      cycles_per_sector = real'(direct_first_cycles[count - 1] - direct_first_cycles[first])
                          / real'(count - 1 - first);
      $display("FIGURE direct_cycles_per_sector %0.2f", cycles_per_sector);
      $display("FIGURE direct_latency_cycles %0d", direct_latency_max);
      if (cycles_per_sector > 33.0) begin
        fail($sformatf("direct path takes %0.2f cycles a sector", cycles_per_sector));
      end
      if (direct_latency_max > 8 || direct_latency_max <= 0) begin
        fail($sformatf("direct latency %0d cycles", direct_latency_max));
      end
    end

    // phase 2: every source sector failing, peers and host writes at full rate
    set_mirror(1'b1);
    program_window(SC_PEAK, 1'b1);
    host_gen_base  = 48'h0000_0001_0000;
    host_gen_span  = 96;
    host_gen_next  = 0;
    host_gen_random = 1'b0;
    host_gen_fault_pct = 0;
    peak_start = $realtime;
    $display("FIGURE peak_start_ns %0d", longint'(peak_start));
    start_clone(1'b1);
    host_gen_on = 1'b1;
    wait_done(200000, "workload phase 2");
    peak_end = $realtime;
    $display("FIGURE peak_end_ns %0d", longint'(peak_end));
    host_gen_on = 1'b0;
    wait_host_drained(20000);
    wait_idle(2000, "workload phase 2");
    check_window_complete("workload phase 2");
    check_host_complete("workload phase 2");
    check_counters(SC_PEAK, 0, "workload phase 2");
    apb_expect(REG_CNT_HOST, 32'hFFFF_FFFF, 32'(host_accepted), "workload phase 2 CNT_HOST");
    apb_expect(REG_CNT_HOST_HIT, 32'hFFFF_FFFF, 32'd0, "workload phase 2 CNT_HOST_HIT");
    if (host_accepted < 20) begin
      fail($sformatf("only %0d host writes during the peak", host_accepted));
    end
    $display("workload: %0d host writes and %0d peer sectors during the peak", host_accepted,
             peer_sectors_done);
  endtask

  // ------------------------------------------------------------ latency without contention
  // Each sector is let in alone, after the spare stream has been quiet for a
  // while, so nothing else holds the table head, a stripe bank or the spare
  // stream when its last beat arrives.
  task automatic wait_sector_sent(input int offset, input string what);
    int waited;
    waited = 0;
    while (spw_last_cycle_of[offset] < 0) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > 20000) begin
        fatal($sformatf("%s: offset %0d never completed on the spare", what, offset));
      end
    end
    wait_clk(QUIET_CYCLES);
  endtask

  task automatic test_latency();
    longint latency;
    int     direct_min;
    int     direct_max;
    int     rebuilt_max   [0:1];
    int     rebuilt_count [0:1];
    int     bank;
    int     bound;

    // direct sectors, one at a time
    default_traffic();
    src_sectors_allowed = 0;
    program_window(SC_HOSTGOOD, 1'b1);
    start_clone(1'b1);
    direct_min = 1000;
    direct_max = 0;
    for (int offset = 0; offset < win_sectors; offset++) begin
      wait_sreq(offset, 4000);
      src_sectors_allowed = 1;
      wait_spare(offset, 4000);
      latency = spw_cycle_of[offset] - src_done_cycle_of[offset];
      $display("latency: direct offset %0d, %0d cycles", offset, latency);
      if (int'(latency) < direct_min) begin
        direct_min = int'(latency);
      end
      if (int'(latency) > direct_max) begin
        direct_max = int'(latency);
      end
      if (latency <= 0 || latency > DIRECT_STAGES) begin
        fail($sformatf("direct offset %0d: first spare beat %0d cycles after its last source beat, at most %0d",
                       offset, latency, DIRECT_STAGES));
      end
      wait_sector_sent(offset, "direct latency");
    end
    wait_done(4000, "direct latency");
    wait_idle(2000, "direct latency");
    check_window_complete("direct latency");
    check_counters(SC_HOSTGOOD, 0, "direct latency");

    // rebuilt sectors, all rebuild requests out before the first peer
    default_traffic();
    peer_sectors_allowed = 0;
    program_window(SC_HOSTFAIL, 1'b1);
    start_clone(1'b1);
    wait_rreq(win_sectors - 1, 20000);
    bound = DIRECT_STAGES + ACCUMULATE_STAGES + COMPLETION_STAGES;
    for (int i = 0; i < 2; i++) begin
      rebuilt_max[i]   = 0;
      rebuilt_count[i] = 0;
    end
    for (int offset = 0; offset < win_sectors; offset++) begin
      peer_sectors_allowed = win_peers;
      wait_spare(offset, 4000);
      bank = (rreq_slot_of[offset] >= BANK_SLOTS) ? 1 : 0;
      if (peer_done_cycle_of[offset] < 0) begin
        fail($sformatf("rebuilt offset %0d sent before its last peer", offset));
      end else begin
        latency = spw_cycle_of[offset] - peer_done_cycle_of[offset];
        $display("latency: rebuilt offset %0d, slot %0d, %0d cycles", offset,
                 rreq_slot_of[offset], latency);
        rebuilt_count[bank] = rebuilt_count[bank] + 1;
        if (int'(latency) > rebuilt_max[bank]) begin
          rebuilt_max[bank] = int'(latency);
        end
        if (latency <= 0 || latency > bound) begin
          fail($sformatf("rebuilt offset %0d (slot %0d): first spare beat %0d cycles after its last peer beat, at most %0d",
                         offset, rreq_slot_of[offset], latency, bound));
        end
      end
      wait_sector_sent(offset, "rebuilt latency");
    end
    peer_sectors_allowed = -1;
    wait_done(4000, "rebuilt latency");
    wait_idle(2000, "rebuilt latency");
    check_window_complete("rebuilt latency");
    check_counters(SC_HOSTFAIL, 0, "rebuilt latency");
    for (int i = 0; i < 2; i++) begin
      if (rebuilt_count[i] == 0) begin
        fail($sformatf("no rebuilt sector measured in stripe bank %0d", i));
      end
    end

    $display("FIGURE direct_alone_latency_cycles %0d", direct_max);
    $display("FIGURE rebuilt_alone_latency_cycles %0d",
             (rebuilt_max[0] > rebuilt_max[1]) ? rebuilt_max[0] : rebuilt_max[1]);
    $display("latency: direct %0d to %0d cycles (at most %0d), rebuilt %0d in bank 0 and %0d in bank 1 (at most %0d)",
             direct_min, direct_max, DIRECT_STAGES, rebuilt_max[0], rebuilt_max[1], bound);
  endtask

  // ------------------------------------------------------------ rebuilds
  task automatic test_rebuild();
    default_traffic();
    run_window(SC_REBUILD_P4, "rebuild, 4 peers");
    peer_interleave = 1'b1;
    peer_gap_pct = 20;
    src_gap_pct = 10;
    run_window(SC_REBUILD_P5, "rebuild, 5 peers, interleaved");
    peer_interleave = 1'b0;
    peer_gap_pct = 0;
    src_gap_pct = 0;
    peer_delay = 60;
    run_window(SC_REBUILD_P2, "rebuild, 2 peers");
    peer_delay = 2;
    run_window(SC_REBUILD_P15, "rebuild, 15 peers");
    run_window(SC_CARRY, "rebuild across the 32-bit LBA boundary");

    // The head fails and good sectors fill the reorder queue behind it. All
    // fifteen slots take a sector before src_ready stays low.
    peer_delay = 900;
    src_stall_cycles = 0;
    program_window(SC_BLOCKED, 1'b1);
    start_clone(1'b1);
    wait_rreq(0, 20000);
    wait_clk(700);
    if (src_done_cycle_of[15] < 0 || src_done_cycle_of[16] >= 0) begin
      fail($sformatf("reorder queue behind a failed head: offset 15 %s, offset 16 %s, expected 15 good sectors held",
                     (src_done_cycle_of[15] < 0) ? "not taken" : "taken",
                     (src_done_cycle_of[16] < 0) ? "not taken" : "taken"));
    end
    wait_done(100000, "reorder queue full behind a failed head");
    check_ctrl_clone_clear("reorder queue full behind a failed head");
    wait_idle(20000, "reorder queue full behind a failed head");
    check_window_complete("reorder queue full behind a failed head");
    check_counters(SC_BLOCKED, 0, "reorder queue full behind a failed head");
    if (src_stall_cycles < 200) begin
      fail($sformatf("the reorder queue never filled (%0d stalled source cycles)",
                     src_stall_cycles));
    end

    // The source stream stays blocked while the rebuild is outstanding.
    peer_delay = 20;
    program_window(SC_BLOCKED, 1'b1);
    start_clone(1'b1);
    wait_rreq(0, 20000);
    src_block = 1'b1;
    wait_spare(0, 20000);
    src_block = 1'b0;
    wait_done(100000, "source blocked during a rebuild");
    wait_idle(2000, "source blocked during a rebuild");
    check_window_complete("source blocked during a rebuild");
    check_counters(SC_BLOCKED, 0, "source blocked during a rebuild");

    // Every stripe slot busy, twice, so a slot that is never freed shows
    // the second time. Then host writes to the last 32 sectors, which went
    // through every table entry, must hit none of the retired entries.
    default_traffic();
    saturate_slots("every stripe slot busy");
    saturate_slots("every stripe slot busy again");
    set_mirror(1'b1);
    for (int offset = win_sectors - 32; offset < win_sectors; offset++) begin
      host_write(48'(win_base + longint'(offset)), HOST_GOOD);
    end
    wait_host_drained(20000);
    wait_idle(2000, "host writes after DONE");
    check_host_complete("host writes after DONE");
    apb_expect(REG_CNT_HOST, 32'hFFFF_FFFF, 32'd32, "host writes after DONE CNT_HOST");
    apb_expect(REG_CNT_HOST_HIT, 32'hFFFF_FFFF, 32'd0, "host writes after DONE CNT_HOST_HIT");
    set_mirror(1'b0);
  endtask

  // Peers are held back until all 30 stripe slots wait for their peers. The
  // unrecoverable stripes then finish first, so an error that leaks into
  // another slot shows as a wrong spw_err.
  task automatic saturate_slots(input string what);
    int waited;
    bit seen [0:STRIPE_SLOTS-1];
    peer_block = 1'b1;
    program_window(SC_SATURATE, 1'b1);
    start_clone(1'b1);
    waited = 0;
    while (peer_queue.size() < STRIPE_SLOTS) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > 20000) begin
        fatal($sformatf("%s: %0d rebuild requests outstanding, %0d stripe slots expected", what,
                        peer_queue.size(), STRIPE_SLOTS));
      end
    end
    wait_clk(400);
    if (peer_queue.size() != STRIPE_SLOTS) begin
      fail($sformatf("%s: %0d rebuild requests outstanding with %0d stripe slots", what,
                     peer_queue.size(), STRIPE_SLOTS));
    end
    for (int i = 0; i < STRIPE_SLOTS; i++) begin
      seen[i] = 1'b0;
    end
    foreach (peer_queue[i]) begin
      if (int'(peer_queue[i].slot) < STRIPE_SLOTS) begin
        seen[peer_queue[i].slot] = 1'b1;
      end
    end
    for (int i = 0; i < STRIPE_SLOTS; i++) begin
      if (!seen[i]) begin
        fail($sformatf("%s: stripe slot %0d unused with every slot busy", what, i));
      end
    end
    peer_block = 1'b0;
    wait_done(100000, what);
    check_ctrl_clone_clear(what);
    wait_idle(20000, what);
    check_window_complete(what);
    check_counters(SC_SATURATE, 0, what);
  endtask

  // ------------------------------------------------------------ framing
  task automatic test_framing();
    logic [47:0] lba;
    default_traffic();
    run_window(SC_FRAMING, "framing on src_ and peer_");

    // host framing and guard, outside the window
    set_mirror(1'b1);
    apb_wr(REG_STATUS, STICKY_MASK);
    apb_wr(REG_IRQ_STATUS, 32'h7);
    lba = 48'h0000_0004_8000;
    host_write(lba, HOST_EARLY_LAST);
    host_write(lba + 1, HOST_GOOD);
    host_write(lba + 2, HOST_LATE_LAST);
    host_write(lba + 3, HOST_GOOD);
    host_write(lba + 4, HOST_BAD_GUARD);
    host_write(lba + 5, HOST_GOOD);
    wait_host_drained(20000);
    check_host_complete("host framing");
    apb_expect(REG_STATUS, STICKY_MASK, (32'd1 << ERR_FRAME_HOST) | (32'd1 << ERR_HOST_GUARD),
               "host framing sticky bits");
    if (stat_error !== 1'b1) begin
      fail("stat_error low after host framing errors");
    end
    apb_wr(REG_STATUS, STICKY_MASK);
    wait_clk(4);
    if (stat_error !== 1'b0) begin
      fail("stat_error still high after the sticky bits were cleared");
    end

    // The slow spare stream fills the host beat buffer, so the zero padding
    // after an early host_last waits for space as the data beats do.
    spw_ready_pct = 20;
    host_write(lba + 6, HOST_EARLY_LAST);
    host_write(lba + 7, HOST_EARLY_LAST);
    host_write(lba + 8, HOST_LATE_LAST);
    host_write(lba + 9, HOST_GOOD);
    wait_host_drained(40000);
    check_host_complete("host framing on a slow spare stream");
    apb_expect(REG_STATUS, STICKY_MASK, 32'd1 << ERR_FRAME_HOST,
               "host framing sticky bits on a slow spare stream");
    apb_expect(REG_CNT_HOST, 32'hFFFF_FFFF, 32'd10, "CNT_HOST after host framing");
    apb_wr(REG_STATUS, STICKY_MASK);
    spw_ready_pct = 100;

    // a source sector with no request, and peers for idle slots
    inject_orphan_source();
    wait_drive_idle(2000);
    wait_clk(10);
    apb_expect(REG_STATUS, STICKY_MASK, 32'd1 << ERR_SRC_ORPHAN, "orphan source sector");
    apb_wr(REG_STATUS, STICKY_MASK);
    inject_idle_peer(3);
    inject_idle_peer(31);
    wait_drive_idle(2000);
    wait_clk(10);
    apb_expect(REG_STATUS, STICKY_MASK, 32'd1 << ERR_PEER_IDLE, "peer for an idle slot");

    // the engine works on after every error
    set_mirror(1'b0);
    run_window(SC_REBUILD_P2, "rebuild after framing errors");
  endtask

  // ------------------------------------------------------------ host writes against the table
  task automatic host_sweep(input int scenario, input int steps, input int stride,
                            input int hold, input string what);
    longint start;
    int     hits;
    int     hit_steps;
    logic [31:0] value;
    logic [47:0] lba;
    hit_steps = 0;
    program_window(scenario, 1'b1);
    for (int step = 0; step < steps; step++) begin
      if (step > 0) begin
        bitmap_write(0, 64'd0);
        apb_wr(REG_STATUS, STICKY_MASK);
      end
      spw_hold = 1'b1;
      start_clone(1'b1);
      wait_sreq(0, 4000);
      start = sreq_cycle_of[0];
      while (longint'(cycle) < start + longint'(step * stride)) begin
        @(posedge clk);
      end
      lba = 48'(win_base);
      host_write(lba, HOST_GOOD);
      while (longint'(cycle) < start + longint'(hold)) begin
        @(posedge clk);
      end
      spw_hold = 1'b0;
      wait_done(20000, what);
      wait_host_drained(4000);
      wait_idle(2000, what);
      check_window_complete(what);
      check_host_complete(what);
      apb_rd(REG_CNT_HOST_HIT, value);
      hits = int'(value);
      if (hits > 1) begin
        fail($sformatf("%s step %0d: %0d host hits for one host write", what, step, hits));
      end
      if (hits == 0 && !clone_written[0]) begin
        fail($sformatf("%s step %0d: offset 0 neither written nor hit", what, step));
      end
      if (hits == 1 && clone_written[0]) begin
        fail($sformatf("%s step %0d: a stale entry was still written", what, step));
      end
      hit_steps = hit_steps + hits;
    end
    $display("%s: %0d of %0d steps hit the table", what, hit_steps, steps);
    if (hit_steps == 0 || hit_steps == steps) begin
      fail($sformatf("%s: the sweep never crossed the retire of the head", what));
    end
  endtask

  // Host writes make offsets 8 to 14 stale while their reads are
  // outstanding, so offset 15 reaches the head while offset 7 is still on
  // the spare stream. The spare is held until offset 15 has arrived.
  task automatic chunk_interlock_setup();
    src_delay = 300;
    program_window(SC_OLDWINDOW, 1'b1);
    start_clone(1'b1);
    wait_sreq(15, 4000);
    for (int offset = 8; offset < 15; offset++) begin
      host_write(48'(win_base + longint'(offset)), HOST_GOOD);
    end
    wait_src_done(7, 20000);
    spw_hold = 1'b1;
    wait_src_done(15, 20000);
    wait_clk(40);
    spw_hold = 1'b0;
  endtask

  task automatic chunk_interlock_end(input int host_hits, input string what);
    logic [63:0] word;
    wait_done(20000, what);
    wait_host_drained(4000);
    wait_idle(2000, what);
    check_window_complete(what);
    check_host_complete(what);
    apb_expect(REG_CNT_HOST_HIT, 32'hFFFF_FFFF, 32'(host_hits), {what, " CNT_HOST_HIT"});
    apb_expect(REG_CNT_DIRECT, 32'hFFFF_FFFF, 32'(16 - host_hits), {what, " CNT_DIRECT"});
    apb_expect(REG_PROGRESS, 32'h000F_FFFF, 32'd16, {what, " PROGRESS"});
    bitmap_read(0, word);
    if (word !== 64'h3) begin
      fail($sformatf("%s: bitmap word 0 reads %h, expected both chunk bits", what, word));
    end
  endtask

  // Offset 15 is granted two cycles after the spw_last of offset 7, so its
  // first beat is transferred six cycles after that last beat.
  task automatic chunk_interlock_gap(input string what);
    longint gap;
    chunk_interlock_setup();
    chunk_interlock_end(7, what);
    if (!clone_written[7] || !clone_written[15]) begin
      fail($sformatf("%s: offsets 7 and 15 not both written by the clone", what));
    end else begin
      gap = spw_cycle_of[15] - spw_last_cycle_of[7];
      $display("%s: offset 15 first beat %0d cycles after the last beat of offset 7", what, gap);
      if (gap != 64'd6) begin
        fail($sformatf("%s: offset 15 first beat %0d cycles after the last beat of offset 7, expected 6",
                       what, gap));
      end
    end
  endtask

  // The last beat of offset 7 is held on the spare stream, so offset 15 is
  // still an ungranted head entry when the host write to it is checked.
  task automatic chunk_interlock_hit(input string what);
    int waited;
    chunk_interlock_setup();
    waited = 0;
    while (!(spw_current_lba == 48'(win_base + 7) && spw_beat >= 29)) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > 4000) begin
        fatal($sformatf("%s: offset 7 never reached its last beats on the spare", what));
      end
    end
    spw_hold = 1'b1;
    wait_clk(30);
    host_write(48'(win_base + 15), HOST_GOOD);
    wait_clk(60);
    apb_expect(REG_CNT_HOST_HIT, 32'hFFFF_FFFF, 32'd8, {what, " CNT_HOST_HIT before spw_last"});
    if (spw_current_lba !== 48'(win_base + 7) || spw_beat == 0) begin
      fail($sformatf("%s: offset 7 completed while the spare was held", what));
    end
    spw_hold = 1'b0;
    chunk_interlock_end(8, what);
    if (clone_written[15]) begin
      fail($sformatf("%s: offset 15 written by the clone after a host hit", what));
    end
  endtask

  task automatic test_host();
    logic [31:0] value;
    logic [47:0] lba;
    default_traffic();

    // MIRROR 0: accepted and dropped
    set_mirror(1'b0);
    lba = 48'h0000_0006_8000;
    for (int i = 0; i < 4; i++) begin
      host_write(lba + 48'(i), HOST_GOOD);
    end
    wait_host_drained(4000);
    if (spw_sectors != 0) begin
      fail("host writes reached the spare with MIRROR 0");
    end
    apb_expect(REG_CNT_HOST, 32'hFFFF_FFFF, 32'd0, "CNT_HOST with MIRROR 0");

    // MIRROR 1 while idle: every host write goes to the spare
    set_mirror(1'b1);
    for (int i = 0; i < 6; i++) begin
      host_write(lba + 48'(16 + i), (i == 3) ? HOST_BAD_GUARD : HOST_GOOD);
    end
    wait_host_drained(4000);
    check_host_complete("host writes while idle");
    apb_expect(REG_CNT_HOST, 32'hFFFF_FFFF, 32'd6, "CNT_HOST while idle");
    apb_expect(REG_STATUS, STICKY_MASK, 32'd1 << ERR_HOST_GUARD, "bad host guard");
    apb_wr(REG_STATUS, STICKY_MASK);

    // stale entries whose reads are outstanding, with a slow drive
    src_delay = 220;
    program_window(SC_HOSTGOOD, 1'b1);
    start_clone(1'b1);
    wait_sreq(7, 4000);
    host_write(48'(win_base + 1), HOST_GOOD);
    host_write(48'(win_base + 4), HOST_GOOD);
    host_write(48'(win_base + 7), HOST_GOOD);
    wait_done(20000, "host hits on outstanding reads");
    wait_host_drained(4000);
    wait_idle(2000, "host hits on outstanding reads");
    check_window_complete("host hits on outstanding reads");
    check_host_complete("host hits on outstanding reads");
    apb_expect(REG_CNT_HOST_HIT, 32'hFFFF_FFFF, 32'd3, "CNT_HOST_HIT, outstanding reads");
    apb_expect(REG_CNT_DIRECT, 32'hFFFF_FFFF, 32'd5, "CNT_DIRECT, outstanding reads");
    apb_expect(REG_PROGRESS, 32'h000F_FFFF, 32'd8, "PROGRESS, outstanding reads");
    if (clone_written[1] || clone_written[4] || clone_written[7]) begin
      fail("a stale entry was written to the spare");
    end

    // stale failed entries, before and after their rebuild request
    src_delay = 40;
    peer_delay = 300;
    program_window(SC_HOSTFAIL, 1'b1);
    start_clone(1'b1);
    wait_sreq(2, 4000);
    host_write(48'(win_base + 2), HOST_GOOD);
    wait_rreq(5, 8000);
    host_write(48'(win_base + 5), HOST_GOOD);
    wait_done(40000, "host hits on failed entries");
    wait_host_drained(4000);
    wait_idle(4000, "host hits on failed entries");
    wait_drive_idle(4000);
    check_window_complete("host hits on failed entries");
    check_host_complete("host hits on failed entries");
    apb_expect(REG_CNT_HOST_HIT, 32'hFFFF_FFFF, 32'd2, "CNT_HOST_HIT, failed entries");
    apb_expect(REG_CNT_REBUILT, 32'hFFFF_FFFF, 32'd6, "CNT_REBUILT, failed entries");
    if (clone_written[2] || clone_written[5]) begin
      fail("a stale rebuilt entry was written to the spare");
    end

    // a host write to the head in every cycle from its read to its grant,
    // with spw_ready held low
    src_delay = 20;
    peer_delay = 2;
    host_sweep(SC_HOSTGOOD, 64, 1, 110, "host write on the head, good sector");
    peer_delay = 30;
    host_sweep(SC_HOSTFAIL, 32, 7, 200, "host write on the head, failed sector");

    // chunk interlock between eighth sectors
    chunk_interlock_gap("chunk interlock gap");
    chunk_interlock_hit("host write during the chunk interlock");

    // earlier windows and a pause
    src_delay = 2;
    peer_delay = 2;
    program_window(SC_MIRROR, 1'b1);
    start_clone(1'b1);
    wait_sreq(5, 4000);
    write_ctrl(1'b0, 1'b0, 1'b0);
    wait_idle(20000, "pause");
    apb_rd(REG_SWEEP_POS, value);
    if (value[19:0] > 20'(win_sectors) || int'(value[19:0]) <= 5) begin
      fail($sformatf("SWEEP_POS %0d after a pause", value[19:0]));
    end
    for (int i = 0; i < 16; i += 3) begin
      host_write(48'(win_base + longint'(i)), HOST_GOOD);
    end
    host_write(48'h0000_0006_0003, HOST_GOOD);
    host_write(48'h0000_0006_1007, HOST_GOOD);
    wait_host_drained(4000);
    check_host_complete("host writes during a pause");
    start_clone(1'b0);
    wait_done(40000, "resume after a pause");
    wait_idle(2000, "resume after a pause");
    check_window_complete("resume after a pause");
    set_mirror(1'b0);
  endtask

  // ------------------------------------------------------------ window edges and watchdog
  task automatic test_window();
    logic [63:0] word;
    logic [31:0] value;
    int          chunk;
    default_traffic();
    apb_wr(REG_IRQ_ENABLE, 32'h7);

    // an empty window is done at once
    program_window(SC_ZERO, 1'b1);
    start_clone(1'b1);
    wait_done(2000, "empty window");
    check_ctrl_clone_clear("empty window");
    if (sreq_count != 0) begin
      fail("an empty window issued source requests");
    end
    apb_expect(REG_IRQ_STATUS, 32'h7, 32'h1, "IRQ_STATUS.DONE of an empty window");
    if (stat_irq !== 1'b1) begin
      fail("stat_irq low with IRQ_STATUS.DONE enabled");
    end
    apb_wr(REG_IRQ_STATUS, 32'h1);
    wait_clk(4);
    if (stat_irq !== 1'b0) begin
      fail("stat_irq high after IRQ_STATUS was cleared");
    end

    // the last chunk skipped
    run_window(SC_LASTSKIP, "last chunk skipped");
    bitmap_read(0, word);
    if (word[2:0] !== 3'b111) begin
      fail($sformatf("bitmap word 0 reads %h after the window with its last chunk skipped", word));
    end

    // the last sector made stale
    set_mirror(1'b1);
    src_delay = 300;
    program_window(SC_LASTSTALE, 1'b1);
    start_clone(1'b1);
    wait_sreq(7, 4000);
    host_write(48'(win_base + 7), HOST_GOOD);
    wait_done(20000, "last sector stale");
    wait_host_drained(4000);
    wait_idle(2000, "last sector stale");
    check_window_complete("last sector stale");
    check_host_complete("last sector stale");
    apb_expect(REG_CNT_HOST_HIT, 32'hFFFF_FFFF, 32'd1, "CNT_HOST_HIT, last sector stale");
    apb_expect(REG_CNT_DIRECT, 32'hFFFF_FFFF, 32'd7, "CNT_DIRECT, last sector stale");
    if (clone_written[7]) begin
      fail("the stale last sector was written by the clone");
    end
    bitmap_read(0, word);
    if (word[0] !== 1'b1) begin
      fail("chunk bit not set when its last sector was stale");
    end

    // window change while host writes wait
    src_delay = 2;
    run_window(SC_OLDWINDOW, "old window");
    for (int round = 0; round < 6; round++) begin
      longint unsigned old_base;
      old_base = win_base;
      spw_ready_pct   = 90;
      host_gen_base   = old_base;
      host_gen_span   = 16;
      host_gen_next   = round;
      host_gen_random = 1'b0;
      host_space      = 30 + 10 * round;
      host_gen_on     = 1'b1;
      wait_clk(40 + 13 * round);
      load_scenario(SC_NEWWINDOW);
      apb_wr_retry(REG_WINDOW_BASE_LO, win_base[31:0]);
      apb_wr_retry(REG_WINDOW_BASE_HI, {16'd0, win_base[47:32]});
      apb_wr_retry(REG_WINDOW_CHUNKS, 32'(win_chunks));
      apb_wr_retry(REG_PEERS, 32'(win_peers));
      apb_wr(REG_APP_TAG, 32'(win_app));
      apb_wr_retry(REG_BITMAP_INDEX, 32'd0);
      apb_wr_retry(REG_BITMAP_LO, 32'd0);
      apb_wr_retry(REG_BITMAP_HI, 32'd0);
      apb_wr(REG_STATUS, STICKY_MASK);
      start_clone(1'b1);
      wait_done(40000, "new window with host writes waiting");
      host_gen_on = 1'b0;
      wait_host_drained(10000);
      wait_idle(2000, "new window");
      check_window_complete("new window with host writes waiting");
      check_host_complete("new window with host writes waiting");
      apb_expect(REG_CNT_HOST_HIT, 32'hFFFF_FFFF, 32'd0, "CNT_HOST_HIT after a window change");
      apb_expect(REG_CNT_REBUILT, 32'hFFFF_FFFF, 32'd1, "CNT_REBUILT after a window change");
      apb_expect(REG_CNT_DIRECT, 32'hFFFF_FFFF, 32'd15, "CNT_DIRECT after a window change");
      spw_ready_pct = 100;
      host_space = 0;
      program_window(SC_OLDWINDOW, 1'b0);
      start_clone(1'b1);
      wait_done(40000, "old window again");
      wait_idle(2000, "old window again");
    end
    set_mirror(1'b0);

    // watchdog on a slow head entry
    apb_wr(REG_WATCHDOG, 32'd50);
    src_delay = 300;
    program_window(SC_WATCHDOG, 1'b1);
    apb_wr(REG_IRQ_ENABLE, 32'h2);
    start_clone(1'b1);
    wait_done(20000, "watchdog");
    wait_idle(2000, "watchdog");
    check_window_complete("watchdog");
    apb_expect(REG_STATUS, STICKY_MASK, 32'd1 << ERR_WATCHDOG, "STATUS.ERR_WATCHDOG");
    apb_expect(REG_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS.ERROR from the watchdog");
    if (stat_irq !== 1'b1 || stat_error !== 1'b1) begin
      fail("watchdog raised no interrupt or error pin");
    end
    apb_wr(REG_IRQ_STATUS, 32'h7);
    apb_wr(REG_WATCHDOG, 32'd2000);
    run_window(SC_WATCHDOG, "watchdog longer than the head's wait");
    apb_wr(REG_WATCHDOG, 32'd0);
    run_window(SC_WATCHDOG, "watchdog off");
    apb_expect(REG_IRQ_STATUS, 32'h2, 32'h0, "no watchdog interrupt while off");

    // first and last chunk, bitmap word boundaries, 126 skipped chunks
    run_window(SC_EDGES, "window edges");
    for (int index = 0; index < 3; index++) begin
      bitmap_read(index, word);
      if (word !== 64'hFFFF_FFFF_FFFF_FFFF) begin
        fail($sformatf("bitmap word %0d reads %h after the window", index, word));
      end
    end

    // Chunk 32,767 is the last of bitmap word 511 and chunk 32,768 the first
    // of word 512, which is bit 0 of the other macro. The sweep skips the
    // 32,767 chunks below them, reads both words and sets both bits.
    run_window(SC_HALVES, "chunks on both sides of the bitmap halves");
    bitmap_read(511, word);
    if (word !== 64'hFFFF_FFFF_FFFF_FFFF) begin
      fail($sformatf("bitmap word 511 reads %h after chunk 32767 was cloned", word));
    end
    bitmap_read(512, word);
    if (word !== 64'hFFFF_FFFF_FFFF_FFFF) begin
      fail($sformatf("bitmap word 512 reads %h after chunk 32768 was cloned", word));
    end
  endtask

  // ------------------------------------------------------------ resets
  task automatic presetn_mid_access(input int parity);
    logic [31:0] value;
    logic [31:0] rdata;
    bit          slverr;

    // an interrupt set after a write-1-to-clear, which a repeated write would lose
    apb_wr(REG_STATUS, STICKY_MASK);
    apb_wr(REG_IRQ_STATUS, 32'h7);
    inject_orphan_source();
    wait_drive_idle(2000);
    wait_clk(10);
    apb_expect(REG_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS.ERROR from an orphan");
    apb_wr(REG_STATUS, STICKY_MASK);
    if ((apb_since_reset % 2) == parity) begin
      apb_rd(REG_ID, value);
    end
    apb_wr(REG_IRQ_STATUS, 32'h2);
    inject_orphan_source();
    wait_drive_idle(2000);
    wait_clk(10);

    // presetn during the access phase of a read
    fork
      apb_rw(1'b0, REG_ID, 32'd0, rdata, slverr);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #7.1;
        presetn = 1'b0;
      end
    join
    apb_since_reset = 0;
    repeat (5) @(posedge pclk);
    if (apb_ready !== 1'b0) begin
      fail("apb_ready high while presetn is low");
    end
    #2.2;
    presetn = 1'b1;

    // the first access after the reset
    apb_rd(REG_IRQ_STATUS, value);
    if (value[1] !== 1'b1) begin
      fail($sformatf("IRQ_STATUS %h after presetn: the interrupt was lost (parity %0d)", value,
                     parity));
    end

    // presetn during the access phase of a write
    apb_wr(REG_WATCHDOG, 32'h0000_1234);
    fork
      apb_rw(1'b1, REG_WATCHDOG, 32'h0000_5678, rdata, slverr);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #5.9;
        presetn = 1'b0;
      end
    join
    apb_since_reset = 0;
    repeat (4) @(posedge pclk);
    #1.3;
    presetn = 1'b1;
    apb_rd(REG_WATCHDOG, value);
    if (value !== 32'h0000_1234 && value !== 32'h0000_5678) begin
      fail($sformatf("WATCHDOG %h after an interrupted write", value));
    end
    apb_wr(REG_WATCHDOG, 32'd0);
    apb_expect(REG_WATCHDOG, 32'hFFFF_FFFF, 32'd0, "WATCHDOG after presetn");
    apb_wr(REG_IRQ_STATUS, 32'h7);
    apb_wr(REG_STATUS, STICKY_MASK);
  endtask

  task automatic test_reset();
    logic [63:0] word;
    bit          complete;
    logic [31:0] value;
    logic [31:0] rdata;
    bit          slverr;
    int          count_before;
    int          waited;
    default_traffic();

    // core reset in the middle of a spare sector
    spw_ready_pct = 60;
    program_window(SC_RESET, 1'b1);
    start_clone(1'b1);
    waited = 0;
    while (!(spw_beat >= 10 && spw_sectors >= 11)) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > 20000) begin
        fatal("no spare sector to interrupt");
      end
    end
    #2.7;
    rst_n = 1'b0;
    wait_clk(3);

    // APB completes at once with an error while the core is in reset
    apb_rw(1'b0, REG_ID, 32'd0, rdata, slverr);
    if (!slverr || rdata !== 32'd0) begin
      fail($sformatf("APB read during core reset: slverr %0d data %h", slverr, rdata));
    end

    // a host write and an orphan source sector wait for the first cycle after reset
    host_write(48'h0000_0008_4000, HOST_GOOD);
    wait_clk(2);
    mirror_now = 1'b0;
    count_before = host_accepted;
    #1.9;
    rst_n = 1'b1;
    @(posedge clk);
    inject_orphan_source();
    waited = 0;
    while (host_accepted == count_before) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > 200) begin
        fatal("host write offered at reset release never accepted");
      end
    end
    wait_drive_idle(200);
    wait_clk(10);
    if (spw_valid === 1'b1) begin
      fail("a sector on the spare after core reset, with MIRROR 0");
    end
    apb_expect(REG_CTRL, 32'hF, 32'h0, "CTRL after core reset");
    apb_expect(REG_CNT_HOST, 32'hFFFF_FFFF, 32'd0, "CNT_HOST after core reset");
    apb_expect(REG_PEERS, 32'hF, 32'd2, "PEERS after core reset");
    apb_expect(REG_WINDOW_CHUNKS, 32'h1_FFFF, 32'd0, "WINDOW_CHUNKS after core reset");
    apb_expect(REG_STATUS, STICKY_MASK | 32'h3, 32'd1 << ERR_SRC_ORPHAN,
               "STATUS after core reset and an orphan");

    // A chunk bit set before the reset needs all eight sectors fully on the spare.
    bitmap_read(0, word);
    for (int chunk = 0; chunk < win_chunks; chunk++) begin
      complete = 1'b1;
      for (int sector = 0; sector < 8; sector++) begin
        complete = complete && clone_written[chunk * 8 + sector];
      end
      if (complete && !word[chunk]) begin
        fail($sformatf("chunk %0d complete before the core reset, but its bit is clear", chunk));
      end
      if (word[chunk]) begin
        for (int sector = 0; sector < 8; sector++) begin
          if (!clone_written[chunk * 8 + sector]) begin
            fail($sformatf("chunk %0d bit set after core reset, but offset %0d never completed",
                           chunk, chunk * 8 + sector));
          end
        end
      end
    end
    $display("reset: bitmap word 0 after core reset %h", word);

    // the clone starts again from a cleared bitmap
    spw_ready_pct = 100;
    run_window(SC_RESET, "clone after core reset");

    // presetn alone while the clone runs
    spw_ready_pct = 70;
    program_window(SC_RESET, 1'b1);
    start_clone(1'b1);
    wait_sreq(4, 4000);
    count_before = spw_sectors;
    #3.3;
    presetn = 1'b0;
    repeat (60) begin
      @(posedge pclk);
      if (apb_ready !== 1'b0) begin
        fail("apb_ready high while presetn is low");
      end
    end
    if (spw_sectors == count_before) begin
      fail("the clone stopped while presetn was low");
    end
    #1.1;
    presetn = 1'b1;
    apb_expect(REG_ID, 32'hFFFF_FF00, ID_VALUE, "first access after presetn");
    wait_done(40000, "clone across presetn");
    wait_idle(2000, "clone across presetn");
    check_window_complete("clone across presetn");
    check_counters(SC_RESET, 0, "clone across presetn");
    spw_ready_pct = 100;

    // presetn in the middle of an access, after odd and even access counts
    presetn_mid_access(0);
    presetn_mid_access(1);

    // each reset in the extra cycles of a BIST_SIG read
    inject_orphan_source();
    wait_drive_idle(2000);
    wait_clk(10);
    build_signature_model();
    crossing_calibrate(32'h2, 8, "reset");
    signature_read(12, "BIST_SIG read before the resets");
    signature_read_cut(1'b0, 1, "presetn in the first extra cycle");
    signature_read_cut(1'b0, 2, "presetn in the second extra cycle");
    signature_read_cut(1'b1, 1, "rst_n in the first extra cycle");
    signature_read_cut(1'b1, 2, "rst_n in the second extra cycle");
    $display("reset: %0d BIST_SIG reads checked with their answer edge, %0d IRQ_ENABLE writes timed",
             signature_reads, crossing_writes);

    // core reset in the middle of an access
    apb_wr(REG_APP_TAG, 32'h0000_1111);
    fork
      apb_rw(1'b1, REG_APP_TAG, 32'h0000_2222, rdata, slverr);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #5.3;
        rst_n = 1'b0;
      end
    join
    wait_clk(6);
    #0.7;
    rst_n = 1'b1;

    // An access in the first pclk cycle after the core reset is either made
    // once or refused without effect.
    apb_rw(1'b1, REG_APP_TAG, 32'h0000_4444, rdata, slverr);
    apb_rd_retry(REG_APP_TAG, value);
    if (value !== (slverr ? 32'd0 : 32'h0000_4444)) begin
      fail($sformatf("REBUILD_APP_TAG %h after a first write with slverr %0d", value, slverr));
    end
    apb_expect(REG_ID, 32'hFFFF_FF00, ID_VALUE, "access after core reset");
    apb_wr(REG_APP_TAG, 32'h0000_3333);
    apb_expect(REG_APP_TAG, 32'hFFFF, 32'h3333, "REBUILD_APP_TAG written after core reset");
    run_window(SC_REBUILD_P2, "clone after the last reset");
  endtask

  // ------------------------------------------------------------ memory BIST
  task automatic raise_bist_mode(input int stream, input string what);
    int waited;
    logic [31:0] value;
    default_traffic();
    spw_ready_pct = 50;
    set_mirror(1'b1);
    program_window(SC_BIST, 1'b1);
    host_gen_base   = 48'h0000_0009_8000;
    host_gen_span   = 64;
    host_gen_random = 1'b0;
    host_gap_pct    = 30;
    host_gen_on     = 1'b1;
    peer_delay      = 40;
    if (stream == 4) begin
      src_delay = 300;
    end
    start_clone(1'b1);
    waited = 0;
    forever begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > 40000) begin
        fatal($sformatf("%s: the stream never reached mid sector", what));
      end
      if (stream == 0 && src_active && src_beat == 12) break;
      if (stream == 1 && peer_active && peer_beat == 12) break;
      if (stream == 2 && host_active && host_beat == 12) break;
      if (stream == 3 && spw_beat == 10) break;
      if (stream == 4 && src_queue.size() >= 2 && !src_active && sreq_cycle_of[1] >= 0) break;
    end
    #1.7;
    bist_mode = 1'b1;
    host_gen_on = 1'b0;
    host_queue.delete();

    // outstanding requests are answered before BIST takes over
    waited = 0;
    forever begin
      apb_rd(REG_STATUS, value);
      if (value[ST_BIST_READY]) break;
      waited = waited + 1;
      if (waited > 2000) begin
        fatal($sformatf("%s: BIST never became ready", what));
      end
    end
    if (src_queue.size() != 0 || src_active || peer_queue.size() != 0 || peer_active) begin
      fail($sformatf("%s: BIST ready with requests unanswered (%0d source, %0d rebuild)", what,
                     src_queue.size(), peer_queue.size()));
    end
    if (host_active) begin
      fail($sformatf("%s: BIST ready in the middle of a host sector", what));
    end
    if (spw_beat != 0) begin
      fail($sformatf("%s: BIST ready in the middle of a spare sector", what));
    end
    if (!value[ERR_BIST_ABORT]) begin
      fail($sformatf("%s: STATUS.ERR_BIST_ABORT not set", what));
    end
    check_host_complete(what);
    quiet_expected = 1'b1;
    bist_hold = 1'b1;
    wait_clk(50);
  endtask

  task automatic lower_bist_mode(input string what);
    quiet_expected = 1'b0;
    bist_hold = 1'b0;
    bist_mode = 1'b0;
    wait_clk(10);
    apb_expect(REG_CTRL, 32'h2, 32'h0, {what, ": CLONE after BIST"});
    apb_wr(REG_STATUS, STICKY_MASK);
  endtask

  // ------------------------------------------------------------ signature model
  // Collar signatures after each number of compressed March reads, for the
  // polynomials x^32 + x^7 + x^6 + x^2 + 1 and x^64 + x^4 + x^3 + x + 1.
  // Every read returns all zeros or all ones, and the elements read 0, 1, 0,
  // 1 and 0 in turn.
  localparam int MARCH_WORDS    = 512;
  localparam int MARCH_READS    = 5 * MARCH_WORDS;
  localparam int MARCH_RUN      = 5131;
  localparam int SIGNATURE_WORDS = 16;

  logic [31:0] model_narrow [0:MARCH_READS];
  logic [63:0] model_wide   [0:MARCH_READS];
  bit          model_built  = 1'b0;

  function automatic void build_signature_model();
    logic [31:0] narrow;
    logic [63:0] wide;
    bit          ones;
    narrow = '0;
    wide   = '0;
    model_narrow[0] = narrow;
    model_wide[0]   = wide;
    for (int read = 0; read < MARCH_READS; read++) begin
      ones   = ((read / MARCH_WORDS) % 2) == 1;
      narrow = {narrow[30:0], 1'b0} ^ (narrow[31] ? 32'h0000_00C5 : 32'd0) ^ {32{ones}};
      wide   = {wide[62:0], 1'b0} ^ (wide[63] ? 64'h0000_0000_0000_001B : 64'd0) ^ {64{ones}};
      model_narrow[read + 1] = narrow;
      model_wide[read + 1]   = wide;
    end
    for (int word = 0; word < SIGNATURE_WORDS; word++) begin
      signature_word_reads[word] = 0;
      signature_word_march[word] = 0;
    end
    if (bist_sigs[0] !== 32'd1) begin
      fatal("tests/cases/bist.hex holds no signatures");
    end
    for (int word = 0; word < SIGNATURE_WORDS; word++) begin
      if (final_signature(word) !== bist_sigs[1 + word]) begin
        fatal($sformatf("signature model ends at %h for word %0d, tests/cases/bist.hex has %h",
                        final_signature(word), word, bist_sigs[1 + word]));
      end
    end
    model_built = 1'b1;
  endfunction

  function automatic logic [31:0] model_word(input int word, input int reads);
    if (word < 12) begin
      return model_narrow[reads];
    end
    return word[0] ? model_wide[reads][63:32] : model_wide[reads][31:0];
  endfunction

  function automatic logic [31:0] final_signature(input int word);
    return model_word(word, MARCH_READS);
  endfunction

  // Reads held in the signatures in a cycle counted from the clear cycle.
  // March operation j runs in cycle j + 1, and a read enters its signature
  // at the fifth edge after it, so the last read is held for the four drain
  // cycles before the compare.
  function automatic int march_reads(input longint cycle_number);
    longint last;
    longint count;
    last  = cycle_number - 6;
    count = 0;
    for (int element = 1; element <= 4; element++) begin
      longint base;
      base = MARCH_WORDS + 2 * MARCH_WORDS * (element - 1);
      if (last >= base) begin
        count = count + ((last - base) / 2 + 1 < MARCH_WORDS ? (last - base) / 2 + 1 : MARCH_WORDS);
      end
    end
    if (last >= 9 * MARCH_WORDS) begin
      count = count + (last - 9 * MARCH_WORDS + 1 < MARCH_WORDS ? last - 9 * MARCH_WORDS + 1 : MARCH_WORDS);
    end
    return int'(count);
  endfunction

  // Signature word in access cycle access; 0 after a core reset with no run
  function automatic logic [31:0] signature_at(input int word, input longint access);
    if (march_start < 0) begin
      return 32'd0;
    end
    return model_word(word, march_reads(access - march_start));
  endfunction

  // ------------------------------------------------------------ timed signature reads
  int signature_reads         = 0;
  int signature_march_reads   = 0;
  int signature_late_load     = 0;
  int signature_early_answer  = 0;
  int signature_late_answer   = 0;
  int signature_word_reads [0:SIGNATURE_WORDS-1];
  int signature_word_march [0:SIGNATURE_WORDS-1];

  // A BIST_SIG read returns the signatures of its access cycle and is
  // answered at the third edge after it.
  task automatic signature_read(input int word, input string what);
    logic [31:0] rdata;
    logic [31:0] expected;
    bit          slverr;
    int          setups;
    int          readies;
    longint      access;
    longint      answer;
    longint      early;
    longint      late;
    if (crossing_writes < 4) begin
      fatal($sformatf("%s: timed BIST_SIG read before the crossing was measured", what));
    end
    apb_phase(next_phase());
    setups  = access_setups;
    readies = access_readies;
    apb_rw(1'b0, REG_BIST_SIG + 12'(4 * word), 32'd0, rdata, slverr);
    #(DRIVE_NS);
    if (access_setups != setups + 1 || access_readies != readies + 1) begin
      fail($sformatf("%s: BIST_SIG read seen with %0d setup and %0d ready edges", what,
                     access_setups - setups, access_readies - readies));
      return;
    end
    access = access_setup_edge + request_edges;
    if (march_start >= 0 && access - march_start < 8) begin
      fatal($sformatf("%s: BIST_SIG read %0d cycles after the clear cycle", what, access - march_start));
    end
    expected = signature_at(word, access);
    answer   = pclk_after(access + 3);
    early    = pclk_after(access + 2);
    late     = pclk_after(access + 4);
    if (answer < 0 || early < 0 || late < 0) begin
      fail($sformatf("%s: the answer edge of a BIST_SIG read cannot be placed", what));
      return;
    end
    if (slverr || rdata !== expected) begin
      fail($sformatf("%s: BIST_SIG word %0d in cycle %0d reads %h slverr %0d, expected %h (%0d reads compressed)",
                     what, word, access - march_start, rdata, slverr, expected,
                     march_reads(access - march_start)));
    end
    if (access_ready_pclk != answer + answer_edges) begin
      fail($sformatf("%s: BIST_SIG word %0d answered at pclk edge %0d, expected %0d for the third core edge after the access",
                     what, word, access_ready_pclk, answer + answer_edges));
    end
    signature_reads = signature_reads + 1;
    signature_word_reads[word] = signature_word_reads[word] + 1;
    if (march_start >= 0 && access - march_start < MARCH_RUN) begin
      signature_march_reads = signature_march_reads + 1;
      signature_word_march[word] = signature_word_march[word] + 1;
    end
    if (signature_at(word, access + 1) !== expected) begin
      signature_late_load = signature_late_load + 1;
    end
    if (early != answer) begin
      signature_early_answer = signature_early_answer + 1;
    end
    if (late != answer) begin
      signature_late_answer = signature_late_answer + 1;
    end
  endtask

  // ------------------------------------------------------------ BIST run on the status pins
  // stat_busy is high for exactly the cycles of the run, and stat_bist_done
  // rises as it falls. The first cycle of the run is the clear cycle.
  task automatic check_march_run(input longint after_edge, input string what);
    if (busy_rise_edge <= after_edge || busy_fall_edge <= busy_rise_edge) begin
      fail($sformatf("%s: no BIST run seen on stat_busy", what));
      return;
    end
    if (busy_fall_edge - busy_rise_edge != MARCH_RUN) begin
      fail($sformatf("%s: stat_busy high for %0d cycles, expected %0d", what,
                     busy_fall_edge - busy_rise_edge, MARCH_RUN));
    end
    if (bist_done_edge != busy_fall_edge) begin
      fail($sformatf("%s: stat_bist_done rose at edge %0d and stat_busy fell at edge %0d", what,
                     bist_done_edge, busy_fall_edge));
    end
    march_start = busy_rise_edge;
  endtask

  // ------------------------------------------------------------ signature reads around a run
  // Needs IRQ_STATUS.BIST_DONE set by the run just made, and IRQ_ENABLE 4.
  task automatic signature_checks(input longint run_after, input string what);
    longint start_access;
    int     index;
    int     waited;
    if (!model_built) begin
      build_signature_model();
    end
    check_march_run(run_after, what);
    crossing_calibrate(32'h4, 8, what);

    // after the run
    for (int word = 0; word < SIGNATURE_WORDS; word++) begin
      signature_read(word, {what, ", after the run"});
    end

    // unaligned addresses in the signature range, each followed by a word
    apb_read_error(REG_BIST_SIG + 12'h001);
    signature_read(0, {what, ", after an unaligned read"});
    apb_read_error(REG_BIST_SIG + 12'h032);
    signature_read(12, {what, ", after an unaligned read"});
    apb_read_error(REG_BIST_SIG + 12'h03F);
    signature_read(15, {what, ", after an unaligned read"});

    // a second run, every word read while the signatures change
    apb_phase(next_phase());
    write_ctrl(1'b0, 1'b0, 1'b1);
    #(DRIVE_NS);
    start_access = access_setup_edge + request_edges;
    waited = 0;
    while (busy_rise_edge <= start_access) begin
      wait_clk(1);
      waited = waited + 1;
      if (waited > 100) begin
        fatal($sformatf("%s: stat_busy never rose after BIST_START", what));
      end
    end
    march_start = busy_rise_edge;
    index = 0;
    while (stat_bist_done !== 1'b1) begin
      crossing_write(32'h4, what);
      signature_read(index % SIGNATURE_WORDS, {what, ", during the March"});
      index = index + 1;
      if (index > 400) begin
        fatal($sformatf("%s: second BIST run never finished", what));
      end
    end
    check_march_run(start_access, {what, ", second run"});
    $display("%s: BIST_START made in cycle %0d, clear cycle %0d, first cycle with DONE %0d (%0d cycles after the start)",
             what, start_access, march_start, bist_done_edge, bist_done_edge - start_access);
    apb_expect(REG_BIST_STATUS, 32'h3FFF_0007, 32'h1, {what, ": BIST_STATUS after the second run"});
    for (int word = 0; word < SIGNATURE_WORDS; word++) begin
      signature_read(word, {what, ", after the second run"});
    end
    apb_wr(REG_IRQ_ENABLE, 32'h4);
  endtask

  task automatic signature_summary(input string what);
    $display("%s: %0d BIST_SIG reads checked with their answer edge, %0d during March runs, %0d IRQ_ENABLE writes timed; %0d would show group words loaded one edge late, %0d an answer one cycle early, %0d one cycle late",
             what, signature_reads, signature_march_reads, crossing_writes, signature_late_load,
             signature_early_answer, signature_late_answer);
    for (int word = 0; word < SIGNATURE_WORDS; word++) begin
      if (signature_word_march[word] < 2 || signature_word_reads[word] < 4) begin
        fail($sformatf("%s: BIST_SIG word %0d read %0d times, %0d during a March", what, word,
                       signature_word_reads[word], signature_word_march[word]));
      end
    end
    if (signature_late_load < 8 || signature_early_answer < 4 || signature_late_answer < 4) begin
      fail($sformatf("%s: too few BIST_SIG reads that tell a shifted load or answer apart", what));
    end
  endtask

  // ------------------------------------------------------------ resets in a signature read
  // The reset asserts in the first or second of the two extra cycles, and
  // the next access starts in the first pclk cycle after its release.
  task automatic signature_read_cut(input bit core, input int extra, input string what);
    logic [31:0] rdata;
    logic [31:0] value;
    bit          slverr;
    int          setups;
    longint      access;
    apb_phase(next_phase());
    setups = access_setups;
    access = -1;
    fork
      apb_rw(1'b0, REG_BIST_SIG + 12'h030, 32'd0, rdata, slverr);
      begin
        wait (access_setups != setups);
        access = access_setup_edge + request_edges;
        wait (core_edges == access + extra);
        #(0.8 * clk_half_ns);
        if (core) begin
          rst_n = 1'b0;
        end else begin
          presetn = 1'b0;
        end
        $display("%s: asserted in cycle %0d of a BIST_SIG read made in cycle %0d", what,
                 core_edges + 1, access);
      end
    join
    if (core) begin
      if (!slverr || rdata !== 32'd0) begin
        fail($sformatf("%s: read cut by rst_n gives slverr %0d data %h, expected slverr with data 0",
                       what, slverr, rdata));
      end
      wait_clk(6);
      #0.7;
      rst_n = 1'b1;
      apb_rw(1'b1, REG_APP_TAG, 32'h0000_5A5A, rdata, slverr);
      if (!slverr) begin
        fail($sformatf("%s: write in the first pclk cycle after rst_n not refused", what));
      end
      wait_clk(10);
      apb_rd_retry(REG_APP_TAG, value);
      if (value !== 32'd0) begin
        fail($sformatf("%s: REBUILD_APP_TAG %h after a refused first write", what, value));
      end
    end else begin
      apb_since_reset = 0;
      repeat (5) begin
        @(posedge pclk);
        if (apb_ready !== 1'b0) begin
          fail($sformatf("%s: apb_ready high while presetn is low", what));
        end
      end
      #2.2;
      presetn = 1'b1;
      apb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, {what, ": first access after presetn"});
    end
    signature_read(12, {what, ", next BIST_SIG read"});
  endtask

  task automatic bist_pass(input string what);
    logic [31:0] value;
    logic [31:0] expected;
    int          waited;
    bit          running;
    longint      run_after;
    apb_wr(REG_IRQ_ENABLE, 32'h4);
    apb_wr(REG_IRQ_STATUS, 32'h7);
    run_after = core_edges;
    write_ctrl(1'b0, 1'b0, 1'b1);
    waited = 0;
    running = 1'b0;
    forever begin
      apb_rd(REG_BIST_STATUS, value);
      if (value[2]) begin
        running = 1'b1;
      end
      if (value[0]) break;
      waited = waited + 1;
      if (waited > 2000) begin
        fatal($sformatf("%s: BIST never finished", what));
      end
    end
    if (!running) begin
      fail($sformatf("%s: BIST_STATUS.RUNNING never seen", what));
    end
    if (value[1] || value[2] || value[29:16] != 14'd0) begin
      fail($sformatf("%s: BIST failed or still running, BIST_STATUS %h", what, value));
    end
    if (stat_bist_done !== 1'b1 || stat_bist_fail !== 1'b0) begin
      fail($sformatf("%s: BIST pins done %b fail %b", what, stat_bist_done, stat_bist_fail));
    end
    apb_expect(REG_IRQ_STATUS, 32'h4, 32'h4, {what, ": IRQ_STATUS.BIST_DONE"});
    if (stat_irq !== 1'b1) begin
      fail($sformatf("%s: stat_irq low after BIST with its interrupt enabled", what));
    end
    for (int i = 0; i < 16; i++) begin
      apb_rd(REG_BIST_SIG + 12'(4 * i), value);
      expected = bist_sigs[1 + i];
      if (bist_sigs[0] == 32'd1 && value !== expected) begin
        fail($sformatf("%s: BIST signature word %0d reads %h, expected %h", what, i, value,
                       expected));
      end
    end
    signature_checks(run_after, what);
    apb_write_check(REG_BIST_SIG, 32'h0, 1'b1);
    apb_wr(REG_IRQ_STATUS, 32'h7);
    apb_wr(REG_IRQ_ENABLE, 32'h0);
  endtask

  task automatic test_bist();
    logic [31:0] value;
    int          waited;
    default_traffic();
    apb_write_check(REG_CTRL, 32'h8, 1'b1);
    apb_expect(REG_BIST_STATUS, 32'hF, 32'h0, "BIST_STATUS before BIST");

    // from idle: no abort, then the March C- pass
    #3.1;
    bist_mode = 1'b1;
    waited = 0;
    forever begin
      apb_rd(REG_STATUS, value);
      if (value[ST_BIST_READY]) break;
      waited = waited + 1;
      if (waited > 200) begin
        fatal("BIST never became ready from idle");
      end
    end
    if (value[ERR_BIST_ABORT]) begin
      fail("ERR_BIST_ABORT set by bist_mode rising while idle");
    end
    apb_expect(REG_BIST_STATUS, 32'h8, 32'h8, "BIST_STATUS.READY");
    quiet_expected = 1'b1;
    bist_hold = 1'b1;

    // in BIST mode a CTRL write sets MIRROR, and no other register does
    apb_wr(REG_CTRL, 32'h1);
    apb_wr(REG_IRQ_ENABLE, 32'h0);
    apb_wr(REG_WATCHDOG, 32'h0);
    apb_expect(REG_CTRL, 32'h3, 32'h1, "MIRROR after writes to other registers in BIST mode");
    apb_wr(REG_CTRL, 32'h0);
    apb_wr(REG_WATCHDOG, 32'h1);
    apb_wr(REG_APP_TAG, 32'h1);
    apb_expect(REG_CTRL, 32'h3, 32'h0, "MIRROR after writes of 1 to other registers in BIST mode");
    apb_wr(REG_WATCHDOG, 32'h0);
    apb_wr(REG_APP_TAG, 32'h0);

    bist_pass("BIST from idle");
    lower_bist_mode("BIST from idle");
    if (stat_bist_done !== 1'b1) begin
      fail("BIST result lost when bist_mode fell");
    end

    // A core reset returns the BIST result to its reset value. The reset
    // asserts asynchronously, so the pins fall before the next clock edge.
    #2.3;
    rst_n = 1'b0;
    #0.6;
    if (stat_bist_done !== 1'b0 || stat_bist_fail !== 1'b0) begin
      fail($sformatf("BIST pins done %b fail %b as the core reset asserts", stat_bist_done,
                     stat_bist_fail));
    end
    wait_clk(4);
    if (stat_bist_done !== 1'b0 || stat_bist_fail !== 1'b0) begin
      fail($sformatf("BIST pins done %b fail %b during a core reset", stat_bist_done,
                     stat_bist_fail));
    end
    #0.9;
    rst_n = 1'b1;
    mirror_now = 1'b0;
    wait_clk(30);
    apb_expect(REG_BIST_STATUS, 32'hFFFF_FFFF, 32'h0, "BIST_STATUS after a core reset");
    if (stat_bist_done !== 1'b0) begin
      fail("stat_bist_done set after a core reset");
    end
    set_mirror(1'b0);
    run_window(SC_BIST, "clone after BIST from idle");

    // bist_mode rising in the middle of a sector on each stream
    raise_bist_mode(0, "bist_mode mid source sector");
    lower_bist_mode("source");
    raise_bist_mode(1, "bist_mode mid peer sector");
    lower_bist_mode("peer");
    raise_bist_mode(2, "bist_mode mid host sector");
    lower_bist_mode("host");
    raise_bist_mode(4, "bist_mode with source reads outstanding");
    lower_bist_mode("source reads");
    raise_bist_mode(3, "bist_mode mid spare sector");
    bist_pass("BIST after a drain");

    // bist_mode falling during a run stops it
    write_ctrl(1'b0, 1'b0, 1'b1);
    wait_clk(400);
    apb_expect(REG_BIST_STATUS, 32'h7, 32'h4, "BIST_STATUS while running");
    lower_bist_mode("BIST cut short");
    apb_expect(REG_BIST_STATUS, 32'h7, 32'h0, "BIST_STATUS after bist_mode fell during a run");

    // the engine clones correctly after BIST
    apb_wr(REG_IRQ_STATUS, 32'h7);
    set_mirror(1'b0);
    default_traffic();
    run_window(SC_BIST, "clone after BIST");
    signature_summary("bist");
  endtask

  // ------------------------------------------------------------ registers
  // A mirrored host sector makes the engine busy around the cycle in which
  // the core makes the BITMAP_DATA_HI write, about four core edges after the
  // setup sample. Host sectors never refuse an idle-only write, so the write
  // is made without an error either way.
  task automatic bitmap_write_race(input int delay, inout int made, inout int busy_writes);
    logic [63:0] previous;
    logic [63:0] value;
    logic [63:0] readback;
    logic [31:0] rdata;
    bit          slverr;
    bit          finished;
    bit          busy_seen;
    int          setups;
    int          after_setup;
    previous = {32'h0F0F_0000, 32'hA5A5_0000} | 64'(delay);
    value    = ~previous;
    wait_idle(2000, "before an idle-only bitmap write");
    bitmap_write(7, previous);
    apb_wr(REG_BITMAP_LO, value[31:0]);

    finished    = 1'b0;
    busy_seen   = 1'b0;
    setups      = access_setups;
    after_setup = 0;
    fork
      begin
        apb_rw(1'b1, REG_BITMAP_HI, value[63:32], rdata, slverr);
        finished = 1'b1;
      end
      begin
        wait_clk(delay);
        host_write(48'h0000_000A_0000 + 48'(delay), HOST_GOOD);
      end
      while (!finished) begin
        @(posedge clk);
        if (access_setups > setups) begin
          after_setup = after_setup + 1;
          if (after_setup >= 3 && after_setup <= 6 && stat_busy === 1'b1) begin
            busy_seen = 1'b1;
          end
        end
      end
    join
    wait_host_drained(4000);
    wait_idle(2000, "after an idle-only bitmap write");

    bitmap_read(7, readback);
    if (slverr) begin
      fail($sformatf("BITMAP_DATA_HI write %0d cycles before a host sector refused with apb_slverr, but host sectors never refuse an idle-only write",
                     delay));
    end else begin
      made = made + 1;
      if (busy_seen) begin
        busy_writes = busy_writes + 1;
      end
    end
    if (readback !== (slverr ? previous : value)) begin
      fail($sformatf("BITMAP_DATA_HI write %0d cycles before a host sector: slverr %0d, and the word reads %h after %h",
                     delay, slverr, readback, previous));
    end
  endtask

  task automatic test_regs();
    logic [31:0] value;
    logic [63:0] word;
    logic [11:0] unmapped [0:9];
    int          made;
    int          busy_writes;
    default_traffic();

    // reset values
    apb_expect(REG_ID, 32'hFFFF_FF00, ID_VALUE, "ID");
    apb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL reset value");
    apb_expect(REG_STATUS, 32'hFFFF_FFFF, 32'd0, "STATUS reset value");
    apb_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'd0, "IRQ_ENABLE reset value");
    apb_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'd0, "IRQ_STATUS reset value");
    apb_expect(REG_WINDOW_BASE_LO, 32'hFFFF_FFFF, 32'd0, "WINDOW_BASE_LO reset value");
    apb_expect(REG_WINDOW_BASE_HI, 32'hFFFF_FFFF, 32'd0, "WINDOW_BASE_HI reset value");
    apb_expect(REG_WINDOW_CHUNKS, 32'hFFFF_FFFF, 32'd0, "WINDOW_CHUNKS reset value");
    apb_expect(REG_PEERS, 32'hFFFF_FFFF, 32'd2, "PEERS reset value");
    apb_expect(REG_APP_TAG, 32'hFFFF_FFFF, 32'd0, "REBUILD_APP_TAG reset value");
    apb_expect(REG_WATCHDOG, 32'hFFFF_FFFF, 32'd0, "WATCHDOG reset value");
    apb_expect(REG_SWEEP_POS, 32'hFFFF_FFFF, 32'd0, "SWEEP_POS reset value");
    apb_expect(REG_PROGRESS, 32'hFFFF_FFFF, 32'd0, "PROGRESS reset value");
    for (int i = 0; i < 6; i++) begin
      apb_expect(REG_CNT_DIRECT + 12'(4 * i), 32'hFFFF_FFFF, 32'd0, "counter reset value");
    end
    apb_expect(REG_BITMAP_INDEX, 32'hFFFF_FFFF, 32'd0, "BITMAP_INDEX reset value");
    apb_expect(REG_BIST_STATUS, 32'hFFFF_FFFF, 32'd0, "BIST_STATUS reset value");

    // read and write
    apb_wr(REG_WINDOW_BASE_LO, 32'hA5A5_5A5A);
    apb_expect(REG_WINDOW_BASE_LO, 32'hFFFF_FFFF, 32'hA5A5_5A5A, "WINDOW_BASE_LO");
    apb_wr(REG_WINDOW_BASE_HI, 32'h0000_C3C3);
    apb_expect(REG_WINDOW_BASE_HI, 32'hFFFF_FFFF, 32'h0000_C3C3, "WINDOW_BASE_HI");
    apb_wr(REG_WINDOW_CHUNKS, 32'd65536);
    apb_expect(REG_WINDOW_CHUNKS, 32'hFFFF_FFFF, 32'd65536, "WINDOW_CHUNKS 65536");
    apb_write_check(REG_WINDOW_CHUNKS, 32'd65537, 1'b1);
    apb_expect(REG_WINDOW_CHUNKS, 32'hFFFF_FFFF, 32'd65536, "WINDOW_CHUNKS after 65537");
    apb_wr(REG_PEERS, 32'd15);
    apb_expect(REG_PEERS, 32'hFFFF_FFFF, 32'd15, "PEERS 15");
    apb_write_check(REG_PEERS, 32'd1, 1'b1);
    apb_write_check(REG_PEERS, 32'd0, 1'b1);
    apb_write_check(REG_PEERS, 32'd16, 1'b1);
    apb_expect(REG_PEERS, 32'hFFFF_FFFF, 32'd15, "PEERS after bad values");
    apb_wr(REG_APP_TAG, 32'h0000_BEEF);
    apb_expect(REG_APP_TAG, 32'hFFFF_FFFF, 32'h0000_BEEF, "REBUILD_APP_TAG");
    apb_wr(REG_WATCHDOG, 32'hDEAD_BEEF);
    apb_expect(REG_WATCHDOG, 32'hFFFF_FFFF, 32'hDEAD_BEEF, "WATCHDOG");
    apb_wr(REG_WATCHDOG, 32'd0);
    apb_wr(REG_IRQ_ENABLE, 32'h5);
    apb_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h5, "IRQ_ENABLE");
    apb_wr(REG_IRQ_ENABLE, 32'h0);
    apb_wr(REG_CTRL, 32'h1);
    apb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL.MIRROR");
    apb_wr(REG_WATCHDOG, 32'd0);
    apb_wr(REG_IRQ_ENABLE, 32'h0);
    apb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL.MIRROR after writes to other registers");
    apb_wr(REG_CTRL, 32'h0);
    apb_wr(REG_APP_TAG, 32'h1);
    apb_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL.MIRROR after a write of 1 to another register");
    apb_wr(REG_APP_TAG, 32'h0);

    // read-only registers, unmapped and unaligned addresses
    apb_write_check(REG_SWEEP_POS, 32'h1, 1'b1);
    apb_write_check(REG_PROGRESS, 32'h1, 1'b1);
    apb_write_check(REG_CNT_DIRECT, 32'h1, 1'b1);
    apb_write_check(REG_CNT_SKIPPED, 32'h1, 1'b1);
    apb_write_check(REG_BIST_STATUS, 32'h1, 1'b1);
    apb_write_check(REG_ID, 32'h1, 1'b1);
    apb_write_check(REG_CTRL, 32'h8, 1'b1);
    apb_expect(REG_CNT_DIRECT, 32'hFFFF_FFFF, 32'd0, "CNT_DIRECT after a refused write");
    unmapped[0] = 12'h048;
    unmapped[1] = 12'h04C;
    unmapped[2] = 12'h05C;
    unmapped[3] = 12'h064;
    unmapped[4] = 12'h07C;
    unmapped[5] = 12'h0C0;
    unmapped[6] = 12'h0F8;
    unmapped[7] = 12'h100;
    unmapped[8] = 12'hFFC;
    unmapped[9] = 12'h002;
    for (int i = 0; i < 10; i++) begin
      apb_read_error(unmapped[i]);
      apb_write_check(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end
    apb_read_error(12'h011);
    apb_write_check(12'h013, 32'h1, 1'b1);
    apb_expect(REG_WINDOW_BASE_LO, 32'hFFFF_FFFF, 32'hA5A5_5A5A,
               "WINDOW_BASE_LO after an unaligned write");

    // bitmap words in both macros
    bitmap_write(0, 64'h0123_4567_89AB_CDEF);
    bitmap_write(1, 64'hFEDC_BA98_7654_3210);
    bitmap_write(511, 64'hAAAA_5555_FFFF_0000);
    bitmap_write(512, 64'h5555_AAAA_0000_FFFF);
    bitmap_write(1023, 64'h8000_0000_0000_0001);
    apb_expect(REG_BITMAP_INDEX, 32'hFFFF_FFFF, 32'd1023, "BITMAP_INDEX");
    bitmap_read(0, word);
    if (word !== 64'h0123_4567_89AB_CDEF) fail($sformatf("bitmap word 0 reads %h", word));
    bitmap_read(1, word);
    if (word !== 64'hFEDC_BA98_7654_3210) fail($sformatf("bitmap word 1 reads %h", word));
    bitmap_read(511, word);
    if (word !== 64'hAAAA_5555_FFFF_0000) fail($sformatf("bitmap word 511 reads %h", word));
    bitmap_read(512, word);
    if (word !== 64'h5555_AAAA_0000_FFFF) fail($sformatf("bitmap word 512 reads %h", word));
    bitmap_read(1023, word);
    if (word !== 64'h8000_0000_0000_0001) fail($sformatf("bitmap word 1023 reads %h", word));
    write_ctrl(1'b0, 1'b1, 1'b0);
    apb_expect(REG_CTRL, 32'h4, 32'h4, "CTRL.BITMAP_CLEAR while clearing");
    if (stat_busy !== 1'b1) begin
      fail("stat_busy low while the bitmap clears");
    end
    wait_idle(4000, "bitmap clear");
    apb_expect(REG_CTRL, 32'h4, 32'h0, "CTRL.BITMAP_CLEAR after clearing");
    bitmap_read(0, word);
    if (word !== 64'd0) fail($sformatf("bitmap word 0 reads %h after clear", word));
    bitmap_read(1023, word);
    if (word !== 64'd0) fail($sformatf("bitmap word 1023 reads %h after clear", word));
    bitmap_read(512, word);
    if (word !== 64'd0) fail($sformatf("bitmap word 512 reads %h after clear", word));

    // idle-only bitmap write against a host sector arriving
    set_mirror(1'b1);
    made = 0;
    busy_writes = 0;
    for (int delay = 0; delay < 24; delay++) begin
      bitmap_write_race(delay, made, busy_writes);
    end
    $display("regs: %0d bitmap writes made as a host sector arrived, %0d of them with stat_busy high at the access",
             made, busy_writes);
    if (busy_writes == 0 || busy_writes == made) begin
      fail("the host sectors never crossed the core's access of BITMAP_DATA_HI");
    end
    check_host_complete("host sectors against a bitmap write");
    set_mirror(1'b0);

    // idle-only registers while busy
    src_delay = 400;
    program_window(SC_HOSTGOOD, 1'b1);
    start_clone(1'b1);
    wait_sreq(0, 2000);
    if (stat_busy !== 1'b1) begin
      fail("stat_busy low during a clone");
    end
    apb_expect(REG_STATUS, 32'h3, 32'h1, "STATUS.BUSY during a clone");
    apb_write_check(REG_WINDOW_BASE_LO, 32'h1234_0000, 1'b1);
    apb_write_check(REG_WINDOW_BASE_HI, 32'h0000_0001, 1'b1);
    apb_write_check(REG_WINDOW_CHUNKS, 32'd5, 1'b1);
    apb_write_check(REG_PEERS, 32'd7, 1'b1);
    apb_write_check(REG_CTRL, 32'h6, 1'b1);
    apb_write_check(REG_BITMAP_HI, 32'h0, 1'b1);
    apb_expect(REG_WINDOW_BASE_LO, 32'hFFFF_FFFF, win_base[31:0], "WINDOW_BASE_LO while busy");
    apb_expect(REG_WINDOW_CHUNKS, 32'hFFFF_FFFF, 32'(win_chunks), "WINDOW_CHUNKS while busy");
    apb_expect(REG_PEERS, 32'hFFFF_FFFF, 32'(win_peers), "PEERS while busy");
    apb_wr(REG_APP_TAG, 32'(win_app));
    apb_rd(REG_SWEEP_POS, value);
    if (value == 32'd0 || value > 32'd8) begin
      fail($sformatf("SWEEP_POS %0d during a clone", value));
    end
    wait_done(20000, "registers while busy");
    wait_idle(2000, "registers while busy");
    check_window_complete("registers while busy");
    check_counters(SC_HOSTGOOD, 0, "registers while busy");
    apb_expect(REG_STATUS, 32'h7, 32'h2, "STATUS.DONE after a clone");
    if (stat_done !== 1'b1 || stat_busy !== 1'b0) begin
      fail("status pins after a clone");
    end

    // the next start restarts the window and clears the counters
    src_delay = 2;
    write_ctrl(1'b0, 1'b0, 1'b0);
    bitmap_write(0, 64'd0);
    start_clone(1'b1);
    wait_clk(3);
    wait_done(20000, "restart after DONE");
    wait_idle(2000, "restart after DONE");
    check_window_complete("restart after DONE");
    check_counters(SC_HOSTGOOD, 0, "restart after DONE");
  endtask

  // ------------------------------------------------------------ random traffic
  task automatic test_random();
    logic [31:0] value;
    logic [31:0] total;
    int          seed;
    default_traffic();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    src_delay       = $urandom_range(0, 40);
    src_gap_pct     = $urandom_range(5, 40);
    peer_delay      = $urandom_range(0, 80);
    peer_gap_pct    = $urandom_range(5, 40);
    peer_interleave = $urandom_range(0, 1);
    host_gap_pct    = $urandom_range(10, 60);
    spw_ready_pct   = $urandom_range(40, 90);
    sreq_ready_pct  = $urandom_range(30, 90);
    rreq_ready_pct  = $urandom_range(30, 90);
    $display("random: seed %0d src %0d/%0d%% peer %0d/%0d%% interleave %0d host gaps %0d%% spw %0d%% sreq %0d%% rreq %0d%%",
             seed, src_delay, src_gap_pct, peer_delay, peer_gap_pct, peer_interleave,
             host_gap_pct, spw_ready_pct, sreq_ready_pct, rreq_ready_pct);
    set_mirror(1'b1);
    program_window(SC_RANDOM, 1'b1);
    host_gen_base      = 48'(win_base - 64'd32);
    host_gen_span      = 128;
    host_gen_random    = 1'b1;
    host_gen_fault_pct = 10;
    host_gen_on        = 1'b1;
    start_clone(1'b1);
    wait_done(400000, "random traffic");
    host_gen_on = 1'b0;
    wait_host_drained(40000);
    wait_idle(4000, "random traffic");
    check_window_complete("random traffic");
    check_host_complete("random traffic");
    apb_rd(REG_CNT_DIRECT, value);
    total = value;
    apb_rd(REG_CNT_REBUILT, value);
    total = total + value;
    apb_rd(REG_CNT_UNRECOV, value);
    total = total + value;
    if (value > scenario_word(SC_RANDOM, 15)) begin
      fail($sformatf("random traffic: %0d unrecoverable sectors, at most %0d expected", value,
                     scenario_word(SC_RANDOM, 15)));
    end
    apb_rd(REG_CNT_HOST_HIT, value);
    if (total + value != 32'(win_sectors)) begin
      fail($sformatf("random traffic: %0d sectors sent and %0d hit for a window of %0d", total,
                     value, win_sectors));
    end
    apb_expect(REG_PROGRESS, 32'h000F_FFFF, 32'(win_sectors), "random traffic PROGRESS");
    set_mirror(1'b0);
    host_gen_fault_pct = 0;
    host_gen_random = 1'b0;
    run_window(SC_BLOCKED, "random back-pressure, second window");
  endtask

  // ------------------------------------------------------------ mode, register and reset edges
  // Each case starts from a core and APB reset and stops at its first error,
  // so that a failure does not run on into the next case.
  int     edge_errors     = 0;
  bit     restart_at_done = 1'b0;
  longint done_rise_edge  = 0;
  longint done_fall_edge  = 0;
  logic   done_seen       = 1'b0;
  int     busy_cycles     = 0;

  // The bench's own record of a window is cleared at the edge that reports
  // DONE, ahead of a restart made in the same cycle.
  always @(negedge clk) begin
    if (stat_done !== done_seen) begin
      if (stat_done === 1'b1) begin
        done_rise_edge = core_edges;
        if (restart_at_done) begin
          sweep_restart();
          restart_at_done = 1'b0;
        end
      end else begin
        done_fall_edge = core_edges;
      end
      done_seen = stat_done;
    end
    if (stat_busy === 1'b1) begin
      busy_cycles = busy_cycles + 1;
    end
  end

  function automatic bit edge_failed();
    return errors != edge_errors;
  endfunction

  task automatic edge_begin(input string what);
    bist_mode       = 1'b0;
    bist_hold       = 1'b0;
    quiet_expected  = 1'b0;
    pairing_watch   = 1'b0;
    restart_at_done = 1'b0;
    pclk_stretch_ns = 0.0;
    drain_dropped.delete();
    default_traffic();
    host_queue.delete();
    mirror_now = 1'b0;
    for (int seq = 1; seq <= host_seq; seq++) begin
      host_rec_lost[seq] = 1'b1;
    end
    apply_resets();
    edge_errors = errors;
    $display("edges: %s", what);
  endtask

  task automatic edge_wait_done(input int limit, input string what);
    int waited;
    waited = 0;
    while (stat_done !== 1'b1 && !edge_failed()) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("%s: DONE not reached after %0d cycles (sreq %0d, rreq %0d, spare %0d)",
                       what, limit, sreq_count, rreq_count, spw_sectors));
      end
    end
  endtask

  task automatic edge_wait_idle(input int limit, input string what);
    int waited;
    waited = 0;
    while (stat_busy !== 1'b0 && !edge_failed()) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("%s: engine still busy after %0d cycles", what, limit));
      end
    end
  endtask

  // ------------------------------------------------------------ host sector as bist_mode rises
  // bist_mode rises between two edges, and a host sector is offered from one
  // cycle before to five cycles after. A sector whose first beat is taken
  // must be on the spare by BIST_READY, and any other must wait at the port.
  task automatic edge_host_drain();
    logic [31:0] status;
    logic [47:0] lba;
    int          seq;
    int          waited;
    int          taken;
    int          held;
    edge_begin("host sector as bist_mode rises");
    set_mirror(1'b1);
    taken = 0;
    held  = 0;
    for (int lead = -2; lead <= 4; lead++) begin
      lba = 48'h0000_0020_0000 + 48'(lead + 2);
      seq = host_seq + 1;

      // offer and rise
      @(posedge clk);
      for (int step = (lead < 0) ? lead : 0; ; step++) begin
        #1.7;
        if (step == lead) begin
          host_write(lba, HOST_GOOD);
        end
        if (step == 0) begin
          bist_mode = 1'b1;
        end
        if (step >= 0 && step >= lead) begin
          break;
        end
        @(posedge clk);
      end

      // drain
      waited = 0;
      status = 32'd0;
      while (!status[ST_BIST_READY]) begin
        apb_rd(REG_STATUS, status);
        waited = waited + 1;
        if (waited > 100) begin
          fail($sformatf("host sector offered %0d cycles after bist_mode rose: BIST_READY never set",
                         lead + 1));
          return;
        end
      end
      if (host_rec_expect[seq] && host_rec_seen[seq] == 0) begin
        fail($sformatf("host sector to LBA %h offered %0d cycles after bist_mode rose: first beat taken, but %s at BIST_READY, and a host sector already accepted must be sent before it",
                       lba, lead + 1,
                       (host_active && host_current_seq == seq)
                         ? $sformatf("only %0d beats taken", host_beat) : "not on the spare"));
        return;
      end
      if (host_active && host_beat != 0) begin
        fail($sformatf("host sector to LBA %h offered %0d cycles after bist_mode rose: %0d beats taken at BIST_READY, expected the port closed at a sector boundary",
                       lba, lead + 1, host_beat));
        return;
      end
      if (status[ERR_FRAME_HOST] || status[ERR_HOST_GUARD]) begin
        fail($sformatf("host sector offered %0d cycles after bist_mode rose: STATUS %h has a host error",
                       lead + 1, status));
        return;
      end
      if (host_rec_expect[seq]) begin
        taken = taken + 1;
      end else begin
        held = held + 1;
      end

      // BIST mode, then back
      quiet_expected = 1'b1;
      bist_hold = 1'b1;
      wait_clk(20);
      quiet_expected = 1'b0;
      bist_hold = 1'b0;
      bist_mode = 1'b0;
      waited = 0;
      while (host_rec_seen[seq] == 0 && !edge_failed()) begin
        @(posedge clk);
        waited = waited + 1;
        if (waited > 400) begin
          fail($sformatf("host sector to LBA %h never reached the spare after bist_mode fell", lba));
        end
      end
      apb_wr(REG_STATUS, STICKY_MASK);
      apb_wr(REG_IRQ_STATUS, 32'h7);
      if (edge_failed()) begin
        return;
      end
    end
    $display("edges: %0d host sectors sent before BIST_READY, %0d held at the port until bist_mode fell",
             taken, held);
    if (taken == 0 || held == 0) begin
      fail("host sectors offered around the rise of bist_mode never crossed the drain decision");
    end
  endtask

  // ------------------------------------------------------------ bist_mode pulse during the drain
  // The spare is held until the reorder queue is full and the first beats of
  // the next sector wait in the port buffer. A pulse of bist_mode, short of
  // BIST_READY, then drops that sector, and the clone goes on. The sector
  // must be rebuilt, and every later sector must keep its own entry.
  task automatic edge_drain_pulse();
    logic [47:0] lba;
    int          offset;
    int          waited;
    int          blocked;
    edge_begin("bist_mode pulse before BIST_READY");
    src_delay = 1;
    spw_hold  = 1'b1;
    program_window(SC_DIRECT, 1'b1);
    start_clone(1'b1);
    waited  = 0;
    blocked = 0;
    while (blocked < 8) begin
      @(posedge clk);
      if (src_valid === 1'b1 && src_ready !== 1'b1 && src_done_cycle_of[14] >= 0) begin
        blocked = blocked + 1;
      end else begin
        blocked = 0;
      end
      waited = waited + 1;
      if (waited > 4000) begin
        fail("bist_mode pulse: the reorder queue never filled with the spare held");
        return;
      end
    end
    lba = src_current.lba;
    offset = int'(lba - win_base);
    if (!src_active || !in_window(lba) || src_done_cycle_of[offset] >= 0) begin
      fail($sformatf("bist_mode pulse: source stream held at LBA %h, expected a sector waiting for a reorder slot",
                     lba));
      return;
    end
    drain_dropped[lba] = 1'b1;
    src_failed[lba]    = 1'b1;
    pairing_watch      = 1'b1;

    #1.7;
    bist_mode = 1'b1;
    wait_clk(20);
    #1.7;
    bist_mode = 1'b0;
    spw_hold = 1'b0;
    edge_wait_done(20000, "bist_mode pulse");
    edge_wait_idle(2000, "bist_mode pulse");
    if (edge_failed()) begin
      spw_hold = 1'b1;
      return;
    end
    check_window_complete("bist_mode pulse");
    if (rreq_cycle_of[offset] < 0) begin
      fail($sformatf("bist_mode pulse: offset %0d, dropped while bist_mode was high, was never rebuilt",
                     offset));
    end
    apb_expect(REG_CNT_DIRECT, 32'hFFFF_FFFF, 32'(win_sectors - 1), "bist_mode pulse CNT_DIRECT");
    apb_expect(REG_CNT_REBUILT, 32'hFFFF_FFFF, 32'd1, "bist_mode pulse CNT_REBUILT");
    apb_expect(REG_PROGRESS, 32'h000F_FFFF, 32'(win_sectors), "bist_mode pulse PROGRESS");
    apb_expect(REG_STATUS, STICKY_MASK | 32'h7, 32'h2, "STATUS after a bist_mode pulse");
    $display("edges: offset %0d dropped in a bist_mode pulse and rebuilt", offset);
    pairing_watch = 1'b0;
  endtask

  // ------------------------------------------------------------ CTRL write in the cycle of DONE
  // Stretches pclk so that the setup phase of the next access is sampled
  // 0.45 of a core period after core edge setup_edge, or about eight core
  // edges ahead when setup_edge is negative. The bridge is idle by then.
  task automatic place_setup(input longint setup_edge, output bit placed);
    real    period;
    real    want;
    real    stretch;
    longint edge_number;
    repeat (6) @(posedge pclk);
    period      = 2.0 * clk_half_ns;
    edge_number = (setup_edge < 0) ? core_edges + 8 : setup_edge;
    want        = core_edge_time[core_edges % EDGE_LOG]
                + real'(edge_number - core_edges) * period + 0.45 * period;
    stretch     = want - ($realtime + 4.0 * pclk_half_ns);
    placed      = (stretch >= 0.0);
    if (placed) begin
      #(DRIVE_NS);
      pclk_stretch_ns = stretch;
    end
  endtask

  // Starts the window and returns the core edge of the CTRL write, from
  // the rise of stat_busy one edge later.
  task automatic timed_start(output longint start, output longint setup);
    bit placed;
    int waited;
    place_setup(-1, placed);
    start_clone(1'b1);
    setup = access_setup_edge;
    waited = 0;
    while (busy_rise_edge <= setup) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > 200) begin
        fatal("CTRL write in the cycle of DONE: stat_busy never rose after CLONE was set");
      end
    end
    start = busy_rise_edge - 1;
  endtask

  task automatic edge_done_write();
    logic [31:0] status;
    logic [31:0] control;
    logic [31:0] progress;
    logic [31:0] skipped;
    logic [31:0] rdata;
    bit          slverr;
    bit          placed;
    bit          landed;
    longint      start;
    longint      setup;
    longint      access;
    longint      done_offset;
    int          request_delay;
    int          waited;
    edge_begin("CTRL write in the cycle DONE clears CLONE");
    src_delay = 2;
    program_window(SC_HOSTGOOD, 1'b1);

    // window timing
    timed_start(start, setup);
    request_delay = int'(start - setup);
    edge_wait_done(4000, "CTRL write in the cycle of DONE, first window");
    edge_wait_idle(2000, "CTRL write in the cycle of DONE, first window");
    if (edge_failed()) begin
      return;
    end
    done_offset = done_rise_edge - start;
    $display("edges: CTRL write made %0d core edges after its setup sample, DONE first read in the cycle ending %0d edges after the start",
             request_delay, done_offset);

    // CLONE 1, then CLONE 0, written in that cycle
    for (int value = 1; value >= 0; value--) begin
      landed = 1'b0;
      for (int attempt = 0; attempt < 4 && !landed; attempt++) begin
        bitmap_write(0, 64'd0);
        timed_start(start, setup);
        if (int'(start - setup) != request_delay) begin
          fail($sformatf("CTRL write made %0d core edges after its setup sample, earlier %0d",
                         start - setup, request_delay));
          return;
        end
        restart_at_done = 1'b1;
        place_setup(start + done_offset - longint'(request_delay), placed);
        access = -1;
        if (placed) begin
          apb_rw(1'b1, REG_CTRL, {30'd0, value[0], mirror_now}, rdata, slverr);
          access = access_setup_edge + longint'(request_delay);
          if (slverr) begin
            fail($sformatf("CTRL write of CLONE %0d near DONE answered with apb_slverr", value));
            return;
          end
        end
        waited = 0;
        while (done_rise_edge <= start) begin
          @(posedge clk);
          waited = waited + 1;
          if (waited > 4000) begin
            fail("CTRL write in the cycle of DONE: the window never reached DONE");
            return;
          end
        end
        landed = (access == done_rise_edge);
        if (!landed) begin
          done_offset = done_rise_edge - start;
          edge_wait_idle(2000, "CTRL write next to the cycle of DONE");
          edge_wait_done(2000, "CTRL write next to the cycle of DONE");
          restart_at_done = 1'b0;
          if (edge_failed()) begin
            return;
          end
        end
      end
      if (!landed) begin
        fail($sformatf("CTRL write of CLONE %0d never made in the cycle in which DONE first read 1",
                       value));
        return;
      end
      $display("edges: CTRL write of CLONE %0d made at edge %0d, the cycle in which DONE first read 1",
               value, access);

      // outcome
      waited = 0;
      while (waited <= 2000) begin
        @(posedge clk);
        waited = waited + 1;
        if (stat_busy === 1'b0 && stat_done === 1'b1
            && (value == 0 || done_fall_edge > access)) begin
          break;
        end
      end
      apb_rd(REG_STATUS, status);
      apb_rd(REG_CTRL, control);
      if (value == 1 && waited > 2000) begin
        fail($sformatf("CTRL write of CLONE 1 made in the cycle in which DONE first read 1: STATUS %h and CTRL %h 2000 cycles later, DONE %s. The write wins over the self-clear, so it must restart the window, which reaches DONE again and clears CLONE",
                       status, control, (done_fall_edge > access) ? "cleared once" : "never cleared"));
        return;
      end
      if (value == 0 && (waited > 2000 || done_fall_edge > access)) begin
        fail($sformatf("CTRL write of CLONE 0 made in the cycle in which DONE first read 1: STATUS %h and CTRL %h, DONE %s, expected CLONE 0, DONE kept and BUSY 0",
                       status, control, (done_fall_edge > access) ? "cleared" : "kept"));
        return;
      end
      if (control[CTRL_CLONE] || status[ST_BUSY] || !status[ST_DONE]) begin
        fail($sformatf("CTRL write of CLONE %0d in the cycle of DONE: CTRL %h and STATUS %h, expected CLONE 0, BUSY 0 and DONE 1",
                       value, control, status));
        return;
      end
      apb_rd(REG_PROGRESS, progress);
      apb_rd(REG_CNT_SKIPPED, skipped);
      if (value == 1 && progress + 32'd8 * skipped != 32'd8) begin
        fail($sformatf("window restarted in the cycle of DONE: PROGRESS %0d and CNT_SKIPPED %0d for one chunk",
                       progress, skipped));
      end
      if (value == 0 && progress != 32'd8) begin
        fail($sformatf("CTRL write of CLONE 0 in the cycle of DONE: PROGRESS %0d, expected 8", progress));
      end
      restart_at_done = 1'b0;
      if (edge_failed()) begin
        return;
      end
    end
  endtask

  // ------------------------------------------------------------ BUSY and host sectors
  // Idle-only writes while host sectors are dropped with MIRROR 0
  task automatic edge_busy_dropped();
    logic [31:0] rdata;
    bit          slverr;
    int          writes;
    int          refused;
    int          busy_start;
    int          sent;
    edge_begin("idle-only writes while host sectors are dropped");
    set_mirror(1'b0);
    sent = spw_sectors;
    for (int i = 0; i < 8; i++) begin
      host_write(48'h0000_0021_0000 + 48'(i), HOST_GOOD);
    end
    busy_start = busy_cycles;
    writes  = 0;
    refused = 0;
    while (host_queue.size() > 0 || host_active) begin
      apb_rw(1'b1, REG_WINDOW_BASE_LO, 32'h0021_0000 + 32'(writes), rdata, slverr);
      writes = writes + 1;
      if (slverr) begin
        refused = refused + 1;
      end
    end
    wait_clk(40);
    if (refused != 0) begin
      fail($sformatf("%0d of %0d WINDOW_BASE_LO writes refused with apb_slverr while host sectors were dropped with MIRROR 0. Idle-only writes are refused only while BUSY, and BUSY leaves out dropped host sectors",
                     refused, writes));
    end
    if (busy_cycles != busy_start) begin
      fail($sformatf("stat_busy high for %0d cycles while host sectors were dropped with MIRROR 0, which never set BUSY",
                     busy_cycles - busy_start));
    end
    if (edge_failed()) begin
      return;
    end
    if (writes < 4) begin
      fail($sformatf("only %0d WINDOW_BASE_LO writes while host sectors passed", writes));
    end
    if (spw_sectors != sent) begin
      fail("host sectors reached the spare with MIRROR 0");
    end
    apb_expect(REG_WINDOW_BASE_LO, 32'hFFFF_FFFF, 32'h0021_0000 + 32'(writes - 1),
               "WINDOW_BASE_LO after writes beside dropped host sectors");
  endtask

  task automatic edge_idle_write(input logic [11:0] addr, input logic [31:0] data,
                                 input string what);
    logic [31:0] rdata;
    bit          slverr;
    if (edge_failed()) begin
      return;
    end
    apb_rw(1'b1, addr, data, rdata, slverr);
    if (slverr) begin
      fail($sformatf("%s write refused with apb_slverr while host sectors streamed to the spare after DONE. Idle-only writes are refused only for clone work in flight, so firmware must set up the next window under host load",
                     what));
    end
  endtask

  // The next window is programmed and started while host writes to the old
  // window stream at one beat per cycle. Writes converted with the old
  // registers must hit no entry of the new window.
  task automatic edge_window_change();
    logic [31:0] value;
    int          accepted;
    int          polls;
    edge_begin("next window under back-to-back host writes");
    set_mirror(1'b1);
    run_window(SC_OLDWINDOW, "window before the change");
    if (edge_failed()) begin
      return;
    end

    // host writes to the old window
    spw_ready_pct   = 90;
    host_gen_base   = win_base;
    host_gen_span   = 16;
    host_gen_next   = 0;
    host_gen_random = 1'b0;
    host_gen_on     = 1'b1;
    wait_clk(50);

    // next window, base last
    load_scenario(SC_NEWWINDOW);
    edge_idle_write(REG_WINDOW_CHUNKS, 32'(win_chunks), "WINDOW_CHUNKS");
    edge_idle_write(REG_PEERS, 32'(win_peers), "PEERS");
    apb_wr(REG_APP_TAG, 32'(win_app));
    edge_idle_write(REG_CTRL, {29'd0, 1'b1, 1'b0, mirror_now}, "CTRL.BITMAP_CLEAR");
    polls = 0;
    value = 32'h4;
    while (value[CTRL_BITMAP_CLEAR] && !edge_failed()) begin
      apb_rd(REG_CTRL, value);
      polls = polls + 1;
      if (polls > 100) begin
        fail("BITMAP_CLEAR under host writes never finished");
      end
    end
    apb_wr(REG_BITMAP_INDEX, 32'd0);
    apb_wr(REG_BITMAP_LO, 32'd0);
    edge_idle_write(REG_BITMAP_HI, 32'd0, "BITMAP_DATA_HI");
    edge_idle_write(REG_WINDOW_BASE_HI, {16'd0, win_base[47:32]}, "WINDOW_BASE_HI");
    edge_idle_write(REG_WINDOW_BASE_LO, win_base[31:0], "WINDOW_BASE_LO");
    if (edge_failed()) begin
      host_gen_on = 1'b0;
      return;
    end
    apb_wr(REG_STATUS, STICKY_MASK);
    accepted = host_accepted;
    start_clone(1'b1);
    edge_wait_done(40000, "next window under host writes");
    host_gen_on = 1'b0;
    if (edge_failed()) begin
      return;
    end
    wait_host_drained(10000);
    wait_idle(2000, "next window under host writes");
    check_window_complete("next window under host writes");
    check_host_complete("next window under host writes");
    apb_expect(REG_CNT_HOST_HIT, 32'hFFFF_FFFF, 32'd0, "CNT_HOST_HIT after a start under host writes");
    apb_expect(REG_CNT_REBUILT, 32'hFFFF_FFFF, 32'd1, "CNT_REBUILT after a start under host writes");
    apb_expect(REG_CNT_DIRECT, 32'hFFFF_FFFF, 32'd15, "CNT_DIRECT after a start under host writes");
    $display("edges: %0d host writes accepted while the next window ran", host_accepted - accepted);
    if (host_accepted - accepted < 4) begin
      fail("too few host writes while the next window ran");
    end
    set_mirror(1'b0);
  endtask

  // ------------------------------------------------------------ WATCHDOG lowered
  task automatic edge_watchdog();
    longint age;
    int     waited;
    edge_begin("WATCHDOG lowered below the age of the head entry");
    src_block = 1'b1;
    program_window(SC_WATCHDOG, 1'b1);
    apb_wr(REG_IRQ_ENABLE, 32'h2);
    start_clone(1'b1);
    wait_sreq(0, 2000);
    while (longint'(cycle) < sreq_cycle_of[0] + 200) begin
      @(posedge clk);
    end
    if (stat_error !== 1'b0) begin
      fail("stat_error set by a head entry with WATCHDOG 0");
    end
    apb_wr(REG_WATCHDOG, 32'd50);
    age = longint'(cycle) - sreq_cycle_of[0];
    waited = 0;
    while (stat_error !== 1'b1 && waited < 40) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (stat_error !== 1'b1) begin
      fail($sformatf("no ERR_WATCHDOG %0d cycles after WATCHDOG was lowered to 50 under a head entry unretired for %0d cycles. A head entry unretired for WATCHDOG cycles sets the error, compared from the next cycle",
                     waited, age));
      src_block = 1'b0;
      return;
    end
    apb_expect(REG_STATUS, STICKY_MASK, 32'd1 << ERR_WATCHDOG, "STATUS after WATCHDOG was lowered");
    apb_expect(REG_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS.ERROR after WATCHDOG was lowered");
    src_block = 1'b0;
    wait_done(4000, "WATCHDOG lowered");
    wait_idle(2000, "WATCHDOG lowered");
    check_window_complete("WATCHDOG lowered");
    apb_wr(REG_WATCHDOG, 32'd0);
  endtask

  task automatic test_edges();
    edge_host_drain();
    edge_drain_pulse();
    edge_done_write();
    edge_busy_dropped();
    edge_window_change();
    edge_watchdog();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : watchdog
    longint limit_us;
    limit_us = 3000;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(real'(limit_us) * 1000.0);
    fatal($sformatf("bench watchdog: run longer than %0d us", limit_us));
  end

  initial begin : main
    rst_n      = 1'b1;
    presetn    = 1'b1;
    src_valid  = 1'b0;
    src_data   = 128'd0;
    src_last   = 1'b0;
    src_status = 2'd0;
    peer_valid = 1'b0;
    peer_data  = 128'd0;
    peer_last  = 1'b0;
    peer_slot  = 5'd0;
    peer_status = 2'd0;
    spw_ready  = 1'b0;
    sreq_ready = 1'b0;
    rreq_ready = 1'b0;
    host_valid = 1'b0;
    host_data  = 128'd0;
    host_last  = 1'b0;
    host_lba   = 48'd0;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_addr   = 12'd0;
    apb_wdata  = 32'd0;
    test_mode  = 1'b0;
    test_se    = 1'b0;
    bist_mode  = 1'b0;
    scan_in    = 8'd0;
    for (int i = 0; i < 32; i++) begin
      slot_busy[i] = 1'b0;
    end
    sweep_restart();
    void'($value$plusargs("test=%s", test_name));
    $display("test %s", test_name);
    if (layout[0] !== 32'hDCE0_CA5E) begin
      fatal("tests/cases/layout.hex missing or stale; run make cases");
    end

    apply_resets();
    case (test_name)
      "workload": test_workload();
      "rebuild":  test_rebuild();
      "framing":  test_framing();
      "host":     test_host();
      "window":   test_window();
      "reset":    test_reset();
      "bist":     test_bist();
      "regs":     test_regs();
      "random":   test_random();
      "latency":  test_latency();
      "edges":    test_edges();
      default:    fatal($sformatf("unknown test %s", test_name));
    endcase
    wait_clk(20);
    if (spw_sectors == 0 && test_name != "regs") begin
      fail("no spare sector checked");
    end
    check_presetn_latency();
    $display("%s: %0d spare sectors checked (%0d clone, %0d host), %0d source requests, %0d rebuild requests",
             test_name, spw_sectors, spw_clone, spw_host, sreq_count, rreq_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule

// ============================================================================
// apb_bridge_tb.sv : APB crossing, registers and bitmap under resets
// ============================================================================

`timescale 1ns/1ps

module apb_bridge_tb;

  import dce_pkg::*;

  localparam real CLK_NS  = 8.0;
  localparam real PCLK_NS = 20.13;

  localparam logic [11:0] ADDR_WATCHDOG = 12'h024;
  localparam int          SERIALS       = 8192;
  localparam realtime     NEVER         = 1.0e15;

  // Core reset release: two clk edges in the core reset synchronizer, then
  // up to three pclk edges through the bridge's synchronizer
  localparam real         RELEASE_WINDOW_NS = 2.0 * CLK_NS + 3.0 * PCLK_NS + 2.0;

  logic        clk;
  logic        pclk;
  logic        core_rst_n;
  logic        rst_sync_n;
  logic        bridge_pulse_n;
  logic        bridge_rst_n;
  logic        presetn;
  logic        apb_sel;
  logic        apb_enable;
  logic        apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        bus_valid;
  logic        bus_write;
  logic [11:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_done;
  logic [31:0] bus_rdata;
  logic        bus_error;
  cfg_t        cfg;
  status_t     status;
  logic        stat_irq;
  logic        stat_busy;
  logic        stat_done;
  logic        stat_error;
  logic        stat_bist_done;
  logic        stat_bist_fail;

  logic        bitmap_req;
  logic        bitmap_write;
  logic [9:0]  bitmap_word;
  logic [63:0] bitmap_wdata;
  logic        bitmap_ack;
  logic [63:0] bitmap_rdata;
  logic        clear_start;
  logic        clear_busy;
  logic        rd_req;
  logic [9:0]  rd_word;
  logic        rd_grant;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic        set_req;
  logic [15:0] set_chunk;
  logic        set_grant;
  mbist_bus_t  mbist;
  logic [1:0][63:0] signature;
  logic        sig_load;
  logic [3:0]  sig_index;
  logic [1:0]  sig_stage;
  logic [31:0] sig_word;

  int          performed [SERIALS];
  int          performed_resets [SERIALS];
  realtime     performed_time [SERIALS];
  int          sweep_latency;
  int          errors;
  int          serial;
  int          transfers;
  int          refused;
  int          apb_resets;

  // The master is reset with the bridge, so it abandons its transfer on any
  // presetn pulse, even one between two pclk edges.
  always @(negedge presetn) begin
    apb_resets++;
  end

  // ------------------------------------------------------------ core reset history
  // A write made before a core reset may still be answered with an error,
  // because the reset wipes it. Register bus accesses and APB answers are
  // therefore stamped with the number of core resets so far.
  int          core_resets;
  realtime     reset_fall_time;
  realtime     reset_rise_time;
  realtime     pclk_edge;
  realtime     pclk_prev_edge;

  initial begin
    core_resets     = 0;
    reset_fall_time = -NEVER;
    reset_rise_time = -NEVER;
    pclk_edge       = 0.0;
    pclk_prev_edge  = 0.0;
  end

  always @(negedge bridge_rst_n) begin
    core_resets++;
    reset_fall_time = $realtime;
    reset_rise_time = NEVER;
  end

  always @(posedge bridge_rst_n) begin
    reset_rise_time = $realtime;
  end

  always @(posedge pclk) begin
    pclk_prev_edge = pclk_edge;
    pclk_edge      = $realtime;
  end

  // ------------------------------------------------------------ units
  dce_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (1'b0),
    .rst_out_n (rst_sync_n)
  );

  // bridge_pulse_n resets the core units directly, past the synchronizer,
  // so that the bridge also sees pulses shorter than a clk cycle.
  assign bridge_rst_n = rst_sync_n & bridge_pulse_n;

  dce_apb_bridge u_bridge (
    .clk        (clk),
    .rst_n      (bridge_rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .test_mode  (1'b0),
    .test_se    (1'b0),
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

  dce_regs u_regs (
    .clk                (clk),
    .rst_n              (bridge_rst_n),
    .test_se            (1'b0),
    .bus_valid          (bus_valid),
    .bus_write          (bus_write),
    .bus_addr           (bus_addr),
    .bus_wdata          (bus_wdata),
    .bus_done           (bus_done),
    .bus_rdata          (bus_rdata),
    .bus_error          (bus_error),
    .cfg                (cfg),
    .status             (status),
    .bitmap_req         (bitmap_req),
    .bitmap_write       (bitmap_write),
    .bitmap_word        (bitmap_word),
    .bitmap_wdata       (bitmap_wdata),
    .bitmap_ack         (bitmap_ack),
    .bitmap_rdata       (bitmap_rdata),
    .bitmap_clear_start (clear_start),
    .bitmap_clear_busy  (clear_busy),
    .bist_start         (),
    .bist_running       (1'b0),
    .bist_done          (1'b0),
    .bist_fail          (1'b0),
    .bist_done_event    (1'b0),
    .bist_macro_fail    ('0),
    .bist_sig_load      (sig_load),
    .bist_sig_index     (sig_index),
    .bist_sig_word      (sig_word),
    .stat_irq           (stat_irq),
    .stat_busy          (stat_busy),
    .stat_done          (stat_done),
    .stat_error         (stat_error),
    .stat_bist_done     (stat_bist_done),
    .stat_bist_fail     (stat_bist_fail)
  );

  dce_bitmap u_bitmap (
    .clk         (clk),
    .rst_n       (bridge_rst_n),
    .test_mode   (1'b0),
    .test_se     (1'b0),
    .rd_req      (rd_req),
    .rd_word     (rd_word),
    .rd_grant    (rd_grant),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .set_req     (set_req),
    .set_chunk   (set_chunk),
    .set_grant   (set_grant),
    .reg_req     (bitmap_req),
    .reg_write   (bitmap_write),
    .reg_word    (bitmap_word),
    .reg_wdata   (bitmap_wdata),
    .reg_ack     (bitmap_ack),
    .reg_rdata   (bitmap_rdata),
    .clear_start (clear_start),
    .clear_busy  (clear_busy),
    .mbist       (mbist),
    .signature   (signature)
  );

  assign mbist = '0;

  // ------------------------------------------------------------ BIST signature read port
  // The word shows its index for exactly one cycle, two edges after the
  // load, so a response taken in any other cycle reads 0xDEAD0000.
  initial begin
    sig_stage = 2'b00;
  end

  always @(posedge clk) begin
    sig_stage <= {sig_stage[0], sig_load};
    sig_word  <= sig_stage[0] ? {28'hB151600, sig_index} : 32'hDEAD_0000;
  end

  // ------------------------------------------------------------ clocks and watchdog
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_NS / 2.0) clk = ~clk;
    end
  end

  // A pclk_shift of 0 or more moves pclk against clk by stretching one low
  // phase: the next rising edge comes pclk_shift + PCLK_NS / 2 after a clk edge.
  real         pclk_shift = -1.0;

  initial begin
    pclk = 1'b0;
    #3.1;
    forever begin
      #(PCLK_NS / 2.0) pclk = 1'b1;
      #(PCLK_NS / 2.0) pclk = 1'b0;
      if (pclk_shift >= 0.0) begin
        @(posedge clk);
        #(pclk_shift);
        pclk_shift = -1.0;
      end
    end
  end

  initial begin
    #5000000;
    $display("APB BRIDGE TEST FAIL (watchdog)");
    $finish;
  end

  // ------------------------------------------------------------ core-side log
  // Numbered writes carry their serial number as data
  always @(posedge clk) begin
    if (bus_valid && bus_write && bus_addr == ADDR_WATCHDOG) begin
      if (bus_wdata >= SERIALS) begin
        $display("FAIL access with unknown serial %0d", bus_wdata);
        errors++;
      end else begin
        performed[bus_wdata]++;
        if (performed[bus_wdata] == 1) begin
          performed_resets[bus_wdata] = core_resets;
          performed_time[bus_wdata]   = $realtime;
        end
        if (performed[bus_wdata] > 1) begin
          $display("FAIL serial %0d performed %0d times", bus_wdata, performed[bus_wdata]);
          errors++;
        end
      end
    end
  end

  // ------------------------------------------------------------ APB master
  // result: 0 done, 1 slverr, 2 cut by presetn
  realtime     setup_edge;
  realtime     setup_prev_edge;
  realtime     enable_edge;
  int          answer_resets;
  int          answer_waits;

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int result);
    int wait_cycles;
    int resets_before;
    @(posedge pclk);
    #1;
    if (!presetn) begin
      result = 2;
      return;
    end
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = write;
    apb_addr   = addr;
    apb_wdata  = wdata;
    resets_before   = apb_resets;
    setup_edge      = pclk_edge;
    setup_prev_edge = pclk_prev_edge;
    @(posedge pclk);
    enable_edge = $realtime;
    #1;
    apb_enable  = 1'b1;
    wait_cycles = 0;
    result      = 2;
    forever begin
      @(posedge pclk);
      if (!presetn || apb_resets != resets_before) begin
        result = 2;
        break;
      end
      if (apb_ready) begin
        rdata         = apb_rdata;
        result        = apb_slverr ? 1 : 0;
        answer_resets = core_resets;
        answer_waits  = wait_cycles;
        break;
      end
      wait_cycles++;
      if (wait_cycles > 2000) begin
        $display("FAIL access to %h hangs", addr);
        errors++;
        break;
      end
    end
    #1;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
  endtask

  // A numbered write to WATCHDOG, checked against the core-side log later.
  // A setup phase that meets the core reset, or lies in the first pclk cycle
  // after it, must be refused at once.
  int          outcome [SERIALS];
  int          outcome_resets [SERIALS];
  realtime     outcome_time [SERIALS];
  logic        refusal_due [SERIALS];

  task automatic numbered_write();
    logic [31:0] rdata;
    int          result;
    apb_access(1'b1, ADDR_WATCHDOG, 32'(serial), rdata, result);
    outcome[serial]        = result;
    outcome_resets[serial] = answer_resets;
    outcome_time[serial]   = $realtime;
    refusal_due[serial]    = result != 2 && reset_fall_time < enable_edge
                             && reset_rise_time > setup_prev_edge;
    if (refusal_due[serial] && (result != 1 || answer_waits != 0)) begin
      $display("FAIL serial %0d set up at %0.3f ns against a core reset from %0.3f to %0.3f ns: result %0d after %0d wait states, expected apb_slverr at once",
               serial, setup_edge, reset_fall_time, reset_rise_time, result, answer_waits);
      errors++;
    end
    serial++;
    transfers++;
  endtask

  task automatic expect_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                               input logic [31:0] expected, input int expected_result);
    logic [31:0] rdata;
    int          result;
    apb_access(write, addr, wdata, rdata, result);
    if (result != expected_result || (!write && result == 0 && rdata !== expected)) begin
      $display("FAIL %s %h: result %0d data %h, expected %0d %h",
               write ? "write" : "read", addr, result, rdata, expected_result, expected);
      errors++;
    end
    if (result == 1 && rdata !== 32'd0) begin
      $display("FAIL error response to %h carries data %h", addr, rdata);
      errors++;
    end
  endtask

  // ------------------------------------------------------------ core-side stimulus
  task automatic status_pulse(input status_t pulse);
    @(negedge clk);
    status = pulse;
    @(negedge clk);
    status = '0;
  endtask

  task automatic set_chunk_bit(input logic [15:0] chunk);
    @(negedge clk);
    set_req   = 1'b1;
    set_chunk = chunk;
    do begin
      @(posedge clk);
    end while (!set_grant);
    #1;
    set_req = 1'b0;
  endtask

  // Grant and valid are sampled at the clock edge, so the count is the
  // number of cycles from the grant cycle to the valid cycle.
  task automatic sweep_read(input logic [9:0] word, output logic [63:0] value);
    int cycles;
    @(negedge clk);
    rd_req  = 1'b1;
    rd_word = word;
    do begin
      @(posedge clk);
    end while (!rd_grant);
    #1;
    rd_req = 1'b0;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (!rd_valid);
    sweep_latency = cycles;
    value = rd_data;
  endtask

  // ------------------------------------------------------------ registers and bitmap
  task automatic check_registers_and_bitmap();
    status_t     pulse;
    logic [63:0] value;

    // Counters, sticky errors and interrupts
    expect_access(1'b1, 12'h008, 32'h7, 0, 0);
    pulse = '0;
    pulse.ev_direct = 1'b1;
    pulse.ev_retire = 1'b1;
    repeat (3) status_pulse(pulse);
    pulse = '0;
    pulse.ev_retire = 1'b1;
    status_pulse(pulse);
    pulse = '0;
    pulse.ev_host = 1'b1;
    status_pulse(pulse);
    expect_access(1'b0, 12'h030, 0, 32'd3, 0);
    expect_access(1'b0, 12'h02C, 0, 32'd4, 0);
    expect_access(1'b0, 12'h03C, 0, 32'd1, 0);
    expect_access(1'b0, 12'h044, 0, 32'd0, 0);
    pulse = '0;
    pulse.err_src_orphan = 1'b1;
    status_pulse(pulse);
    expect_access(1'b0, 12'h004, 0, 32'h0000_0100, 0);
    expect_access(1'b0, 12'h00C, 0, 32'h2, 0);
    repeat (2) @(posedge clk);
    if (!stat_irq || !stat_error) begin
      $display("FAIL stat_irq %b stat_error %b after an error", stat_irq, stat_error);
      errors++;
    end
    expect_access(1'b1, 12'h004, 32'h0000_0100, 0, 0);
    expect_access(1'b1, 12'h00C, 32'h2, 0, 0);
    expect_access(1'b0, 12'h004, 0, 32'h0, 0);
    repeat (2) @(posedge clk);
    if (stat_irq || stat_error) begin
      $display("FAIL status pins stay set after write-1-to-clear");
      errors++;
    end

    // Idle-only registers while busy
    pulse = '0;
    pulse.busy       = 1'b1;
    pulse.clone_busy = 1'b1;
    @(negedge clk);
    status = pulse;
    expect_access(1'b1, 12'h018, 32'd5, 0, 1);
    expect_access(1'b0, 12'h004, 0, 32'h1, 0);
    @(negedge clk);
    status = '0;

    // Clone end clears CLONE and raises the DONE interrupt
    expect_access(1'b1, 12'h000, 32'h3, 0, 0);
    pulse = '0;
    pulse.clone_end = 1'b1;
    status_pulse(pulse);
    expect_access(1'b0, 12'h000, 0, 32'h1, 0);
    expect_access(1'b0, 12'h00C, 0, 32'h1, 0);

    // A window write and a new CLONE restart the counters
    expect_access(1'b1, 12'h018, 32'd8, 0, 0);
    expect_access(1'b1, 12'h000, 32'h3, 0, 0);
    expect_access(1'b0, 12'h030, 0, 32'd0, 0);
    expect_access(1'b0, 12'h02C, 0, 32'd0, 0);
    expect_access(1'b1, 12'h000, 32'h0, 0, 0);

    // Bitmap words through the registers
    expect_access(1'b1, 12'h050, 32'h005, 0, 0);
    expect_access(1'b1, 12'h054, 32'h1111_2222, 0, 0);
    expect_access(1'b1, 12'h058, 32'h3333_4444, 0, 0);
    expect_access(1'b1, 12'h050, 32'h205, 0, 0);
    expect_access(1'b1, 12'h054, 32'h5555_6666, 0, 0);
    expect_access(1'b1, 12'h058, 32'h7777_8888, 0, 0);
    expect_access(1'b0, 12'h054, 0, 32'h5555_6666, 0);
    expect_access(1'b0, 12'h058, 0, 32'h7777_8888, 0);
    expect_access(1'b1, 12'h050, 32'h005, 0, 0);
    expect_access(1'b0, 12'h054, 0, 32'h1111_2222, 0);
    expect_access(1'b0, 12'h058, 0, 32'h3333_4444, 0);

    // Single-bit sets leave the other bits of the word alone
    set_chunk_bit({1'b0, 9'd5, 6'd63});
    set_chunk_bit({1'b1, 9'd5, 6'd0});
    expect_access(1'b0, 12'h058, 0, 32'hB333_4444, 0);
    sweep_read(10'h205, value);
    if (value !== 64'h7777_8888_5555_6667) begin
      $display("FAIL sweep read of word 205: %h", value);
      errors++;
    end
    if (sweep_latency != 4) begin
      $display("FAIL sweep read latency %0d cycles, expected 4", sweep_latency);
      errors++;
    end

    // Clear: CTRL reads BITMAP_CLEAR while it runs, every word ends at zero
    expect_access(1'b1, 12'h000, 32'h4, 0, 0);
    expect_access(1'b0, 12'h000, 0, 32'h4, 0);
    expect_access(1'b1, 12'h000, 32'h4, 0, 1);
    while (clear_busy) begin
      @(negedge clk);
    end
    expect_access(1'b0, 12'h000, 0, 32'h0, 0);
    expect_access(1'b0, 12'h054, 0, 32'h0, 0);
    sweep_read(10'h205, value);
    if (value !== 64'd0) begin
      $display("FAIL word 205 after clear: %h", value);
      errors++;
    end
    sweep_read(10'h1FF, value);
    if (value !== 64'd0) begin
      $display("FAIL word 1ff after clear: %h", value);
      errors++;
    end
  endtask

  // ------------------------------------------------------------ final log check
  // A write answered with an error may have been made only if a core reset
  // asserted after the making and before the answer, and then wiped it.
  task automatic check_log();
    for (int s = 0; s < serial; s++) begin
      if (outcome[s] == 0 && performed[s] != 1) begin
        $display("FAIL serial %0d completed but performed %0d times", s, performed[s]);
        errors++;
      end
      if (outcome[s] == 1 && performed[s] != 0
          && (refusal_due[s] || performed_resets[s] >= outcome_resets[s])) begin
        $display("FAIL serial %0d answered apb_slverr at %0.3f ns but made at %0.3f ns, not before a core reset",
                 s, outcome_time[s], performed_time[s]);
        errors++;
      end
    end
    for (int s = serial; s < SERIALS; s++) begin
      if (performed[s] != 0) begin
        $display("FAIL serial %0d performed but never issued", s);
        errors++;
      end
    end
  endtask

  // ------------------------------------------------------------ short core resets
  // Two back-to-back writes with one core reset pulse, placed at offset ns
  // after a pclk edge that follows a clk edge by shift + PCLK_NS / 2. The
  // pulse is on rst_n ahead of the core reset synchronizer, or directly on
  // the reset of the core units. WATCHDOG is then read until the core
  // answers, and it must hold 0 or a write that completed without error.
  int          short_trials;
  int          short_refused;
  int          short_wiped;

  task automatic short_reset_trial(input logic direct, input real width, input real shift,
                                   input real offset);
    logic [31:0] rdata;
    int          result;
    int          first;
    int          tries;
    int          errors_before;
    logic        failed;

    errors_before = errors;
    pclk_shift    = shift;
    wait (pclk_shift < 0.0);
    @(posedge pclk);
    first = serial;
    fork
      repeat (2) numbered_write();
      begin
        #(offset);
        if (direct) begin
          bridge_pulse_n = 1'b0;
        end else begin
          core_rst_n = 1'b0;
        end
        #(width);
        bridge_pulse_n = 1'b1;
        core_rst_n     = 1'b1;
      end
    join

    tries = 0;
    do begin
      apb_access(1'b0, ADDR_WATCHDOG, 0, rdata, result);
      tries++;
    end while (result != 0 && tries < 4);
    if (result != 0) begin
      $display("FAIL read after a %0.1f ns core reset at %0.3f ns: result %0d", width, reset_fall_time, result);
      errors++;
    end else if (rdata != 0 && (rdata >= SERIALS || outcome[rdata] != 0)) begin
      $display("FAIL WATCHDOG reads %0d after a %0.1f ns core reset at %0.3f ns, a write answered with result %0d",
               rdata, width, reset_fall_time, rdata < SERIALS ? outcome[rdata] : -1);
      errors++;
    end

    short_trials++;
    failed = errors != errors_before;
    for (int s = first; s < serial; s++) begin
      if (outcome[s] == 1 && performed[s] != 0) begin
        if (performed_resets[s] < outcome_resets[s]) begin
          short_wiped++;
        end else begin
          failed = 1'b1;
        end
      end
      if (outcome[s] == 1) begin
        short_refused++;
      end
    end
    if (failed) begin
      $write("     trial of serials %0d and %0d: %0.1f ns pulse ", first, first + 1, width);
      if (direct) begin
        $write("on the core units");
      end else begin
        $write("on rst_n");
      end
      $display(" %0.1f ns after a pclk edge, pclk shift %0.2f ns", offset, shift);
    end
  endtask

  // ------------------------------------------------------------ sequence
  initial begin
    logic [31:0] rdata;
    int          result;
    int          delay;
    realtime     issue_time;
    realtime     release_time;
    errors     = 0;
    serial     = 0;
    transfers  = 0;
    refused    = 0;
    apb_resets = 0;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_addr   = '0;
    apb_wdata  = '0;
    status     = '0;
    rd_req     = 1'b0;
    rd_word    = '0;
    set_req    = 1'b0;
    set_chunk  = '0;
    core_rst_n     = 1'b0;
    bridge_pulse_n = 1'b1;
    presetn        = 1'b0;
    for (int s = 0; s < SERIALS; s++) begin
      performed[s]   = 0;
      outcome[s]     = 2;
      refusal_due[s] = 1'b0;
    end
    #100;
    core_rst_n = 1'b1;
    presetn    = 1'b1;

    // Register map basics, first access right after reset
    expect_access(1'b0, 12'h0FC, 0, 32'hDCE0_0020, 0);
    expect_access(1'b1, 12'h010, 32'h89AB_CDEF, 0, 0);
    expect_access(1'b1, 12'h014, 32'h0001_2345, 0, 0);
    expect_access(1'b0, 12'h010, 0, 32'h89AB_CDEF, 0);
    expect_access(1'b0, 12'h014, 0, 32'h0000_2345, 0);
    expect_access(1'b1, 12'h018, 32'd65536, 0, 0);
    expect_access(1'b1, 12'h018, 32'd65537, 0, 1);
    expect_access(1'b0, 12'h018, 0, 32'd65536, 0);
    expect_access(1'b0, 12'h01C, 0, 32'd2, 0);
    expect_access(1'b1, 12'h01C, 32'd1, 0, 1);
    expect_access(1'b1, 12'h01C, 32'd16, 0, 1);
    expect_access(1'b1, 12'h01C, 32'd15, 0, 0);
    expect_access(1'b0, 12'h01C, 0, 32'd15, 0);
    expect_access(1'b1, 12'h028, 32'd1, 0, 1);
    expect_access(1'b0, 12'h048, 0, 0, 1);
    expect_access(1'b0, 12'h025, 0, 0, 1);
    expect_access(1'b1, 12'h000, 32'h8, 0, 1);
    expect_access(1'b0, 12'h000, 0, 32'h0, 0);
    expect_access(1'b1, 12'h000, 32'h3, 0, 0);
    expect_access(1'b0, 12'h000, 0, 32'h3, 0);
    if (!cfg.mirror || !cfg.clone || cfg.window_base !== 48'h2345_89AB_CDEF) begin
      $display("FAIL cfg does not follow the registers");
      errors++;
    end

    expect_access(1'b1, 12'h000, 32'h0, 0, 0);
    check_registers_and_bitmap();

    // Signature words, answered two cycles late
    expect_access(1'b0, 12'h080, 0, 32'hB151_6000, 0);
    expect_access(1'b0, 12'h0A4, 0, 32'hB151_6009, 0);
    expect_access(1'b0, 12'h0BC, 0, 32'hB151_600F, 0);
    expect_access(1'b0, 12'h0FC, 0, 32'hDCE0_0020, 0);
    expect_access(1'b1, 12'h084, 32'h1, 0, 1);
    expect_access(1'b0, 12'h082, 0, 0, 1);

    // Back-to-back numbered writes
    for (int n = 0; n < 20; n++) begin
      numbered_write();
    end
    expect_access(1'b0, ADDR_WATCHDOG, 0, 32'(serial - 1), 0);

    // APB reset alone at every phase of an access, then an access at once
    for (int n = 0; n < 60; n++) begin
      fork
        numbered_write();
        begin
          delay = 5 + 7 * n;
          #(delay);
          presetn = 1'b0;
          #(3 + (n % 4) * 11);
          presetn = 1'b1;
        end
      join
      numbered_write();
      if (outcome[serial - 1] != 0) begin
        $display("FAIL first write after APB reset %0d: result %0d", n, outcome[serial - 1]);
        errors++;
      end
    end
    expect_access(1'b0, ADDR_WATCHDOG, 0, 32'(serial - 1), 0);

    // Core reset alone at every phase of an access
    for (int n = 0; n < 60; n++) begin
      fork
        numbered_write();
        begin
          delay = 5 + 7 * n;
          #(delay);
          core_rst_n = 1'b0;
          #(3 + (n % 5) * 40);
          core_rst_n   = 1'b1;
          release_time = $realtime;
        end
      join
      // A write that starts before the release has crossed both
      // synchronizers may still end with an error, a later one must not.
      issue_time = $realtime;
      numbered_write();
      if (outcome[serial - 1] == 1) begin
        refused++;
        if (issue_time - release_time > RELEASE_WINDOW_NS) begin
          $display("FAIL write %0.1f ns after core reset %0d ended with an error", issue_time - release_time, n);
          errors++;
        end
        numbered_write();
      end
      if (outcome[serial - 1] != 0) begin
        $display("FAIL write after core reset %0d: result %0d", n, outcome[serial - 1]);
        errors++;
      end
    end

    // Short core resets: 2 ns, one and two clk cycles, at 131 offsets over
    // 260 ns and four pclk phases, on rst_n and directly on the core units.
    // The shifts and offsets keep every reset edge off the clk and pclk edges,
    // where a simulation race would stand for a recovery violation.
    short_trials  = 0;
    short_refused = 0;
    short_wiped   = 0;
    for (int direct = 0; direct < 2; direct++) begin
      for (int cycles = 0; cycles < 3; cycles++) begin
        for (int phase = 0; phase < 4; phase++) begin
          for (int step = 0; step <= 130; step++) begin
            short_reset_trial(direct[0], cycles == 0 ? 2.0 : cycles * CLK_NS, 2.25 * phase, 0.5 + 2.0 * step);
          end
        end
      end
    end
    $display("%0d short core resets, %0d writes refused, %0d of them made before the reset",
             short_trials, short_refused, short_wiped);

    // During a long core reset every access ends at once with an error
    core_rst_n = 1'b0;
    repeat (4) @(posedge pclk);
    for (int n = 0; n < 5; n++) begin
      numbered_write();
      if (outcome[serial - 1] != 1) begin
        $display("FAIL write during core reset: result %0d", outcome[serial - 1]);
        errors++;
      end
    end
    expect_access(1'b0, ADDR_WATCHDOG, 0, 32'd0, 1);
    core_rst_n = 1'b1;
    repeat (3) @(posedge pclk);
    expect_access(1'b0, ADDR_WATCHDOG, 0, 32'd0, 0);
    expect_access(1'b0, 12'h01C, 0, 32'd2, 0);

    // While presetn is low the bridge never signals ready
    presetn = 1'b0;
    apb_sel = 1'b1;
    repeat (5) begin
      @(posedge pclk);
      if (apb_ready) begin
        $display("FAIL apb_ready during APB reset");
        errors++;
      end
    end
    apb_sel = 1'b0;
    presetn = 1'b1;
    numbered_write();

    check_log();
    $display("%0d numbered writes, %0d refused after a core reset", transfers, refused);
    if (errors == 0) begin
      $display("APB BRIDGE TEST PASS");
    end else begin
      $display("APB BRIDGE TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule

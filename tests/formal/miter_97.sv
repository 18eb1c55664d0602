// ============================================================================
// miter_97.sv : original against mutant, survivor 97
// ============================================================================

module miter_97
  import dce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [11:0] bus_addr,
  input  logic [31:0] bus_wdata,
  input  status_t     status,
  input  logic        bitmap_ack,
  input  logic [63:0] bitmap_rdata,
  input  logic        bitmap_clear_busy,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic        bist_done_event,
  input  logic [13:0] bist_macro_fail,
  input  logic [31:0] bist_sig_word
);

  logic [511:0] observed_original;
  logic [511:0] observed_mutant;

  scope_97 #(.MUTANT(1'b0)) u_original (.observed(observed_original), .*);
  scope_97 #(.MUTANT(1'b1)) u_mutant   (.observed(observed_mutant),   .*);

`define REGS u_original.g_regs.u_regs
`define STATE(copy) {copy.g_regs.u_regs.bus_error, copy.g_regs.u_regs.irq_enable, \
    copy.g_regs.u_regs.irq_status, copy.g_regs.u_regs.bitmap_index, copy.g_regs.u_regs.bitmap_staged, \
    copy.g_regs.u_regs.sticky, copy.g_regs.u_regs.window_dirty, copy.g_regs.u_regs.counter_clear, \
    copy.g_regs.u_regs.bitmap_wait, copy.g_regs.u_regs.signature_wait, copy.g_regs.u_regs.counter[0], \
    copy.g_regs.u_regs.counter[1], copy.g_regs.u_regs.counter[2], copy.g_regs.u_regs.counter[3], \
    copy.g_regs.u_regs.counter[4], copy.g_regs.u_regs.counter[5], copy.g_regs.u_regs.counter[6]}

  // ------------------------------------------------------------ reset first
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // ------------------------------------------------------------ history of the inputs
  // busy follows the bridge's own busy: set by an access, cleared by the
  // cycle after its bus_done.
  logic        held;
  logic        busy;
  logic        busy_before;
  logic        bus_write_before;
  logic [11:0] bus_addr_before;
  logic [31:0] bus_wdata_before;
  logic        clone_busy_before;
  logic        clear_busy_before;
  logic        clear_start_before;
  logic        running_before;
  logic        bist_start_before;

  assign busy = bus_valid | held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held        <= 1'b0;
      busy_before <= 1'b0;
    end else begin
      held        <= busy & ~`REGS.bus_done;
      busy_before <= busy;
    end
  end

  always_ff @(posedge clk) begin
    bus_write_before   <= bus_write;
    bus_addr_before    <= bus_addr;
    bus_wdata_before   <= bus_wdata;
    clone_busy_before  <= status.clone_busy;
    clear_busy_before  <= bitmap_clear_busy;
    clear_start_before <= `REGS.bitmap_clear_start;
    running_before     <= bist_running;
    bist_start_before  <= `REGS.bist_start;
  end

  // ------------------------------------------------------------ environment
  // Function mode holds scan shift enable low ("Troutdale-DCE Interface",
  // section 1.9). The bridge makes one access at a time and holds its
  // fields until it is answered (bridge_bus.sby). Clone work starts only from
  // CLONE, a bitmap clear only from its start pulse and BIST only from
  // BIST_START (engine_idle.sby).
  always_comb begin
    assume (!test_se);
    if (started) begin
      if (bus_valid) begin
        assume (!busy_before);
      end else if (held) begin
        assume ({bus_write, bus_addr, bus_wdata} == {bus_write_before, bus_addr_before, bus_wdata_before});
      end
      if (`REGS.clone) begin
        assume (status.clone_busy);
      end
      if (!clone_busy_before & !`REGS.clone) begin
        assume (!status.clone_busy);
      end
      if (!clear_busy_before & !clear_start_before) begin
        assume (!bitmap_clear_busy);
      end
      if (!running_before & !bist_start_before) begin
        assume (!bist_running);
      end
    end
  end

  // ------------------------------------------------------------ claim
  always_comb begin
    if (started) begin
      assert (observed_original == observed_mutant);
    end
  end

`ifndef CLAIM_ONLY
  // ------------------------------------------------------------ induction strengthening
  // The copies never part. A response without bus_valid ends an access
  // that was made without an error, whose fields are still held, and
  // while a BITMAP_DATA_HI write waits nothing can start clone work.
  always_comb begin
    if (started) begin
      assert (`STATE(u_original) == `STATE(u_mutant));
      if (`REGS.bitmap_wait | (`REGS.signature_wait != 2'b00)) begin
        assert (held);
        assert (!`REGS.access_error);
      end
      if (`REGS.bitmap_wait) begin
        assert (`REGS.signature_wait == 2'b00);
        assert (`REGS.hit_bitmap_hi | (`REGS.hit_bitmap_lo & !bus_write));
        assert (`REGS.bitmap_write == bus_write);
      end
      if (`REGS.bitmap_wait & `REGS.bitmap_write) begin
        assert (!`REGS.clone & !status.clone_busy & !bitmap_clear_busy & !bist_running);
        assert (!`REGS.bitmap_clear_start & !`REGS.bist_start);
      end
      if (`REGS.signature_wait != 2'b00) begin
        assert (`REGS.hit_signature & !bus_write);
        assert (`REGS.signature_wait != 2'b11);
      end
      if (held | `REGS.bitmap_clear_start | `REGS.bist_start | `REGS.bus_done) begin
        assert (busy_before);
      end
    end
  end

`undef STATE
`endif

`undef REGS

endmodule

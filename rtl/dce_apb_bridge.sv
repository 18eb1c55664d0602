// ============================================================================
// dce_apb_bridge.sv : APB3 slave and crossing into the core clock
// ============================================================================

module dce_apb_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        test_se,

  // ------------------------------------------------------------ APB slave
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // ------------------------------------------------------------ register bus, core clock
  output logic        bus_valid,
  output logic        bus_write,
  output logic [11:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic [31:0] bus_rdata,
  input  logic        bus_error
);

  // APB half
  logic        apb_clk;
  logic        apb_rst_n;
  logic        ack_seen;
  logic        core_running;
  logic        req;
  logic        answered;
  logic        settled;
  logic        taken;
  logic        start;
  logic        immediate;
  logic        finish;
  logic        abandon;
  logic        drained;
  logic        answer;
  logic        hold_clk;
  logic        answer_clk;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;

  // Core half
  logic        req_seen;
  logic        apb_running;
  logic [1:0]  primed;
  logic        ack;
  logic        armed;
  logic        busy;
  logic        discard;
  logic        accept;
  logic        refuse;
  logic        respond;
  logic        bus_clk;
  logic        response_clk;
  logic [31:0] resp_rdata;
  logic        resp_error;

  // ==========================================================================
  // APB half
  // ==========================================================================

  // ------------------------------------------------------------ clock and reset
  dce_clock_mux u_clock_mux (
    .func_clk    (pclk),
    .test_clk    (clk),
    .select_test (test_mode),
    .clk_out     (apb_clk)
  );

  dce_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // ------------------------------------------------------------ synchronizers into the APB half
  // The acknowledge is taken as busy after an APB reset, so the bridge waits
  // until the core has really dropped it before the next request.
  dce_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // The core's reset clears core_running at once, however short the pulse,
  // so that no request starts while the core is in reset, and its release
  // is synchronized here.
  dce_reset_sync u_core_reset_sync (
    .clk       (apb_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_running)
  );

  // ------------------------------------------------------------ transfer decisions
  // start: forward the transfer to the core. immediate: the core is in reset,
  // so the transfer ends at once with an error. finish: the core answered.
  // abandon: the core went into reset while the transfer waited, so it ends
  // with an error and the request is held until the core answers it after
  // its reset, which keeps the four-phase handshake whole. An acknowledge
  // counts only while core_running is 1, because the acknowledge
  // synchronizer can still hold one from before the reset, and core_running
  // rises only after that synchronizer has sampled the core out of reset.
  assign start     = apb_sel & ~taken & ~apb_ready & settled & core_running;
  assign immediate = apb_sel & ~taken & ~apb_ready & ~core_running;
  assign finish    = req & ~answered & ack_seen & core_running;
  assign abandon   = req & ~answered & ~core_running;
  assign drained   = req & answered & ack_seen & core_running;
  assign answer    = finish | abandon | immediate;

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      req        <= 1'b0;
      answered   <= 1'b0;
      settled    <= 1'b0;
      taken      <= 1'b0;
      apb_ready  <= 1'b0;
      apb_slverr <= 1'b0;
    end else begin
      apb_ready <= answer;

      if (start | immediate) begin
        taken <= 1'b1;
      end else if (apb_ready & apb_enable) begin
        taken <= 1'b0;
      end

      if (start) begin
        req     <= 1'b1;
        settled <= 1'b0;
      end else if (finish | drained) begin
        req      <= 1'b0;
        answered <= 1'b0;
      end else if (abandon) begin
        answered <= 1'b1;
      end else if (~req & ~ack_seen) begin
        settled <= 1'b1;
      end

      if (answer) begin
        apb_slverr <= ~finish | resp_error;
      end
    end
  end

  // ------------------------------------------------------------ request hold register
  // Held from start until the core has answered, so the core samples it stable.
  dce_clock_gate u_hold_gate (
    .clk     (apb_clk),
    .enable  (start),
    .test_en (test_se),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    req_write <= apb_write;
    req_addr  <= apb_addr;
    req_wdata <= apb_wdata;
  end

  // ------------------------------------------------------------ read data
  dce_clock_gate u_answer_gate (
    .clk     (apb_clk),
    .enable  (answer),
    .test_en (test_se),
    .gclk    (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_rdata <= '0;
    end else begin
      apb_rdata <= finish ? resp_rdata : '0;
    end
  end

  // ==========================================================================
  // Core half
  // ==========================================================================

  // ------------------------------------------------------------ synchronizers into the core half
  dce_sync #(.RESET_VALUE(1'b0)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  dce_sync #(.RESET_VALUE(1'b0)) u_apb_reset_state_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (apb_rst_n),
    .q     (apb_running)
  );

  // ------------------------------------------------------------ request handling
  // After a core reset the core half is not armed until it has seen the
  // request low. A request already high then may predate the reset, so it is
  // answered with an error and not performed. The request synchronizer only
  // holds real samples two edges after the reset, which primed marks. A
  // response whose APB half was reset while the access ran is discarded.
  assign accept  = apb_running & req_seen & ~ack & ~busy & armed;
  assign refuse  = apb_running & req_seen & ~ack & ~busy & ~armed & primed[1];
  assign respond = busy & bus_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack       <= 1'b0;
      armed     <= 1'b0;
      primed    <= 2'b00;
      busy      <= 1'b0;
      discard   <= 1'b0;
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= accept;
      primed    <= {primed[0], 1'b1};

      if (primed[1] & ~req_seen) begin
        armed <= 1'b1;
      end

      if (accept) begin
        busy <= 1'b1;
      end else if (respond) begin
        busy <= 1'b0;
      end

      if (respond) begin
        discard <= 1'b0;
      end else if (busy & ~apb_running) begin
        discard <= 1'b1;
      end

      if (~apb_running | ~req_seen) begin
        ack <= 1'b0;
      end else if (refuse | (respond & ~discard)) begin
        ack <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------ request capture
  dce_clock_gate u_bus_gate (
    .clk     (clk),
    .enable  (accept),
    .test_en (test_se),
    .gclk    (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_write <= req_write;
    bus_addr  <= req_addr;
    bus_wdata <= req_wdata;
  end

  // ------------------------------------------------------------ response register
  // Held from the acknowledge until the request falls.
  dce_clock_gate u_response_gate (
    .clk     (clk),
    .enable  (refuse | respond),
    .test_en (test_se),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    resp_rdata <= respond ? bus_rdata : '0;
    resp_error <= ~respond | bus_error;
  end

endmodule

// ============================================================================
// dce_spare_arb.sv : spare write stream, sector round robin
// ============================================================================

module dce_spare_arb
  import dce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_se,
  input  logic                 flush,

  // ------------------------------------------------------------ release sectors
  input  logic                 rel_request,
  output logic                 rel_grant,
  input  logic                 rel_valid,
  input  logic [BEAT_BITS-1:0] rel_data,
  input  logic                 rel_last,
  input  logic                 rel_err,
  input  logic [LBA_BITS-1:0]  rel_lba,
  output logic                 rel_pop,
  output logic                 rel_sent,

  // ------------------------------------------------------------ host sectors
  input  logic                 host_request,
  output logic                 host_grant,
  input  logic                 host_valid,
  input  logic [BEAT_BITS-1:0] host_data,
  input  logic                 host_last,
  input  logic                 host_err,
  input  logic [LBA_BITS-1:0]  host_lba,
  output logic                 host_pop,
  output logic                 host_sent,

  // ------------------------------------------------------------ spare stream
  output logic                 spw_valid,
  input  logic                 spw_ready,
  output logic [BEAT_BITS-1:0] spw_data,
  output logic                 spw_last,
  output logic [LBA_BITS-1:0]  spw_lba,
  output logic                 spw_err,

  output logic                 idle,
  output logic                 clone_idle,
  output logic                 host_idle
);

  // ------------------------------------------------------------ sector order
  // Granted sectors queue in grant order, one current and one next, so that
  // the next sector's reads overlap the tail of the current one.
  logic [1:0] order_host;
  logic       order_write;
  logic       order_read;
  logic [1:0] order_count;
  logic       order_pop;
  logic       last_host;
  logic       pick_host;
  logic       any_grant;
  logic       current_host;
  logic       beat_ready;
  logic       load;
  logic       load_last;
  logic       spw_host;
  logic       spw_clk;
  logic       accept_last;

  assign pick_host  = host_request & (~rel_request | ~last_host);
  assign any_grant  = (order_count != 2'd2) & (rel_request | host_request);
  assign rel_grant  = any_grant & ~pick_host;
  assign host_grant = any_grant & pick_host;

  assign current_host = order_host[order_read];
  assign beat_ready   = current_host ? host_valid : rel_valid;
  assign load         = (order_count != 2'd0) & beat_ready & (~spw_valid | spw_ready);
  assign load_last    = current_host ? host_last : rel_last;
  assign order_pop    = load & load_last;
  assign rel_pop      = load & ~current_host;
  assign host_pop     = load & current_host;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_host  <= '0;
      order_write <= 1'b0;
      order_read  <= 1'b0;
      order_count <= '0;
      last_host   <= 1'b0;
    end else if (flush) begin
      order_host  <= '0;
      order_write <= 1'b0;
      order_read  <= 1'b0;
      order_count <= '0;
      last_host   <= 1'b0;
    end else begin
      if (any_grant) begin
        order_host[order_write] <= pick_host;
        order_write             <= ~order_write;
        last_host               <= pick_host;
      end
      if (order_pop) begin
        order_read <= ~order_read;
      end
      order_count <= order_count + 2'(any_grant) - 2'(order_pop);
    end
  end

  // ------------------------------------------------------------ output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spw_valid <= 1'b0;
      spw_last  <= 1'b0;
      spw_err   <= 1'b0;
      spw_host  <= 1'b0;
    end else if (flush) begin
      spw_valid <= 1'b0;
      spw_last  <= 1'b0;
      spw_err   <= 1'b0;
      spw_host  <= 1'b0;
    end else begin
      if (load) begin
        spw_valid <= 1'b1;
        spw_last  <= load_last;
        spw_err   <= current_host ? host_err : rel_err;
        spw_host  <= current_host;
      end else if (spw_ready) begin
        spw_valid <= 1'b0;
      end
    end
  end

  dce_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (load),
    .test_en (test_se),
    .gclk    (spw_clk)
  );

  always_ff @(posedge spw_clk) begin
    spw_data <= current_host ? host_data : rel_data;
    spw_lba  <= current_host ? host_lba : rel_lba;
  end

  // ------------------------------------------------------------ sector accepted
  assign accept_last = spw_valid & spw_ready & spw_last;
  assign rel_sent    = accept_last & ~spw_host;
  assign host_sent   = accept_last & spw_host;

  // ------------------------------------------------------------ sectors in flight by source
  logic [1:0] order_valid;

  assign order_valid[0] = (order_count != 2'd0);
  assign order_valid[1] = (order_count == 2'd2);

  assign idle       = (order_count == 2'd0) & ~spw_valid;
  assign clone_idle = ~(order_valid[0] & ~order_host[order_read]) & ~(order_valid[1] & ~order_host[~order_read])
                    & ~(spw_valid & ~spw_host);
  assign host_idle  = ~(order_valid[0] & order_host[order_read]) & ~(order_valid[1] & order_host[~order_read])
                    & ~(spw_valid & spw_host);

endmodule

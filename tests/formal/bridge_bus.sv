// ============================================================================
// bridge_bus.sv : register bus side of the APB bridge
// ============================================================================

module bridge_bus (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        test_se,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  input  logic        bus_done,
  input  logic [31:0] bus_rdata,
  input  logic        bus_error
);

  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        bus_valid;
  logic        bus_write;
  logic [11:0] bus_addr;
  logic [31:0] bus_wdata;

`ifndef BAD
  dce_apb_bridge u_bridge (.*);
`else
  dce_apb_bridge_mutant u_bridge (.*);
`endif

  // ------------------------------------------------------------ history, as survivor_97.sby keeps it
  logic        held;
  logic        busy;
  logic        busy_before;
  logic [44:0] fields_before;

  assign busy = bus_valid | held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held        <= 1'b0;
      busy_before <= 1'b0;
    end else begin
      held        <= busy & ~bus_done;
      busy_before <= busy;
    end
  end

  always_ff @(posedge clk) begin
    fields_before <= {bus_write, bus_addr, bus_wdata};
  end

  // ------------------------------------------------------------ function mode
  always_comb begin
    assume (!test_mode);
    assume (!test_se);
  end

  // ------------------------------------------------------------ guarantee
  // One access at a time, fields held until it is answered. The bad task
  // runs a bridge that accepts while busy, which must fail.
  always_comb begin
    if (bus_valid) begin
      assert (!busy_before);
    end else if (held) begin
      assert ({bus_write, bus_addr, bus_wdata} == fields_before);
    end
  end

endmodule

// ============================================================================
// sram_2p_oracle.sv : two-port macro with read data from the miter
// ============================================================================

// Pins and port selection follow the kit's behavioral model. The array is
// left out: a read returns oracle, which the miter drives, and the miter
// compares every write, so both copies hold the same contents throughout.
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] oracle_a;
  logic [31:0] oracle_b;

  // ------------------------------------------------------------ port selection
  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [8:0]  a_addr;
  logic [31:0] a_din;
  logic [31:0] a_bm;
  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic [8:0]  b_addr;
  logic [31:0] b_din;
  logic [31:0] b_bm;

  assign a_men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  assign a_wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  assign a_ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
  assign a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  assign a_bm   = A_BIST_EN ? A_BIST_BM   : A_BM;
  assign b_men  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  assign b_wen  = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  assign b_ren  = B_BIST_EN ? B_BIST_REN  : B_REN;
  assign b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_din  = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  assign b_bm   = B_BIST_EN ? B_BIST_BM   : B_BM;

  // ------------------------------------------------------------ reads
  logic        a_read;
  logic        b_read;
  logic [31:0] a_dout;
  logic [31:0] b_dout;

  assign a_read = a_men & a_ren;
  assign b_read = b_men & b_ren;

  always_ff @(posedge A_CLK) begin
    if (a_read) begin
      a_dout <= a_wen ? ((oracle_a & ~a_bm) | (a_din & a_bm)) : oracle_a;
    end
  end

  always_ff @(posedge B_CLK) begin
    if (b_read) begin
      b_dout <= b_wen ? ((oracle_b & ~b_bm) | (b_din & b_bm)) : oracle_b;
    end
  end

  assign A_DOUT = a_dout;
  assign B_DOUT = b_dout;

  // ------------------------------------------------------------ writes, as the miter compares them
  logic        a_write;
  logic        b_write;
  logic [73:0] write_a;
  logic [73:0] write_b;

  assign a_write = a_men & a_wen;
  assign b_write = b_men & b_wen;
  assign write_a = a_write ? {1'b1, a_addr, a_bm, a_din & a_bm} : 74'd0;
  assign write_b = b_write ? {1'b1, b_addr, b_bm, b_din & b_bm} : 74'd0;

endmodule

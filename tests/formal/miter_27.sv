// ============================================================================
// miter_27.sv : original against mutant, survivor 27
// ============================================================================

module miter_27
  import dce_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_se,
  input  logic                     flush,
  input  logic                     halt,
  input  logic                     src_valid,
  input  logic [BEAT_BITS-1:0]     src_data,
  input  logic                     src_last,
  input  logic [1:0]               src_status,
  input  logic                     sreq_fire,
  input  logic                     slot_available,
  input  logic [3:0]               slot_free
);

  logic [255:0] observed_original;
  logic [255:0] observed_mutant;

  scope_27 #(.MUTANT(1'b0)) u_original (.observed(observed_original), .*);
  scope_27 #(.MUTANT(1'b1)) u_mutant   (.observed(observed_mutant),   .*);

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

  // ------------------------------------------------------------ function mode
  // Scan shift enable is held low outside shift mode ("Troutdale-DCE
  // Interface", section 1.9).
  always_comb begin
    assume (!test_se);
  end

  // ------------------------------------------------------------ claim
  always_comb begin
    if (started) begin
      assert (observed_original == observed_mutant);
    end
  end

`ifndef CLAIM_ONLY
  // ------------------------------------------------------------ induction strengthening
  // Every flop but discarding and done_good agrees, and while discarding
  // differs no beat that reads it is taken. A beat that is not a first
  // beat and follows a dropped beat is dropped itself, in the buffer and at
  // the pins.
`define INGRESS(copy) copy.g_ingress.u_src_ingress
`define STATE(copy) {`INGRESS(copy).src_ready, `INGRESS(copy).pin_beat, `INGRESS(copy).pin_dropping, \
    `INGRESS(copy).pin_mid, `INGRESS(copy).sector_orphan, `INGRESS(copy).outstanding, \
    `INGRESS(copy).buffer_count, `INGRESS(copy).write_pointer, `INGRESS(copy).read_pointer, \
    `INGRESS(copy).buffer_data[0], `INGRESS(copy).buffer_data[1], \
    `INGRESS(copy).buffer_status[0], `INGRESS(copy).buffer_status[1], \
    `INGRESS(copy).buffer_beat[0], `INGRESS(copy).buffer_beat[1], \
    `INGRESS(copy).buffer_first, `INGRESS(copy).buffer_end, `INGRESS(copy).buffer_frame, \
    `INGRESS(copy).buffer_drop, `INGRESS(copy).buffer_orphan, `INGRESS(copy).current_slot, \
    `INGRESS(copy).crc, `INGRESS(copy).done_valid, `INGRESS(copy).done_slot, \
    `INGRESS(copy).slot_release, `INGRESS(copy).slot_release_index, `INGRESS(copy).err_orphan, \
    `INGRESS(copy).err_frame, `INGRESS(copy).stage_valid, `INGRESS(copy).wr_data, \
    `INGRESS(copy).wr_addr}

  logic       apart;
  logic [1:0] count;
  logic       head;
  logic       last;
  logic [1:0] first;
  logic [1:0] drop;
  logic       pin_inside;
  logic       pin_drop;

  assign apart      = `INGRESS(u_original).discarding != `INGRESS(u_mutant).discarding;
  assign count      = `INGRESS(u_original).buffer_count;
  assign head       = `INGRESS(u_original).read_pointer;
  assign last       = ~`INGRESS(u_original).write_pointer;
  assign first      = `INGRESS(u_original).buffer_first;
  assign drop       = `INGRESS(u_original).buffer_drop;
  assign pin_inside = (`INGRESS(u_original).pin_beat != 6'd0) | `INGRESS(u_original).pin_dropping;
  assign pin_drop   = `INGRESS(u_original).pin_dropping | `INGRESS(u_original).sector_orphan;

  always_comb begin
    if (started) begin
      assert (`STATE(u_original) == `STATE(u_mutant));
      assert (count != 2'd3);
      assert (`INGRESS(u_original).write_pointer == (head ^ (count == 2'd1)));
      assert (`INGRESS(u_original).pin_beat <= 6'd32);
      assert (~`INGRESS(u_original).pin_dropping | (`INGRESS(u_original).pin_beat == 6'd0));
      if ((count == 2'd2) & drop[head] & ~first[~head]) begin
        assert (drop[~head]);
      end
      if ((count != 2'd0) & drop[last] & pin_inside) begin
        assert (pin_drop);
      end
      if (apart & (count != 2'd0) & ~first[head]) begin
        assert (drop[head]);
      end
      if (apart & (count == 2'd0) & pin_inside) begin
        assert (pin_drop);
      end
    end
  end

`undef STATE
`undef INGRESS
`endif

endmodule

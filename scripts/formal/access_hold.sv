// ---------------------------------------------------------------------
// access_hold.sv
// Dwell access write flag held from grant to completion
// ---------------------------------------------------------------------

module access_hold #(
  parameter bit NOMINAL     = 1'b0,
  parameter int CLK_EDGES   = 2,
  parameter int RESET_RISES = 0,
  parameter bit FUNCTIONAL  = 1'b0,
  parameter bit LEMMA       = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  input  logic        hop_strobe,
  input  logic [27:0] in0_data,
  input  logic [27:0] in1_data,
  input  logic [27:0] in2_data,
  input  logic [27:0] in3_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [10:0] scan_in,
  input  logic        link_rxp,
  input  logic        link_rxn
);

  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [27:0] out0_data;
  logic [27:0] out1_data;
  logic [27:0] out2_data;
  logic [27:0] out3_data;
  logic [10:0] scan_out;
  logic        link_txp;
  logic        link_txn;

  bhs_top u_top (.*);

  // ===================================================================
  // Power-on reset
  // ===================================================================

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n && !presetn);
    end
  end

  // Functional mode and no APB reset after power-on, used only to show
  // the short reset counterexample at its plainest
  always_comb begin
    if (FUNCTIONAL) begin
      assume (!test_mode && !scan_en);
      if (started) begin
        assume (presetn);
      end
    end
  end

  // ===================================================================
  // Clock ratio
  // ===================================================================
  // At least CLK_EDGES clk rises lie between two pclk rises, so at every
  // pclk rise the last CLK_EDGES samples of pclk_count[0] taken by clk
  // must already hold its value. NOMINAL also runs the clocks at their
  // specified periods (5 to 14) by allowing a pclk rise only in the clk
  // cycle in which the phase accumulator wraps.

  logic [1:0]           pclk_count;
  logic [1:0]           pclk_seen;
  logic [CLK_EDGES-1:0] toggle_seen;
  logic [3:0]           phase;
  logic [4:0]           phase_next;
  logic                 pclk_due;
  logic                 clk_kept;
  logic                 pclk_kept;

  assign phase_next = 5'(phase) + 5'd5;
  assign pclk_due   = (phase_next >= 5'd14);

  always_ff @(posedge pclk) begin
    pclk_count <= pclk_count + 2'd1;
    pclk_kept  <= (toggle_seen == {CLK_EDGES{pclk_count[0]}});
  end

  always_ff @(posedge clk) begin
    toggle_seen <= CLK_EDGES'({toggle_seen, pclk_count[0]});
    pclk_seen   <= pclk_count;
    phase       <= pclk_due ? 4'(phase_next - 5'd14) : 4'(phase_next);
    clk_kept    <= !NOMINAL || ((pclk_count - pclk_seen) == (pclk_due ? 2'd1 : 2'd0));
  end

  always_comb begin
    assume (clk_kept && pclk_kept && phase < 4'd14);
  end

  // ===================================================================
  // Reset pulse width
  // ===================================================================
  // With RESET_RISES above 0 every rst_n pulse stays low across that many
  // pclk rises, so that the APB side sees every core reset. The
  // specification gives no minimum width.

  logic [1:0] low_rises;
  logic       width_kept;

  always_ff @(posedge pclk or posedge rst_n) begin
    if (rst_n) begin
      low_rises <= '0;
    end else if (low_rises != 2'd3) begin
      low_rises <= low_rises + 2'd1;
    end
  end

  always_ff @(posedge rst_n) begin
    width_kept <= (low_rises >= 2'(RESET_RISES));
  end

  always_comb begin
    assume (width_kept);
  end

  // Registers with a synchronous reset take it at the two edges for which
  // the synchronizer holds the reset after a short pulse. Test mode passes
  // the pin straight through, so the width rule is proved in functional
  // mode.
  always_comb begin
    if (RESET_RISES > 0) begin
      assume (!test_mode);
    end
  end

  // ===================================================================
  // Write flag of the granted access
  // ===================================================================
  // The dwell miter assumes this of its reg_write input.

  logic granted_write;

  always_ff @(posedge clk) begin
    if (u_top.u_dwell_mem.reg_grant) begin
      granted_write <= u_top.dwell_write;
    end
  end

  // The busy flag clears synchronously, at the first clk edge of a core
  // reset. Up to that edge an APB side left running by both resets may
  // start a new access, while the cleared enables already keep the SRAMs
  // idle, so the flag is compared only out of core reset.
  // The proof also states that a busy access still holds its request and
  // has no acknowledge, which the engine then proves with it. The short
  // reset counterexample breaks that first, so only the proof carries it.
  always_comb begin
    if (LEMMA && started && u_top.core_rst_n && u_top.u_dwell_mem.reg_busy) begin
      busy_request: assert (u_top.u_regs.u_handshake.req && !u_top.u_regs.u_handshake.ack);
    end
  end

  always_comb begin
    if (started && u_top.core_rst_n && u_top.u_dwell_mem.reg_busy) begin
      held_write: assert (u_top.dwell_write == granted_write);
    end
  end

endmodule

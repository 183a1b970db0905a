// ---------------------------------------------------------------------
// fir_ring_miter.sv
// Banked FIR delay line against the release 2.1 FIR
// ---------------------------------------------------------------------

// test_enable is held at 0, which is mode func (scan_en low). With it at 1
// every clock gate opens and the 2.1 coefficient words load in every cycle,
// so shift mode is not compared. Every other input is free, rst_n and
// in_sb included, and rst_n is asserted in the first step.
module fir_ring_miter #(
  parameter int TAPS = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] in_iq,
  input  logic [2:0]  in_sb,
  input  logic        in_sos,
  input  logic        in_epoch,
  input  logic        in_guard,
  input  logic        coef_write,
  input  logic [4:0]  coef_address,
  input  logic [11:0] coef_data
);

  localparam int NCOEF = (TAPS + 1) / 2;
  localparam int BANK  = 8 * NCOEF * 12;

  logic [BANK-1:0] ring_coef_bank;
  logic [27:0]     ring_out_data;
  logic            ring_out_saturated;
  logic [BANK-1:0] release_coef_bank;
  logic [27:0]     release_out_data;
  logic            release_out_saturated;

  bhs_fir #(
    .TAPS (TAPS)
  ) u_ring (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .in_iq         (in_iq),
    .in_sb         (in_sb),
    .in_sos        (in_sos),
    .in_epoch      (in_epoch),
    .in_guard      (in_guard),
    .coef_write    (coef_write),
    .coef_address  (coef_address),
    .coef_data     (coef_data),
    .coef_bank     (ring_coef_bank),
    .out_data      (ring_out_data),
    .out_saturated (ring_out_saturated)
  );

  bhs_fir_release #(
    .TAPS (TAPS)
  ) u_release (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .in_iq         (in_iq),
    .in_sb         (in_sb),
    .in_sos        (in_sos),
    .in_epoch      (in_epoch),
    .in_guard      (in_guard),
    .coef_write    (coef_write),
    .coef_address  (coef_address),
    .coef_data     (coef_data),
    .coef_bank     (release_coef_bank),
    .out_data      (release_out_data),
    .out_saturated (release_out_saturated)
  );

  // ===================================================================
  // Reset in the first step
  // ===================================================================

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // ===================================================================
  // Outputs
  // ===================================================================

  always_comb begin
    out_data:      assert (ring_out_data == release_out_data);
    out_saturated: assert (ring_out_saturated == release_out_saturated);
    coef_bank:     assert (ring_coef_bank == release_coef_bank);
  end

  // ===================================================================
  // Induction strengthening
  // ===================================================================
  // Stage i of the 2.1 line (i >= 1) is word (i - 1) / 8 + 1 of the bank
  // that was clocked (i - 1) % 8 + 1 cycles ago. Each invariant compares
  // one signal with one register, so that signal correspondence can merge
  // the two lines and then both copies of the product stages.

`ifndef OUTPUTS_ONLY
  always_comb begin
    same_stage: assert (u_ring.stage_iq == u_release.line_iq[0]
                        && u_ring.stage_epoch == u_release.line_epoch[0]
                        && u_ring.stage_guard == u_release.line_guard[0]
                        && u_ring.stage_sb == u_release.line_sb[0]
                        && u_ring.stage_sos == u_release.line_sos[0]);
  end

  for (genvar i = 1; i <= 8 * (TAPS - 1); i++) begin : g_line
    localparam int WORD = (i - 1) / 8 + 1;

    logic [2:0] bank;

    assign bank = u_ring.phase - 3'((i - 1) % 8) - 3'd1;

    always_comb begin
      same_iq:    assert (u_ring.bank_iq[bank][WORD] == u_release.line_iq[i]);
      same_epoch: assert (u_ring.bank_epoch[bank][WORD] == u_release.line_epoch[i]);
    end

    if (WORD < NCOEF) begin : g_flag
      always_comb begin
        same_guard: assert (u_ring.bank_guard[bank][WORD] == u_release.line_guard[i]);
        same_sb:    assert (u_ring.bank_sb[bank][WORD] == u_release.line_sb[i]);
        same_sos:   assert (u_ring.bank_sos[bank][WORD] == u_release.line_sos[i]);
      end
    end
  end

  for (genvar w = 0; w < 8 * NCOEF; w++) begin : g_coef
    always_comb begin
      same_coef: assert (u_ring.g_coef[w].value == u_release.g_coef[w].value);
      same_gate: assert (u_ring.g_coef[w].u_gate.u_gate.enable == u_release.g_coef[w].u_gate.u_gate.enable);
    end
  end

  for (genvar j = 0; j < NCOEF; j++) begin : g_product
    always_comb begin
      same_pre: assert (u_ring.pre_i[j] == u_release.pre_i[j] && u_ring.pre_q[j] == u_release.pre_q[j]
                        && u_ring.pre_coef[j] == u_release.pre_coef[j]);
      same_mul: assert (u_ring.low_i[j] == u_release.low_i[j] && u_ring.low_q[j] == u_release.low_q[j]
                        && u_ring.high_i[j] == u_release.high_i[j] && u_ring.high_q[j] == u_release.high_q[j]);
    end
  end

  always_comb begin
    same_pipe: assert (u_ring.pre_guard == u_release.pre_guard && u_ring.pre_sb == u_release.pre_sb
                       && u_ring.pre_sos == u_release.pre_sos
                       && u_ring.mul_guard == u_release.mul_guard && u_ring.mul_sb == u_release.mul_sb
                       && u_ring.mul_sos == u_release.mul_sos
                       && u_ring.acc_i == u_release.acc_i && u_ring.acc_q == u_release.acc_q
                       && u_ring.acc_low_zero_i == u_release.acc_low_zero_i
                       && u_ring.acc_low_zero_q == u_release.acc_low_zero_q
                       && u_ring.acc_guard == u_release.acc_guard && u_ring.acc_sb == u_release.acc_sb
                       && u_ring.acc_sos == u_release.acc_sos);
  end
`endif

endmodule

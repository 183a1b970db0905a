// ---------------------------------------------------------------------
// fir_miter.sv
// FIR against a mutated copy, from reset
// ---------------------------------------------------------------------

// in_iq is held at zero while the reset is asserted and for the first
// QUIET_EDGES clock edges after each release. In the partition the slot
// buffer mutes every word until a map load, a swap and two slot starts
// have passed the route, and the sequencer's first map load leaves 14
// edges after a release, so the partition gives more than that. Every
// output is compared in every cycle.
module fir_miter #(
  parameter int QUIET_EDGES = 13
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [23:0] in_iq,
  input  logic [2:0]  in_sb,
  input  logic        in_sos,
  input  logic        in_epoch,
  input  logic        in_guard,
  input  logic        coef_write,
  input  logic [4:0]  coef_address,
  input  logic [11:0] coef_data
);

  logic [287:0] gold_coef_bank;
  logic [27:0]  gold_out_data;
  logic [287:0] mutant_coef_bank;
  logic [27:0]  mutant_out_data;

  bhs_fir u_gold (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .in_iq        (in_iq),
    .in_sb        (in_sb),
    .in_sos       (in_sos),
    .in_epoch     (in_epoch),
    .in_guard     (in_guard),
    .coef_write   (coef_write),
    .coef_address (coef_address),
    .coef_data    (coef_data),
    .coef_bank    (gold_coef_bank),
    .out_data     (gold_out_data)
  );

  bhs_fir_mutant u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .in_iq        (in_iq),
    .in_sb        (in_sb),
    .in_sos       (in_sos),
    .in_epoch     (in_epoch),
    .in_guard     (in_guard),
    .coef_write   (coef_write),
    .coef_address (coef_address),
    .coef_data    (coef_data),
    .coef_bank    (mutant_coef_bank),
    .out_data     (mutant_out_data)
  );

  // ===================================================================
  // Reset at the first edge, quiet input after every release
  // ===================================================================

  logic       started = 1'b0;
  logic [4:0] edges;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edges <= '0;
    end else if (edges != 5'd31) begin
      edges <= edges + 5'd1;
    end
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (edges < 5'(QUIET_EDGES)) begin
      assume (in_iq == '0);
    end
  end

  // ===================================================================
  // Outputs
  // ===================================================================

  always_comb begin
    out_data:  assert (gold_out_data == mutant_out_data);
    coef_bank: assert (gold_coef_bank == mutant_coef_bank);
  end

  // ===================================================================
  // Induction strengthening
  // ===================================================================
  // Everything but the guard chain agrees, the clock gate latches once
  // the clock has been low. A guard flag that differs
  // left tap 3 at a reset without a clock edge, so it stands edges - 3
  // places further on, and the data it meets there are still zero.

`ifndef OUTPUTS_ONLY
  for (genvar i = 0; i <= 32; i++) begin : g_line
    always_comb begin
      same_line: assert (u_gold.line_iq[i] == u_mutant.line_iq[i]
                         && u_gold.line_epoch[i] == u_mutant.line_epoch[i]);
      if (edges <= 5'd13) begin
        zero_line: assert (u_gold.line_iq[i] == '0);
      end
    end
  end

  for (genvar i = 0; i <= 16; i++) begin : g_tag
    always_comb begin
      same_tag: assert (u_gold.line_sb[i] == u_mutant.line_sb[i] && u_gold.line_sos[i] == u_mutant.line_sos[i]);
      if (i < 3) begin
        same_guard: assert (u_gold.line_guard[i] == u_mutant.line_guard[i]);
      end else if (i == 3) begin
        if (u_gold.line_guard[3] != u_mutant.guard_three) begin
          kept_guard: assert (edges == 5'd0);
        end
      end else if (u_gold.line_guard[i] != u_mutant.line_guard[i]) begin
        moved_guard: assert (edges == 5'(i - 3));
      end
    end
  end

  for (genvar w = 0; w < 24; w++) begin : g_word
    always_comb begin
      same_coef: assert (u_gold.g_coef[w].value == u_mutant.g_coef[w].value);
      if (!clk) begin
        same_gate: assert (u_gold.g_coef[w].u_gate.u_gate.enable == u_mutant.g_coef[w].u_gate.u_gate.enable);
      end
    end
  end

  for (genvar j = 0; j < 3; j++) begin : g_product
    always_comb begin
      same_pre: assert (u_gold.pre_i[j] == u_mutant.pre_i[j] && u_gold.pre_q[j] == u_mutant.pre_q[j]
                        && u_gold.pre_coef[j] == u_mutant.pre_coef[j]);
      same_mul: assert (u_gold.low_i[j] == u_mutant.low_i[j] && u_gold.low_q[j] == u_mutant.low_q[j]
                        && u_gold.high_i[j] == u_mutant.high_i[j] && u_gold.high_q[j] == u_mutant.high_q[j]);
      if (u_gold.pre_guard != u_mutant.pre_guard) begin
        zero_pre: assert (u_gold.pre_i[j] == '0 && u_gold.pre_q[j] == '0);
      end
      if (u_gold.mul_guard != u_mutant.mul_guard) begin
        zero_mul: assert (u_gold.low_i[j] == '0 && u_gold.low_q[j] == '0
                          && u_gold.high_i[j] == '0 && u_gold.high_q[j] == '0);
      end
    end
  end

  always_comb begin
    same_stage: assert (u_gold.pre_sb == u_mutant.pre_sb && u_gold.pre_sos == u_mutant.pre_sos
                        && u_gold.mul_sb == u_mutant.mul_sb && u_gold.mul_sos == u_mutant.mul_sos
                        && u_gold.acc_i == u_mutant.acc_i && u_gold.acc_q == u_mutant.acc_q
                        && u_gold.acc_low_zero_i == u_mutant.acc_low_zero_i
                        && u_gold.acc_low_zero_q == u_mutant.acc_low_zero_q
                        && u_gold.acc_sb == u_mutant.acc_sb && u_gold.acc_sos == u_mutant.acc_sos);
    if (u_gold.pre_guard != u_mutant.pre_guard) begin
      moved_pre: assert (edges == 5'd14);
    end
    if (u_gold.mul_guard != u_mutant.mul_guard) begin
      moved_mul: assert (edges == 5'd15);
    end
    if (u_gold.acc_guard != u_mutant.acc_guard) begin
      moved_acc: assert (edges == 5'd16);
      zero_acc: assert (u_gold.acc_i == '0 && u_gold.acc_q == '0 && u_gold.acc_low_zero_i && u_gold.acc_low_zero_q);
    end
  end
`endif

endmodule

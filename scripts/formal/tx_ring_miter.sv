// ---------------------------------------------------------------------
// tx_ring_miter.sv
// PHY transmit ring against the release 2.1 shift line
// ---------------------------------------------------------------------

// Mode func is assumed, so scan_en and with it test_enable is held at 0.
// Every other input is free, the reset asserts in the first step and
// may assert again at any time after, and tx_data is compared in every
// step.
module tx_ring_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] sample_iq,
  input  logic [2:0]  sample_sb,
  input  logic        sample_sos,
  input  logic        sample_guard
);

  localparam int DEPTH = 20;

  logic [31:0] release_tx_data;
  logic [31:0] ring_tx_data;

  bhs_phy_tx_release u_release (
    .clk          (clk),
    .rst_n        (rst_n),
    .sample_iq    (sample_iq),
    .sample_sb    (sample_sb),
    .sample_sos   (sample_sos),
    .sample_guard (sample_guard),
    .tx_data      (release_tx_data)
  );

  bhs_phy_tx u_ring (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (1'b0),
    .sample_iq    (sample_iq),
    .sample_sb    (sample_sb),
    .sample_sos   (sample_sos),
    .sample_guard (sample_guard),
    .tx_data      (ring_tx_data)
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
    tx_data: assert (release_tx_data == ring_tx_data);
  end

  // ===================================================================
  // Induction strengthening
  // ===================================================================
  // Word m was last written when the index stood at m, which is the
  // shift stage (index - 1 - m) mod DEPTH of the release line.

`ifndef OUTPUTS_ONLY
  logic [4:0] index;

  assign index = u_ring.write_index;

  always_comb begin
    index_range: assert (index < 5'(DEPTH));
  end

  for (genvar m = 0; m < DEPTH; m++) begin : g_word
    for (genvar k = 0; k < DEPTH; k++) begin : g_index
      localparam int STAGE = (k + DEPTH - 1 - m) % DEPTH;

      always_comb begin
        if (index == 5'(k)) begin
          same_word: assert (u_ring.g_word[m].value == u_release.delay[STAGE]);
        end
      end
    end
  end
`endif

endmodule

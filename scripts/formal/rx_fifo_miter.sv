// ---------------------------------------------------------------------
// rx_fifo_miter.sv
// Gated receive FIFO against release 2.1
// ---------------------------------------------------------------------

// Mode func is assumed, so scan_en and with it test_enable is held at 0.
// Both clocks and both resets are free and interleave in any order. The
// two resets are asserted until the first clk edge and may assert again
// at any time after, and every output is compared in every step.
module rx_fifo_miter (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [31:0] rx_data,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        launch_zero
);

  localparam int DEPTH = 16;

  logic [27:0] release_rx_word;
  logic        release_rx_valid;
  logic        release_locked;
  logic        release_out_of_step;
  logic        release_check_error;
  logic [27:0] gated_rx_word;
  logic        gated_rx_valid;
  logic        gated_locked;
  logic        gated_out_of_step;
  logic        gated_check_error;

  bhs_phy_rx_release u_release (
    .rx_clk      (rx_clk),
    .rx_rst_n    (rx_rst_n),
    .rx_data     (rx_data),
    .clk         (clk),
    .rst_n       (rst_n),
    .launch_zero (launch_zero),
    .rx_word     (release_rx_word),
    .rx_valid    (release_rx_valid),
    .locked      (release_locked),
    .out_of_step (release_out_of_step),
    .check_error (release_check_error)
  );

  bhs_phy_rx u_gated (
    .rx_clk      (rx_clk),
    .rx_rst_n    (rx_rst_n),
    .test_enable (1'b0),
    .rx_data     (rx_data),
    .clk         (clk),
    .rst_n       (rst_n),
    .launch_zero (launch_zero),
    .rx_word     (gated_rx_word),
    .rx_valid    (gated_rx_valid),
    .locked      (gated_locked),
    .out_of_step (gated_out_of_step),
    .check_error (gated_check_error)
  );

  // ===================================================================
  // Resets until the first core clock edge
  // ===================================================================

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n && !rx_rst_n);
    end
  end

  // ===================================================================
  // Outputs
  // ===================================================================

  always_comb begin
    rx_word:     assert (release_rx_word == gated_rx_word);
    rx_valid:    assert (release_rx_valid == gated_rx_valid);
    locked:      assert (release_locked == gated_locked);
    out_of_step: assert (release_out_of_step == gated_out_of_step);
    check_error: assert (release_check_error == gated_check_error);
  end

  // ===================================================================
  // Induction strengthening
  // ===================================================================

`ifndef OUTPUTS_ONLY
  always_comb begin
    same_receive: assert (u_release.capture == u_gated.capture && u_release.write_pointer == u_gated.write_pointer
                          && u_release.write_gray == u_gated.write_gray);
    same_core:    assert (u_release.synced_gray == u_gated.synced_gray && u_release.u_write_sync.meta == u_gated.u_write_sync.meta
                          && u_release.read_pointer == u_gated.read_pointer);
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_comb begin
      same_entry: assert (u_release.entry[i] == u_gated.entry[i]);
    end
  end
`endif

endmodule

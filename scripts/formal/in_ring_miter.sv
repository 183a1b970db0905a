// ---------------------------------------------------------------------
// in_ring_miter.sv
// North port delay ring against the release 2.1 shift line
// ---------------------------------------------------------------------

// Mode func is assumed, so scan_en and with it test_enable is held at 0.
// Every other input is free, the reset asserts in the first step and
// may assert again at any time after, and the four stage words are
// compared in every step.
module in_ring_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [27:0] in0_data,
  input  logic [27:0] in1_data,
  input  logic [27:0] in2_data,
  input  logic [27:0] in3_data
);

  localparam int DEPTH = 3;

  logic [27:0] release_stage [4];
  logic [27:0] ring_stage [4];

  bhs_in_stage_release u_release (
    .clk         (clk),
    .rst_n       (rst_n),
    .in0_data    (in0_data),
    .in1_data    (in1_data),
    .in2_data    (in2_data),
    .in3_data    (in3_data),
    .stage0_data (release_stage[0]),
    .stage1_data (release_stage[1]),
    .stage2_data (release_stage[2]),
    .stage3_data (release_stage[3])
  );

  bhs_in_stage u_ring (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .in0_data    (in0_data),
    .in1_data    (in1_data),
    .in2_data    (in2_data),
    .in3_data    (in3_data),
    .stage0_data (ring_stage[0]),
    .stage1_data (ring_stage[1]),
    .stage2_data (ring_stage[2]),
    .stage3_data (ring_stage[3])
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
    stage_data: assert (release_stage == ring_stage);
  end

  // ===================================================================
  // Induction strengthening
  // ===================================================================
  // Word w was last written when the index stood at w, so it holds
  // shift stage (index - w - 1) mod DEPTH + 1 of the release line.

`ifndef OUTPUTS_ONLY
  logic [1:0] index;

  assign index = u_ring.write_index;

  always_comb begin
    index_range: assert (index < 2'(DEPTH));
    same_pin: assert (u_ring.pin_word[0] == u_release.port0_delay[0] && u_ring.pin_word[1] == u_release.port1_delay[0]
                      && u_ring.pin_word[2] == u_release.port2_delay[0] && u_ring.pin_word[3] == u_release.port3_delay[0]);
  end

  for (genvar w = 0; w < DEPTH; w++) begin : g_word
    for (genvar k = 0; k < DEPTH; k++) begin : g_index
      localparam int STAGE = (k + DEPTH - w - 1) % DEPTH + 1;

      always_comb begin
        if (index == 2'(k)) begin
          same_word: assert (u_ring.g_word[w].value[0] == u_release.port0_delay[STAGE]
                             && u_ring.g_word[w].value[1] == u_release.port1_delay[STAGE]
                             && u_ring.g_word[w].value[2] == u_release.port2_delay[STAGE]
                             && u_ring.g_word[w].value[3] == u_release.port3_delay[STAGE]);
        end
      end
    end
  end
`endif

endmodule

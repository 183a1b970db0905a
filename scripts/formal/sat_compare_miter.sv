// ---------------------------------------------------------------------
// sat_compare_miter.sv
// Low saturation compare against its mutant 27
// ---------------------------------------------------------------------

// BIT is the bit that the mutant holds at 0. The low saturation decision
// of the 2.1 FIR compares the 17-bit rounded value with -2048, so only bits
// 11 and up decide it.
module sat_compare_miter #(
  parameter int BIT = 2
) (
  input logic signed [16:0] scaled
);

  logic signed [16:0] mutant;

  always_comb begin
    mutant      = scaled;
    mutant[BIT] = 1'b0;
  end

  always_comb begin
    assert ((scaled < -2048) == (mutant < -2048));
  end

endmodule

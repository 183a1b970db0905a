// ---------------------------------------------------------------------
// sram_256x64_oracle.sv
// Dwell SRAM pins with the array read as an oracle
// ---------------------------------------------------------------------

// Keeps the kit model's port A behaviour at the rising clock edge: a
// write (MEN and WEN) updates the masked bits and, with REN also high,
// returns the written word; a read (MEN and REN, WEN low) returns the
// addressed word; otherwise A_DOUT holds. The array itself is left out.
// A_ORACLE stands for the addressed word and is driven by the miter, the
// same for both designs, which is sound while their write pins agree.
// BIST pins and A_DLY are tied off by the wrapper and not modelled.
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM,
  input  logic [63:0] A_ORACLE
);

  logic [63:0] read_word;

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      if (A_REN) begin
        read_word <= (A_ORACLE & ~A_BM) | (A_DIN & A_BM);
      end
    end else if (A_MEN && A_REN) begin
      read_word <= A_ORACLE;
    end
  end

  assign A_DOUT = read_word;

endmodule

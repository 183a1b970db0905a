// ---------------------------------------------------------------------
// load_quiet.sv
// Sequencer map load low after each core reset
// ---------------------------------------------------------------------

module load_quiet #(
  parameter int LOAD_EDGES = 14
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
  // Reset at the first edge, edges since the last core release
  // ===================================================================

  logic       started = 1'b0;
  logic [4:0] edges;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_ff @(posedge clk or negedge u_top.core_rst_n) begin
    if (!u_top.core_rst_n) begin
      edges <= '0;
    end else if (edges != 5'd31) begin
      edges <= edges + 5'd1;
    end
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // ===================================================================
  // Map load at the partition pins
  // ===================================================================
  // Every partition takes map_load from this net, with the same reset.

  always_comb begin
    if (edges < 5'(LOAD_EDGES)) begin
      quiet_load: assert (!u_top.map_load);
    end
  end

endmodule

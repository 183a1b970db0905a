// ---------------------------------------------------------------------
// port_quiet.sv
// FIR input of the partition zero after each reset
// ---------------------------------------------------------------------

// Every pin of bhs_port is free except map_load, which must stay low for
// the first LOAD_EDGES edges after each release. The top's sequencer
// keeps it low for 14 (load_quiet.sv).
module port_quiet #(
  parameter int QUIET_EDGES = 13,
  parameter int LOAD_EDGES  = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  input  logic [119:0] bus_data,
  input  logic [2:0]   bus_sb,
  input  logic         bus_sos,
  input  logic         bus_hop,
  input  logic         map_load,
  input  logic [2:0]   map_index,
  input  logic [5:0]   map_entry,
  input  logic         cfg_sel,
  input  logic         cfg_write,
  input  logic [6:0]   cfg_addr,
  input  logic [15:0]  cfg_wdata
);

  logic [1:0]  scan_out;
  logic [15:0] cfg_rdata;
  logic [27:0] out_data;

  bhs_port u_port (.*);

  // ===================================================================
  // Reset at the first edge, edges since the last release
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
    if (edges < 5'(LOAD_EDGES)) begin
      assume (!map_load);
    end
  end

  // ===================================================================
  // Slot buffer word at the FIR input
  // ===================================================================
  // The FIR miter assumes this of its in_iq input.

  always_comb begin
    if (edges < 5'(QUIET_EDGES)) begin
      quiet_input: assert (u_port.u_fir.in_iq == '0);
    end
  end

endmodule

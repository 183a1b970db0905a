// ---------------------------------------------------------------------
// bhs_tb_probe.sv
// Cycle checks of the sticky status bits
// ---------------------------------------------------------------------

// The probes reach inside the design, which the sign-off bench must not
// do, so only tb/files.f binds them into bhs_tb. Each compares a read-back
// mux in every cycle in which its last address is the status register.
// The names probed exist in release 2.0 too, so they build against it.

`timescale 1ns/1ps

// ===================================================================
// Partition STATUS[1]
// ===================================================================
// The word launched at edge k - 1 sets the bit at edge k, and a write
// captured at edge k - 1 clears it at edge k unless a set meets it.

module bhs_tb_status_probe #(
  parameter int PORT = 0
) (
  input logic        clk,
  input logic        rst_n,
  input logic        cfg_sel,
  input logic        cfg_write,
  input logic [6:0]  cfg_addr,
  input logic [15:0] cfg_wdata,
  input logic [15:0] read_value
);

  import bhs_tb_pkg::*;

  localparam byte SAT_NO      = 0;
  localparam byte SAT_YES     = 1;
  localparam byte SAT_UNKNOWN = 2;

  byte sticky;
  byte previous;
  byte set;
  bit  clear;
  bit  differs;

  task automatic restart();
    sticky  = SAT_NO;
    clear   = 1'b0;
    differs = 1'b0;
  endtask

  initial
    restart();

  always @(negedge rst_n)
    restart();

  always @(negedge clk) begin
    if (rst_n !== 1'b1 || bhs_tb.cyc < 1) begin
      restart();
    end else begin
      previous = sticky;
      set    = bhs_tb.sat_state[PORT][(bhs_tb.cyc - 1) % RING];
      if (set == SAT_YES)
        sticky = SAT_YES;
      else if (set == SAT_UNKNOWN)
        sticky = (!clear && sticky == SAT_YES) ? SAT_YES : SAT_UNKNOWN;
      else if (clear)
        sticky = SAT_NO;
      if (clear && set == SAT_YES)
        bhs_tb.probe_sat_meets[PORT]++;

      if (cfg_addr == CFG_STATUS && sticky != SAT_UNKNOWN) begin
        bhs_tb.probe_sat_compared[PORT]++;
        if (read_value[1] !== sticky[0] && !differs)
          bhs_tb.fail($sformatf("probe: port %0d STATUS[1] reads %b, %0d expected (set %0d, clear %0d)",
                                PORT, read_value[1], sticky, set, clear));
        else if (read_value[1] === sticky[0] && set == SAT_YES && previous == SAT_NO)
          bhs_tb.probe_sat_rises[PORT]++;
        differs = (read_value[1] !== sticky[0]);
      end

      clear = (cfg_sel === 1'b1) && (cfg_write === 1'b1) && (cfg_addr == CFG_STATUS) && (cfg_wdata[1] === 1'b1);
    end
  end

endmodule

// ===================================================================
// PORT_STATUS[9]
// ===================================================================
// The lock bit seen after edge k - 2 high and after edge k - 1 low sets
// the bit at edge k. An executed write with bit 9 high clears it at the
// next edge unless a loss meets it.

module bhs_tb_lock_probe (
  input logic        clk,
  input logic        core_rst_n,
  input logic        phy_locked,
  input logic        exec,
  input logic        exec_write,
  input logic [13:0] word,
  input logic [31:0] exec_wdata,
  input logic [31:0] read_value
);

  import bhs_tb_pkg::*;

  localparam logic [13:0] STATUS_WORD = ADDR_PORT_STATUS[15:2];

  bit sticky;
  bit previous;
  bit clear;
  bit differs;
  bit fall;
  bit locked_1;
  bit locked_2;

  task automatic restart();
    sticky   = 1'b0;
    clear    = 1'b0;
    differs  = 1'b0;
    locked_1 = 1'b0;
    locked_2 = 1'b0;
  endtask

  initial
    restart();

  always @(negedge core_rst_n)
    restart();

  always @(negedge clk) begin
    if (core_rst_n !== 1'b1) begin
      restart();
    end else begin
      previous = sticky;
      fall   = locked_2 && !locked_1;
      if (fall)
        sticky = 1'b1;
      else if (clear)
        sticky = 1'b0;
      if (fall)
        bhs_tb.probe_lock_falls++;
      if (fall && clear)
        bhs_tb.probe_lock_meets++;

      if (word == STATUS_WORD) begin
        bhs_tb.probe_lock_compared++;
        if (read_value[8] !== phy_locked)
          bhs_tb.fail($sformatf("probe: PORT_STATUS[8] reads %b, lock %b", read_value[8], phy_locked));
        if (read_value[9] !== sticky && !differs)
          bhs_tb.fail($sformatf("probe: PORT_STATUS[9] reads %b, %b expected (lock fell %0d, clear %0d)",
                                read_value[9], sticky, fall, clear));
        else if (read_value[9] === sticky && fall && !previous)
          bhs_tb.probe_lock_rises++;
        differs = (read_value[9] !== sticky);
      end

      clear    = (exec === 1'b1) && (exec_write === 1'b1) && (word == STATUS_WORD) && (exec_wdata[9] === 1'b1);
      locked_2 = locked_1;
      locked_1 = (phy_locked === 1'b1);
    end
  end

endmodule

// ===================================================================
// Binding
// ===================================================================

module bhs_tb_probe;

  initial
    bhs_tb.probes_bound = 1'b1;

  bhs_tb_status_probe #(.PORT(0)) u_status0 (
    .clk        (bhs_tb.clk),
    .rst_n      (bhs_tb.dut.u_port0.rst_n),
    .cfg_sel    (bhs_tb.dut.u_port0.u_cfg.cfg_sel),
    .cfg_write  (bhs_tb.dut.u_port0.u_cfg.cfg_write),
    .cfg_addr   (bhs_tb.dut.u_port0.u_cfg.cfg_addr),
    .cfg_wdata  (bhs_tb.dut.u_port0.u_cfg.cfg_wdata),
    .read_value (bhs_tb.dut.u_port0.u_cfg.read_value)
  );

  bhs_tb_status_probe #(.PORT(1)) u_status1 (
    .clk        (bhs_tb.clk),
    .rst_n      (bhs_tb.dut.u_port1.rst_n),
    .cfg_sel    (bhs_tb.dut.u_port1.u_cfg.cfg_sel),
    .cfg_write  (bhs_tb.dut.u_port1.u_cfg.cfg_write),
    .cfg_addr   (bhs_tb.dut.u_port1.u_cfg.cfg_addr),
    .cfg_wdata  (bhs_tb.dut.u_port1.u_cfg.cfg_wdata),
    .read_value (bhs_tb.dut.u_port1.u_cfg.read_value)
  );

  bhs_tb_status_probe #(.PORT(2)) u_status2 (
    .clk        (bhs_tb.clk),
    .rst_n      (bhs_tb.dut.u_port2.rst_n),
    .cfg_sel    (bhs_tb.dut.u_port2.u_cfg.cfg_sel),
    .cfg_write  (bhs_tb.dut.u_port2.u_cfg.cfg_write),
    .cfg_addr   (bhs_tb.dut.u_port2.u_cfg.cfg_addr),
    .cfg_wdata  (bhs_tb.dut.u_port2.u_cfg.cfg_wdata),
    .read_value (bhs_tb.dut.u_port2.u_cfg.read_value)
  );

  bhs_tb_status_probe #(.PORT(3)) u_status3 (
    .clk        (bhs_tb.clk),
    .rst_n      (bhs_tb.dut.u_port3.rst_n),
    .cfg_sel    (bhs_tb.dut.u_port3.u_cfg.cfg_sel),
    .cfg_write  (bhs_tb.dut.u_port3.u_cfg.cfg_write),
    .cfg_addr   (bhs_tb.dut.u_port3.u_cfg.cfg_addr),
    .cfg_wdata  (bhs_tb.dut.u_port3.u_cfg.cfg_wdata),
    .read_value (bhs_tb.dut.u_port3.u_cfg.read_value)
  );

  bhs_tb_lock_probe u_lock (
    .clk        (bhs_tb.clk),
    .core_rst_n (bhs_tb.dut.u_regs.core_rst_n),
    .phy_locked (bhs_tb.dut.u_regs.phy_locked),
    .exec       (bhs_tb.dut.u_regs.exec),
    .exec_write (bhs_tb.dut.u_regs.exec_write),
    .word       (bhs_tb.dut.u_regs.word),
    .exec_wdata (bhs_tb.dut.u_regs.exec_wdata),
    .read_value (bhs_tb.dut.u_regs.read_value)
  );

endmodule

bind bhs_tb bhs_tb_probe u_probe ();

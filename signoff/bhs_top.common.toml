# ------------------------------------------------------------------------
# bhs_top.common.toml
# Top-level sign-off settings shared by its releases
# ------------------------------------------------------------------------

# ------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bhs_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bhs_top_shift.sdc"]

# ------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------

[[timing.analog_port]]
name   = ["link_txp", "link_txn", "link_rxp", "link_rxn"]
reason = "the link pins join the PHY's analog front end straight to the die edge and carry no digital timing"

# ------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_phy_rx.write_gray*"]
reason = "Gray-coded FIFO write pointer from the receive clock into the core clock"

[[crossing]]
scheme = "qualified"
from   = ["u_phy_rx.entry*"]
reason = "receive FIFO words, read under the pointer that follows the synchronized write pointer, at least two cycles after they were written"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_handshake.req"]
reason = "register access request from pclk into clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_handshake.ack"]
reason = "register access acknowledge from clk back into pclk"

[[crossing]]
scheme = "other"
from   = ["u_regs.u_handshake.hold_addr*"]
to     = ["u_dwell_mem.pin_high*"]
reason = "the dwell half select follows the held address in every cycle, and the read data that it selects is taken only on a dwell read that the synchronized request started, two cycles after the address settled"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_handshake.hold_*"]
reason = "held address, data and strobes, loaded only by an access start that changes at pclk edges and needs the request and its acknowledge low, so stable while the synchronized request is high, in either reset too"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_handshake.ack_rdata*", "u_regs.u_handshake.ack_err"]
reason = "held read data and error with no reset, written only with an acknowledge that follows a low synchronized acknowledge, so stable while it is high, also after a core reset, whose flush acknowledges no earlier than 48 ns after the reset asserts, when the old acknowledge has left the two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.core_alive"]
reason = "core reset state read in the pclk domain"

[[crossing]]
scheme = "other"
from   = ["u_core_reset.stable"]
to     = ["u_regs.u_handshake.req"]
reason = "the request flop clears only while both synchronized resets are low; its clear is released by the APB reset, which is synchronous to pclk"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "presetn"]
reason = "reset inputs assert asynchronously and release through bhs_reset_sync in each domain"

# ------------------------------------------------------------------------
# Inserted logic
# ------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_pprot"]
reason = "the register map ignores the APB protection bits"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where chain 9 enters and leaves the receive domain, open while the launching register's clock is low, reset tied high"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------

# Register reads cut by a core reset, and hops pending while the slot
# count realigns, after a SLOT_REF write, after a core reset and in the
# cycle after a bus_hop launch.
[[extra_bench]]
top      = "bhs_reset_hop_tb"
files    = ["tb/bhs_tb_pkg.sv", "tb/bhs_apb_master.sv", "tb/bhs_reset_hop_tb.sv"]
plusargs = ["+test=cut_reads", "+test=realign", "+test=reset_realign", "+test=realign_launch"]

# ------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------

# Bump plan: one row of bumps on every third TopMetal2 strap pair, 400 um
# apart along the row, the columns alternating VDD and VSS, each bump on a
# strap of its own net: a VSS bump on the strap 40 um above its row's VDD
# strap, in the last row, under the north edge, on the one 40 um below.
# VDDA enters at its two block pins on the east edge. The PHY draws 12 mA
# from VDD. flow/floorplan/top_floorplan.py prints these points.

[power]
macro_mw.bhs_phy = 14.4
sources.VDDA = [["TopMetal2", 4760.60, 716.62], ["TopMetal2", 4760.60, 876.62]]
sources.VDD = [
    ["TopMetal2", 200.00, 136.62], ["TopMetal2", 1000.00, 136.62], ["TopMetal2", 1800.00, 136.62],
    ["TopMetal2", 2600.00, 136.62], ["TopMetal2", 3400.00, 136.62], ["TopMetal2", 4200.00, 136.62],
    ["TopMetal2", 200.00, 376.62], ["TopMetal2", 1000.00, 376.62], ["TopMetal2", 1800.00, 376.62],
    ["TopMetal2", 2600.00, 376.62], ["TopMetal2", 3400.00, 376.62], ["TopMetal2", 4200.00, 376.62],
    ["TopMetal2", 200.00, 616.62], ["TopMetal2", 1000.00, 616.62], ["TopMetal2", 1800.00, 616.62],
    ["TopMetal2", 2600.00, 616.62], ["TopMetal2", 3400.00, 616.62], ["TopMetal2", 4200.00, 616.62],
    ["TopMetal2", 200.00, 856.62], ["TopMetal2", 1000.00, 856.62], ["TopMetal2", 1800.00, 856.62],
    ["TopMetal2", 2600.00, 856.62], ["TopMetal2", 3400.00, 856.62], ["TopMetal2", 4200.00, 856.62],
]
sources.VSS = [
    ["TopMetal2", 600.00, 176.62], ["TopMetal2", 1400.00, 176.62], ["TopMetal2", 2200.00, 176.62],
    ["TopMetal2", 3000.00, 176.62], ["TopMetal2", 3800.00, 176.62], ["TopMetal2", 600.00, 416.62],
    ["TopMetal2", 1400.00, 416.62], ["TopMetal2", 2200.00, 416.62], ["TopMetal2", 3000.00, 416.62],
    ["TopMetal2", 3800.00, 416.62], ["TopMetal2", 600.00, 656.62], ["TopMetal2", 1400.00, 656.62],
    ["TopMetal2", 2200.00, 656.62], ["TopMetal2", 3000.00, 656.62], ["TopMetal2", 3800.00, 656.62],
    ["TopMetal2", 600.00, 896.62], ["TopMetal2", 1400.00, 896.62], ["TopMetal2", 2200.00, 896.62],
    ["TopMetal2", 3000.00, 896.62], ["TopMetal2", 3800.00, 896.62],
]

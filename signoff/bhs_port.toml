# ------------------------------------------------------------------------
# bhs_port.toml
# Sign-off configuration of the port partition
# ------------------------------------------------------------------------

include = "signoff/bhs_port.limits.toml"
design  = "designs/bhs_port.json"

# ------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------

[files]
synth = "build/bhs_port/synth_taps5/bhs_port.v"
def   = "build/bhs_port/orfs/results/ihp-sg13g2/bhs_port/base/6_final.def"
gds   = "build/bhs_port/orfs/results/ihp-sg13g2/bhs_port/base/6_final.gds"

# ------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The dwell schedule's SRAM is not in the partition. The top's testbench,
# in which the partition is tested where it stands, needs its model.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------

# The top's testbench cannot reach a partition's pending map except by a
# hop, which always loads it first, so the partition's own bench swaps in
# a pending map that no load has written since a reset.
[[extra_bench]]
top      = "bhs_port_tb"
files    = ["tb/bhs_port_tb.sv"]
plusargs = ["+test=maps_after_reset"]

# ------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bhs_port_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bhs_port_shift.sdc"]

# ------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------

# Counted from the mean clock arrival at the port registers. The late figure
# is 6.93 ns (period less setup uncertainty) less the partition's share.

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.2, 4.93]
output_ns = [0.0, 5.93]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name     = "bus_*"
modes    = ["func"]
input_ns = [0.2, 5.33]
driver   = "sg13g2_buf_4"

[[timing.port]]
name     = "map_*"
modes    = ["func"]
input_ns = [0.2, 5.33]
driver   = "sg13g2_buf_4"

[[timing.port]]
name     = ["cfg_sel", "cfg_write", "cfg_addr*", "cfg_wdata*"]
modes    = ["func"]
input_ns = [0.2, 5.33]
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = "out_data*"
modes     = ["func"]
output_ns = [0.0, 6.13]
load_ff   = 20

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ------------------------------------------------------------------------
# Inserted logic
# ------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------
# Design exceptions
# ------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]"]
reason = "every partition register is 12 bits or narrower, so the top four bits of a configuration write are never read"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition bypasses nothing in test: its clock gates take scan_en as their test enable and its reset comes from the top's synchronizer, so the pin only completes the common partition port list"

# Synthesis renames the FIR's multiplier pipeline arrays and shares the
# delay line's flag registers, so the RTL comparison cannot pair them. The
# equivalence tool proves the placed netlist equal to the RTL with registers
# left free, and the final netlist equal to the synthesized one.
[[retimed]]
registers = ["u_fir.*"]
reason    = "synthesis renames the multiplier pipeline registers and shares the delay line flags; proved by the equivalence check with registers free"

# ------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------

# The partition is fed over its TopMetal1 supply straps, which the top's
# TopMetal2 straps cross at an 80 um pitch. Each feed point is one such
# crossing, in partition coordinates: VDD straps at x = 18.4 + 75.6 i and
# y = 15.66 + 80 k, VSS straps at x = 56.2 + 75.6 i and y = 55.66 + 80 k.
[power]
sources.VDD = [
    ["TopMetal1", 18.40, 15.66], ["TopMetal1", 94.00, 15.66], ["TopMetal1", 169.60, 15.66], ["TopMetal1", 245.20, 15.66], ["TopMetal1", 320.80, 15.66], ["TopMetal1", 396.40, 15.66],
    ["TopMetal1", 472.00, 15.66], ["TopMetal1", 547.60, 15.66], ["TopMetal1", 623.20, 15.66], ["TopMetal1", 698.80, 15.66], ["TopMetal1", 774.40, 15.66], ["TopMetal1", 850.00, 15.66],
    ["TopMetal1", 18.40, 95.66], ["TopMetal1", 94.00, 95.66], ["TopMetal1", 169.60, 95.66], ["TopMetal1", 245.20, 95.66], ["TopMetal1", 320.80, 95.66], ["TopMetal1", 396.40, 95.66],
    ["TopMetal1", 472.00, 95.66], ["TopMetal1", 547.60, 95.66], ["TopMetal1", 623.20, 95.66], ["TopMetal1", 698.80, 95.66], ["TopMetal1", 774.40, 95.66], ["TopMetal1", 850.00, 95.66],
    ["TopMetal1", 18.40, 175.66], ["TopMetal1", 94.00, 175.66], ["TopMetal1", 169.60, 175.66], ["TopMetal1", 245.20, 175.66], ["TopMetal1", 320.80, 175.66], ["TopMetal1", 396.40, 175.66],
    ["TopMetal1", 472.00, 175.66], ["TopMetal1", 547.60, 175.66], ["TopMetal1", 623.20, 175.66], ["TopMetal1", 698.80, 175.66], ["TopMetal1", 774.40, 175.66], ["TopMetal1", 850.00, 175.66],
    ["TopMetal1", 18.40, 255.66], ["TopMetal1", 94.00, 255.66], ["TopMetal1", 169.60, 255.66], ["TopMetal1", 245.20, 255.66], ["TopMetal1", 320.80, 255.66], ["TopMetal1", 396.40, 255.66],
    ["TopMetal1", 472.00, 255.66], ["TopMetal1", 547.60, 255.66], ["TopMetal1", 623.20, 255.66], ["TopMetal1", 698.80, 255.66], ["TopMetal1", 774.40, 255.66], ["TopMetal1", 850.00, 255.66],
    ["TopMetal1", 18.40, 335.66], ["TopMetal1", 94.00, 335.66], ["TopMetal1", 169.60, 335.66], ["TopMetal1", 245.20, 335.66], ["TopMetal1", 320.80, 335.66], ["TopMetal1", 396.40, 335.66],
    ["TopMetal1", 472.00, 335.66], ["TopMetal1", 547.60, 335.66], ["TopMetal1", 623.20, 335.66], ["TopMetal1", 698.80, 335.66], ["TopMetal1", 774.40, 335.66], ["TopMetal1", 850.00, 335.66],
    ["TopMetal1", 18.40, 415.66], ["TopMetal1", 94.00, 415.66], ["TopMetal1", 169.60, 415.66], ["TopMetal1", 245.20, 415.66], ["TopMetal1", 320.80, 415.66], ["TopMetal1", 396.40, 415.66],
    ["TopMetal1", 472.00, 415.66], ["TopMetal1", 547.60, 415.66], ["TopMetal1", 623.20, 415.66], ["TopMetal1", 698.80, 415.66], ["TopMetal1", 774.40, 415.66], ["TopMetal1", 850.00, 415.66],
    ["TopMetal1", 18.40, 495.66], ["TopMetal1", 94.00, 495.66], ["TopMetal1", 169.60, 495.66], ["TopMetal1", 245.20, 495.66], ["TopMetal1", 320.80, 495.66], ["TopMetal1", 396.40, 495.66],
    ["TopMetal1", 472.00, 495.66], ["TopMetal1", 547.60, 495.66], ["TopMetal1", 623.20, 495.66], ["TopMetal1", 698.80, 495.66], ["TopMetal1", 774.40, 495.66], ["TopMetal1", 850.00, 495.66],
    ["TopMetal1", 18.40, 575.66], ["TopMetal1", 94.00, 575.66], ["TopMetal1", 169.60, 575.66], ["TopMetal1", 245.20, 575.66], ["TopMetal1", 320.80, 575.66], ["TopMetal1", 396.40, 575.66],
    ["TopMetal1", 472.00, 575.66], ["TopMetal1", 547.60, 575.66], ["TopMetal1", 623.20, 575.66], ["TopMetal1", 698.80, 575.66], ["TopMetal1", 774.40, 575.66], ["TopMetal1", 850.00, 575.66],
    ["TopMetal1", 18.40, 655.66], ["TopMetal1", 94.00, 655.66], ["TopMetal1", 169.60, 655.66], ["TopMetal1", 245.20, 655.66], ["TopMetal1", 320.80, 655.66], ["TopMetal1", 396.40, 655.66],
    ["TopMetal1", 472.00, 655.66], ["TopMetal1", 547.60, 655.66], ["TopMetal1", 623.20, 655.66], ["TopMetal1", 698.80, 655.66], ["TopMetal1", 774.40, 655.66], ["TopMetal1", 850.00, 655.66],
]
sources.VSS = [
    ["TopMetal1", 56.20, 55.66], ["TopMetal1", 131.80, 55.66], ["TopMetal1", 207.40, 55.66], ["TopMetal1", 283.00, 55.66], ["TopMetal1", 358.60, 55.66], ["TopMetal1", 434.20, 55.66],
    ["TopMetal1", 509.80, 55.66], ["TopMetal1", 585.40, 55.66], ["TopMetal1", 661.00, 55.66], ["TopMetal1", 736.60, 55.66], ["TopMetal1", 812.20, 55.66], ["TopMetal1", 887.80, 55.66],
    ["TopMetal1", 56.20, 135.66], ["TopMetal1", 131.80, 135.66], ["TopMetal1", 207.40, 135.66], ["TopMetal1", 283.00, 135.66], ["TopMetal1", 358.60, 135.66], ["TopMetal1", 434.20, 135.66],
    ["TopMetal1", 509.80, 135.66], ["TopMetal1", 585.40, 135.66], ["TopMetal1", 661.00, 135.66], ["TopMetal1", 736.60, 135.66], ["TopMetal1", 812.20, 135.66], ["TopMetal1", 887.80, 135.66],
    ["TopMetal1", 56.20, 215.66], ["TopMetal1", 131.80, 215.66], ["TopMetal1", 207.40, 215.66], ["TopMetal1", 283.00, 215.66], ["TopMetal1", 358.60, 215.66], ["TopMetal1", 434.20, 215.66],
    ["TopMetal1", 509.80, 215.66], ["TopMetal1", 585.40, 215.66], ["TopMetal1", 661.00, 215.66], ["TopMetal1", 736.60, 215.66], ["TopMetal1", 812.20, 215.66], ["TopMetal1", 887.80, 215.66],
    ["TopMetal1", 56.20, 295.66], ["TopMetal1", 131.80, 295.66], ["TopMetal1", 207.40, 295.66], ["TopMetal1", 283.00, 295.66], ["TopMetal1", 358.60, 295.66], ["TopMetal1", 434.20, 295.66],
    ["TopMetal1", 509.80, 295.66], ["TopMetal1", 585.40, 295.66], ["TopMetal1", 661.00, 295.66], ["TopMetal1", 736.60, 295.66], ["TopMetal1", 812.20, 295.66], ["TopMetal1", 887.80, 295.66],
    ["TopMetal1", 56.20, 375.66], ["TopMetal1", 131.80, 375.66], ["TopMetal1", 207.40, 375.66], ["TopMetal1", 283.00, 375.66], ["TopMetal1", 358.60, 375.66], ["TopMetal1", 434.20, 375.66],
    ["TopMetal1", 509.80, 375.66], ["TopMetal1", 585.40, 375.66], ["TopMetal1", 661.00, 375.66], ["TopMetal1", 736.60, 375.66], ["TopMetal1", 812.20, 375.66], ["TopMetal1", 887.80, 375.66],
    ["TopMetal1", 56.20, 455.66], ["TopMetal1", 131.80, 455.66], ["TopMetal1", 207.40, 455.66], ["TopMetal1", 283.00, 455.66], ["TopMetal1", 358.60, 455.66], ["TopMetal1", 434.20, 455.66],
    ["TopMetal1", 509.80, 455.66], ["TopMetal1", 585.40, 455.66], ["TopMetal1", 661.00, 455.66], ["TopMetal1", 736.60, 455.66], ["TopMetal1", 812.20, 455.66], ["TopMetal1", 887.80, 455.66],
    ["TopMetal1", 56.20, 535.66], ["TopMetal1", 131.80, 535.66], ["TopMetal1", 207.40, 535.66], ["TopMetal1", 283.00, 535.66], ["TopMetal1", 358.60, 535.66], ["TopMetal1", 434.20, 535.66],
    ["TopMetal1", 509.80, 535.66], ["TopMetal1", 585.40, 535.66], ["TopMetal1", 661.00, 535.66], ["TopMetal1", 736.60, 535.66], ["TopMetal1", 812.20, 535.66], ["TopMetal1", 887.80, 535.66],
    ["TopMetal1", 56.20, 615.66], ["TopMetal1", 131.80, 615.66], ["TopMetal1", 207.40, 615.66], ["TopMetal1", 283.00, 615.66], ["TopMetal1", 358.60, 615.66], ["TopMetal1", 434.20, 615.66],
    ["TopMetal1", 509.80, 615.66], ["TopMetal1", 585.40, 615.66], ["TopMetal1", 661.00, 615.66], ["TopMetal1", 736.60, 615.66], ["TopMetal1", 812.20, 615.66], ["TopMetal1", 887.80, 615.66],
]

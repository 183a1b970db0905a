# ------------------------------------------------------------------------
# bhs_port.common.toml
# Partition sign-off settings shared by its releases
# ------------------------------------------------------------------------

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

# ------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------

# The partition is fed over its TopMetal1 supply straps, which the top's
# TopMetal2 straps cross at an 80 um pitch. Each feed point is one such
# crossing, in partition coordinates: VDD straps at x = 18.4 + 75.6 i and
# y = 7.48 + 80 k, VSS straps at x = 56.2 + 75.6 i and y = 47.48 + 80 k.
# flow/floorplan/top_floorplan.py prints these points.
[power]
sources.VDD = [
    ["TopMetal1", 18.40, 7.48], ["TopMetal1", 94.00, 7.48], ["TopMetal1", 169.60, 7.48], ["TopMetal1", 245.20, 7.48], ["TopMetal1", 320.80, 7.48], ["TopMetal1", 396.40, 7.48],
    ["TopMetal1", 472.00, 7.48], ["TopMetal1", 547.60, 7.48], ["TopMetal1", 623.20, 7.48], ["TopMetal1", 698.80, 7.48], ["TopMetal1", 774.40, 7.48], ["TopMetal1", 18.40, 87.48],
    ["TopMetal1", 94.00, 87.48], ["TopMetal1", 169.60, 87.48], ["TopMetal1", 245.20, 87.48], ["TopMetal1", 320.80, 87.48], ["TopMetal1", 396.40, 87.48], ["TopMetal1", 472.00, 87.48],
    ["TopMetal1", 547.60, 87.48], ["TopMetal1", 623.20, 87.48], ["TopMetal1", 698.80, 87.48], ["TopMetal1", 774.40, 87.48], ["TopMetal1", 18.40, 167.48], ["TopMetal1", 94.00, 167.48],
    ["TopMetal1", 169.60, 167.48], ["TopMetal1", 245.20, 167.48], ["TopMetal1", 320.80, 167.48], ["TopMetal1", 396.40, 167.48], ["TopMetal1", 472.00, 167.48], ["TopMetal1", 547.60, 167.48],
    ["TopMetal1", 623.20, 167.48], ["TopMetal1", 698.80, 167.48], ["TopMetal1", 774.40, 167.48], ["TopMetal1", 18.40, 247.48], ["TopMetal1", 94.00, 247.48], ["TopMetal1", 169.60, 247.48],
    ["TopMetal1", 245.20, 247.48], ["TopMetal1", 320.80, 247.48], ["TopMetal1", 396.40, 247.48], ["TopMetal1", 472.00, 247.48], ["TopMetal1", 547.60, 247.48], ["TopMetal1", 623.20, 247.48],
    ["TopMetal1", 698.80, 247.48], ["TopMetal1", 774.40, 247.48], ["TopMetal1", 18.40, 327.48], ["TopMetal1", 94.00, 327.48], ["TopMetal1", 169.60, 327.48], ["TopMetal1", 245.20, 327.48],
    ["TopMetal1", 320.80, 327.48], ["TopMetal1", 396.40, 327.48], ["TopMetal1", 472.00, 327.48], ["TopMetal1", 547.60, 327.48], ["TopMetal1", 623.20, 327.48], ["TopMetal1", 698.80, 327.48],
    ["TopMetal1", 774.40, 327.48], ["TopMetal1", 18.40, 407.48], ["TopMetal1", 94.00, 407.48], ["TopMetal1", 169.60, 407.48], ["TopMetal1", 245.20, 407.48], ["TopMetal1", 320.80, 407.48],
    ["TopMetal1", 396.40, 407.48], ["TopMetal1", 472.00, 407.48], ["TopMetal1", 547.60, 407.48], ["TopMetal1", 623.20, 407.48], ["TopMetal1", 698.80, 407.48], ["TopMetal1", 774.40, 407.48],
    ["TopMetal1", 18.40, 487.48], ["TopMetal1", 94.00, 487.48], ["TopMetal1", 169.60, 487.48], ["TopMetal1", 245.20, 487.48], ["TopMetal1", 320.80, 487.48], ["TopMetal1", 396.40, 487.48],
    ["TopMetal1", 472.00, 487.48], ["TopMetal1", 547.60, 487.48], ["TopMetal1", 623.20, 487.48], ["TopMetal1", 698.80, 487.48], ["TopMetal1", 774.40, 487.48], ["TopMetal1", 18.40, 567.48],
    ["TopMetal1", 94.00, 567.48], ["TopMetal1", 169.60, 567.48], ["TopMetal1", 245.20, 567.48], ["TopMetal1", 320.80, 567.48], ["TopMetal1", 396.40, 567.48], ["TopMetal1", 472.00, 567.48],
    ["TopMetal1", 547.60, 567.48], ["TopMetal1", 623.20, 567.48], ["TopMetal1", 698.80, 567.48], ["TopMetal1", 774.40, 567.48], ["TopMetal1", 18.40, 647.48], ["TopMetal1", 94.00, 647.48],
    ["TopMetal1", 169.60, 647.48], ["TopMetal1", 245.20, 647.48], ["TopMetal1", 320.80, 647.48], ["TopMetal1", 396.40, 647.48], ["TopMetal1", 472.00, 647.48], ["TopMetal1", 547.60, 647.48],
    ["TopMetal1", 623.20, 647.48], ["TopMetal1", 698.80, 647.48], ["TopMetal1", 774.40, 647.48], ["TopMetal1", 18.40, 727.48], ["TopMetal1", 94.00, 727.48], ["TopMetal1", 169.60, 727.48],
    ["TopMetal1", 245.20, 727.48], ["TopMetal1", 320.80, 727.48], ["TopMetal1", 396.40, 727.48], ["TopMetal1", 472.00, 727.48], ["TopMetal1", 547.60, 727.48], ["TopMetal1", 623.20, 727.48],
    ["TopMetal1", 698.80, 727.48], ["TopMetal1", 774.40, 727.48],
]
sources.VSS = [
    ["TopMetal1", 56.20, 47.48], ["TopMetal1", 131.80, 47.48], ["TopMetal1", 207.40, 47.48], ["TopMetal1", 283.00, 47.48], ["TopMetal1", 358.60, 47.48], ["TopMetal1", 434.20, 47.48],
    ["TopMetal1", 509.80, 47.48], ["TopMetal1", 585.40, 47.48], ["TopMetal1", 661.00, 47.48], ["TopMetal1", 736.60, 47.48], ["TopMetal1", 812.20, 47.48], ["TopMetal1", 56.20, 127.48],
    ["TopMetal1", 131.80, 127.48], ["TopMetal1", 207.40, 127.48], ["TopMetal1", 283.00, 127.48], ["TopMetal1", 358.60, 127.48], ["TopMetal1", 434.20, 127.48], ["TopMetal1", 509.80, 127.48],
    ["TopMetal1", 585.40, 127.48], ["TopMetal1", 661.00, 127.48], ["TopMetal1", 736.60, 127.48], ["TopMetal1", 812.20, 127.48], ["TopMetal1", 56.20, 207.48], ["TopMetal1", 131.80, 207.48],
    ["TopMetal1", 207.40, 207.48], ["TopMetal1", 283.00, 207.48], ["TopMetal1", 358.60, 207.48], ["TopMetal1", 434.20, 207.48], ["TopMetal1", 509.80, 207.48], ["TopMetal1", 585.40, 207.48],
    ["TopMetal1", 661.00, 207.48], ["TopMetal1", 736.60, 207.48], ["TopMetal1", 812.20, 207.48], ["TopMetal1", 56.20, 287.48], ["TopMetal1", 131.80, 287.48], ["TopMetal1", 207.40, 287.48],
    ["TopMetal1", 283.00, 287.48], ["TopMetal1", 358.60, 287.48], ["TopMetal1", 434.20, 287.48], ["TopMetal1", 509.80, 287.48], ["TopMetal1", 585.40, 287.48], ["TopMetal1", 661.00, 287.48],
    ["TopMetal1", 736.60, 287.48], ["TopMetal1", 812.20, 287.48], ["TopMetal1", 56.20, 367.48], ["TopMetal1", 131.80, 367.48], ["TopMetal1", 207.40, 367.48], ["TopMetal1", 283.00, 367.48],
    ["TopMetal1", 358.60, 367.48], ["TopMetal1", 434.20, 367.48], ["TopMetal1", 509.80, 367.48], ["TopMetal1", 585.40, 367.48], ["TopMetal1", 661.00, 367.48], ["TopMetal1", 736.60, 367.48],
    ["TopMetal1", 812.20, 367.48], ["TopMetal1", 56.20, 447.48], ["TopMetal1", 131.80, 447.48], ["TopMetal1", 207.40, 447.48], ["TopMetal1", 283.00, 447.48], ["TopMetal1", 358.60, 447.48],
    ["TopMetal1", 434.20, 447.48], ["TopMetal1", 509.80, 447.48], ["TopMetal1", 585.40, 447.48], ["TopMetal1", 661.00, 447.48], ["TopMetal1", 736.60, 447.48], ["TopMetal1", 812.20, 447.48],
    ["TopMetal1", 56.20, 527.48], ["TopMetal1", 131.80, 527.48], ["TopMetal1", 207.40, 527.48], ["TopMetal1", 283.00, 527.48], ["TopMetal1", 358.60, 527.48], ["TopMetal1", 434.20, 527.48],
    ["TopMetal1", 509.80, 527.48], ["TopMetal1", 585.40, 527.48], ["TopMetal1", 661.00, 527.48], ["TopMetal1", 736.60, 527.48], ["TopMetal1", 812.20, 527.48], ["TopMetal1", 56.20, 607.48],
    ["TopMetal1", 131.80, 607.48], ["TopMetal1", 207.40, 607.48], ["TopMetal1", 283.00, 607.48], ["TopMetal1", 358.60, 607.48], ["TopMetal1", 434.20, 607.48], ["TopMetal1", 509.80, 607.48],
    ["TopMetal1", 585.40, 607.48], ["TopMetal1", 661.00, 607.48], ["TopMetal1", 736.60, 607.48], ["TopMetal1", 812.20, 607.48], ["TopMetal1", 56.20, 687.48], ["TopMetal1", 131.80, 687.48],
    ["TopMetal1", 207.40, 687.48], ["TopMetal1", 283.00, 687.48], ["TopMetal1", 358.60, 687.48], ["TopMetal1", 434.20, 687.48], ["TopMetal1", 509.80, 687.48], ["TopMetal1", 585.40, 687.48],
    ["TopMetal1", 661.00, 687.48], ["TopMetal1", 736.60, 687.48], ["TopMetal1", 812.20, 687.48],
]

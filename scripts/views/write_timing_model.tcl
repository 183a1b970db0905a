# ------------------------------------------------------------------------
# write_timing_model.tcl
# Block timing model at one corner
# ------------------------------------------------------------------------

read_db $::env(VIEWS_ODB)
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# The model carries the clock tree's own delay, so the source latency of
# the sign-off constraints is left out of it.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(VIEWS_LIBRARY) $::env(VIEWS_LIB_OUT)

# ------------------------------------------------------------------------
# Ports whose timing reaches the PHY
# ------------------------------------------------------------------------

# Its pins are set apart, so that the model can name the ports whose arcs
# rest on the PHY's own views.
set phy_pins {}
foreach pin [get_pins u_phy/*] {
    lappend phy_pins [get_full_name $pin]
}
set out [open $::env(VIEWS_PHY_PORTS) w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
        set reached [get_fanout -from $port -flat -pin_levels 100000]
    } else {
        set reached [get_fanin -to $port -flat -pin_levels 100000]
    }
    foreach pin $reached {
        if {[lsearch -exact $phy_pins [get_full_name $pin]] >= 0} {
            puts $out $name
            break
        }
    }
}
close $out

# ------------------------------------------------------------------------
# top_pre_grt.tcl
# Routing capacity and partition edge antenna diodes
# ------------------------------------------------------------------------

source [file join [file dirname [info script]] congestion_reports.tcl]

# ------------------------------------------------------------------------
# Capacity
# ------------------------------------------------------------------------

# The top fills 17% of its tracks, but all traffic along the die runs in
# the north strip, the partitions' pin gaps take one pin a track on Metal2
# and Metal4, and the end regions reach the strip only through the columns
# beside the upper dwell SRAM and the PHY keep-out. The router therefore
# gets more of each layer than the placement's shares.
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.20
set_global_routing_layer_adjustment Metal4 0.00
set_global_routing_layer_adjustment Metal5 0.05

# ------------------------------------------------------------------------
# Antenna diodes
# ------------------------------------------------------------------------

# The partitions' abstracts state no antenna values, so the router can
# leave a long wire on a gate behind their pins while the antenna check
# passes. Each partition input gets a diode beside its pin, and each gate
# that a partition drives gets one beside it.
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set height [$diode getHeight]
set added  0

proc add_diode {block diode name net x y} {
    set inst [odb::dbInst_create $block $diode $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

proc plain_name {text} {
    return [string map {. _ / _ [ _ ] _ $ _ \\ _} $text]
}

foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne "bhs_port"} continue
    set box [$partition getBBox]
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pin_name [[$iterm getMTerm] getName]

        # Inputs: just outside the partition, at the pin
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} continue
            if {$y >= [$box yMax] - $height} {
                set y [$box yMax]
            } elseif {$y <= [$box yMin] + $height} {
                set y [expr {[$box yMin] - $height}]
            }
            add_diode $block $diode "antenna_[$partition getName]_[plain_name $pin_name]" $net $x $y
            incr added
            continue
        }

        # Outputs: beside every gate on the net
        if {![$iterm isOutputSignal]} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[[$inst getMaster] isBlock]} continue
            lassign [$inst getLocation] x y
            set name "antenna_[$partition getName]_[plain_name [$inst getName]]_[[$load getMTerm] getName]"
            add_diode $block $diode $name $net $x $y
            incr added
        }
    }
}
puts "Partition edge antenna diodes: $added"

global_connect
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------
# bhs_port_floorplan.tcl
# SRAM and pin placement, then the scan flop swap
# ------------------------------------------------------------------------

source $::env(FLOORPLAN_INCLUDE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------

# Both banks are found by their master. The first by name goes on top.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::floorplan(sram_master)} {
        lappend srams [list [$inst getName] $inst]
    }
}
if {[llength $srams] != 2} {
    utl::error FLW 1 "expected 2 instances of $::floorplan(sram_master), found [llength $srams]"
}
set srams [lsort -index 0 $srams]

# The origin moves with a mirrored orientation, so the instance is shifted
# until its lower left corner stands at the planned point.
foreach side {upper lower} entry $srams {
    lassign $::floorplan(sram_$side) x y orient
    set inst [lindex $entry 1]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    set box [$inst getBBox]
    $inst setLocation [expr {2 * round($x * $dbu) - [$box xMin]}] [expr {2 * round($y * $dbu) - [$box yMin]}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "SRAM %s placed %s at %.2f %.2f %s" [$inst getName] $side \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $orient]
}

# An SRAM's n-well runs up to its north and south edges. Where an edge lies
# between row boundaries, a flipped cell in the next row put its n-well
# 2.18 um from the SRAM's, under the kit's 1.8 um p-well width between
# n-wells of different nets (NW.b1). The rows closer than one row height
# to such an edge stay empty, 4 um past the SRAM's corners too.
set row_height [expr {round(3.78 * $dbu)}]
set corner     [expr {round(4.0 * $dbu)}]
set core       [$block getCoreArea]
set core_y     [$core yMin]
foreach entry $srams {
    set box [[lindex $entry 1] getBBox]
    set x0  [expr {max([$core xMin], [$box xMin] - $corner)}]
    set x1  [expr {min([$core xMax], [$box xMax] + $corner)}]
    foreach {edge direction} [list [$box yMin] -1 [$box yMax] 1] {
        set offset [expr {($edge - $core_y) % $row_height}]
        if {$offset == 0} continue
        if {$direction > 0} {
            set far [expr {$edge - $offset + 2 * $row_height}]
            odb::dbBlockage_create $block $x0 $edge $x1 $far
        } else {
            set far [expr {$edge - $offset - $row_height}]
            odb::dbBlockage_create $block $x0 $far $x1 $edge
        }
        puts [format "Rows %.2f to %.2f um kept empty along %s" [expr {min($edge, $far) / double($dbu)}] \
            [expr {max($edge, $far) / double($dbu)}] [[lindex $entry 1] getName]]
    }
}

# ------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------

# Ports of a group in bit order, found by name.
proc group_ports {name width} {
    set ports {}
    if {$width == 1} {
        set ports [get_ports $name]
    } else {
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend ports [get_ports "${name}\[$bit\]"]
        }
    }
    if {[llength $ports] != $width} {
        utl::error FLW 2 "port group $name has [llength $ports] pins, expected $width"
    }
    return $ports
}

lassign $::floorplan(die) die_llx die_lly die_urx die_ury
set pin_depth 1.0
set pin_width 0.20

# North edge: pins alternate between the two layers, so each position holds two.
set index 0
foreach {name width} $::floorplan(north_groups) {
    foreach port [group_ports $name $width] {
        set layer [lindex $::floorplan(north_layers) [expr {$index % 2}]]
        set x [expr {$::floorplan(north_first_x) + ($index / 2) * $::floorplan(north_step)}]
        place_pin -pin_name [get_name $port] -layer $layer \
            -location [list $x [expr {$die_ury - $pin_depth / 2}]] \
            -pin_size [list $pin_width $pin_depth]
        incr index
    }
}

# South edge
set index 0
foreach {name width} $::floorplan(south_groups) {
    foreach port [group_ports $name $width] {
        set x [expr {$::floorplan(south_first_x) + $index * $::floorplan(south_step)}]
        place_pin -pin_name [get_name $port] -layer $::floorplan(south_layer) \
            -location [list $x [expr {$die_lly + $pin_depth / 2}]] \
            -pin_size [list $pin_width $pin_depth]
        incr index
    }
}

set unplaced [llength [lmap term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] ne "NONE"} continue
    set term
}]]
if {$unplaced} {
    utl::error FLW 3 "$unplaced ports have no place"
}

# ------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_swap.tcl]

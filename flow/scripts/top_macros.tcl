# ------------------------------------------------------------------------
# top_macros.tcl
# Top macro placement and PHY keep-out
# ------------------------------------------------------------------------

source $::env(FLOORPLAN_INCLUDE)

set block [ord::get_db_block]

proc instances_of {master_name} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

proc place_fixed {name location orient} {
    place_macro -macro_name $name -location $location -orientation $orient -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# ------------------------------------------------------------------------
# Partitions, west to east
# ------------------------------------------------------------------------

set ports [instances_of bhs_port]
if {[llength $ports] != 4} {
    error "expected four bhs_port instances, found [llength $ports]"
}
foreach name $ports origin $::top(port_origins) {
    place_fixed $name $origin R0
}

# ------------------------------------------------------------------------
# Dwell SRAMs, pin edges facing the channel between them
# ------------------------------------------------------------------------

set dwell [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist]
if {[llength $dwell] != 2} {
    error "expected two dwell SRAMs, found [llength $dwell]"
}
place_fixed [lindex $dwell 0] $::top(dwell_upper) R0
place_fixed [lindex $dwell 1] $::top(dwell_lower) MX

# ------------------------------------------------------------------------
# PHY and its slot buffer SRAMs
# ------------------------------------------------------------------------

set phy [instances_of bhs_phy]
if {[llength $phy] != 1} {
    error "expected one bhs_phy instance, found [llength $phy]"
}
place_fixed [lindex $phy 0] $::top(phy_origin) R0

set slot [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist]
if {[llength $slot] != 2} {
    error "expected two slot buffer SRAMs, found [llength $slot]"
}
place_fixed [lindex $slot 0] $::top(slot_upper) R0
place_fixed [lindex $slot 1] $::top(slot_lower) MX

# ------------------------------------------------------------------------
# SRAM edges
# ------------------------------------------------------------------------

# An SRAM's n-well runs up to its top and bottom edges. Where the next row
# is flipped, its cells' n-well came 2.2 um from it, under the kit's
# 1.8 um p-well width between n-wells of different nets (NW.b1, 260
# markers above the upper dwell SRAM), so the two rows along those edges
# stay empty, 4 um past the corners too.
set edge_rows [expr {2 * 3.78}]
set corner    4.0
foreach inst [concat $dwell $slot] {
    set box [[$block findInst $inst] getBBox]
    set x0 [expr {max([lindex $::top(core) 0], [ord::dbu_to_microns [$box xMin]] - $corner)}]
    set x1 [expr {min([lindex $::top(core) 2], [ord::dbu_to_microns [$box xMax]] + $corner)}]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    foreach {low high} [list [expr {$y0 - $edge_rows}] $y0 $y1 [expr {$y1 + $edge_rows}]] {
        odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $low] \
            [ord::microns_to_dbu $x1] [ord::microns_to_dbu $high]
    }
}

# ------------------------------------------------------------------------
# PHY keep-out
# ------------------------------------------------------------------------

# No cell within 20 um of the analog front end
lassign $::top(phy_keepout) x0 y0 x1 y1
odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]

# No signal over the macro on any routing layer. The blockage leaves the
# west pin strip and the east link pin strip open for pin access, and
# TopMetal2, which carries only supply straps, is held by the macro's
# own obstructions so that the VDD and VSS straps can reach its pins.
set phy_inst [$block findInst [lindex $phy 0]]
set phy_box  [$phy_inst getBBox]
set pin_strip [ord::microns_to_dbu 1.5]
set link_strip [ord::microns_to_dbu 4.0]
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer \
        [expr {[$phy_box xMin] + $pin_strip}] [$phy_box yMin] \
        [expr {[$phy_box xMax] - $link_strip}] [$phy_box yMax]
}

# The TopMetal1 straps would leave stubs in the keep-out north of the
# macro that no VSS strap reaches, since the TopMetal2 straps stop at the
# macro. The grid then mended the cut-off VSS stubs with a TopMetal2 strip
# 4.8 um under the last VDD strap, which broke the kit's TopMetal2 spacing
# (TM2.bR). No strap is drawn there.
set core_top [ord::microns_to_dbu [lindex $::top(core) 3]]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer TopMetal1] \
    [expr {[$phy_box xMin] + $pin_strip}] [$phy_box yMax] [$phy_box xMax] $core_top

# ------------------------------------------------------------------------
# Channels around the partitions
# ------------------------------------------------------------------------

# No signal layer crosses a partition, so the placer, which does not see
# that, parks the logic between the end regions and the north strip in
# the channels beside and below the partitions, where the wires then find
# no way through. Cells are kept out of those channels. Under each
# partition's output pins a window is held by a soft blockage, which only
# the global placer obeys, so that the port buffers can be legalized
# there once they are moved to their pins.
set port_width  [lindex $::top(port_size) 0]
set port_height [lindex $::top(port_size) 1]
set port_y      [lindex $::top(port_origins) 0 1]
set port_top    [expr {$port_y + $port_height}]
set core_y      [lindex $::top(core) 1]
set out_first   [tcl::mathfunc::min {*}$::top(port_out_x)]
set out_last    [tcl::mathfunc::max {*}$::top(port_out_x)]
set window      10.0

proc keep_out {block box soft} {
    lassign $box x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
    if {$soft} {
        $blockage setSoft
    }
}

set south_start [expr {[lindex $::top(port_origins) 0 0] - 10.0}]
set side_start  $south_start
foreach origin $::top(port_origins) {
    set x [lindex $origin 0]
    set window_start [expr {$x + $out_first - $window}]
    set window_end   [expr {$x + $out_last + $window}]
    keep_out $block [list $south_start $core_y $window_start $port_y] 0
    keep_out $block [list $window_start $core_y $window_end $port_y] 1
    keep_out $block [list $side_start $port_y $x $port_top] 0
    set south_start $window_end
    set side_start  [expr {$x + $port_width}]
}
keep_out $block [list $south_start $core_y $::top(east_x) $port_y] 0
keep_out $block [list $side_start $port_y $::top(east_x) $port_top] 0

# The column between the upper dwell SRAM and the first partition is the
# west region's only way to the north strip below TopMetal1, and global
# routing overflowed at its mouths once the placer had filled it. A soft
# blockage keeps the global placer's cells out of it.
set dwell_box [[$block findInst [lindex $dwell 0]] getBBox]
keep_out $block [list [expr {[ord::dbu_to_microns [$dwell_box xMax]] + $corner}] \
    [expr {[ord::dbu_to_microns [$dwell_box yMin]] - $edge_rows}] \
    [expr {[lindex $::top(port_origins) 0 0] - 10.0}] [lindex $::top(north_strip) 1]] 1

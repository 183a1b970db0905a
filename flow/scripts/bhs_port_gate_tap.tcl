# ------------------------------------------------------------------------
# bhs_port_gate_tap.tcl
# Clock gates fed from a tap of their own
# ------------------------------------------------------------------------

# Behind a leaf of the main tree a gated group arrives late by the gate's
# delay, and the tree builder then delays every other register to match.
# The gates therefore get a tap of their own, driven straight from the
# clock pin, with a tree of its own, so that the gated groups start early
# and the rest of the tree needs no padding.

set block      [ord::get_db_block]
set tap_cell   sg13g2_buf_16
set clock_net  [[$block findBTerm clk] getNet]

set gate_clocks {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gate_clocks $iterm
    }
}
if {![llength $gate_clocks]} {
    error "no clock gates on the clock net"
}

# ------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------

# The clock pin drives two taps and nothing else: the main tap beside the
# pin for every other load, and the gate tap at the gates' centre. Both
# are kept from repair, so that the tree builder starts below them.
proc output_net_of {inst} {
    return [[$inst findITerm X] getNet]
}

proc add_tap {name cell x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $inst
}

set sum_x 0
set sum_y 0
foreach iterm $gate_clocks {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
set count [llength $gate_clocks]
set gate_tap [add_tap clk_gate_tap $tap_cell [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
set core [$block getCoreArea]
set main_x [expr {min(max($pin_x, [$core xMin] + 20000), [$core xMax] - 20000)}]
set main_y [expr {min(max($pin_y, [$core yMin] + 20000), [$core yMax] - 20000)}]
set main_tap [add_tap clk_main_tap $tap_cell $main_x $main_y]

set main_net [output_net_of $main_tap]
set tap_net  [output_net_of $gate_tap]
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    if {[lsearch -exact $gate_clocks $iterm] >= 0} {
        $iterm connect $tap_net
    } else {
        $iterm connect $main_net
    }
}
[$gate_tap findITerm A] connect $clock_net
[$main_tap findITerm A] connect $clock_net
detailed_placement
set_dont_touch [get_cells {clk_gate_tap clk_main_tap}]

# ------------------------------------------------------------------------
# Nets for the tree builder
# ------------------------------------------------------------------------

# Only the listed nets get a tree, so the gated nets are listed too.
set tree_nets [list [$main_net getName] [$tap_net getName]]
foreach iterm $gate_clocks {
    set gclk [[$iterm getInst] findITerm GCLK]
    if {[$gclk getNet] ne "NULL"} {
        lappend tree_nets [[$gclk getNet] getName]
    }
}
# The gated trees must not wait for the main one to spare hold buffers, or
# the gain is lost. The make include of the tree builder names the option.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
if {[info exists ::env(CTS_TREE_ARGS)]} {
    set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) $::env(CTS_TREE_ARGS)]
}
puts "Clock gates: $count on clk_gate_tap, [llength $tree_nets] nets for the tree builder"

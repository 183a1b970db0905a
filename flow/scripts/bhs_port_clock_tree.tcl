# ------------------------------------------------------------------------
# bhs_port_clock_tree.tcl
# Partition clock tree built by level from placement
# ------------------------------------------------------------------------

set block [ord::get_db_block]
set ::tree_block $block

# The root row's nets run from the pin across the partition, so each root
# buffer takes four loads. With eight, the far loads of a 1,350 um net
# lost 0.1 ns in the wire.
set ::fanout_limit   8
set ::root_fanout    4
set ::root_cell      sg13g2_buf_16
set ::upper_cell     sg13g2_buf_16
set ::leaf_cell      sg13g2_buf_8
set ::gate_load_cell sg13g2_buf_8
set ::gate_pull      [expr {1.0 / 3}]
set ::tree_layers    Metal4-Metal5

proc um {value} {
    return [ord::microns_to_dbu $value]
}

proc location_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# ------------------------------------------------------------------------
# Clock pin, gates and registers
# ------------------------------------------------------------------------

set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
lassign [$clock_port getFirstPinLocation] found pin_x pin_y
set pin_x [ord::dbu_to_microns $pin_x]
set pin_y [ord::dbu_to_microns $pin_y]

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc gate_output {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        return ""
    }
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [clock_loads [$output getNet]] {
            if {[$load isClocked] || [[[$load getInst] getMaster] isBlock]} {
                return $output
            }
        }
    }
    return ""
}

# Loads of clk are either clock gates or registers and macros. A gate
# behind a gate, or any other cell on the clock, is not planned for.
set free_sinks {}
set gates {}
foreach iterm [clock_loads $clock_net] {
    set output [gate_output $iterm]
    if {$output eq ""} {
        lappend free_sinks $iterm
        continue
    }
    set sinks [clock_loads [$output getNet]]
    foreach sink $sinks {
        if {[gate_output $sink] ne ""} {
            error "[[$sink getInst] getName] is a clock gate behind [[$iterm getInst] getName]"
        }
    }
    lappend gates [list $iterm $output $sinks]
}
if {![llength $free_sinks]} {
    error "no registers on clk"
}

# ------------------------------------------------------------------------
# Clustering
# ------------------------------------------------------------------------

# An item is {x y payload}. Items are split in two along the wider span,
# in shares that fill each cluster up to the fanout limit, until every
# cluster holds at most that many.
proc cluster {items limit} {
    set count [llength $items]
    if {$count <= $limit} {
        return [list $items]
    }
    set clusters [expr {($count + $limit - 1) / $limit}]
    set first [expr {($clusters + 1) / 2}]
    set split [expr {int(round(double($count) * $first / $clusters))}]

    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]
    return [concat [cluster [lrange $sorted 0 [expr {$split - 1}]] $limit] \
                   [cluster [lrange $sorted $split end] $limit]]
}

proc centre {items} {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $items {
        set sum_x [expr {$sum_x + [lindex $item 0]}]
        set sum_y [expr {$sum_y + [lindex $item 1]}]
    }
    return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# Levels of buffers that a group of sinks needs below its driver
proc levels_below {count limit} {
    set levels 0
    set reach 1
    while {$reach * $limit < $count} {
        set reach [expr {$reach * $limit}]
        incr levels
    }
    return $levels
}

# ------------------------------------------------------------------------
# Tree cells
# ------------------------------------------------------------------------

set ::tree_cells {}
set ::tree_nets  {}
set ::upper_nets {}

proc add_buffer {name cell x y} {
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create $::tree_block $master $name]
    $inst setLocation [expr {[um $x] - [$master getWidth] / 2}] [expr {[um $y] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::tree_block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    lappend ::tree_cells $inst
    lappend ::tree_nets $net
    if {$cell ne $::leaf_cell} {
        lappend ::upper_nets $net
    }
    return $inst
}

# An item's payload is the input pin to drive. A level of buffers is made
# over the items, each at its cluster's centre, and returned as items.
proc buffer_level {items cell stem} {
    set level {}
    set index 0
    foreach members [cluster $items $::fanout_limit] {
        lassign [centre $members] x y
        set buffer [add_buffer ${stem}_$index $cell $x $y]
        set net [[$buffer findITerm X] getNet]
        foreach member $members {
            set pin [lindex $member 2]
            $pin disconnect
            $pin connect $net
        }
        lappend level [list $x $y [$buffer findITerm A]]
        incr index
    }
    return $level
}

proc sink_items {iterms} {
    return [lmap iterm $iterms {
        lassign [location_of $iterm] x y
        list $x $y $iterm
    }]
}

# ------------------------------------------------------------------------
# Depth
# ------------------------------------------------------------------------

# Every register sits the same number of stages behind the pin: the root
# row, the upper levels and the leaf. A gate takes the place of the level
# where its own levels below reach the leaves, so a gated register passes
# as many stages as a free one.
set depth [expr {[levels_below [llength $free_sinks] $::fanout_limit] + 1}]
foreach gate $gates {
    set below [levels_below [llength [lindex $gate 2]] $::fanout_limit]
    set depth [expr {max($depth, $below + 2)}]
}
puts "Clock tree: [llength $free_sinks] free sinks, [llength $gates] gates, $depth stages"

# ------------------------------------------------------------------------
# Gated branches
# ------------------------------------------------------------------------

# Each gate gets its own levels down to its registers, the last one of
# leaf cells, and stands at their centre. Its clock input then waits at
# the level of the tree where it belongs.
set waiting {}
foreach gate $gates {
    lassign $gate clock_pin output sinks
    set inst [$clock_pin getInst]
    set stem clk_[string trim [regsub -all {[^A-Za-z0-9]+} [$inst getName] _] _]
    set items [sink_items $sinks]
    set below [levels_below [llength $sinks] $::fanout_limit]
    for {set level 0} {$level < $below} {incr level} {
        set cell [expr {$level == 0 ? $::leaf_cell : $::upper_cell}]
        if {$level == $below - 1} {
            set cell $::gate_load_cell
        }
        set items [buffer_level $items $cell ${stem}_l$level]
    }
    # The gate has its own loads beside it, since a single-strength gate
    # slows badly on a long net. It stands a third of the way from its
    # registers' centre towards the pin: on the full way to the centre the
    # root net's slew at the gate moved the bank registers by 0.08 ns
    # between two placements.
    lassign [centre [sink_items $sinks]] x y
    set x [expr {$x + $::gate_pull * ($pin_x - $x)}]
    set y [expr {$y + $::gate_pull * ($pin_y - $y)}]
    set master [$inst getMaster]
    $inst setLocation [expr {[um $x] - [$master getWidth] / 2}] [expr {[um $y] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set gated_net [$output getNet]
    foreach item $items {
        set pin [lindex $item 2]
        $pin disconnect
        $pin connect $gated_net
        set load [$pin getInst]
        set load_master [$load getMaster]
        $load setLocation [expr {[um $x] - [$load_master getWidth] / 2}] [expr {[um $y] - [$load_master getHeight] / 2}]
    }

    lassign [location_of $clock_pin] x y
    set stage [expr {$depth - $below}]
    dict lappend waiting $stage [list $x $y $clock_pin]
    puts "Clock tree: gate [$inst getName], [llength $sinks] registers, $below levels below, stage $stage"
}

# ------------------------------------------------------------------------
# Free levels up to the root
# ------------------------------------------------------------------------

# A level's buffers drive the level below and the gates that wait one
# stage further down.
proc join_waiting {items waiting stage} {
    if {[dict exists $waiting $stage]} {
        return [concat $items [dict get $waiting $stage]]
    }
    return $items
}

set items [sink_items $free_sinks]
for {set stage $depth} {$stage > 1} {incr stage -1} {
    set items [join_waiting $items $waiting [expr {$stage + 1}]]
    set cell [expr {$stage == $depth ? $::leaf_cell : $::upper_cell}]
    set items [buffer_level $items $cell clk_tree_s$stage]
}
set items [join_waiting $items $waiting 2]

# The root row stands just inside the pin, one buffer for each eight loads,
# so that the pin's own wire is short and no stage is added.
set core [$block getCoreArea]
set root_y [expr {min($pin_y, [ord::dbu_to_microns [$core yMax]] - 6.0)}]
set root_y [expr {max($root_y, [ord::dbu_to_microns [$core yMin]] + 6.0)}]

set clusters [cluster $items $::root_fanout]
set index 0
foreach members [lsort -real -index 0 [lmap members $clusters {concat [centre $members] [list $members]}]] {
    set x [expr {$pin_x + 8.0 * ($index - ([llength $clusters] - 1) / 2.0)}]
    set root [add_buffer clk_tree_root_$index $::root_cell $x $root_y]
    [$root findITerm A] connect $clock_net
    set net [[$root findITerm X] getNet]
    foreach member [lindex $members 2] {
        set pin [lindex $member 2]
        $pin disconnect
        $pin connect $net
    }
    incr index
}

# ------------------------------------------------------------------------
# Placement and protection
# ------------------------------------------------------------------------

detailed_placement
foreach inst $::tree_cells {
    $inst setPlacementStatus FIRM
}

# The upper levels keep twice the spacing on the upper layers. The leaf
# nets reach the register pins on the lower layers.
set tree_net_names [lmap net $::tree_nets {$net getName}]
set upper_net_names [lmap net $::upper_nets {$net getName}]
create_ndr -name clock_tree -spacing *2
foreach name $upper_net_names {
    assign_ndr -ndr clock_tree -net $name
}
set_net_routing -layers $::tree_layers [get_nets $upper_net_names]
set_dont_touch [get_nets $tree_net_names]
set_dont_touch [get_cells [lmap inst $::tree_cells {$inst getName}]]

puts "Clock tree: [llength $::tree_cells] buffers, root row of $index"

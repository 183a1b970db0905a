# ------------------------------------------------------------------------
# spare_cells.tcl
# Spare cell clusters on a grid and by logic group
# ------------------------------------------------------------------------

# The flow sources this file inside a procedure, so what the procedures
# below share is linked to global variables of the spare_ prefix.
proc shared {args} {
    foreach name $args {
        uplevel 1 [list upvar #0 spare_$name $name]
    }
}
shared rows row_height site_width footprints cluster_height obstacles clearance \
    tie_high tie_fanout enable_net boxes clusters registers reach

set block [ord::get_db_block]
set db    [ord::get_db]

proc um {value} {
    return [ord::microns_to_dbu $value]
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# ------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------

set mix          $::env(SPARE_MIX)
set tie_high     $::env(SPARE_TIE_HIGH)
lassign $::env(SPARE_TILE_UM) tile_width tile_height
set group_margin [um $::env(SPARE_GROUP_MARGIN_UM)]
set group_count  $::env(SPARE_GROUP_CLUSTERS)
set clearance    [um $::env(SPARE_CLEARANCE_UM)]
set reach        [um $::env(SPARE_REACH_UM)]
set tie_fanout   8

# ------------------------------------------------------------------------
# Registers of the level
# ------------------------------------------------------------------------

set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {[$inst findITerm RESET_B] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend registers [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}] $inst]
}
if {![llength $registers]} {
    utl::error FLW 40 "no registers to place spare cells for"
}

# ------------------------------------------------------------------------
# Obstacles and rows
# ------------------------------------------------------------------------

# Macros with their halo, every placement blockage, and fixed cells
set obstacles {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                               [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Areas kept for wires, such as a partition's pin gap
if {[info exists ::env(SPARE_KEEPOUT_UM)]} {
    foreach {x0 y0 x1 y1} $::env(SPARE_KEEPOUT_UM) {
        lappend obstacles [list [um $x0] [um $y0] [um $x1] [um $y1]]
    }
}

# Row segments by height, since the rows are cut around the macros
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    set site_width [[$row getSite] getWidth]
}

proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------------
# Cluster footprint
# ------------------------------------------------------------------------

proc row_width {masters} {
    set width 0
    foreach master $masters {
        incr width [$master getWidth]
    }
    return $width
}

# Registers and half of the tie cells in the lower row, gates and the
# other ties in the upper one
proc footprint {mix} {
    shared site_width
    set lower {}
    set upper {}
    foreach {name count} $mix {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            utl::error FLW 41 "no cell $name for the spare clusters"
        }
        for {set index 0} {$index < $count} {incr index} {
            if {[$master isSequential]} {
                lappend lower $master
            } elseif {[string match *tie* $name] && $index % 2 == 0} {
                lappend lower $master
            } else {
                lappend upper $master
            }
        }
    }
    set width [expr {max([row_width $lower], [row_width $upper]) + 2 * $site_width}]
    return [list $lower $upper $width]
}

# Clusters that only the reach rule places may take a smaller mix, named
# with a reach tag so that the spare check can tell them apart.
set footprints [dict create full [footprint $mix]]
if {[info exists ::env(SPARE_REACH_MIX)]} {
    dict set footprints reach [footprint $::env(SPARE_REACH_MIX)]
}
set cluster_height [expr {2 * $row_height}]
set boxes {}

# Free two-row site nearest a point, searched in a growing window
proc free_site {target_x target_y cluster_width} {
    shared rows cluster_height row_height site_width obstacles clearance boxes
    set step [expr {10 * $site_width}]
    for {set window [um 150]} {$window < [um 6000]} {set window [expr {2 * $window}]} {
        set candidates {}
        dict for {y segments} $rows {
            set centre_y [expr {$y + $row_height}]
            if {abs($centre_y - $target_y) > $window} continue
            if {![dict exists $rows [expr {$y + $row_height}]]} continue
            foreach segment $segments {
                foreach above [dict get $rows [expr {$y + $row_height}]] {
                    set low  [expr {max([lindex $segment 0], [lindex $above 0])}]
                    set high [expr {min([lindex $segment 1], [lindex $above 1]) - $cluster_width}]
                    set start [expr {$low + (max(0, $target_x - $window - $low) / $step) * $step}]
                    for {set x $start} {$x <= $high && $x <= $target_x + $window} {incr x $step} {
                        set cost [expr {abs($x + $cluster_width / 2 - $target_x) + abs($centre_y - $target_y)}]
                        lappend candidates [list $cost $x $y]
                    }
                }
            }
        }
        foreach candidate [lsort -integer -index 0 $candidates] {
            lassign $candidate cost x y
            set box [list $x $y [expr {$x + $cluster_width}] [expr {$y + $cluster_height}]]
            if {[overlaps $box $obstacles]} continue
            set spaced [list [expr {$x - $clearance}] [expr {$y - $row_height}] \
                             [expr {$x + $cluster_width + $clearance}] [expr {$y + $cluster_height + $row_height}]]
            if {[overlaps $spaced $boxes]} continue
            return [list $x $y]
        }
    }
    utl::error FLW 42 "no free site for a spare cluster near ([microns $target_x], [microns $target_y]) um"
}

# ------------------------------------------------------------------------
# Clock and reset of a spare register
# ------------------------------------------------------------------------

# The output pin that drives a net, or NULL
proc driver_of {net} {
    set driver NULL
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            set driver $candidate
        }
    }
    return $driver
}

# The key of a dict of counts with the largest count, the first by name
# among equals
proc most_common {counts} {
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $counts]] 0]
}

# The free-running clock above a register's clock pin: through clock gates
# and buffers up to a port or the receive clock mux
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return $net
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_slgcp_* - sg13g2_lgcp_* {
                set net [[$inst findITerm CLK] getNet]
            }
            sg13g2_buf_* {
                set net [[$inst findITerm A] getNet]
            }
            default {
                return $net
            }
        }
    }
    return $net
}

# The cell or port above a net, through buffers and inverters
proc net_source {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match {sg13g2_tie*} [[$inst getMaster] getName]]} {
            return ""
        }
        if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]] &&
            ![string match {sg13g2_inv_*} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Nearest register of a list that is reset as most registers of its clock
# are. This leaves out the reset synchronizers' own stages, whose reset is
# the raw pin.
proc domain_of {x y candidates} {
    set sources [dict create]
    set traced {}
    foreach register $candidates {
        set source [net_source [[[lindex $register 2] findITerm RESET_B] getNet]]
        lappend traced $source
        if {$source ne ""} {
            dict incr sources $source
        }
    }
    set reset_source [most_common $sources]
    set best ""
    foreach register $candidates source $traced {
        lassign $register rx ry inst
        if {$reset_source eq "" || $source ne $reset_source} continue
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $inst
        }
    }
    if {$best eq ""} {
        utl::error FLW 43 "no register with its clock's common reset near ([microns $x], [microns $y]) um"
    }
    return [list [clock_root [$nearest findITerm CLK]] [[$nearest findITerm RESET_B] getNet]]
}

# ------------------------------------------------------------------------
# Cluster
# ------------------------------------------------------------------------

set enable_term [$block findBTerm scan_en]
if {$enable_term eq "NULL" || [$enable_term getNet] eq "NULL"} {
    utl::error FLW 44 "no scan_en net for the spare registers"
}
set enable_net [$enable_term getNet]
set clusters {}

proc short_name {master} {
    regsub {^sg13g2_} [$master getName] {} name
    regsub {_[0-9]+$} $name {} name
    return $name
}

proc add_cluster {target_x target_y reason candidates {mix full}} {
    shared row_height site_width rows tie_high tie_fanout enable_net \
        footprints cluster_height boxes clusters registers reach
    set block [ord::get_db_block]
    set index [llength $clusters]
    set stem [format "spare_c%02d" $index]
    set prefix [expr {$mix eq "full" ? $stem : "${stem}_$mix"}]
    lassign [dict get $footprints $mix] lower upper cluster_width
    lassign [free_site $target_x $target_y $cluster_width] x y
    lappend boxes [list $x $y [expr {$x + $cluster_width}] [expr {$y + $cluster_height}]]

    # Cells abutted along both rows, in the rows' own orientation
    set cells {}
    set used [dict create]
    foreach masters [list $lower $upper] row_y [list $y [expr {$y + $row_height}]] {
        set orient [lindex [dict get $rows $row_y] 0 2]
        set cursor [expr {$x + $site_width}]
        foreach master $masters {
            set kind [short_name $master]
            set number [expr {[dict exists $used $kind] ? [dict get $used $kind] : 0}]
            dict set used $kind [expr {$number + 1}]
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
            $inst setOrient $orient
            $inst setLocation $cursor $row_y
            $inst setPlacementStatus FIRM
            incr cursor [$master getWidth]
            lappend cells $inst
        }
    }

    # Tie-off: inputs of the cells of SPARE_TIE_HIGH high, every other input low
    set high_pins {}
    set low_pins {}
    set ties {high {} low {}}
    foreach inst $cells {
        set name [[$inst getMaster] getName]
        if {[string match *tiehi* $name]} {
            dict lappend ties high $inst
            continue
        }
        if {[string match *tielo* $name]} {
            dict lappend ties low $inst
            continue
        }
        set pins {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isSequential] && $pin ne "D"} continue
            lappend pins $iterm
        }
        if {[lsearch -exact $tie_high [regsub {^sg13g2_} $name {}]] >= 0} {
            lappend high_pins {*}$pins
        } else {
            lappend low_pins {*}$pins
        }
    }
    foreach side {high low} pins [list $high_pins $low_pins] {
        set drivers [dict get $ties $side]
        if {[llength $pins] > $tie_fanout * [llength $drivers]} {
            utl::error FLW 45 "$stem: [llength $pins] tied $side inputs for [llength $drivers] tie cells"
        }
        foreach driver $drivers {
            set net [odb::dbNet_create $block "[$driver getName]_net"]
            foreach iterm [$driver getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $net
                }
            }
            foreach iterm [lrange $pins 0 [expr {$tie_fanout - 1}]] {
                $iterm connect $net
            }
            set pins [lrange $pins $tie_fanout end]
            $net setDoNotTouch 1
        }
    }

    # Registers clocked, reset and scan-enabled as their neighbours are;
    # the chain is stitched with the design's own registers. The first
    # takes the cluster's clock. Where another clock drives a tenth or more
    # of the registers within reach, the second takes that clock instead.
    # A cluster with one register serves its own clock only.
    set centre_x [expr {$x + $cluster_width / 2}]
    set centre_y [expr {$y + $row_height}]
    set domains [list [domain_of $centre_x $centre_y $candidates]]
    set primary [[lindex $domains 0 0] getName]
    set roots [dict create]
    set near 0
    foreach register $registers {
        lassign $register rx ry inst root
        if {abs($rx - $centre_x) + abs($ry - $centre_y) > $reach} continue
        incr near
        if {$root ne $primary} {
            dict incr roots $root
        }
    }
    set register_count 0
    foreach master $lower {
        if {[$master isSequential]} {
            incr register_count
        }
    }
    set second ""
    foreach {root count} [lsort -stride 2 -index 0 $roots] {
        if {$register_count > 1 && 10 * $count >= $near && ($second eq "" || $count > [dict get $roots $second])} {
            set second $root
        }
    }
    if {$second ne ""} {
        lappend domains [domain_of $centre_x $centre_y [lsearch -all -inline -exact -index 3 $registers $second]]
    } else {
        lappend domains [lindex $domains 0]
    }
    set flop 0
    foreach inst $cells {
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
            continue
        }
        lassign [lindex $domains [expr {min($flop, 1)}]] clock_net reset_net
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm RESET_B] connect $reset_net
        [$inst findITerm SCE] connect $enable_net
        incr flop
    }
    set domains [lrange $domains 0 [expr {$register_count - 1}]]
    set clocks [lsort -unique [lmap domain $domains {[lindex $domain 0] getName}]]
    set resets [lsort -unique [lmap domain $domains {[lindex $domain 1] getName}]]
    lappend clusters [list $stem $centre_x $centre_y $reason $clocks $resets [llength $cells]]
}

# ------------------------------------------------------------------------
# Grid clusters
# ------------------------------------------------------------------------

# Each register with the free-running clock above it
set registers [lmap register $registers {
    lappend register [[clock_root [[lindex $register 2] findITerm CLK]] getName]
}]

# One cluster for each tile that holds registers, on the clock of most of
# them, at the free site nearest the centroid of those registers
set core [$block getCoreArea]
set tiles [dict create]
foreach register $registers {
    lassign $register x y
    set column [expr {int(([microns $x] - [microns [$core xMin]]) / $tile_width)}]
    set row    [expr {int(([microns $y] - [microns [$core yMin]]) / $tile_height)}]
    dict lappend tiles [format "%02d_%02d" $column $row] $register
}
foreach key [lsort [dict keys $tiles]] {
    set members [dict get $tiles $key]
    set roots [dict create]
    foreach member $members {
        dict incr roots [lindex $member 3]
    }
    set clock [most_common $roots]
    set clocked [lsearch -all -inline -exact -index 3 $members $clock]
    set sum_x 0
    set sum_y 0
    foreach member $clocked {
        incr sum_x [lindex $member 0]
        incr sum_y [lindex $member 1]
    }
    add_cluster [expr {$sum_x / [llength $clocked]}] [expr {$sum_y / [llength $clocked]}] "tile $key" $clocked
}

# ------------------------------------------------------------------------
# Group clusters
# ------------------------------------------------------------------------

# Each logic group needs enough clusters on each of its clocks within the
# area of that clock's registers grown by the margin, so that a change
# inside it finds gates and registers nearby. A clock counts when it
# drives a tenth of the group's registers or more.
foreach {group pattern} $::env(SPARE_GROUPS) {
    set members {}
    set roots [dict create]
    foreach register $registers {
        if {![string match $pattern [[lindex $register 2] getName]]} continue
        dict incr roots [lindex $register 3]
        lappend members $register
    }
    if {![llength $members]} {
        utl::error FLW 46 "logic group $group ($pattern) has no registers"
    }
    foreach {clock count} [lsort -stride 2 -index 0 $roots] {
        if {10 * $count < [llength $members]} continue
        set clocked [lsearch -all -inline -exact -index 3 $members $clock]
        set xs [lmap member $clocked {lindex $member 0}]
        set ys [lmap member $clocked {lindex $member 1}]
        set x0 [expr {[tcl::mathfunc::min {*}$xs] - $group_margin}]
        set y0 [expr {[tcl::mathfunc::min {*}$ys] - $group_margin}]
        set x1 [expr {[tcl::mathfunc::max {*}$xs] + $group_margin}]
        set y1 [expr {[tcl::mathfunc::max {*}$ys] + $group_margin}]
        set inside 0
        foreach cluster $clusters {
            lassign $cluster stem cx cy reason cluster_clock
            if {$clock in $cluster_clock && $cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} {
                incr inside
            }
        }
        set centroid_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set centroid_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        for {} {$inside < $group_count} {incr inside} {
            add_cluster $centroid_x $centroid_y "group $group" $clocked
        }
    }
}

# ------------------------------------------------------------------------
# Coverage clusters
# ------------------------------------------------------------------------

# A register still farther than the reach from every cluster on its own
# clock gets one of its own. The placement aims a tenth inside the reach,
# since legalization still moves the registers.
proc nearest_cluster {x y clock} {
    shared clusters
    set nearest ""
    foreach cluster $clusters {
        lassign $cluster stem cx cy reason cluster_clock
        if {$clock ni $cluster_clock} continue
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    return [expr {$nearest eq "" ? 1e12 : $nearest}]
}

set aim [um [expr {0.9 * $::env(SPARE_REACH_UM)}]]
set reach_mix [expr {[dict exists $footprints reach] ? "reach" : "full"}]
while 1 {
    set worst 0
    foreach register $registers {
        lassign $register x y inst clock
        set distance [nearest_cluster $x $y $clock]
        if {$distance > $worst} {
            set worst $distance
            set farthest $register
        }
    }
    if {$worst <= $aim} break
    lassign $farthest x y inst clock
    add_cluster $x $y "reach" [lsearch -all -inline -exact -index 3 $registers $clock] $reach_mix
    if {[nearest_cluster $x $y $clock] > $aim} {
        utl::error FLW 47 "no free site within reach of [$inst getName]"
    }
}

# ------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------

set record [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $record [format "%-10s %9s %9s  %-12s %-28s %s" cluster x_um y_um reason clock reset]
set total 0
foreach cluster $clusters {
    lassign $cluster stem cx cy reason clock reset count
    incr total $count
    puts $record [format "%-10s %9.2f %9.2f  %-12s %-28s %s" $stem [microns $cx] [microns $cy] $reason $clock $reset]
}
puts $record [format "clusters %d  cells %d  registers %d  farthest register %.1f um" \
    [llength $clusters] $total [llength $registers] [microns $worst]]
close $record
puts [format "Spare cells: %d clusters, %d cells, farthest register %.1f um from a cluster on its clock" \
    [llength $clusters] $total [microns $worst]]

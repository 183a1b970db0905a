# ------------------------------------------------------------------------
# eco_functional.tcl
# Functional ECO: new register cones into the routed database
# ------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_start.odb 5_0_start.sdc
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)

set db     [ord::get_db]
set block  [ord::get_db_block]
set record [open $::env(REPORTS_DIR)/5_eco_functional.txt w]
source $::env(ECO_CONE_TCL)

# ------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------

source [file join [file dirname [info script]] .. scripts routed_slack.tcl]

proc placement_of {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict set places [$inst getName] \
            [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
    }
    return $places
}

proc signal_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
        return "NULL"
    }
    return $net
}

# Loads of a net: input pins of cells other than diodes, and block pins.
proc load_count {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
            incr loads
        }
    }
    return $loads
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The candidate nearest to inst, the first of equals, or "" for none.
proc nearest {inst candidates} {
    lassign [centre_of $inst] x y
    set best ""
    set best_distance 0
    foreach candidate $candidates {
        lassign [centre_of $candidate] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    return $best
}

set start_places [placement_of $block]
lassign [routed_slack 5_eco_before] setup_before hold_before
puts $record [format "before  setup %.3f ns  hold %.3f ns" $setup_before $hold_before]
puts $record "estimate: $eco_cell_count cells added, $eco_old_cone_cells removed in the frozen synthesis"

# ------------------------------------------------------------------------
# Incremental edit
# ------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

set nets     [dict create]
set new_inst {}
set touched  [dict create]

# Cone inputs, by the register or port that drives them
foreach leaf $eco_leaves {
    lassign $leaf name kind source pin
    switch $kind {
        pin {
            set inst [$block findInst $source]
            if {$inst eq "NULL"} {
                error "ECO: no instance $source for cone input $name"
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [signal_net $iterm] eq "NULL"} {
                error "ECO: $source has no connected pin $pin"
            }
            set net [signal_net $iterm]
        }
        port {
            set net [[$block findBTerm $source] getNet]
        }
        default {
            error "ECO: cone input $name of kind $kind is not handled"
        }
    }
    dict set nets $name $net
    dict set touched [$net getName] 1
}

proc eco_net {name} {
    upvar nets nets touched touched block block
    if {![dict exists $nets $name]} {
        dict set nets $name [odb::dbNet_create $block $name]
    }
    dict set touched $name 1
    return [dict get $nets $name]
}

# Added registers and cone cells. The registers take their scan twins,
# as every register of the released layout did.
set scan_twin {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set added_names {}
foreach cell $eco_added_registers {
    lappend added_names [lindex $cell 0]
}
foreach cell [concat $eco_added_registers $eco_cells] {
    lassign $cell name master_name pins
    if {[lsearch -exact $added_names $name] >= 0} {
        if {![dict exists $scan_twin $master_name]} {
            error "ECO: no scan twin of $master_name for $name"
        }
        set master_name [dict get $scan_twin $master_name]
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend new_inst $inst
    foreach {pin net_name} $pins {
        [$inst findITerm $pin] connect [eco_net $net_name]
    }
}

# Changed registers take their new data nets
set old_nets {}
foreach entry $eco_registers {
    lassign $entry name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no register $name"
    }
    set iterm [$inst findITerm $pin]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [eco_net $net_name]
}

# ------------------------------------------------------------------------
# Sweep of the old cones
# ------------------------------------------------------------------------

# A cell goes when none of its outputs has a load left. Registers,
# latches, macros, taps and fill stay.
set removed {}
set queue $old_nets
while {[llength $queue]} {
    set queue [lassign $queue net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [load_count $net]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal]} {
            continue
        }
        set master [$inst getMaster]
        if {[lsearch -exact $eco_sequential_masters [$master getName]] >= 0 || [$master getType] ne "CORE"} {
            continue
        }
        set live 0
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [signal_net $output] ne "NULL" && [load_count [$output getNet]]} {
                set live 1
            }
        }
        if {$live} {
            continue
        }
        set inputs {}
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [signal_net $input] ne "NULL"} {
                lappend inputs [[$input getNet] getName]
            }
        }
        lappend removed "[$inst getName] [$master getName]"
        odb::dbInst_destroy $inst
        lappend queue {*}$inputs
        foreach input_name $inputs {
            dict set touched $input_name 1
        }
    }
    # Diodes on a dead net go with it.
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match *antenna* [[$inst getMaster] getName]]} {
            lappend removed "[$inst getName] [[$inst getMaster] getName]"
            odb::dbInst_destroy $inst
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $net_name
        odb::dbNet_destroy $net
    }
}

# ------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------

# Each new cell starts at the mean of the pins it connects to, repeated
# so that cells deep in a cone settle between their inputs and outputs.
# The legalizer then moves only the new cells, every other one is locked.
set sum_x 0.0
set sum_y 0.0
set count 0
foreach leaf $eco_leaves {
    foreach iterm [[dict get $nets [lindex $leaf 0]] getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [centre_of [$iterm getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
}
set position [dict create]
foreach inst $new_inst {
    dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
for {set pass 0} {$pass < 30} {incr pass} {
    foreach inst $new_inst {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [signal_net $iterm]
            if {$net eq "NULL"} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                set other_name [$other_inst getName]
                if {[dict exists $position $other_name]} {
                    lassign [dict get $position $other_name] x y
                } else {
                    lassign [centre_of $other_inst] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach inst $new_inst {
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}
global_connect
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Added registers take clock and reset from the nearest register that
# shares their sources in the new synthesis, so that they hang on a clock
# leaf beside their neighbours. A leaf or reset buffer already at the
# fanout limit is passed over.
set peers [dict create]
foreach entry $eco_added_controls {
    lassign $entry name pins group
    set members [dict create]
    foreach member [lindex $eco_peer_groups $group] {
        set inst [$block findInst $member]
        if {$inst eq "NULL"} {
            error "ECO: no register $member, a peer of $name"
        }
        dict set members $inst 1
    }
    set found {}
    foreach inst [$block getInsts] {
        if {[dict exists $members $inst] && [lsearch -exact $new_inst $inst] < 0} {
            lappend found $inst
        }
    }
    dict set peers $name [list $pins $found]
}

foreach entry $eco_added_registers {
    set inst [$block findInst [lindex $entry 0]]
    lassign [dict get $peers [lindex $entry 0]] pins found
    foreach pin $pins {
        set candidates {}
        foreach peer $found {
            if {[load_count [[$peer findITerm $pin] getNet]] < $::env(ECO_MAX_FANOUT)} {
                lappend candidates $peer
            }
        }
        set best [nearest $inst $candidates]
        if {$best eq ""} {
            error "ECO: no peer of [$inst getName] has room on its $pin net"
        }
        set net [[$best findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] 1
        puts $record "$pin of [$inst getName] from [$best getName] ([$net getName])"
    }
}

# Each added register joins the chain of its nearest scan peer, in front
# of it: it takes over that register's scan input and feeds it. The
# released chains keep their order and grow by one register each time. A
# register whose scan input comes straight from a port, or whose scan
# enable net is at the fanout limit, is passed over.
foreach entry $eco_added_registers {
    set inst [$block findInst [lindex $entry 0]]
    set candidates {}
    foreach peer [lindex [dict get $peers [lindex $entry 0]] 1] {
        if {[$peer findITerm SCD] eq "NULL"} {
            continue
        }
        set scan_in [[$peer findITerm SCD] getNet]
        set enable [[$peer findITerm SCE] getNet]
        if {$scan_in ne "NULL" && $enable ne "NULL" && ![llength [$scan_in getBTerms]]
            && [load_count $enable] < $::env(ECO_MAX_FANOUT)} {
            lappend candidates $peer
        }
    }
    set best [nearest $inst $candidates]
    if {$best eq ""} {
        error "ECO: no scan peer of [$inst getName] to join"
    }
    set scan_in [[$best findITerm SCD] getNet]
    set enable [[$best findITerm SCE] getNet]
    set output [[$inst findITerm Q] getNet]
    [$best findITerm SCD] disconnect
    [$inst findITerm SCD] connect $scan_in
    [$inst findITerm SCE] connect $enable
    [$best findITerm SCD] connect $output
    foreach net [list $scan_in $enable $output] {
        dict set touched [$net getName] 1
    }
    puts $record "scan: [$inst getName] in front of [$best getName], from [$scan_in getName]"
}

# Registers that only the frozen synthesis has stay placed and in their
# chain. Their outputs may drive nothing now.
foreach name $eco_removed_registers {
    puts $record "kept: $name, which the new synthesis no longer has"
}

# ------------------------------------------------------------------------
# Incremental routing
# ------------------------------------------------------------------------

# Every net that gained or lost a pin is routed again.
dict for {name value} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_functional_drc.rpt -verbose 1
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_functional_drc.rpt -verbose 1
    incr antenna_rounds
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------

lassign [routed_slack 5_eco_after] setup_after hold_after
set end_places [placement_of $block]
set added   {}
set resized {}
set moved   {}
set gone    {}
dict for {name place} $end_places {
    set master [lindex $place 0]
    if {[string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]} {
        continue
    }
    if {![dict exists $start_places $name]} {
        lappend added "$name $master"
    } elseif {[lindex [dict get $start_places $name] 0] ne $master} {
        lappend resized "$name [lindex [dict get $start_places $name] 0] -> $master"
    } elseif {[lrange [dict get $start_places $name] 1 end] ne [lrange $place 1 end]} {
        lappend moved "$name"
    }
}
dict for {name place} $start_places {
    set master [lindex $place 0]
    if {![dict exists $end_places $name] && ![string match sg13g2_fill* $master] && ![string match sg13g2_decap* $master]} {
        lappend gone "$name $master"
    }
}
puts $record [format "after   setup %.3f ns  hold %.3f ns" $setup_after $hold_after]
puts $record "added    [llength $added] cells"
puts $record "removed  [llength $gone] cells"
puts $record "resized  [llength $resized] cells"
puts $record "moved    [llength $moved] cells"
puts $record "rerouted [dict size $touched] nets"
puts $record "antenna repair rounds $antenna_rounds"
foreach entry $added {
    puts $record "  added   $entry"
}
foreach entry $gone {
    puts $record "  removed $entry"
}
foreach entry $resized {
    puts $record "  resized $entry"
}
foreach entry $moved {
    puts $record "  moved   $entry"
}
close $record

orfs_write_db $::env(RESULTS_DIR)/5_route.odb

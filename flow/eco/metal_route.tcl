# ------------------------------------------------------------------------
# metal_route.tcl
# Metal-only ECO: spare cells rewired on the routed base
# ------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)

set started [clock seconds]
set db      [ord::get_db]
set tech    [$db getTech]
set block   [ord::get_db_block]
set record  [open $::env(LOG_DIR)/6_metal_route.txt w]
source [file join [file dirname [info script]] .. scripts routed_slack.tcl]

# ------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------

# Stop with every fault in the record and the log
proc stop {id title faults} {
    global record
    puts $record "stopped: $title"
    foreach fault $faults {
        puts $record "  $fault"
        puts "metal ECO: $fault"
    }
    close $record
    utl::error FLW $id "metal ECO stopped: $title ([llength $faults] listed above)"
}

# Names as the database holds them, or as a netlist writes them
proc find_named {kind name} {
    set block [ord::get_db_block]
    set object [$block find$kind $name]
    if {$object eq "NULL" && [string first "\\" $name] < 0} {
        set object [$block find$kind [string map {[ \\[ ] \\]} $name]]
    }
    return $object
}

proc placement_of {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] \
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc pins_of {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "PIN/[$bterm getName]"
    }
    return [lsort $pins]
}

proc driver_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            incr count
        }
    }
    return $count
}

proc is_tie_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match *tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Bottom, cut and top layer of a via
proc via_layers {via} {
    set bottom [$via getBottomLayer]
    return [list [$bottom getName] [[$bottom getUpperLayer] getName] [[$via getTopLayer] getName]]
}

# Each shape as {layers name xMin yMin xMax yMax}, a via with its three
# layers
set shape_iterator [odb::dbWireShapeItr]
set wire_shape     [odb::dbShape]
proc wire_shapes {net} {
    global shape_iterator wire_shape
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    $shape_iterator begin $wire
    while {[$shape_iterator next $wire_shape]} {
        if {[$wire_shape isVia]} {
            set via [$wire_shape getTechVia]
            if {$via eq "NULL"} {
                set via [$wire_shape getVia]
            }
            set layers [via_layers $via]
            set name [$via getName]
        } else {
            set layers [list [[$wire_shape getTechLayer] getName]]
            set name wire
        }
        lappend shapes [list $layers $name [$wire_shape xMin] [$wire_shape yMin] [$wire_shape xMax] [$wire_shape yMax]]
    }
    return [lsort $shapes]
}

proc wires_of {block} {
    set wires [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set wires [$net getName] [wire_shapes $net]
        }
    }
    return $wires
}

proc on_layers {shape layers} {
    foreach layer [lindex $shape 0] {
        if {$layer in $layers} {
            return 1
        }
    }
    return 0
}

# Special wires, signal wires and fill on the given layers
proc layer_shapes {block layers} {
    set shapes {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set shape [list [via_layers $via] [$via getName]]
                } else {
                    set shape [list [list [[$box getTechLayer] getName]] [$box getWireShapeType]]
                }
                lappend shape [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                if {[on_layers $shape $layers]} {
                    lappend shapes [list [$net getName] {*}$shape]
                }
            }
        }
        foreach shape [wire_shapes $net] {
            if {[on_layers $shape $layers]} {
                lappend shapes [list [$net getName] {*}$shape]
            }
        }
    }
    foreach fill [$block getFills] {
        set rect [$fill getRect]
        set shape [list [list [[$fill getTechLayer] getName]] fill [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        if {[on_layers $shape $layers]} {
            lappend shapes [list FILL {*}$shape]
        }
    }
    return [lsort $shapes]
}

# Endpoints with negative slack
proc failing_endpoints {min_max} {
    set pins {}
    foreach path [find_timing_paths -path_delay $min_max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
        if {[$path slack] < 0} {
            lappend pins [get_full_name [$path pin]]
        }
    }
    return [lsort -unique $pins]
}

# Slew, capacitance and fanout violations, each as "KIND PIN", read back
# from the checker's own report. The flow's SDC holds transitions to
# 0.8 ns, below the cells' own limits that sign-off judges, and the routed
# base already has pins 0.04 ns over it, so a slew counts only beyond
# 0.05 ns over that margin.
set ::slew_tolerance 0.05

proc failing_limits {report} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
    set failing {}
    set kind ""
    set stream [open $report]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
            continue
        }
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+(-?[0-9.]+)\s*\(VIOLATED\)\s*$} $line -> pin slack]} {
            if {$kind ne "slew" || $slack < -$::slew_tolerance} {
                lappend failing "$kind $pin"
            }
        }
    }
    close $stream
    return [lsort -unique $failing]
}

proc timing_figures {stem} {
    lassign [routed_slack $stem] setup hold
    return [dict create \
        setup          $setup \
        hold           $hold \
        setup_failing  [failing_endpoints max] \
        hold_failing   [failing_endpoints min] \
        slew           [sta::max_slew_check_slack] \
        capacitance    [sta::max_capacitance_check_slack] \
        limits_failing [failing_limits $::env(REPORTS_DIR)/${stem}_limits.rpt]]
}

# Largest slew on the pins of the named nets, and its pin
proc worst_slew {names} {
    set worst 0.0
    set where ""
    foreach name $names {
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects $net] {
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set where [get_full_name $pin]
            }
        }
    }
    return [list $worst $where]
}

proc timing_line {when figures slew} {
    return [format "%-16s %9.3f %8d %9.3f %8d %11.3f %10.4f %8d  %.3f ns at %s" $when \
        [dict get $figures setup] [llength [dict get $figures setup_failing]] \
        [dict get $figures hold] [llength [dict get $figures hold_failing]] \
        [dict get $figures slew] [dict get $figures capacitance] \
        [llength [dict get $figures limits_failing]] {*}$slew]
}

# ------------------------------------------------------------------------
# Edit list
# ------------------------------------------------------------------------

set edit_file [expr {[info exists ::env(METAL_ECO_EDITS)] ? $::env(METAL_ECO_EDITS) : ""}]
if {![file isfile $edit_file]} {
    stop 49 "no edit list" [list "METAL_ECO_EDITS names no file: '$edit_file'"]
}
set faults  {}
set spares  [dict create]
set edits   {}
set line_number 0
set stream [open $edit_file]
while {[gets $stream line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[regexp {^spare\s+(\S+)$} $line -> name]} {
        if {[dict exists $spares $name]} {
            lappend faults "line $line_number: spare $name is listed twice"
        }
        dict set spares $name $line_number
    } elseif {[regexp {^connect\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> inst_name pin net_name]} {
        lappend edits [list $line_number $inst_name $pin $net_name]
    } else {
        lappend faults "line $line_number: not a connect or spare line: $line"
    }
}
close $stream
if {![llength $edits]} {
    lappend faults "$edit_file holds no connect line"
}

puts $record "metal-only ECO of $::env(DESIGN_NAME)"
puts $record "edit list        [file tail $edit_file], [llength $edits] connects, [dict size $spares] spares"

# ------------------------------------------------------------------------
# Checks of the edits
# ------------------------------------------------------------------------

# A spare in use has an input off its tie nets or a gate output that
# drives a net. A register's output stays on its scan chain.
set spare_insts [dict create]
dict for {name line_number} $spares {
    set inst [find_named Inst $name]
    if {$inst eq "NULL"} {
        lappend faults "line $line_number: no instance $name"
        continue
    }
    set master [$inst getMaster]
    if {![regexp {^spare_c[0-9]+_} [$inst getName]] || [string match *tie* [$master getName]]} {
        lappend faults "line $line_number: $name ([$master getName]) is not a spare gate or register"
        continue
    }
    dict set spare_insts [$inst getName] $line_number
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
            if {[$master isSequential] && $pin ne "D"} {
                continue
            }
            if {$net eq "NULL" || ![is_tie_net $net]} {
                lappend faults "line $line_number: spare $name is already in use, its $pin is not tied"
            }
        } elseif {[$iterm isOutputSignal] && ![$master isSequential] && $net ne "NULL"} {
            lappend faults "line $line_number: spare $name is already in use, its $pin drives [$net getName]"
        }
    }
}

set seen_pins [dict create]
set used_spares [dict create]
set resolved {}
set edit_nets {}
foreach edit $edits {
    lassign $edit line_number inst_name pin net_name
    set inst [find_named Inst $inst_name]
    if {$inst eq "NULL"} {
        lappend faults "line $line_number: no instance $inst_name"
        continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        lappend faults "line $line_number: $inst_name ([[$inst getMaster] getName]) has no signal pin $pin"
        continue
    }
    set key "[$inst getName]/$pin"
    if {[dict exists $seen_pins $key]} {
        lappend faults "line $line_number: $key is connected twice (first on line [dict get $seen_pins $key])"
        continue
    }
    dict set seen_pins $key $line_number
    set old_net [$iterm getNet]

    # A spare's pin is taken from its tie, or its open output is joined.
    # Outside the spares only a data input moves to a new net: a register's
    # D, or a gate input where the change enters a read multiplexer.
    if {[regexp {^spare_c[0-9]+_} [$inst getName]]} {
        if {![dict exists $spare_insts [$inst getName]]} {
            lappend faults "line $line_number: $inst_name is not named on a spare line"
            continue
        }
        dict set used_spares [$inst getName] 1
        if {[$iterm isInputSignal] && ($old_net eq "NULL" || ![is_tie_net $old_net])} {
            lappend faults "line $line_number: $key is not tied, so it is in use"
            continue
        }
        if {[$iterm isOutputSignal] && $old_net ne "NULL"} {
            lappend faults "line $line_number: $key already drives [$old_net getName]"
            continue
        }
    } elseif {[$inst isDoNotTouch] || ![$iterm isInputSignal]
              || ([[$inst getMaster] isSequential] && $pin ne "D")} {
        lappend faults "line $line_number: $inst_name ([[$inst getMaster] getName]) is not a spare, and only a register's D or a gate input may move"
        continue
    }

    set net [find_named Net $net_name]
    if {$net ne "NULL" && ([$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN})} {
        lappend faults "line $line_number: $net_name is a [$net getSigType] net"
        continue
    }
    foreach touched [list $old_net $net] {
        if {$touched ne "NULL" && [$touched isDoNotTouch] && ![is_tie_net $touched]} {
            lappend faults "line $line_number: [$touched getName] is marked don't-touch and is not a tie net"
        }
    }
    if {$old_net ne "NULL" && $net ne "NULL" && [$old_net getName] eq [$net getName]} {
        lappend faults "line $line_number: $key is already on $net_name"
        continue
    }
    lappend resolved [list $line_number $iterm $net_name]
    lappend edit_nets $net_name
    if {$old_net ne "NULL"} {
        lappend edit_nets [$old_net getName]
    }
}
dict for {name line_number} $spare_insts {
    if {![dict exists $used_spares $name]} {
        lappend faults "line $line_number: spare $name is listed but no pin of it is connected"
    }
}
if {[llength $faults]} {
    stop 50 "edits that cannot be applied" $faults
}

# ------------------------------------------------------------------------
# Start
# ------------------------------------------------------------------------

# Everything above the signal layers carries the grid alone.
set top_signal_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getNumber]
set grid_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getNumber] > $top_signal_layer && [$layer getType] in {ROUTING CUT}} {
        lappend grid_layers [$layer getName]
    }
}
if {![llength $grid_layers]} {
    stop 51 "no layer above $::env(MAX_ROUTING_LAYER) to hold" {}
}

# Start figures
set start_places [placement_of $block]
set start_wires  [wires_of $block]
set start_grid   [layer_shapes $block $grid_layers]
set start_pins   [dict create]
foreach net [$block getNets] {
    dict set start_pins [$net getName] [pins_of $net]
}
set antennas_before [check_antennas]
set timing_before   [timing_figures 6_metal_route_before]
set slew_before     [worst_slew $edit_nets]

# ------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------

# Routing layers and capacity of the level
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
    source $::env(FASTROUTE_TCL)
} else {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
global_route -start_incremental

# Only the spares taken and the tie nets that lose or gain a pin give up
# their don't-touch mark.
dict for {name line_number} $spare_insts {
    [$block findInst $name] setDoNotTouch 0
}
set created {}
foreach edit $resolved {
    lassign $edit line_number iterm net_name
    set net [find_named Net $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        lappend created $net_name
    }
    set old_net [$iterm getNet]
    foreach tie [list $old_net $net] {
        if {$tie ne "NULL" && [$tie isDoNotTouch]} {
            $tie setDoNotTouch 0
        }
    }
    if {$old_net ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Touched nets, whose pins changed
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    set before [expr {[dict exists $start_pins $name] ? [dict get $start_pins $name] : {}}]
    if {[pins_of $net] ne $before} {
        lappend touched $name
    }
}
set touched [lsort $touched]

# One driver on every touched net
foreach name $touched {
    set net [$block findNet $name]
    set drivers [driver_count $net]
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - $drivers}]
    if {$drivers > 1} {
        lappend faults "$name has $drivers drivers"
    } elseif {$drivers == 0 && $loads > 0} {
        lappend faults "$name has $loads loads and no driver"
    } elseif {$name in $created && $loads == 0} {
        lappend faults "$name is new and drives nothing"
    }
}
if {[llength $faults]} {
    stop 52 "nets left unsound by the edits" $faults
}

# ------------------------------------------------------------------------
# Incremental routing
# ------------------------------------------------------------------------

# Old wires of the touched nets
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
# The router refuses a route with overflow unless told to accept it, so
# the report below stays empty on a clean route.
set congestion_report $::env(REPORTS_DIR)/6_metal_route_congestion.rpt
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
set overflow 0
if {[file exists $congestion_report]} {
    set stream [open $congestion_report]
    set overflow [regexp -all -line {^violation type:} [read $stream]]
    close $stream
}

set drc_report $::env(REPORTS_DIR)/6_metal_route_drc.rpt
proc route_in_detail {drc_report} {
    detailed_route -output_drc $drc_report -verbose 1 \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
}

# Nets named in the router's DRC report
proc drc_nets {drc_report} {
    if {![file exists $drc_report]} {
        return {}
    }
    set stream [open $drc_report]
    set names [lsort -unique [regexp -all -inline {net:\S+} [read $stream]]]
    close $stream
    return [lmap name $names {string range $name 4 end}]
}

# Antennas are mended by jumpers to another layer only, because no diode
# or cell may be added. A net that the router leaves in violation, often
# a neighbour it moved, loses its wire and is routed again from the
# global route, since the router's own restarts do not always clear it.
repair_antennas -jumper_only
route_in_detail $drc_report
set repair_rounds 0
set cleared {}
set antennas_after [check_antennas]
set stuck [drc_nets $drc_report]
while {($antennas_after || [llength $stuck]) && $repair_rounds < 3} {
    global_route -start_incremental
    foreach name $stuck {
        set net [find_named Net $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend cleared [$net getName]
        }
    }
    global_route -end_incremental
    if {$antennas_after} {
        repair_antennas -jumper_only
    }
    route_in_detail $drc_report
    incr repair_rounds
    set antennas_after [check_antennas]
    set stuck [drc_nets $drc_report]
}
set cleared [lsort -unique $cleared]

# ------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------

set timing_after [timing_figures 6_metal_route_after]
set slew_after   [worst_slew $touched]
set end_places   [placement_of $block]
set end_wires    [wires_of $block]
set end_grid     [layer_shapes $block $grid_layers]

# Cells against the start
set added   {}
set removed {}
set resized {}
set moved   {}
dict for {name place} $end_places {
    if {![dict exists $start_places $name]} {
        lappend added "$name [lindex $place 0]"
    } elseif {[lindex [dict get $start_places $name] 0] ne [lindex $place 0]} {
        lappend resized "$name [lindex [dict get $start_places $name] 0] -> [lindex $place 0]"
    } elseif {[dict get $start_places $name] ne $place} {
        lappend moved "$name [lrange [dict get $start_places $name] 1 end] -> [lrange $place 1 end]"
    }
}
dict for {name place} $start_places {
    if {![dict exists $end_places $name]} {
        lappend removed "$name [lindex $place 0]"
    }
}

# Wires against the start, neighbours included
set rerouted {}
foreach name [lsort -unique [concat [dict keys $start_wires] [dict keys $end_wires]]] {
    set before [expr {[dict exists $start_wires $name] ? [dict get $start_wires $name] : {}}]
    set after  [expr {[dict exists $end_wires $name] ? [dict get $end_wires $name] : {}}]
    if {$before ne $after} {
        lappend rerouted $name
    }
}
set neighbours {}
foreach name $rerouted {
    if {$name ni $touched} {
        lappend neighbours $name
    }
}

# Grid layers against the start
set grid_changes {}
foreach shape $start_grid {
    if {[lsearch -sorted -exact $end_grid $shape] < 0} {
        lappend grid_changes "gone   $shape"
    }
}
foreach shape $end_grid {
    if {[lsearch -sorted -exact $start_grid $shape] < 0} {
        lappend grid_changes "new    $shape"
    }
}

# Router DRC and open touched nets
set drc_count 0
if {![file exists $drc_report]} {
    lappend faults "the router wrote no DRC report"
} else {
    set stream [open $drc_report]
    set drc_count [regexp -all -line {^violation type:} [read $stream]]
    close $stream
}
set unrouted {}
foreach name $touched {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}

# ------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------

puts $record "spares used      [dict size $spare_insts]"
foreach name [lsort [dict keys $spare_insts]] {
    puts $record "  $name"
}
puts $record "touched nets     [llength $touched] ([llength $created] new)"
foreach name $touched {
    puts $record "  $name"
}
puts $record "rerouted nets    [llength $rerouted] ([llength $neighbours] beyond the touched nets)"
foreach name $rerouted {
    puts $record "  $name[expr {$name in $touched ? {} : {  (neighbour)}}]"
}
puts $record [format "%-16s %9s %8s %9s %8s %11s %10s %8s  %s" \
    timing "setup ns" failing "hold ns" failing "slew slack" "cap slack" limits "touched-net slew"]
puts $record [timing_line before $timing_before $slew_before]
puts $record [timing_line after $timing_after $slew_after]
puts $record "overflow         $overflow global routing cells after the edits"
puts $record "antennas         $antennas_before before, $antennas_after after"
puts $record "repair rounds    $repair_rounds after the first route, [llength $cleared] nets routed again for DRC"
foreach name $cleared {
    puts $record "  $name"
}
puts $record "DRC              $drc_count after detailed routing"
puts $record "unrouted         [llength $unrouted] touched nets"
puts $record "grid layers      [join $grid_layers {, }]: [llength $start_grid] shapes, [llength $grid_changes] changed"
puts $record "cells            [llength $added] added, [llength $removed] removed, [llength $moved] moved, [llength $resized] resized"
foreach entry $added {
    puts $record "  added   $entry"
}
foreach entry $removed {
    puts $record "  removed $entry"
}
foreach entry $moved {
    puts $record "  moved   $entry"
}
foreach entry $resized {
    puts $record "  resized $entry"
}
foreach entry [lrange $grid_changes 0 99] {
    puts $record "  grid    $entry"
}
puts $record "run time         [expr {[clock seconds] - $started}] s"

# ------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------

# A failed result is kept for inspection under a name that no later step
# reads.
foreach {count what} [list \
    [llength $added]        "cells added" \
    [llength $removed]      "cells removed" \
    [llength $moved]        "cells moved" \
    [llength $resized]      "cells resized" \
    [llength $grid_changes] "shapes changed on [join $grid_layers {, }]" \
    $overflow               "global routing cells with overflow" \
    $drc_count              "DRC violations after detailed routing" \
    [llength $unrouted]     "touched nets left without wire"] {
    if {$count} {
        lappend faults "$count $what"
    }
}
if {$antennas_after} {
    set antenna_report $::env(REPORTS_DIR)/6_metal_route_antennas.rpt
    check_antennas -verbose -report_file $antenna_report
    lappend faults "$antennas_after antenna violations that jumpers did not mend, as follows"
    set stream [open $antenna_report]
    foreach line [split [string trim [read $stream]] "\n"] {
        lappend faults "  $line"
    }
    close $stream
}

# A violation is new when its endpoint or pin did not fail at the start.
foreach {key what} {setup_failing "setup endpoint" hold_failing "hold endpoint" limits_failing "limit"} {
    set new {}
    foreach item [dict get $timing_after $key] {
        if {$item ni [dict get $timing_before $key]} {
            lappend new $item
        }
    }
    if {[llength $new]} {
        lappend faults "[llength $new] new failing $what: [join [lrange $new 0 9] {, }]"
    }
}
foreach key {setup hold} {
    set before [dict get $timing_before $key]
    set after  [dict get $timing_after $key]
    if {$after < 0 && $after < $before} {
        lappend faults [format "worst %s slack %.3f ns, %.3f ns before" $key $after $before]
    }
}
if {[llength $faults]} {
    set timing_report $::env(REPORTS_DIR)/6_metal_route_failing.rpt
    report_checks -path_delay max -slack_max 0 -group_path_count 10 -fields {slew cap fanout} > $timing_report
    report_checks -path_delay min -slack_max 0 -group_path_count 10 -fields {slew cap fanout} >> $timing_report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
    orfs_write_db $::env(RESULTS_DIR)/6_metal_route_failed.odb
    stop 53 "result breaks the metal-only rules" $faults
}

puts $record "result           6_1_fill.odb"
close $record
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

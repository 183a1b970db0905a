# ------------------------------------------------------------------------
# port_tree_segments.tcl
# Partition clock tree by kind of register
# ------------------------------------------------------------------------

# The partition alone on one corner's extraction, functional mode. Every
# clk register is put in one kind: ungated port register, ungated internal
# register, or the group of a clock gate kind. For the latest and the
# earliest register of each kind the late clock path is printed in the
# stage format of clock_segments.tcl, then one line a kind:
#   KIND <kind> <registers> <earliest> <mean> <latest> <fewest> <most stages>
#   GATE <kind> <gates> <earliest> <mean> <latest> <lowest> <highest level>
#   PORTS <port registers, gated ones in> <mean>
# Arrivals are read behind the clk pin, whose transition SEGMENT_PIN_SLEW
# sets where it is given. SEGMENT_GATE_KINDS pairs a kind name with a
# pattern of gate instances, and each pattern must name a gate. Other
# gates are named by their path with the indices collapsed.
# bank_shift_hold.tcl sources this file for the gate kinds alone.

proc give_up {message} {
    puts "port tree segments FAIL  $message"
    exit 1
}

proc cell_name {instance} {
    set library_cell [get_lib_cells -quiet -of_objects $instance]
    return [expr {$library_cell eq "" ? [get_property $instance ref_name] : [get_property $library_cell name]}]
}

proc is_gate {cell} {
    return [regexp {lgcp} $cell]
}

# Gate instance name to kind
proc gate_kind {name} {
    foreach {kind pattern} $::gate_kinds {
        if {[string match $pattern $name]} {
            return $kind
        }
    }
    regsub -all {\[[0-9]+\]} $name {[*]} collapsed
    return $collapsed
}

set ::gate_kinds {bank u_fir.*bank* coefficient u_fir.*coef*}
if {[info exists ::env(SEGMENT_GATE_KINDS)]} {
    set ::gate_kinds $::env(SEGMENT_GATE_KINDS)
}

# The register clock pins of clk with the gate ahead of each, from the
# late clock path: {pin gate path}, gate empty for an ungated register.
proc clock_paths {} {
    set found {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        # The timer reads no LEF, so an SRAM is known by its Liberty
        set instance [get_cells -of_objects $pin]
        set library_cell [get_lib_cells -quiet -of_objects $instance]
        if {[get_property $instance is_macro] || ($library_cell ne "" && [get_property $library_cell is_memory])} {
            continue
        }
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL" || $path eq ""} {
            give_up "no clock path to [get_full_name $pin]"
        }
        set gate ""
        foreach step [$path pins] {
            if {[$step is_top_level_port] || [get_property $step direction] ne "output"} {
                continue
            }
            set instance [get_cells -of_objects $step]
            if {[is_gate [cell_name $instance]]} {
                set gate [get_full_name $instance]
                break
            }
        }
        lappend found [list $pin $gate $path]
    }
    if {![llength $found]} {
        give_up "no clk register"
    }
    return $found
}

# Every gate kind with its gates, each pattern required to name one
proc gate_groups {paths} {
    set groups {}
    foreach entry $paths {
        set gate [lindex $entry 1]
        if {$gate ne ""} {
            dict set groups [gate_kind $gate] $gate 1
        }
    }
    foreach {kind pattern} $::gate_kinds {
        if {![dict exists $groups $kind]} {
            give_up "no clock gate matches $pattern"
        }
    }
    return $groups
}

if {[info exists ::gate_kinds_only]} {
    return
}

# ------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------

foreach key {SEGMENT_NETLIST SEGMENT_SPEF SEGMENT_SDC} {
    if {![info exists ::env($key)] || ![file readable $::env($key)]} {
        give_up "no readable $key"
    }
}
if {[catch {
    foreach lib $::env(SEGMENT_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(SEGMENT_NETLIST)
    link_design bhs_port
    read_spef $::env(SEGMENT_SPEF)
    # With a pin transition given, the constraints' driving cells are left
    # out, as the partition flow's clock figures leave them out, so the pin
    # sees the edge that the top delivers.
    set pin_slew [expr {[info exists ::env(SEGMENT_PIN_SLEW)] ? $::env(SEGMENT_PIN_SLEW) : ""}]
    if {$pin_slew ne ""} {
        rename set_driving_cell constraints_set_driving_cell
        proc set_driving_cell {args} {}
    }
    set ::clock_tree_built 1
    read_sdc $::env(SEGMENT_SDC)
    set_propagated_clock [all_clocks]
    if {$pin_slew ne ""} {
        set_input_transition $pin_slew [get_ports clk]
    }
} message]} {
    give_up $message
}
sta::worst_slack_cmd max

# ------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------

# As the partition flow's clock figures count them: clock, reset, test and
# scan pins reach every register, so only the data pins count.
set data_inputs {}
set data_outputs {}
foreach port [get_ports *] {
    if {[regexp {^(clk|rst_n|scan_en|test_mode|scan_in|scan_out)} [get_full_name $port]]} continue
    if {[get_property $port direction] eq "input"} {
        lappend data_inputs $port
    } else {
        lappend data_outputs $port
    }
}
set port_names {}
foreach pin [get_fanout -from $data_inputs -flat -endpoints_only] {
    dict set port_names [get_full_name [get_cells -of_objects $pin]]/CLK 1
}
foreach pin [get_fanin -to $data_outputs -flat -startpoints_only] {
    dict set port_names [get_full_name $pin] 1
}

# ------------------------------------------------------------------------
# Kinds
# ------------------------------------------------------------------------

set paths [clock_paths]
set groups [gate_groups $paths]
set pin_arrival [get_property [lindex [[lindex $paths 0 2] pins] end] arrival_max_rise]

# Cells on a clock path
proc cells_ahead {path} {
    set count 0
    foreach step [$path pins] {
        if {![$step is_top_level_port] && [get_property $step direction] eq "output"} {
            incr count
        }
    }
    return $count
}

set kinds {}
set port_sum 0.0
set port_count 0
foreach entry $paths {
    lassign $entry pin gate path
    set name [get_full_name $pin]
    set arrival [expr {[sta::time_sta_ui [$path arrival]] - $pin_arrival}]
    if {$gate ne ""} {
        set kind [gate_kind $gate]
    } elseif {[dict exists $port_names $name]} {
        set kind port
    } else {
        set kind internal
    }
    if {[dict exists $port_names $name]} {
        set port_sum [expr {$port_sum + $arrival}]
        incr port_count
    }
    dict lappend kinds $kind [list $name $arrival [cells_ahead $path]]
}
if {!$port_count} {
    give_up "no port registers"
}

# ------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------

# The path lists its pins from the register back, and an inverting cell
# turns the edge, so the edge is followed back from the register's rising
# one.
proc print_stages {label pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $pin] vertices] 0] rise max]
    set edge rise
    set stages {}
    foreach step [$path pins] {
        if {[$step is_top_level_port]} {
            set cell port
        } else {
            set cell [cell_name [get_cells -of_objects $step]]
        }
        set net [get_nets -quiet -of_objects $step]
        set net [expr {$net eq "" || $net eq "NULL" ? "-" : [get_full_name $net]}]
        set stages [linsert $stages 0 [list [get_full_name $step] $cell $net \
            [get_property $step slew_max_$edge] [get_property $step arrival_max_$edge]]]
        if {[get_property $step direction] eq "output" && [regexp {_inv_} $cell]} {
            set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
    }
    set last 0.0
    foreach stage $stages {
        lassign $stage name cell net slew arrival
        puts [format "STAGE %s %s %s %s %s %.4f %.4f %.4f" $label $pin $name $cell $net $slew \
                  [expr {$arrival - $last}] $arrival]
        set last $arrival
    }
}

set order [list port internal {*}[lsort [dict keys $groups]]]
foreach kind $order {
    if {![dict exists $kinds $kind]} {
        give_up "no $kind register"
    }
    set sorted [lsort -real -index 1 [dict get $kinds $kind]]
    print_stages latest_$kind [lindex $sorted end 0]
    print_stages earliest_$kind [lindex $sorted 0 0]
}

# ------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------

foreach kind $order {
    set members [dict get $kinds $kind]
    set arrivals [lmap member $members {lindex $member 1}]
    set depths [lsort -integer [lmap member $members {lindex $member 2}]]
    set sum 0.0
    foreach arrival $arrivals {
        set sum [expr {$sum + $arrival}]
    }
    set arrivals [lsort -real $arrivals]
    puts [format "KIND %s %d %.4f %.4f %.4f %d %d" $kind [llength $arrivals] [lindex $arrivals 0] \
              [expr {$sum / [llength $arrivals]}] [lindex $arrivals end] [lindex $depths 0] [lindex $depths end]]
}

# Each gate's own arrival at its CLK pin, and its level from the pin
foreach kind [lsort [dict keys $groups]] {
    set arrivals {}
    set levels {}
    foreach gate [dict keys [dict get $groups $kind]] {
        set clock_pin [get_pins $gate/CLK]
        set path [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise max]
        lappend arrivals [expr {[sta::time_sta_ui [$path arrival]] - $pin_arrival}]
        lappend levels [expr {[cells_ahead $path] + 1}]
    }
    set sum 0.0
    foreach arrival $arrivals {
        set sum [expr {$sum + $arrival}]
    }
    set arrivals [lsort -real $arrivals]
    set levels [lsort -integer $levels]
    puts [format "GATE %s %d %.4f %.4f %.4f %d %d" $kind [llength $arrivals] [lindex $arrivals 0] \
              [expr {$sum / [llength $arrivals]}] [lindex $arrivals end] [lindex $levels 0] [lindex $levels end]]
}
puts [format "PORTS %d %.4f" $port_count [expr {$port_sum / $port_count}]]
puts "port tree segments PASS"

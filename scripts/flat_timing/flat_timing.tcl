# ------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the top with its partitions at one corner
# ------------------------------------------------------------------------

# ------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------

if {[catch {source [file join [file dirname [info script]] load_flat.tcl]} message]} {
    puts "Error: $message"
    exit 1
}

set corner $::env(FLAT_CORNER)
set out    [open $::env(FLAT_RESULTS) w]

proc result {args} {
    puts $::out [join $args " "]
    puts "RESULT [join $args { }]"
}

proc ns {seconds} {
    return [format %.3f [sta::time_sta_ui $seconds]]
}

# ------------------------------------------------------------------------
# Whole design
# ------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $::env(FLAT_REPORTS)/setup_$corner.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $::env(FLAT_REPORTS)/hold_$corner.rpt

result wns   $corner [ns [sta::worst_slack_cmd max]]
result tns   $corner [ns [sta::total_negative_slack_cmd max]]
result hold  $corner [ns [sta::worst_slack_cmd min]]
result htns  $corner [ns [sta::total_negative_slack_cmd min]]

# ------------------------------------------------------------------------
# Partition pins
# ------------------------------------------------------------------------

# The hierarchical pin is no point of a flat path, so the boundary is taken
# at the first leaf pin inside the partition for an input and at the last
# one for an output. The short stub of wire between them is counted to the
# top.
proc boundary_point {path_end instance direction} {
    set found ""
    foreach point [get_property $path_end points] {
        set name [get_full_name [get_property $point pin]]
        if {[string first "$instance/" $name] == 0} {
            set found $point
            if {$direction eq "input"} {
                break
            }
        }
    }
    return $found
}

set register_clocks {}
set pin_figures     {}

foreach instance $::env(FLAT_INSTANCES) {
    foreach pin [get_pins -of_objects [get_cells $instance]] {
        set name [get_property $pin lib_pin_name]
        if {[regexp {^(clk|rst_n|scan_en|test_mode|scan_in|scan_out)} $name]} {
            continue
        }
        set direction [get_property $pin direction]
        set path_ends [find_timing_paths -through $pin -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {[llength $path_ends] == 0} {
            if {$direction eq "input"} {
                set reached [get_fanout -from $pin -flat -endpoints_only]
            } else {
                set reached [get_fanin -to $pin -flat -startpoints_only]
            }
            if {[llength $reached] == 0} {
                result unused $corner $instance/$name
            } else {
                result unconstrained $corner $instance/$name
            }
            continue
        }
        set path_end [lindex $path_ends 0]
        set point [boundary_point $path_end $instance $direction]
        if {$point eq ""} {
            result unparsed $corner $instance/$name
            continue
        }
        set start [get_full_name [get_property $path_end startpoint]]
        set end   [get_full_name [get_property $path_end endpoint]]
        # The port registers are the launch register of each path and, where
        # the path ends in a timing check, its capture register. A path from
        # or to a die port has no register at that end.
        set first [get_property [lindex [get_property $path_end points] 0] pin]
        if {[get_property $first is_register_clock]} {
            dict set register_clocks [get_full_name $first] 1
        }
        if {[$path_end is_check]} {
            foreach pin [get_pins -of_objects [get_cells -of_objects [get_property $path_end endpoint]]] {
                if {[get_property $pin is_register_clock]} {
                    dict set register_clocks [get_full_name $pin] 1
                }
            }
        }
        # Points carry no required time of their own. Along the worst path
        # each point has the path's slack, so its required time follows.
        set arrival  [get_property $point arrival]
        set required [expr {$arrival + [get_property $path_end slack]}]
        set final    [get_property [lindex [get_property $path_end points] end] arrival]
        lappend pin_figures [list $instance $name $direction $arrival $required $final [$path_end is_check] \
                                 [get_property $path_end slack]]
    }
}

# ------------------------------------------------------------------------
# Budgets from the mean clock arrival at the port registers
# ------------------------------------------------------------------------

# The mean is taken over the late arrival of the rising clock edge at each
# port register's clock pin, the same arrival for launch and capture, so
# that neither the early derate of a capture clock nor the falling edge
# enters it.
set latencies {}
foreach clock_pin [dict keys $register_clocks] {
    set vertex [lindex [[get_pins $clock_pin] vertices] 0]
    set clock_path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$clock_path ne "NULL" && $clock_path ne ""} {
        lappend latencies [ns [$clock_path arrival]]
    } else {
        result unparsed $corner $clock_pin
    }
}
if {[llength $latencies] == 0} {
    result unparsed $corner mean_clock_arrival
    close $out
    exit 1
}
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
result mean_arrival $corner [format %.3f $mean] [llength $latencies]

# Path points and slacks are read in ns, latencies converted above.
set setup_uncertainty 0.21
set usable [expr {[get_property [get_clocks clk] period] - $setup_uncertainty}]
foreach figures $pin_figures {
    lassign $figures instance name direction arrival required final is_check slack
    if {$direction eq "input"} {
        set top    [expr {$arrival - $mean}]
        set inside [expr {$usable - ($required - $mean)}]
    } elseif {$is_check} {
        set inside [expr {$arrival - $mean}]
        set top    [expr {$usable - ($required - $mean)}]
    } else {
        set inside [expr {$arrival - $mean}]
        set top    [expr {$final - $arrival}]
    }
    result pin $corner $instance $name [format %.3f $top] [format %.3f $inside] [format %.3f $slack]
}

close $out

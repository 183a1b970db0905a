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
        # The port registers are the launch register of each path and, where
        # the path ends in a timing check, its capture register. A path from
        # or to a die port has no register at that end.
        set first [get_property [lindex [get_property $path_end points] 0] pin]
        if {[get_property $first is_register_clock]} {
            dict set register_clocks [get_full_name $first] 1
        }
        set capture ""
        set margin  0.0
        if {[$path_end is_check]} {
            foreach pin [get_pins -of_objects [get_cells -of_objects [get_property $path_end endpoint]]] {
                if {[get_property $pin is_register_clock]} {
                    set capture [get_full_name $pin]
                    dict set register_clocks $capture 1
                }
            }
            set margin [ns [$path_end margin]]
        }
        # Point arrivals are read in ns.
        set arrival [get_property $point arrival]
        set final   [get_property [lindex [get_property $path_end points] end] arrival]
        lappend pin_figures [list $instance $name $direction $arrival $final $capture $margin \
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
set clock_arrival {}
foreach clock_pin [dict keys $register_clocks] {
    set vertex [lindex [[get_pins $clock_pin] vertices] 0]
    set clock_path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$clock_path ne "NULL" && $clock_path ne ""} {
        dict set clock_arrival $clock_pin [ns [$clock_path arrival]]
    } else {
        result unparsed $corner $clock_pin
    }
}
set latencies [dict values $clock_arrival]
if {[llength $latencies] == 0} {
    result unparsed $corner mean_clock_arrival
    close $out
    exit 1
}
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
result mean_arrival $corner [format %.3f $mean] [llength $latencies]

# A share that ends at a capture register runs from the pin to that
# register's setup, counted against the same late clock arrival as the
# mean: the capture clock's early derate and the reconvergence credit are
# OCV, which the plan keeps outside the budgets with the skew.
#   input:                top    = pin arrival - mean
#                         inside = (mean - capture clock) + setup + (D arrival - pin arrival)
#   output to a register: inside = pin arrival - mean, top as an input's inside
#   output to a die pin:  inside = pin arrival - mean, top = die pin arrival - pin arrival
foreach figures $pin_figures {
    lassign $figures instance name direction arrival final capture margin slack
    if {$capture ne ""} {
        if {![dict exists $clock_arrival $capture]} {
            result unparsed $corner $instance/$name
            continue
        }
        set to_setup [expr {($mean - [dict get $clock_arrival $capture]) + $margin + ($final - $arrival)}]
    }
    if {$direction eq "input"} {
        if {$capture eq ""} {
            result unparsed $corner $instance/$name
            continue
        }
        set top    [expr {$arrival - $mean}]
        set inside $to_setup
    } elseif {$capture ne ""} {
        set inside [expr {$arrival - $mean}]
        set top    $to_setup
    } else {
        set inside [expr {$arrival - $mean}]
        set top    [expr {$final - $arrival}]
    }
    result pin $corner $instance $name [format %.3f $top] [format %.3f $inside] [format %.3f $slack]
}

# ------------------------------------------------------------------------
# Worst paths across the partition boundary
# ------------------------------------------------------------------------

set boundary_pins {}
foreach instance $::env(FLAT_INSTANCES) {
    foreach pin [get_pins -of_objects [get_cells $instance]] {
        if {![regexp {^(clk|rst_n|scan_en|test_mode|scan_in|scan_out)} [get_property $pin lib_pin_name]]} {
            lappend boundary_pins $pin
        }
    }
}
foreach {check delay} {setup max hold min} {
    set path_ends [find_timing_paths -through $boundary_pins -path_delay $delay -group_path_count 1 \
                       -endpoint_path_count 1 -sort_by_slack]
    if {[llength $path_ends] == 0} {
        result unparsed $corner boundary_$check
        continue
    }
    set path_end [lindex $path_ends 0]
    result boundary $corner $check [format %.3f [get_property $path_end slack]] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]
}

close $out

# ------------------------------------------------------------------------
# clock_report.tcl
# Port register skew and insertion delay across both levels
# ------------------------------------------------------------------------

set skew_limit      0.300
set insertion_limit 2.5
set failures        0

# A Tcl error, such as a missing design object, ends the report as a miss.
proc give_up {message} {
    puts "clock report             FAIL  $message"
    puts "CLOCK REPORT FAIL"
    exit 1
}

if {[catch {source [file join [file dirname [info script]] flat_timing load_flat.tcl]} message]} {
    give_up $message
}
if {$estimated} {
    give_up "clock arrival needs the built clock tree and extracted parasitics"
}

# ------------------------------------------------------------------------
# Clock arrival at every clk register
# ------------------------------------------------------------------------

proc late_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    # The rising transition only: the registers take the rising edge, and
    # the worst arrival of either transition is the falling edge's, half a
    # period later.
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL" || $path eq ""} {
        return ""
    }
    return [sta::time_sta_ui [$path arrival]]
}

# Arrivals are found on demand, so a slack query runs the timer first.
sta::worst_slack_cmd max

if {[catch {
    set clock_pins {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} {
            continue
        }
        set arrival [late_arrival $pin]
        if {$arrival ne ""} {
            dict set clock_pins [get_full_name $pin] $arrival
        }
    }
} message]} {
    give_up $message
}
if {[dict size $clock_pins] == 0} {
    give_up "no clk register has a clock arrival"
}

set latest  [tcl::mathfunc::max {*}[dict values $clock_pins]]
set latest_pin [lindex [lsort -real -stride 2 -index 1 -decreasing $clock_pins] 0]
set state [expr {$latest <= $insertion_limit ? "PASS" : "FAIL"}]
incr failures [expr {$state eq "FAIL"}]
puts [format "insertion delay          %s  %.3f ns of %.1f ns at %s, over %d registers" \
          $state $latest $insertion_limit $latest_pin [dict size $clock_pins]]

# Latest register groups, named by instance path with indices dropped. The
# hop table words are listed too, since they sit behind a clock gate.
set group_latest {}
dict for {pin arrival} $clock_pins {
    set group [regsub -all {\[[0-9]+\]} [lindex [split $pin $] 0] ""]
    set group [regsub {^spare_c[0-9]+_.*} $group spares]
    set group [join [lrange [split $group .] 0 1] .]
    if {![dict exists $group_latest $group] || $arrival > [lindex [dict get $group_latest $group] 0]} {
        dict set group_latest $group [list $arrival $pin]
    }
}
set shown 0
foreach {group entry} [lsort -real -stride 2 -index {1 0} -decreasing $group_latest] {
    if {[incr shown] <= 10 || [string match u_hop_ctrl.entries* $group]} {
        puts [format "latest %-26s INFO  %.3f ns at %s" $group {*}$entry]
    }
}

# ------------------------------------------------------------------------
# Port registers of both levels
# ------------------------------------------------------------------------

# Registers behind the top's sample ports and on either side of every
# partition data pin. Clock, reset and scan pins reach every register, so
# they are left out.
set data_inputs  [get_ports {in0_data[*] in1_data[*] in2_data[*] in3_data[*] hop_strobe}]
set data_outputs [get_ports {out0_data[*] out1_data[*] out2_data[*] out3_data[*]}]
foreach instance $::env(FLAT_INSTANCES) {
    foreach pin [get_pins -of_objects [get_cells $instance]] {
        if {[regexp {^(clk|rst_n|scan_en|test_mode|scan_in|scan_out)} [get_property $pin lib_pin_name]]} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend data_inputs $pin
            lappend data_outputs $pin
        } else {
            lappend data_outputs $pin
            lappend data_inputs $pin
        }
    }
}

if {[catch {
    set port_registers {}
    foreach pin [get_fanout -from $data_inputs -flat -endpoints_only] {
        set clock_pin [get_full_name [get_cells -of_objects $pin]]/CLK
        if {[dict exists $clock_pins $clock_pin]} {
            dict set port_registers $clock_pin [dict get $clock_pins $clock_pin]
        }
    }
    foreach pin [get_fanin -to $data_outputs -flat -startpoints_only] {
        set clock_pin [get_full_name $pin]
        if {[dict exists $clock_pins $clock_pin]} {
            dict set port_registers $clock_pin [dict get $clock_pins $clock_pin]
        }
    }
} message]} {
    give_up $message
}
if {[dict size $port_registers] == 0} {
    give_up "no port registers found"
}

set arrivals [dict values $port_registers]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set worst 0.0
set worst_pin ""
dict for {pin arrival} $port_registers {
    if {abs($arrival - $mean) > $worst} {
        set worst [expr {abs($arrival - $mean)}]
        set worst_pin $pin
    }
}

# Each level apart, for the record
foreach level [concat bhs_top $::env(FLAT_INSTANCES)] {
    set values {}
    dict for {pin arrival} $port_registers {
        set inside [expr {[string first "/" $pin] > 0 && [lsearch -exact $::env(FLAT_INSTANCES) [lindex [split $pin /] 0]] >= 0}]
        if {($level eq "bhs_top" && !$inside) || ($level ne "bhs_top" && [string first "$level/" $pin] == 0)} {
            lappend values $arrival
        }
    }
    if {[llength $values]} {
        puts [format "port registers %-9s INFO  %d, arrival %.3f to %.3f ns" $level [llength $values] \
                  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
}

set state [expr {$worst <= $skew_limit ? "PASS" : "FAIL"}]
incr failures [expr {$state eq "FAIL"}]
puts [format "port register skew       %s  %.3f ns from the mean %.3f ns (limit %.3f) at %s, over %d registers" \
          $state $worst $mean $skew_limit $worst_pin [llength $arrivals]]

puts "CLOCK REPORT [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]

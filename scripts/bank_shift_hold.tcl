# ------------------------------------------------------------------------
# bank_shift_hold.tcl
# Shift-mode hold of the FIR bank words' scan paths, partition alone
# ------------------------------------------------------------------------

# The partition with one corner's extraction in scan shift mode. Prints
# the worst hold slack of the scan paths into a bank word's scan input and
# of those out of a bank word into any register's scan input, each with
# its start and end. Inputs: SHIFT_LIBS, SHIFT_NETLIST, SHIFT_SPEF,
# SHIFT_SDC, and SHIFT_WORDS, the delay line's register pattern (the 3.0
# banks by default; u_fir.line_* for the shifting line of 2.1). With
# SHIFT_GROUPS set, the same two figures are given for the registers
# behind each clock gate kind, the kinds as port_tree_segments.tcl finds
# them, and SHIFT_WORDS is not read.

set ::gate_kinds_only 1
source [file join [file dirname [info script]] port_tree_segments.tcl]

proc give_up {message} {
    puts "bank shift hold FAIL  $message"
    exit 1
}

foreach key {SHIFT_NETLIST SHIFT_SPEF SHIFT_SDC} {
    if {![info exists ::env($key)] || ![file readable $::env($key)]} {
        give_up "no readable $key"
    }
}
if {[catch {
    foreach lib $::env(SHIFT_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(SHIFT_NETLIST)
    link_design bhs_port
    read_spef $::env(SHIFT_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SHIFT_SDC)
    set_propagated_clock [all_clocks]
} message]} {
    give_up $message
}

proc worst {title label args} {
    set ends [find_timing_paths -path_delay min -group_path_count 1 {*}$args]
    if {![llength $ends]} {
        give_up "no $label path"
    }
    set end [lindex $ends 0]
    puts [format "%s %-7s %.3f ns to %s" $title $label [sta::time_sta_ui [$end slack]] \
              [get_full_name [[$end path] pin]]]
    report_checks -path_delay min -format short {*}$args
}
set scan_inputs [get_pins -hierarchical -filter "lib_pin_name == SCD" *]

# Registers behind each gate kind
if {[info exists ::env(SHIFT_GROUPS)] && $::env(SHIFT_GROUPS) ne ""} {
    sta::worst_slack_cmd min
    set paths [clock_paths]
    set groups [gate_groups $paths]
    foreach kind [lsort [dict keys $groups]] {
        set clock_pins [lmap entry $paths {
            expr {[lindex $entry 1] ne "" && [gate_kind [lindex $entry 1]] eq $kind ? [lindex $entry 0] : [continue]}
        }]
        set words [get_cells -of_objects $clock_pins]
        worst "group shift hold $kind" into -to [get_pins -of_objects $words -filter "lib_pin_name == SCD"]
        worst "group shift hold $kind" out_of -from $clock_pins -to $scan_inputs
    }
    puts "group shift hold PASS"
    exit 0
}

set pattern [expr {[info exists ::env(SHIFT_WORDS)] ? $::env(SHIFT_WORDS) : "u_fir.bank_*"}]
set bank_words [get_cells -quiet $pattern]
if {![llength $bank_words]} {
    give_up "no registers match $pattern"
}
set into [get_pins -of_objects $bank_words -filter "lib_pin_name == SCD"]
set out_of [get_pins -of_objects $bank_words -filter "lib_pin_name == CLK"]

worst "bank shift hold" into -to $into
worst "bank shift hold" out_of -from $out_of -to $scan_inputs
puts "bank shift hold PASS"

# ------------------------------------------------------------------------
# path_report.tcl
# Worst flat setup and hold between named pin groups
# ------------------------------------------------------------------------

# FLAT_PATHS names a file of lines "LABEL SCOPE FROM TO": SCOPE is port
# for a path inside each partition instance, or top. FROM and TO are pin
# patterns below that scope, and a FROM of - leaves the start open.

source [file join [file dirname [info script]] load_flat.tcl]

set stream [open $::env(FLAT_PATHS)]
set lines [split [read $stream] "\n"]
close $stream
set out [open $::env(FLAT_PATH_RESULTS) w]

foreach line $lines {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
        continue
    }
    lassign $line label scope from to
    set prefixes [expr {$scope eq "port" ? [lmap instance $::env(FLAT_INSTANCES) {string cat $instance /}] : {""}}]
    foreach prefix $prefixes {
        set starts [expr {$from eq "-" ? {} : [get_pins -quiet "$prefix$from"]}]
        set ends   [get_pins -quiet "$prefix$to"]
        if {($from ne "-" && [llength $starts] == 0) || [llength $ends] == 0} {
            puts $out [format "%s %s %s missing" $::env(FLAT_CORNER) $label [string trimright $prefix /]]
            continue
        }
        foreach delay {max min} {
            set from_option [expr {$from eq "-" ? {} : [list -from $starts]}]
            set path [lindex [find_timing_paths {*}$from_option -to $ends -path_delay $delay \
                              -group_path_count 1 -sort_by_slack] 0]
            if {$path eq ""} {
                puts $out [format "%s %s %s %s none" $::env(FLAT_CORNER) $label [string trimright $prefix /] $delay]
                continue
            }
            puts $out [format "%s %s %s %s %.4f %s %s" $::env(FLAT_CORNER) $label [expr {$prefix eq "" ? "top" : [string trimright $prefix /]}] $delay \
                [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}
close $out

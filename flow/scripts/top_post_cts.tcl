# ------------------------------------------------------------------------
# top_post_cts.tcl
# Top tree fixes, port budgets on the tree, repair
# ------------------------------------------------------------------------

set block [ord::get_db_block]

# ------------------------------------------------------------------------
# Trunk taps
# ------------------------------------------------------------------------

source [file join [file dirname [info script]] top_clock_balance.tcl]

# ------------------------------------------------------------------------
# Clock nets without a tree
# ------------------------------------------------------------------------

# The tree builder can leave a clock gate driving its few registers
# directly, which sign-off rejects as a clock without a tree. Such a net
# gets one clock buffer for every eight registers, each taking the
# registers nearest to it in x.
set clock_buffer sg13g2_buf_8
set fanout_limit 8
set repaired     0

foreach gate [$block getInsts] {
    set gclk [$gate findITerm GCLK]
    if {$gclk eq "NULL"} continue
    set net [$gclk getNet]
    if {$net eq "NULL"} continue

    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {![[[$iterm getInst] getMaster] isSequential]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $x [get_full_name [get_pins [$iterm getName]]]]
    }
    if {![llength $sinks]} continue

    set sinks [lsort -integer -index 0 $sinks]
    set groups [expr {([llength $sinks] + $fanout_limit - 1) / $fanout_limit}]
    set size [expr {([llength $sinks] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set pins [lmap sink [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
            lindex $sink 1
        }]
        set stem "[string map {. _ [ _ ] _ $ _} [$gate getName]]_leaf$group"
        insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $pins] \
            -buffer_name $stem -net_name ${stem}_net
    }
    incr repaired
    puts "Clock gate [$gate getName]: [llength $sinks] registers on $groups new leaf buffers"
}
puts "Clock gate nets given a tree: $repaired"

# ------------------------------------------------------------------------
# Spare registers
# ------------------------------------------------------------------------

# The tree has reached the spare registers, so they are held from here on.
# Held earlier, they would stop the tree builder.
source [file join [file dirname [info script]] spare_hold.tcl]

# ------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------

# The budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again with the tree marked built.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

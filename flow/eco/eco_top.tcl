# ------------------------------------------------------------------------
# eco_top.tcl
# Released top database written out for the ECO build
# ------------------------------------------------------------------------

# The top takes the ECO partition with the same abstract, so its netlist,
# placement and wires are written out unchanged. The record gives what
# the database holds, for comparison with the release.
read_db $::env(ECO_TOP_START)
set block [ord::get_db_block]

set partitions 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bhs_port"} {
        incr partitions
    }
}
set wires 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr wires
    }
}

write_db  $::env(ECO_TOP_RESULTS)/6_final.odb
write_def $::env(ECO_TOP_RESULTS)/6_final.def

set record [open $::env(ECO_TOP_RECORD) w]
puts $record "instances  [llength [$block getInsts]]"
puts $record "partitions $partitions"
puts $record "nets       [llength [$block getNets]]"
puts $record "routed     $wires"
puts $record "changed    0 cells, 0 nets (the database is written as read)"
close $record

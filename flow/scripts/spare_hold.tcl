# ------------------------------------------------------------------------
# spare_hold.tcl
# Spare registers held once clocked
# ------------------------------------------------------------------------

set held 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_c* [$inst getName]] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
        incr held
    }
}
puts "Spare registers held: $held"

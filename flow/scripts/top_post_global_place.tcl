# ------------------------------------------------------------------------
# top_post_global_place.tcl
# Output buffers to their pins, scan chains stitched
# ------------------------------------------------------------------------

source $::env(FLOORPLAN_INCLUDE)

set block [ord::get_db_block]

# ------------------------------------------------------------------------
# Combiner output buffers
# ------------------------------------------------------------------------

# The global placer keeps out of the windows under the partitions, so the
# buffer of each south pin is moved up to its pin, where legalization
# finds it a site in the window.
set core_y [ord::microns_to_dbu [lindex $::top(core) 1]]
set moved 0
foreach term [$block getBTerms] {
    if {![string match {out[0-3]_data*} [$term getName]]} continue
    set net [$term getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        lassign [$term getFirstPinLocation] found x y
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $core_y
        incr moved
    }
}
puts "Output buffers moved to their pins: $moved"

# ------------------------------------------------------------------------
# Spare cells and scan chains
# ------------------------------------------------------------------------

source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] top_scan_stitch.tcl]

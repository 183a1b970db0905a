# ------------------------------------------------------------------------
# bhs_port_post_global_place.tcl
# Spare cell clusters, then scan chains
# ------------------------------------------------------------------------

source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] bhs_port_scan_stitch.tcl]

# ------------------------------------------------------------------------
# bhs_port_pre_grt.tcl
# Pin gap routing capacity and input antenna diodes
# ------------------------------------------------------------------------

source $::env(FLOORPLAN_INCLUDE)
source [file join [file dirname [info script]] congestion_reports.tcl]

# ------------------------------------------------------------------------
# Pin gap capacity
# ------------------------------------------------------------------------

# All 184 north nets run straight down the gap beside the SRAM stack, and
# their pins take every second track of Metal2 and Metal4 there. A region can only
# lose capacity, so the adjustments of fastroute.tcl on Metal2 to Metal4
# move from the whole die to the rows around the gap, which keeps its
# tracks whole down to 80 um below the upper SRAM. The gcells along the
# die edge hold no cells and keep theirs too, for the few nets that pass
# the SRAMs there. Regions end 0.1 um short of a gcell edge (15 Metal2
# tracks), because a gcell that two regions touch loses capacity twice.
set gcell 7.2
lassign $::floorplan(gap) gap_west gap_east
lassign $::floorplan(sram_upper) sram_x sram_y
lassign $::floorplan(core) core_llx core_lly core_urx core_ury
set left   [expr {ceil($core_llx / $gcell) * $gcell + 0.1}]
set lower  [expr {ceil($core_lly / $gcell) * $gcell + 0.1}]
set right  [expr {floor($core_urx / $gcell) * $gcell - 0.1}]
set upper  [expr {floor($core_ury / $gcell) * $gcell - 0.1}]
set west   [expr {floor($gap_west / $gcell) * $gcell}]
set east   [expr {ceil($gap_east / $gcell) * $gcell}]
set bottom [expr {floor(($sram_y - 80.0) / $gcell) * $gcell}]
set around [list \
    [list $left $lower [expr {$west - 0.1}] $upper] \
    [list [expr {$east + 0.1}] $lower $right $upper] \
    [list [expr {$west + 0.1}] $lower [expr {$east - 0.1}] [expr {$bottom - 0.1}]]]

foreach {layer share} {Metal2 0.65 Metal3 0.50 Metal4 0.15} {
    set_global_routing_layer_adjustment $layer 0.0
    foreach region $around {
        set_global_routing_region_adjustment $region -layer $layer -adjustment $share
    }
}

# Over the SRAMs a region cuts Metal5 below its straps' own blockage, so
# Metal5 keeps one adjustment for the die, lowered to leave the jogs at
# the north pins room.
set_global_routing_layer_adjustment Metal5 0.10

# ------------------------------------------------------------------------
# Input antenna diodes
# ------------------------------------------------------------------------

# The top sees this partition through an abstract without antenna values,
# so its router can leave a long wire on a pin whose gate lies in here.
# Every input net gets a diode beside its pin to protect those gates.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set diode      [[ord::get_db] findMaster sg13g2_antennanp]
set core       [$block getCoreArea]
set added      0

foreach term [$block getBTerms] {
    if {[$term getIoType] ne "INPUT"} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue

    # Start inside the core below or above the pin; legalization moves it.
    lassign [$term getFirstPinLocation] found x y
    set x [expr {max([$core xMin], min([$core xMax] - [$diode getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$diode getHeight], $y))}]

    set name "antenna_[string map {[ _ ] _} [$term getName]]"
    set inst [odb::dbInst_create $block $diode $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr added
}
puts "Input pins given an antenna diode: $added"

global_connect
detailed_placement
check_placement -verbose

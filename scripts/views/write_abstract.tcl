# ------------------------------------------------------------------------
# write_abstract.tcl
# Block abstract from the routed database
# ------------------------------------------------------------------------

read_db $::env(VIEWS_ODB)

# Every layer that the block routes on is closed over the whole outline.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# ------------------------------------------------------------------------
# Supply pins and outline
# ------------------------------------------------------------------------

# Listed in microns for the script that finishes the abstract, which puts
# back any supply pin that the writer leaves out.
set block [ord::get_db_block]
set out [open $::env(VIEWS_SUPPLY_PINS) w]
set die [$block getDieArea]
puts $out [format "die - %.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            puts $out [format "%s %s %.3f %.3f %.3f %.3f" [$term getName] [[$box getTechLayer] getName] \
                [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        }
    }
}
close $out

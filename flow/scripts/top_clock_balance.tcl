# ------------------------------------------------------------------------
# top_clock_balance.tcl
# Trunk taps delayed to the partitions' clock arrival
# ------------------------------------------------------------------------

set block    [ord::get_db_block]
set pad_cell      sg13g2_buf_4
set pad_most      24
set pad_tolerance 0.07

proc arrival {iterm} {
    return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# ------------------------------------------------------------------------
# Partition clock insertion from its timing view
# ------------------------------------------------------------------------

# The view gives the partition's own tree as a max_clock_tree_path table
# over the slew at its clock pin, which the timer here does not report.
proc view_insertion {cell pin slew} {
    set file [open [get_property [lindex [get_lib_cells */$cell] 0] filename]]
    set text [read $file]
    close $file

    set start [string first "pin(\"$pin\")" $text]
    set start [string first "max_clock_tree_path" $text $start]
    if {$start < 0} {
        error "no max_clock_tree_path on $cell/$pin"
    }
    regexp -start $start {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
    regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template] $text -> index
    set index  [split [string map {" " ""} $index] ,]
    set values [split [string map {" " ""} $values] ,]

    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1 && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# ------------------------------------------------------------------------
# Registers below each tap
# ------------------------------------------------------------------------

# Clock pins of the registers that a tap reaches through buffers and
# clock gates. Macro clock pins are left out.
proc tap_registers {tap} {
    set registers {}
    set nets [list [[$tap findITerm X] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
            if {[$iterm isClocked] && ![get_property $cell is_clock_gate]} {
                set clocks [get_property [get_pins [$iterm getName]] clocks]
                if {[lsearch -exact [lmap clock $clocks {get_full_name $clock}] $::trunk_clock] >= 0} {
                    lappend registers $iterm
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $registers
}

# ------------------------------------------------------------------------
# Target
# ------------------------------------------------------------------------

estimate_parasitics -placement

set partition_taps {}
set group_taps {}
foreach inst [$block getInsts] {
    if {![string match clk_tap_* [$inst getName]]} continue
    if {[string match *_pin [$inst getName]]} {
        lappend partition_taps $inst
    } else {
        lappend group_taps $inst
    }
}
if {![llength $partition_taps]} {
    error "no partition clock taps; the trunk was not built"
}

set partition_arrivals {}
foreach tap $partition_taps {
    foreach iterm [[[$tap findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [$iterm getName]]
        set insertion [view_insertion [[[$iterm getInst] getMaster] getName] \
                           [[$iterm getMTerm] getName] [get_property $pin slew_max_rise]]
        lappend partition_arrivals [expr {[arrival $iterm] + $insertion}]
        puts [format "Partition clock %-14s pin %.3f ns, with its own tree %.3f ns" \
                  [$iterm getName] [arrival $iterm] [lindex $partition_arrivals end]]
    }
}
set target [mean $partition_arrivals]
set ::trunk_clock [get_full_name [get_property [get_pins [[lindex $partition_taps 0] getName]/X] clocks]]

# ------------------------------------------------------------------------
# Padding
# ------------------------------------------------------------------------

# An early group gets buffers ahead of its tap, one at a time, while the
# next one brings its mean arrival closer to the target. Arrival is taken
# at the registers, so a gated group counts its gate's delay. Gated groups
# are fed ahead of the branches and so start early. A late group is left
# as it is, and so is a group of another clock's registers behind a clock
# mux.
set pad_master [[ord::get_db] findMaster $pad_cell]
foreach tap $group_taps {
    set registers [tap_registers $tap]
    if {![llength $registers]} continue
    set before [mean [lmap iterm $registers {arrival $iterm}]]
    set now $before
    set step 0.0
    set pads 0
    while {$pads < $pad_most && $target - $now > max($step / 2, $pad_tolerance)} {
        set name [$tap getName]_pad$pads
        set pad [odb::dbInst_create $block $pad_master $name]
        $pad setLocation {*}[$tap getLocation]
        $pad setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        set input [$tap findITerm A]
        set feed [$input getNet]
        set held [list [get_cells [$tap getName]] [get_nets [$feed getName]]]
        unset_dont_touch $held
        $input disconnect
        [$pad findITerm A] connect $feed
        [$pad findITerm X] connect $net
        $input connect $net
        set_dont_touch [concat $held [get_cells $name] [get_nets ${name}_net]]

        estimate_parasitics -placement
        set last $now
        set now [mean [lmap iterm $registers {arrival $iterm}]]
        set step [expr {$now - $last}]
        incr pads
    }
    set latest [tcl::mathfunc::max {*}[lmap iterm $registers {arrival $iterm}]]
    puts [format "Clock tap %-22s %4d registers, mean %.3f ns, %d pad buffers, now %.3f ns, latest %.3f ns (target %.3f)" \
              [$tap getName] [llength $registers] $before $pads $now $latest $target]
}

set pins [lmap tap $partition_taps {
    set load ""
    foreach iterm [[[$tap findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set load [arrival $iterm]
        }
    }
    set load
}]
puts [format "Partition clock pins: %s ns, %.3f ns apart" [join [lmap value $pins {format %.3f $value}] " "] \
          [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]]

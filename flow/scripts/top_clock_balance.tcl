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
# Partition clock figures
# ------------------------------------------------------------------------

# The partition's flow gives the mean late arrival of its port registers
# from its clk pin, on its sign-off extraction at the slow corner, as a
# table over the transition at the pin. The timing view's
# max_clock_tree_path is its latest register, a gated one, which the top's
# registers need not follow.
proc read_figures {path} {
    if {![file readable $path]} {
        error "no partition clock figures at $path"
    }
    set file [open $path]
    set rows {}
    foreach line [split [read $file] "\n"] {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        if {[llength $line] != 4 || ![string is double [lindex $line 0]] || ![string is double [lindex $line 1]]} {
            error "unread line in $path: $line"
        }
        lappend rows [lrange $line 0 2]
    }
    close $file
    if {[llength $rows] < 2} {
        error "too few rows in $path"
    }
    return $rows
}

# Linear between the rows around the slew, and along the end rows beyond.
proc figure_at {rows slew column} {
    set last [expr {[llength $rows] - 1}]
    for {set i 0} {$i < $last - 1 && $slew > [lindex $rows [expr {$i + 1}] 0]} {incr i} {}
    set x0 [lindex $rows $i 0]
    set x1 [lindex $rows [expr {$i + 1}] 0]
    set y0 [lindex $rows $i $column]
    set y1 [lindex $rows [expr {$i + 1}] $column]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

set figures [read_figures $::env(PORT_CLOCK_FIGURES)]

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
        set slew [get_property $pin slew_max_rise]
        set port_mean [figure_at $figures $slew 1]
        set latest [figure_at $figures $slew 2]
        lappend partition_arrivals [expr {[arrival $iterm] + $port_mean}]
        puts [format "Partition clock %-14s pin %.3f ns, slew %.3f ns, port registers %.3f ns, latest register %.3f ns" \
                  [$iterm getName] [arrival $iterm] $slew [lindex $partition_arrivals end] \
                  [expr {[arrival $iterm] + $latest}]]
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
#
# No pad may bring a group's latest register past the insertion goal,
# less the margin by which this estimate has read the latest register
# earlier than the sign-off extraction. A pad's step is taken as the last
# one seen, and as first_step before the first.
set pad_master [[ord::get_db] findMaster $pad_cell]
set latest_cap [expr {$::env(CLOCK_INSERTION_GOAL) - $::env(CLOCK_ESTIMATE_MARGIN)}]
if {$latest_cap <= $target} {
    error [format "latest-register cap %.3f ns is not above the target %.3f ns" $latest_cap $target]
}
set first_step 0.15
foreach tap $group_taps {
    set registers [tap_registers $tap]
    if {![llength $registers]} continue
    set before [mean [lmap iterm $registers {arrival $iterm}]]
    set now $before
    set step 0.0
    set pads 0
    set latest [tcl::mathfunc::max {*}[lmap iterm $registers {arrival $iterm}]]
    set capped 0
    while {$pads < $pad_most && $target - $now > max($step / 2, $pad_tolerance)} {
        if {$latest + ($pads ? $step : $first_step) > $latest_cap} {
            set capped 1
            break
        }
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
        set latest [tcl::mathfunc::max {*}[lmap iterm $registers {arrival $iterm}]]
        incr pads
    }
    puts [format "Clock tap %-22s %4d registers, mean %.3f ns, %d pad buffers, now %.3f ns, latest %.3f ns (target %.3f)%s" \
              [$tap getName] [llength $registers] $before $pads $now $latest $target \
              [expr {$capped ? [format ", held at the latest-register cap %.3f ns" $latest_cap] : ""}]]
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

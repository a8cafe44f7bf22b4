source flow/common.tcl
source flow/views.tcl
set ::clock_tree_built 1

# Slew and capacitance limits after the recovery, on the repaired database's
# own extraction. The recovery's routes change the coupling of nets that it
# did not touch: in its second run two weak drivers of release 1.1 that sat
# near their limits went over them (the buffer before an SRAM data pin, and
# a buffer driving 250 fF of wire), and the repair stage does not mend limits.
# Here a driver whose pin is over, or within limit_margin of, a slew or
# capacitance limit gets the next larger drive of its own family, only where
# the wider cell fits into free sites to the right of its origin, so that no
# cell moves. For a slew at an input pin the pin's driver is tried first,
# then the driver of that driver's inputs. A change is kept only if the
# driver's input nets keep setup_keep of setup slack (or what they had) and
# its loads hold_keep of hold slack (or what they had). The nets of the
# changed cells are routed again.
load_unconstrained eco_repaired
set block [ord::get_db_block]
set limit_margin 0.05
set setup_keep 0.05
set hold_keep 0.03

proc cell_state {inst} {
    lassign [$inst getLocation] x y
    list [[$inst getMaster] getName] $x $y [$inst getOrient]
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

remove_fillers
global_route -start_incremental
read_constraints_after_parasitics $flow/eco_repaired.spef

proc report_stage {label} {
    utl::redirectFileAppendBegin $::flow/limits_timing.txt
    puts $label
    report_wns -max -digits 3
    report_wns -min -digits 3
    report_slack_by_scene
    report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
    utl::redirectFileEnd
}
file delete $flow/limits_timing.txt
report_stage "repaired, extracted"

# Pins whose slack to a slew or capacitance limit is below limit_margin of
# the limit, from the worst 500 of each check.
proc near_limits {} {
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -max_count 500 -format end -digits 4
    set text [utl::redirectStringEnd]
    set found {}
    set check ""
    foreach line [split $text \n] {
        if {[regexp {^max (slew|capacitance)} $line -> kind]} {
            set check $kind
        } elseif {[regexp {^(\S+)\s+([-0-9.eE]+)\s+([-0-9.eE]+)\s+([-0-9.eE]+)} $line -> pin limit value slack]} {
            if {$check eq ""} {
                utl::error FLW 170 "limit report line before its check: $line"
            }
            if {$slack < $::limit_margin * $limit} {
                lappend found [list $check $pin $limit $value $slack]
            }
        }
    }
    if {$check eq ""} {
        utl::error FLW 171 "no slew or capacitance check in the limit report"
    }
    return $found
}

proc pin_slack {check pin} {
    utl::redirectStringBegin
    if {$check eq "slew"} {
        report_check_types -max_slew -net [get_nets -of_objects [get_pins $pin]] -format end -digits 4
    } else {
        report_check_types -max_capacitance -net [get_nets -of_objects [get_pins $pin]] -format end -digits 4
    }
    set text [utl::redirectStringEnd]
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([-0-9.eE]+)\s+([-0-9.eE]+)\s+([-0-9.eE]+)} $line -> name limit value slack]} {
            return $slack
        }
    }
    utl::error FLW 172 "no $check figure for $pin"
}

proc worst {values} {
    set found 1e30
    foreach value $values {
        if {$value ne "" && $value < $found} {
            set found $value
        }
    }
    return $found
}

# the next larger master of a cell's own family: the same name but for the
# drive strength, the same signal pins, not dont_use
proc signal_pins {master} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend names [$mterm getName]
        }
    }
    lsort $names
}
set families {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] ne "CORE"} continue
        if {![regexp {^(sg13g2_.+)_([0-9]+)$} [$master getName] -> family drive]} continue
        dict lappend families $family [list [$master getName] [expr {[$master getWidth] * [$master getHeight]}] \
            [signal_pins $master]]
    }
}
set larger {}
dict for {family members} $families {
    set members [lsort -integer -index 1 $members]
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
        lassign [lindex $members $index] name area pins
        for {set upper [expr {$index + 1}]} {$upper < [llength $members]} {incr upper} {
            lassign [lindex $members $upper] upper_name upper_area upper_pins
            if {$upper_pins eq $pins && ![get_property [lindex [get_lib_cells */$upper_name] 0] dont_use]} {
                dict set larger $name $upper_name
                break
            }
        }
    }
}

proc on_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Does master fit at inst's origin? Its box must lie inside the core and
# overlap no other instance (the fillers are out).
set core [$block getCoreArea]
proc fits {inst master} {
    lassign [$inst getLocation] x y
    set x2 [expr {$x + [$master getWidth]}]
    set y2 [expr {$y + [$master getHeight]}]
    if {$x2 > [$::core xMax] || $y2 > [$::core yMax]} {
        return 0
    }
    foreach other [$::block getInsts] {
        if {$other eq $inst} continue
        set box [$other getBBox]
        if {[$box xMin] < $x2 && [$box xMax] > $x && [$box yMin] < $y2 && [$box yMax] > $y} {
            return 0
        }
    }
    return 1
}

proc input_driver_pins {inst} {
    set drivers {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                lappend drivers [get_pins [$other getName]]
            }
        }
    }
    return $drivers
}
proc load_pins {inst} {
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isInputSignal]} {
                lappend loads [get_pins [$other getName]]
            }
        }
    }
    return $loads
}

# one drive step up for inst, kept if timing allows; 1 if made
set upsized {}
proc upsize {inst} {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isSequential] || [$master isBlock] || [on_clock_net $inst] || [$inst isDoNotTouch]} {
        return 0
    }
    if {![dict exists $::larger [$master getName]]} {
        return 0
    }
    set bigger [[ord::get_db] findMaster [dict get $::larger [$master getName]]]
    if {![fits $inst $bigger]} {
        utl::info FLW 173 "$name: [$bigger getName] does not fit in place"
        return 0
    }
    set drivers [input_driver_pins $inst]
    set loads [load_pins $inst]
    set setup_before [worst [lmap pin $drivers {get_property $pin slack_max}]]
    set hold_before [worst [lmap pin $loads {get_property $pin slack_min}]]
    $inst swapMaster $bigger
    set setup_after [worst [lmap pin $drivers {get_property $pin slack_max}]]
    set hold_after [worst [lmap pin $loads {get_property $pin slack_min}]]
    if {($setup_after < $::setup_keep && $setup_after < $setup_before) ||
        ($hold_after < $::hold_keep && $hold_after < $hold_before)} {
        $inst swapMaster $master
        utl::info FLW 174 "$name: [$bigger getName] would leave setup $setup_after, hold $hold_after"
        return 0
    }
    if {![dict exists $::upsized $name]} {
        dict set ::upsized $name [$master getName]
    }
    utl::info FLW 175 "$name: [$master getName] to [$bigger getName]"
    return 1
}

set limit_report [open $flow/limits_pins.txt w]
puts $limit_report [format "%-44s %-12s %9s %9s %9s %s" pin check limit before after change]
for {set round 1} {$round <= 4} {incr round} {
    set near [near_limits]
    set changed 0
    foreach entry $near {
        lassign $entry check pin limit value slack
        set sta_pin [get_pins $pin]
        set net [get_nets -of_objects $sta_pin]
        set drivers [get_pins -of_objects $net -filter "direction == output"]
        set tried {}
        set done ""
        foreach driver $drivers {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            lappend tried $inst
            if {[upsize $inst]} {
                set done [$inst getName]
                break
            }
        }
        if {$done eq "" && $check eq "slew"} {
            foreach driver $drivers {
                set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
                foreach upstream [input_driver_pins $inst] {
                    set up_inst [sta::sta_to_db_inst [get_cells -of_objects $upstream]]
                    if {$up_inst in $tried} continue
                    lappend tried $up_inst
                    if {[upsize $up_inst]} {
                        set done [$up_inst getName]
                        break
                    }
                }
                if {$done ne ""} break
            }
        }
        if {$done ne ""} {
            incr changed
        }
        puts $limit_report [format "%-44s %-12s %9.4f %9.4f %9.4f %s" $pin $check $limit $slack \
            [pin_slack $check $pin] [expr {$done eq "" ? "none" : $done}]]
    }
    utl::info FLW 176 "round $round: [llength $near] pins near a limit, $changed drivers given a larger drive"
    if {!$changed} break
}
close $limit_report
report_stage "drivers near limits given larger drives, on the repaired extraction"

set resize_report [open $flow/limits_resized.txt w]
dict for {name master} $upsized {
    puts $resize_report "$name $master [[[$block findInst $name] getMaster] getName]"
}
close $resize_report

# no cell may move
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        utl::error FLW 177 "$name was not in the repaired database"
    }
    if {[lrange [dict get $before $name] 1 3] ne [lrange [cell_state $inst] 1 3]} {
        utl::error FLW 178 "$name moved"
    }
}

set rerouted {}
dict for {name _} $upsized {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
        dict set rerouted [$net getName] $net
    }
}
set report [open $flow/limits_nets.txt w]
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $report $name
}
close $report
utl::info FLW 179 "[dict size $upsized] cells given a larger drive, [dict size $rerouted] nets to route"

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_route -end_incremental -allow_congestion
filler_placement $fill_cells
global_connect
check_placement
if {[dict size $rerouted]} {
    detailed_route -output_drc $flow/limited_route_drc.rpt -droute_end_iter 64 -verbose 1
    for {set round 1} {$round <= 3} {incr round} {
        if {![check_antennas -report_file $flow/limited_antenna_$round.rpt]} break
        remove_fillers
        repair_antennas -iterations 5 -ratio_margin 10 -diode_only -allow_congestion
        utl::info FLW 180 "[clear_guide_congestion] nets with congested guides after antenna repair"
        filler_placement $fill_cells
        global_connect
        check_placement
        detailed_route -output_drc $flow/limited_route_drc.rpt -droute_end_iter 64 -verbose 1
    }
}
check_placement
check_supplies
if {[check_antennas -report_file $flow/limited_antenna.rpt]} {
    utl::warn FLW 181 "antenna ratios left over after the limit repair: $flow/limited_antenna.rpt"
}
write_checkpoint limited

source flow/common.tcl
source flow/views.tcl
set ::clock_tree_built 1

# Power recovery on release 1.1's final database: hold and delay cells that
# no hold check needs are taken out, and logic cells with slack to spare are
# given the next smaller drive of their own family. Every other cell keeps
# its master and its place, the clock trees are not touched, and only the
# nets of changed cells are routed again.
set start $::env(ECO2_START)
set eco $::env(FLOW_DIR)
read_corner_libraries
read_db $start
set_cell_use
set block [ord::get_db_block]

# Margins of the change. A path through a changed cell keeps at least
# setup_keep of setup slack in every scene, ten times the release margin
# of 0.030 ns, so that the new routes of the changed nets cannot bring it
# near that margin. Removing a hold cell must leave hold_keep on its paths
# in every scene. Output slew stays within the flow's repair target of 1 ns.
set setup_keep 0.30
set hold_keep 0.06
set slew_keep 1.0

proc cell_state {inst} {
    lassign [$inst getLocation] x y
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    list [[$inst getMaster] getName] $x $y [$inst getOrient] $nets
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

remove_fillers
global_route -start_incremental
file copy -force $::env(ECO2_START_SPEF) $eco/start.spef
read_constraints_after_parasitics $eco/start.spef

proc report_stage {label} {
    utl::redirectFileAppendBegin $::eco/recover_timing.txt
    puts $label
    report_wns -max -digits 3
    report_tns -max -digits 3
    report_wns -min -digits 3
    report_tns -min -digits 3
    report_slack_by_scene
    report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
    utl::redirectFileEnd
}
file delete $eco/recover_timing.txt
report_stage "release 1.1, its own extraction"

# worst slack of a pin over every scene, and worst slew
proc setup_slack {pin} {
    get_property $pin slack_max
}
proc hold_slack {pin} {
    get_property $pin slack_min
}
proc output_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pins [get_pins [$iterm getName]]
        }
    }
    return $pins
}

# drivers of a cell's inputs, whose other loads become faster when the
# cell's input capacitance falls
proc input_drivers {inst} {
    set drivers {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getSigType] ni {SIGNAL}} continue
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lappend drivers [get_pins [$other getName]]
            }
        }
    }
    return $drivers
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

# a cell touches the clock network if any of its nets is a clock net
proc on_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc on_port {net} {
    expr {[llength [$net getBTerms]] > 0}
}

# SRAM pins have a slew limit of 0.6 ns, which the estimates here cannot
# judge closely enough: a cell that drives one keeps its master
proc drives_macro {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

set fanout_limit 8
proc fanout {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# hold and delay cells
set hold_cells {}
set listing [open $::env(ECO2_HOLD_LIST)]
foreach line [split [read $listing] \n] {
    if {$line ne ""} {
        dict set hold_cells [lindex $line 0] 1
    }
}
close $listing
foreach inst [$block getInsts] {
    if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        dict set hold_cells [$inst getName] 1
    }
}

# Hold and delay cells, most slack first. Each is taken out, its loads moved
# to its input net, and kept out only if every load still has hold_keep of
# hold slack and the input net's driver setup_keep of setup slack in every
# scene; else it is put back as it was. The input net keeps its extracted
# parasitics, which do not reach the moved loads, so the loads are timed as
# if at the driver's pin: early, which can only understate their hold slack.
proc take_out {inst} {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        lappend loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
        $iterm connect $input_net
    }
    lassign [$inst getLocation] x y
    set record [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] \
        [$inst getPlacementStatus] [$input_net getName] [$output_net getName] $loads]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    return $record
}
proc put_back {record} {
    lassign $record name master x y orient status input_name output_name loads
    set block $::block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    set output_net [odb::dbNet_create $block $output_name]
    [$inst findITerm A] connect [$block findNet $input_name]
    foreach load $loads {
        lassign $load load_name pin
        set iterm [[$block findInst $load_name] findITerm $pin]
        $iterm disconnect
        $iterm connect $output_net
    }
    [$inst findITerm X] connect $output_net
}
proc load_pins {record} {
    set pins {}
    foreach load [lindex $record 8] {
        lassign $load load_name pin
        lappend pins [get_pins $load_name/$pin]
    }
    return $pins
}

set ranked {}
dict for {name _} $hold_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set output [$inst findITerm X]
    set input [$inst findITerm A]
    if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} continue
    lappend ranked [list $name [hold_slack [get_pins [$output getName]]]]
}
set ranked [lsort -real -decreasing -index 1 $ranked]

set removed {}
set merged {}
set hold_report [open $eco/recover_hold_cells.txt w]
puts $hold_report [format "%-24s %-22s %9s %9s %9s %s" cell master before after setup decision]
foreach entry $ranked {
    set name [lindex $entry 0]
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    set before [hold_slack [get_pins $name/X]]
    set decision ""
    if {[on_port $input_net] || [on_port $output_net]} {
        set decision "kept, port buffer"
    } elseif {[$input_net getSigType] ne "SIGNAL" || [$output_net getSigType] ne "SIGNAL"} {
        set decision "kept, not a signal net"
    } elseif {[drives_macro $output_net]} {
        set decision "kept, drives an SRAM"
    } elseif {[fanout $input_net] + [fanout $output_net] - 1 > $fanout_limit} {
        set decision "kept, fanout"
    } elseif {$before < $hold_keep} {
        set decision kept
    }
    if {$decision ne ""} {
        puts $hold_report [format "%-24s %-22s %9.3f %9s %9s %s" $name $master $before - - $decision]
        continue
    }
    set drivers {}
    foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [get_pins [$iterm getName]]
        }
    }
    set record [take_out $inst]
    set after [worst [lmap pin [load_pins $record] {hold_slack $pin}]]
    set setup [worst [lmap pin $drivers {setup_slack $pin}]]
    if {$after >= $hold_keep && $setup >= $setup_keep} {
        set decision removed
        lappend removed $name
        dict set merged [$input_net getName] 1
    } else {
        set decision kept
        put_back $record
    }
    puts $hold_report [format "%-24s %-22s %9.3f %9.3f %9.3f %s" $name $master $before $after $setup $decision]
}
close $hold_report

# nets of the cells put back were timed without parasitics since: read again
read_corner_spef $eco/start.spef
utl::info FLW 160 "[llength $removed] of [llength $ranked] hold and delay cells removed"
report_stage "hold and delay cells removed, removed cells' loads on their input nets' parasitics"

# The families of each master: the same name but for the drive strength,
# the same signal pins, sorted by area.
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
            [$master getWidth] [signal_pins $master]]
    }
}
set smaller {}
dict for {family members} $families {
    set members [lsort -integer -index 1 $members]
    for {set index 1} {$index < [llength $members]} {incr index} {
        lassign [lindex $members $index] name area width pins
        for {set lower [expr {$index - 1}]} {$lower >= 0} {incr lower -1} {
            lassign [lindex $members $lower] lower_name lower_area lower_width lower_pins
            if {$lower_width <= $width && $lower_pins eq $pins && ![get_property [lindex [get_lib_cells */$lower_name] 0] dont_use]} {
                dict set smaller $name $lower_name
                break
            }
        }
    }
}

# Logic cells, largest first, one drive step a pass. Registers, clock gates,
# latches and every cell on a clock net stay as they are, so that the clock
# trees and their loads do not change.
set resized {}
for {set pass 1} {$pass <= 3} {incr pass} {
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![dict exists $smaller [$master getName]]} continue
        if {[$master isSequential] || [on_clock_net $inst] || [$inst isDoNotTouch]} continue
        set driven_macro 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [drives_macro [$iterm getNet]]} {
                set driven_macro 1
            }
        }
        if {$driven_macro} continue
        if {[dict exists $hold_cells [$inst getName]]} continue
        lappend candidates [list $inst [expr {[$master getWidth] * [$master getHeight]}]]
    }
    set changed 0
    foreach entry [lsort -integer -decreasing -index 1 $candidates] {
        set inst [lindex $entry 0]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set outputs [output_pins $inst]
        if {![llength $outputs]} continue
        if {[worst [lmap pin $outputs {setup_slack $pin}]] < $setup_keep} continue
        set drivers [input_drivers $inst]
        set driver_hold [worst [lmap pin $drivers {hold_slack $pin}]]

        $inst swapMaster [[ord::get_db] findMaster [dict get $smaller $master]]
        set setup [worst [lmap pin $outputs {setup_slack $pin}]]
        set hold [worst [lmap pin $drivers {hold_slack $pin}]]
        set slew 0.0
        foreach pin $outputs {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
        if {$setup < $setup_keep || $slew > $slew_keep || ($hold < $hold_keep && $hold < $driver_hold)} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            continue
        }
        if {![dict exists $resized $name]} {
            dict set resized $name $master
        }
        incr changed
    }
    utl::info FLW 161 "pass $pass: $changed cells given a smaller drive"
    if {!$changed} break
}


# A resized cell that drives a pin over a slew, capacitance or fanout limit
# takes back its first master.
proc limit_violators {} {
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
    set text [utl::redirectStringEnd]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}
for {set round 1} {$round <= 5} {incr round} {
    set restored 0
    foreach pin_name [limit_violators] {
        set pin [get_pins $pin_name]
        set owners [get_cells -of_objects $pin]
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            lappend owners [get_cells -of_objects $driver]
        }
        foreach owner $owners {
            set name [[sta::sta_to_db_inst $owner] getName]
            if {[dict exists $resized $name]} {
                [$block findInst $name] swapMaster [[ord::get_db] findMaster [dict get $resized $name]]
                dict unset resized $name
                incr restored
            }
        }
    }
    utl::info FLW 165 "round $round: $restored resized cells on limit violations restored"
    if {!$restored} break
}
report_stage "logic cells given smaller drives"

set resize_report [open $eco/recover_resized.txt w]
dict for {name master} $resized {
    set inst [$block findInst $name]
    puts $resize_report "$name $master [[$inst getMaster] getName]"
}
close $resize_report
utl::info FLW 162 "[dict size $resized] cells resized in all"

# new hold-cell list, for the final stage and the hold-area check
set listing [open $::env(ECO2_HOLD_LIST)]
set kept_list [open $eco/recover_hold_list.txt w]
foreach line [split [read $listing] \n] {
    if {$line ne "" && [lindex $line 0] ni $removed} {
        puts $kept_list $line
    }
}
close $listing
close $kept_list

# ECO2_SELECT_ONLY stops here, with the lists written, to count the change
# before it is made
if {[info exists ::env(ECO2_SELECT_ONLY)] && $::env(ECO2_SELECT_ONLY)} {
    exit
}

# A smaller drive is no wider and keeps its origin, so every cell stays where
# it was; the check below stops the run if one is not legal.
check_placement

# The nets of every resized cell, whose pins moved, and the nets that took
# over a removed cell's loads lose their wires and are routed again.
set rerouted {}
dict for {name _} $merged {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set rerouted $name $net
    }
}
dict for {name _} $resized {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        dict set rerouted [$net getName] $net
    }
}
set report [open $eco/recover_nets.txt w]
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $report $name
}
close $report
utl::info FLW 163 "[dict size $rerouted] nets to route"

global_route -end_incremental -allow_congestion
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $eco/edited_route_drc.rpt -droute_end_iter 64 -verbose 1

# antenna diodes on the rerouted nets, as in the closing change
for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas -report_file $eco/edited_antenna_$round.rpt]} break
    remove_fillers
    repair_antennas -iterations 5 -ratio_margin 10 -diode_only -allow_congestion
    utl::info FLW 71 "[clear_guide_congestion] nets with congested guides after antenna repair"
    filler_placement $fill_cells
    global_connect
    check_placement
    detailed_route -output_drc $eco/edited_route_drc.rpt -droute_end_iter 64 -verbose 1
}
check_placement
check_supplies
if {[check_antennas -report_file $eco/edited_antenna.rpt]} {
    utl::warn FLW 164 "antenna ratios left over after the recovery: $eco/edited_antenna.rpt"
}
write_db $eco/edited.odb

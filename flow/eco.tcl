source flow/common.tcl
source flow/views.tcl
source flow/incremental_route.tcl
source flow/macro_diodes.tcl
set ::clock_tree_built 1
# the scenes first, their constraints once the parasitics are read
load_unconstrained routed

# An engineering change on the routed database: slew, load, setup and hold
# repaired on the extracted parasitics (flow/extract.tcl, scaled for each
# corner as sign-off scales them). Only new and resized cells move, and only
# the nets whose pins changed or moved lose their wires before the
# incremental routing.
set block [ord::get_db_block]
# The nets that repair makes or changes are estimated from the global routes
# (new nets from their pins); every other net keeps its extracted parasitics,
# read again after the estimates. Estimated before the incremental routing
# starts, it stops (EST-0104); without an estimate no buffer can be inserted
# (RSZ-0075).

proc report_eco {label} {
    global flow
    utl::redirectFileAppendBegin $flow/eco_timing.txt
    puts "$label"
    report_wns -max -digits 3
    report_tns -max -digits 3
    report_wns -min -digits 3
    report_tns -min -digits 3
    report_slack_by_scene
    report_check_types -max_slew -max_capacitance -violators -format end
    utl::redirectFileEnd
}


# every cell as it is before the change
set before {}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set before [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

remove_fillers
global_route -start_incremental
read_constraints_after_parasitics $flow/routed.spef
set_repair_slew
estimate_parasitics -global_routing
read_corner_spef $flow/routed.spef
file delete $flow/eco_timing.txt
report_eco "extracted, before the change"
repair_design -slew_margin 10 -cap_margin 10

# SRAM pins that repair leaves over their limits (0.38 to 0.6 ns of slew,
# 64 fF of load): on extracted nets it can size a driver but not split a
# wire. An SRAM input over its slew limit gets a buffer beside it, an SRAM
# output over its load or slew a buffer beside it that takes all its loads.
# The second pass's sign-off left 3 slew and 4 load misses, all at SRAM pins.
proc sram_pin_violations {} {
    global block
    set pins {}
    foreach inst [$block getInsts] {
        if {![string match RM_* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
            dict set pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName] $iterm
        }
    }
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set text [utl::redirectStringEnd]
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name] && [dict exists $pins $name]} {
            dict set found $name [dict get $pins $name]
        }
    }
    return $found
}
# up to three rounds, since a buffer and the repair after it can move a
# neighbouring pin over its limit
set count 0
for {set round 0} {$round < 3} {incr round} {
    set violations [sram_pin_violations]
    if {![dict size $violations]} break
    dict for {name iterm} $violations {
        lassign [$iterm getAvgXY] found x y
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -location $location \
                -buffer_name sram_pin_buffer_$count -net_name sram_pin_buffer_${count}_net
        } else {
            insert_buffer -buffer_cell sg13g2_buf_4 \
                -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] -location $location \
                -buffer_name sram_pin_buffer_$count -net_name sram_pin_buffer_${count}_net
        }
        utl::info FLW 76 "$name over its limit: buffer beside it"
        incr count
    }
    repair_design -slew_margin 10 -cap_margin 10
}
set left [dict size [sram_pin_violations]]
utl::info FLW 77 "$count SRAM pins buffered, $left still over their limits"

# No buffer is removed here, as in the closing change: removing one merges two
# nets, and in release 1.4's run the incremental global routing, restored
# from the routed database's guides, did not hold one of them and stopped
# (GRT-0013).
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 1000 -skip_buffer_removal
repair_hold -hold_margin 0.03 -max_buffer_percent 8
report_eco "repaired, hold cells where hold repair put them"

# Hold repair puts a delay cell halfway between the driver and its loads, so
# a cell on a long net drives half the wire: in the third full pass one
# drove 155 fF (1.6 ns at the slow corner, where 0.65 ns was its delay
# beside its load) and gave the worst setup path (fsb1_dfr_ready into
# g_queue[1].u_defer.held). A new delay cell whose loads lie more than 40 um
# from it moves to their centre, so that the driver takes the long wire;
# slew and load are repaired and hold again, and a cell that this adds moves
# the same way. Returns the number of cells moved.
proc move_hold_cells_to_loads {} {
    global block before
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] || ![string match hold* $name]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        if {![llength $xs]} continue
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        lassign [[$inst findITerm X] getAvgXY] found out_x out_y
        if {abs($x - $out_x) + abs($y - $out_y) <= [ord::microns_to_dbu 40.0]} continue
        set width [[$inst getMaster] getWidth]
        $inst setLocation [expr {$x - $width / 2}] $y
        incr moved
    }
    return $moved
}
for {set round 1} {$round <= 2} {incr round} {
    set moved [move_hold_cells_to_loads]
    utl::info FLW 78 "round $round: $moved hold cells moved beside their loads"
    if {!$moved} break
    # A moved cell's nets keep global guides that no longer reach it, and
    # repair_design stops on such a net (RSZ-0074, release 1.3's sixth run).
    # Every net is estimated from placement, and the nets that were there
    # take their extracted parasitics again.
    estimate_parasitics -placement
    read_corner_spef $flow/routed.spef
    repair_design -slew_margin 10 -cap_margin 10
    repair_hold -hold_margin 0.03 -max_buffer_percent 8
    report_eco "round $round: hold cells beside their loads, repaired again"
}
report_eco "repaired, on the extracted parasitics of the unchanged nets"

# the cells that were there keep their place; new and resized ones are placed
set kept {}
foreach inst [$block getInsts] {
    # a resized cell keeps its name but may now overlap its neighbours
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}
# a block pin that the repair put on a new net gets its diode again
# (flow/macro_diodes.tcl); its nets are routed again with the new cells'
utl::info FLW 232 "[llength [place_macro_diodes]] nets got diodes at the blocks"

# the nets of every new, resized or moved cell lose their wires
set changed {}
set hold_file [open $flow/hold_cells.txt a]
foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set now [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    if {![dict exists $before $name] && [string match hold* $name]} {
        puts $hold_file "$name [[$inst getMaster] getName]"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] $net
        }
    }
}
close $hold_file
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 70 "[dict size $changed] nets rerouted"
# The routed wires of the other nets fill the routing cells around the spine,
# and the incremental routing ends with some overflow there (GRT-0116 without
# this option); the detailed router resolves it.
end_incremental_route

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $flow/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# antenna diodes on the rerouted nets, as in flow/detail_route.tcl
for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas -report_file $flow/eco_antenna_$round.rpt]} break
    remove_fillers
    repair_antennas -iterations 5 -ratio_margin 10 -diode_only -allow_congestion
    utl::info FLW 71 "[clear_guide_congestion] nets with congested guides after antenna repair"
    filler_placement $fill_cells
    global_connect
    check_placement
    detailed_route -output_drc $flow/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
}

# A pin that the diodes leave over the ratio gets a buffer of larger gate
# area beside it (sg13g2_buf_8, 0.73 um2 against 0.23 um2 at a flop's scan
# input), so that the long wire ends on the buffer's input; the two nets are
# routed again. In the second full pass one net stayed at a ratio of 449
# through every round of diodes.
proc antenna_pins {report} {
    set found {}
    set pin ""
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
        if {[string match *VIOLATED* $line] && $pin ne ""} {
            dict set found $pin 1
        }
    }
    close $file
    return [dict keys $found]
}
if {[check_antennas -report_file $flow/eco_antenna_left.rpt]} {
    set pins [antenna_pins $flow/eco_antenna_left.rpt]
    if {![llength $pins]} {
        utl::error FLW 73 "$flow/eco_antenna_left.rpt: no pin over the ratio found in the report"
    }
    remove_fillers
    global_route -start_incremental
    set count 0
    set touched {}
    foreach name $pins {
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            utl::error FLW 74 "antenna report names $name, which is not in the design"
        }
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        set x [ord::dbu_to_microns $x]
        set y [ord::dbu_to_microns $y]
        set buffer antenna_buffer_$count
        # insert_buffer appends a number to the names given
        set added [insert_buffer -buffer_cell sg13g2_buf_8 \
            -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
            -location [list $x $y] -buffer_name $buffer -net_name ${buffer}_net]
        if {$added eq ""} {
            utl::error FLW 75 "no buffer $buffer after insert_buffer"
        }
        set added [sta::sta_to_db_inst $added]
        lappend touched $net [[$added findITerm X] getNet]
        incr count
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match antenna_buffer_* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::info FLW 72 "$count pins over the antenna ratio get a buffer"
    end_incremental_route
    utl::info FLW 71 "[clear_guide_congestion] nets with congested guides after the antenna buffers"
    filler_placement $fill_cells
    global_connect
    check_placement
    detailed_route -output_drc $flow/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
}

check_placement
check_supplies
check_antennas -report_file $flow/eco_antenna.rpt
report_macro_diodes "change stage"
write_checkpoint eco

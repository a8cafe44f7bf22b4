source flow/common.tcl
source flow/views.tcl
set ::clock_tree_built 1

# Timing of the edited database on its own extraction, and repair of what the
# edit left short, as sign-off times it: both modes at the three corners.
# Setup is repaired by sizing only, and only where the flow's margin of
# 0.05 ns is missed, so that paths the edit did not touch keep their cells.
# Hold is repaired to the flow's 0.03 ns. Every cell of the start that is not
# resized stays where it is.
load_unconstrained edited
set block [ord::get_db_block]

proc report_stage {label} {
    global flow
    utl::redirectFileAppendBegin $flow/eco_repaired_timing.txt
    puts "$label"
    report_wns -max -digits 3
    report_tns -max -digits 3
    report_wns -min -digits 3
    report_tns -min -digits 3
    report_slack_by_scene
    report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
    utl::redirectFileEnd
}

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
read_constraints_after_parasitics $flow/edited.spef
file delete $flow/eco_repaired_timing.txt
report_stage "edited, extracted"

# setup by sizing, only below the margin
if {[sta::worst_slack_cmd max] * 1e9 < 0.05} {
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 1000 \
        -skip_buffering -skip_buffer_removal -skip_gate_cloning
    read_corner_spef $flow/edited.spef
    report_stage "setup repaired by sizing, extracted parasitics read again"
}

# new cells need estimates for their nets (RSZ-0075); the others keep their
# extracted parasitics
estimate_parasitics -placement
read_corner_spef $flow/edited.spef

repair_hold -hold_margin 0.03 -max_buffer_percent 8
report_stage "hold repaired"

set kept {}
foreach inst [$block getInsts] {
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
check_placement

# The nets of every new, resized or moved cell lose their wires, and of a
# cell whose pins changed nets only those. New hold cells join the list that
# the final stage and the hold-area check count.
set changed {}
set resized 0
set added 0
set hold_file [open $flow/hold_cells.txt a]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} continue
    if {[dict exists $before $name]} {
        incr resized
    } else {
        incr added
        if {[string match hold* $name]} {
            puts $hold_file "$name [[$inst getMaster] getName]"
        }
    }
    set all [expr {![dict exists $before $name] ||
        [lrange [dict get $before $name] 0 3] ne [lrange [cell_state $inst] 0 3]}]
    set old_nets [expr {[dict exists $before $name] ? [lindex [dict get $before $name] 4] : {}}]
    set index 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set old [lindex $old_nets $index]
        incr index
        if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
        set now [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {!$all && $now eq $old} continue
        foreach name_changed [list $now $old] {
            if {$name_changed eq ""} continue
            set found [$block findNet $name_changed]
            if {$found ne "NULL"} {
                dict set changed $name_changed $found
            }
        }
    }
}
close $hold_file
set report [open $flow/eco_repaired_nets.txt w]
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $report $name
}
close $report
utl::info FLW 131 "$resized cells resized or moved, $added added, [dict size $changed] nets to route"

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
if {[dict size $changed]} {
    global_route -end_incremental -allow_congestion
    filler_placement $fill_cells
    global_connect
    check_placement
    detailed_route -output_drc $flow/eco_repaired_route_drc.rpt -droute_end_iter 64 -verbose 1

    for {set round 1} {$round <= 3} {incr round} {
        if {![check_antennas -report_file $flow/eco_repaired_antenna_$round.rpt]} break
        remove_fillers
        repair_antennas -iterations 5 -ratio_margin 10 -diode_only -allow_congestion
        utl::info FLW 132 "[clear_guide_congestion] nets with congested guides after antenna repair"
        filler_placement $fill_cells
        global_connect
        check_placement
        detailed_route -output_drc $flow/eco_repaired_route_drc.rpt -droute_end_iter 64 -verbose 1
    }
} else {
    global_route -end_incremental -allow_congestion
    filler_placement $fill_cells
    global_connect
}

check_placement
check_supplies
if {[check_antennas -report_file $flow/eco_repaired_antenna.rpt]} {
    utl::warn FLW 133 "antenna ratios left over after the repair: $flow/eco_repaired_antenna.rpt"
}
write_checkpoint eco_repaired

source flow/common.tcl
source flow/scenes.tcl
load_scene_checkpoint routed

# An engineering change on the routed database: antenna diodes where the
# routed wires break the ratio, then setup and hold repair on the extracted
# parasitics. Only new and resized cells move, and only the nets whose pins
# changed or moved lose their wires before the incremental routing.
set block [ord::get_db_block]

proc extracted_timing {label} {
    global platform flow scenes
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $flow/eco_$label.spef
    foreach scene $scenes {
        read_spef -corner $scene $flow/eco_$label.spef
    }
    utl::redirectFileAppendBegin $flow/eco_timing.txt
    puts "$label"
    report_wns -max -digits 3
    report_tns -max -digits 3
    report_wns -min -digits 3
    report_tns -min -digits 3
    utl::redirectFileEnd
}

file delete $flow/eco_timing.txt
extracted_timing before
check_antennas -report_file $flow/eco_antenna_before.rpt

# every cell as it is before the change
set before {}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set before [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

remove_fillers
global_route -start_incremental
repair_antennas -iterations 5 -ratio_margin 30
repair_timing -setup -setup_margin 0.03 -repair_tns 100 -max_passes 500
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 8

# the cells that were there keep their place; new and resized ones are placed
set kept {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}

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
# The router stops (DRT-1010) on the wires that join off-track pins of the
# SRAMs and of the ports, which it cannot read back: those nets are routed
# again too.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set offtrack [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set offtrack 1
            break
        }
    }
    if {$offtrack} {
        dict set changed [$net getName] $net
    }
}
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 70 "[dict size $changed] nets rerouted"
global_route -end_incremental

detailed_route -output_drc $flow/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_supplies
check_antennas -report_file $flow/eco_antenna.rpt

extracted_timing after
write_checkpoint eco

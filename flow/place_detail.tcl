source flow/common.tcl
load_checkpoint global

# The bus-clock registers belong at their bus's end of the core, beside the
# ports and clear of the spine, so that each bus-clock tree stays short. The
# placer pulls a queue's reply registers towards the queue, so any that lie
# beyond the spine's end are moved back along their row to the end.
set block [ord::get_db_block]
set core [$block getCoreArea]
set spine_left [$core xMax]
set spine_right [$core xMin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] > [$core yMin] + 1000 && [$box yMax] < [$core yMax] - 1000} {
        set spine_left [expr {min($spine_left, [$box xMin])}]
        set spine_right [expr {max($spine_right, [$box xMax])}]
    }
}
set inset [ord::microns_to_dbu 30.0]
foreach clock {fsb0_clk fsb1_clk} {
    set moved 0
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![[$inst getMaster] isCore]} continue
        lassign [$inst getLocation] x y
        if {$clock eq "fsb0_clk" && $x > $spine_left - $inset} {
            $inst setLocation [expr {$spine_left - $inset}] $y
            incr moved
        } elseif {$clock eq "fsb1_clk" && $x < $spine_right + $inset} {
            $inst setLocation [expr {$spine_right + $inset}] $y
            incr moved
        }
    }
    utl::info FLW 61 "$moved $clock registers moved to their end of the core"
}

detailed_placement
optimize_mirroring

# setup repair with a small margin, the RTL leaves well under a nanosecond
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10
detailed_placement
check_placement -verbose

foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_supplies
check_constrained

# timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 \
    > $flow/worst_paths.rpt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end > $flow/worst_endpoints.rpt
report_wns -max -digits 3 > $flow/placed_timing.txt
report_tns -max -digits 3 >> $flow/placed_timing.txt
report_wns -min -digits 3 >> $flow/placed_timing.txt
utl::redirectFileAppendBegin $flow/placed_timing.txt
report_design_area
utl::redirectFileEnd

write_checkpoint placed
write_def $flow/placed.def

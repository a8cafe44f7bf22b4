source flow/common.tcl
source flow/clock_report.tcl
set ::clock_tree_built 1
source flow/macro_diodes.tcl
load_checkpoint repaired all
set_repair_slew

# the diodes at the blocks (flow/macro_diodes.tcl) before the first routing:
# placed with the design, then any left beyond reach once more on their own
set added [llength [add_macro_diodes]]
detailed_placement
set again [llength [place_macro_diodes]]
global_connect
report_macro_diodes "$added nets got diodes at the blocks, $again again"

# a uniform derating of 0.3 with the tracks on the cells' grid
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer 0.3
}
global_route -congestion_iterations 100 -congestion_report_file $flow/congestion.rpt -verbose
estimate_parasitics -global_routing
file delete $flow/grouted_timing.txt
proc report_round {label} {
    global flow
    utl::redirectFileAppendBegin $flow/grouted_timing.txt
    puts "$label"
    report_wns -max -digits 3
    report_tns -max -digits 3
    report_wns -min -digits 3
    report_tns -min -digits 3
    report_slack_by_scene
    report_check_types -max_slew -max_capacitance -violators -format end
    utl::redirectFileEnd
}
report_round "before repair"

# Routes around the SRAMs are far longer than the placement's estimate, so
# slew, load and setup are repaired again on the routed estimate. While
# repair works, the nets that it changes are estimated from their pins; routed
# incrementally afterwards, many of them went round the spine (-4.03 ns before,
# -7.04 ns after, in a trial with incremental routing). The whole design is
# therefore routed again after the repair, so that the new nets compete for
# the routing cells with the rest.
#
# The new routes differ from those the repair saw: in the fourth full pass a
# rebuffered net took a route of 568 fF behind a sg13g2_buf_2 and the worst
# path after the routing was -1.95 ns. Repair therefore runs a second round
# on the new routes, which changes far fewer nets, and the design is routed
# once more.
proc repair_round {round} {
    global flow
    # a net over the fanout limit by its diodes alone is not split
    set diode_fanout [diode_only_fanout_nets 8]
    foreach name $diode_fanout {
        set_dont_touch [get_nets $name]
    }
    repair_design
    foreach name $diode_fanout {
        unset_dont_touch [get_nets $name]
    }
    repair_timing -setup -setup_margin 0.05 -repair_tns 50 -max_passes 2000
    if {[remove_buffer_chains]} {
        repair_timing -setup -setup_margin 0.05 -repair_tns 50 -max_passes 2000 -skip_buffering
    }
    repair_hold -hold_margin 0.03 -max_buffer_percent 8
    detailed_placement
    # a pin that the repair put on a new net, or whose diode the legalisation
    # pushed away, gets its diode again
    set added [llength [place_macro_diodes]]
    global_connect
    report_macro_diodes "repair round $round: $added nets got diodes at the blocks"
    global_route -congestion_iterations 100 -congestion_report_file $flow/congestion_repaired_$round.rpt -verbose
    estimate_parasitics -global_routing
}
repair_round 1
report_round "after repair"
repair_round 2
report_round "after the second repair"
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 \
    > $flow/grouted_repaired_paths.rpt

repair_antennas -iterations 5 -ratio_margin 30
check_placement
# a pin left without a diode within reach is for check-macro-diodes to report
if {[report_macro_diodes "after antenna repair"]} {
    utl::warn FLW 231 "block pins without a diode beside them after global routing"
}

estimate_parasitics -global_routing
report_round "after antenna repair"
utl::redirectFileAppendBegin $flow/grouted_timing.txt
report_design_area
utl::redirectFileEnd
report_clock_arrivals $flow/grouted_clocks_repaired.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 \
    > $flow/grouted_paths.rpt
write_checkpoint grouted

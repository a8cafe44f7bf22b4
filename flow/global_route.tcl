source flow/common.tcl
set ::clock_tree_built 1
load_checkpoint repaired

# a uniform derating of 0.3 with the tracks on the cells' grid
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer 0.3
}
global_route -congestion_iterations 100 -congestion_report_file $flow/congestion.rpt -verbose
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
utl::redirectFileBegin $flow/grouted_timing.txt
puts "before repair"
report_wns -max -digits 3
report_tns -max -digits 3
report_wns -min -digits 3
utl::redirectFileEnd

# Routes around the SRAMs are far longer than placement assumed, so slew,
# load and setup are repaired again on the routed estimate.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 50 -max_passes 2000
detailed_placement
global_route -end_incremental -congestion_report_file $flow/congestion_repaired.rpt

estimate_parasitics -global_routing
repair_antennas -iterations 5 -ratio_margin 30
check_placement

estimate_parasitics -global_routing
utl::redirectFileAppendBegin $flow/grouted_timing.txt
puts "after repair"
report_wns -max -digits 3
report_tns -max -digits 3
report_wns -min -digits 3
report_tns -min -digits 3
report_design_area
utl::redirectFileEnd
write_checkpoint grouted

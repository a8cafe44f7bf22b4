source flow/common.tcl
source flow/scenes.tcl
source flow/clock_report.tcl
load_scene_checkpoint repaired

# a uniform derating of 0.3 with the tracks on the cells' grid
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer 0.3
}
global_route -congestion_iterations 100 -congestion_report_file $flow/congestion.rpt -verbose
estimate_parasitics -global_routing
utl::redirectFileBegin $flow/grouted_timing.txt
puts "before repair"
report_wns -max -digits 3
report_tns -max -digits 3
report_wns -min -digits 3
utl::redirectFileEnd
report_clock_arrivals $flow/grouted_clocks.txt

# Routes around the SRAMs are far longer than placement assumed, so slew,
# load and setup are repaired again on the routed estimate.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 50 -max_passes 2000
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 8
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
report_clock_arrivals $flow/grouted_clocks_repaired.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 \
    > $flow/grouted_paths.rpt
write_checkpoint grouted

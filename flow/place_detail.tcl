source flow/common.tcl
load_checkpoint global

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

source flow/common.tcl
set ::clock_tree_built 1
load_checkpoint grouted

# fill without decap cells, ahead of the router
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

detailed_route -output_drc $flow/route_drc.rpt \
    -droute_end_iter 64 -verbose 1
check_antennas -report_file $flow/antenna.rpt
write_checkpoint routed

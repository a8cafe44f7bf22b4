source flow/common.tcl
source flow/views.tcl
set ::clock_tree_built 1

# The worst setup and hold slack at each endpoint that the edit changed: the
# new register's data and scan inputs, the data inputs of the read-data
# registers that the edit drives, and the scan input of the flop after the new
# register in its chain. Both modes at the three corners, on the final
# database's extraction, as the flow's final timing reads it. Written to
# $flow/change_paths.txt (make eco1-change-paths).
load_unconstrained final
read_constraints_after_parasitics $flow/final.spef

# cell names as the database holds them, brackets escaped
set endpoints {
    {u_regfile.corrected_seen$_SDFFE_PN0P_ D}
    {u_regfile.corrected_seen$_SDFFE_PN0P_ SCD}
    {core_rdata\\[0\\]$_SDFF_PN0_ D}
    {core_rdata\\[1\\]$_SDFF_PN0_ D}
    {core_rdata\\[2\\]$_SDFF_PN0_ D}
    {u_regfile.uncorrectable_base\\[14\\]$_SDFF_PP0_ SCD}
}
set block [ord::get_db_block]
set out [open $flow/change_paths.txt w]
puts $out "worst slack (ns) at the endpoints of the change, final database, extracted"
puts $out [format "%-48s %-6s %-8s %9s %9s" endpoint mode corner setup hold]
foreach endpoint $endpoints {
    lassign $endpoint cell_name pin_name
    set inst [$block findInst $cell_name]
    if {$inst eq "NULL"} {
        utl::error FLW 138 "no cell $cell_name in the final database"
    }
    set pin [get_pins -quiet "$cell_name/$pin_name"]
    if {[llength $pin] != 1} {
        utl::error FLW 139 "no pin $pin_name on $cell_name"
    }
    foreach scene $::flow_scenes {
        set slacks {}
        foreach delay {max min} {
            set paths [find_timing_paths -to $pin -path_delay $delay -scenes $scene -group_path_count 1]
            if {[llength $paths] == 0} {
                utl::error FLW 140 "$cell_name/$pin_name: no $delay path in $scene"
            }
            lappend slacks [get_property [lindex $paths 0] slack]
        }
        puts $out [format "%-48s %-6s %-8s %9.3f %9.3f" "$cell_name/$pin_name" \
            [scene_mode $scene] [scene_corner $scene] {*}$slacks]
    }
}
close $out
utl::info FLW 141 "[llength $endpoints] endpoints of the change reported in $flow/change_paths.txt"

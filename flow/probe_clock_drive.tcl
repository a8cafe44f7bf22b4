# Probe of the boundary's driving cell on the clock ports: one corner's model
# written with the boundary's sg13g2_buf_2 on the four clock ports or without
# it (PROBE_CLOCK_DRIVE = buf_2 or none), to read off the delay that
# write_timing_model counts into every arc from the clock port's driving cell.
# Not part of the release flow; `make probe-clock-drive` runs it and
# flow/probe_clock_drive.py compares the two models.
source flow/common.tcl
set ::clock_tree_built 1
set corner $::env(PROBE_CORNER)
set ::env(SIGNOFF_ROLE) $corner
lassign [dict get $corner_views $corner] cells macros
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
    read_liberty $sram_dir/lib/${sram}_$macros.lib
}
read_db $flow/final.odb
read_spef $flow/final.$corner.spef

# the boundary's driving cell, kept off the clock ports when asked
set clock_ports {core_clk fsb0_clk fsb1_clk cfg_clk}
if {$::env(PROBE_CLOCK_DRIVE) eq "none"} {
    rename set_driving_cell set_driving_cell_kept
    proc set_driving_cell {args} {
        set objects [lindex $args end]
        set kept {}
        foreach object $objects {
            if {[lsearch -exact $::clock_ports [get_full_name $object]] < 0} {
                lappend kept $object
            }
        }
        set_driving_cell_kept {*}[lrange $args 0 end-1] $kept
    }
} elseif {$::env(PROBE_CLOCK_DRIVE) ne "buf_2"} {
    utl::error FLW 150 "PROBE_CLOCK_DRIVE is buf_2 or none, not $::env(PROBE_CLOCK_DRIVE)"
}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $flow/final.$corner.spef

write_timing_model -library_name probe -cell_name khovsgol_sf $::env(PROBE_OUT)

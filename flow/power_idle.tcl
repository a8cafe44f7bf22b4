set flow $::env(POWER_FLOW)
set vcd $::env(POWER_VCD)
set out $::env(POWER_OUT)
set scope power_idle_tb/dut
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set_thread_count 4

# typical corner, the flow platform's cell views as the flow times with
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $sram_lib/RM_IHPSG13_2P_512x16_c2_bm_bist_typ_1p20V_25C.lib
read_db $flow/final.odb

# the port budgets count from the clock arrivals, so the constraints come
# after the parasitics, and the parasitics again after the port loads
read_spef $flow/final.typical.spef
set ::env(SIGNOFF_ROLE) typical
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $flow/final.typical.spef

# activity
if {![file exists $vcd] || [file size $vcd] == 0} {
    utl::error FLW 201 "no activity file at $vcd"
}
utl::teeStringBegin
read_vcd -scope $scope $vcd
set messages [utl::teeStringEnd]
if {[regexp {\[WARNING STA-(1450|1452|1453)\][^\n]*} $messages line]} {
    utl::error FLW 204 "the VCD does not match the clocks: $line"
}

utl::redirectStringBegin
report_activity_annotation
set annotation [utl::redirectStringEnd]
set kinds {}
foreach line [split $annotation \n] {
    if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> kind count]} {
        dict set kinds $kind $count
    } elseif {[string trim $line] ne ""} {
        utl::error FLW 202 "unparsed line of report_activity_annotation: $line"
    }
}
if {![dict exists $kinds vcd]} {
    utl::error FLW 203 "report_activity_annotation gave no vcd count: $annotation"
}
set pins 0
dict for {kind count} $kinds {
    incr pins $count
}
set share [expr {100.0 * [dict get $kinds vcd] / $pins}]

# Clock pins of registers, latches and macros. On a net that the clock
# reaches ungated OpenSTA takes the clock's own activity in place of the
# VCD's, which read_vcd has checked against the clock's period, so both
# origins count.
set clock_pins 0
set clock_origins {}
foreach pin [sta::all_registers -clock_pins] {
    incr clock_pins
    dict incr clock_origins [lindex [get_property $pin activity] 2]
}
set clock_annotated 0
foreach origin {vcd clock} {
    if {[dict exists $clock_origins $origin]} {
        incr clock_annotated [dict get $clock_origins $origin]
    }
}

# design power by OpenSTA's groups
set scene [sta::cmd_scene]
set groups {total sequential combinational clock macro pad}
set result [sta::design_power $scene]
set summary [open $out/idle_groups.txt w]
puts $summary [format "%-14s %11s %11s %11s %11s" group internal_mw switching_mw leakage_mw total_mw]
foreach group $groups {
    set values [lrange $result 0 3]
    set result [lrange $result 4 end]
    puts $summary [format "%-14s %11.4f %11.4f %11.4f %11.4f" $group {*}[lmap value $values {expr {$value * 1e3}}]]
    dict set design $group [lindex $values 3]
}
close $summary

# every leaf instance, with its master
set table [open $out/idle_instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set sum 0.0
foreach inst [get_cells *] {
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    puts $table [format "%s\t%s\t%.6e\t%.6e\t%.6e\t%.6e" [get_full_name $inst] [get_property $inst ref_name] \
        $internal $switching $leakage $total]
    set sum [expr {$sum + $total}]
}
close $table

report_power -digits 4 > $out/idle_power.rpt

puts [format "activity: %d of %d pins from the VCD (%.2f%%)" [dict get $kinds vcd] $pins $share]
puts "register and macro clock pins by origin of activity: $clock_origins"
puts [format "power: total %.4f mW, instances sum to %.4f mW" [expr {[dict get $design total] * 1e3}] [expr {$sum * 1e3}]]
set ok 1
if {$share < 95.0} {
    puts [format "annotated share %.2f%% under 95%%" $share]
    set ok 0
}
if {$clock_annotated < $clock_pins} {
    puts "[expr {$clock_pins - $clock_annotated}] clock pins with activity from neither the VCD nor a clock"
    set ok 0
}
if {abs($sum - [dict get $design total]) > 1e-3 * [dict get $design total]} {
    puts "the instances do not add up to the design's total"
    set ok 0
}
puts "power-idle analysis: [expr {$ok ? {PASS} : {FAIL}}] on $flow/final.odb"
if {!$ok} {
    exit 1
}

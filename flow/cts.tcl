source flow/common.tcl
source flow/clock_report.tcl
load_checkpoint stitched

set block [ord::get_db_block]
set sram_lead 0.25
set bus_lead 1.0
source constraints/bus_offset.sdc
set bus_source [expr {([lindex $bus_offset 0] + [lindex $bus_offset 1]) / 2.0}]

estimate_parasitics -placement

# SRAM clock pins are taken off the tree and hung on it later, ahead of the
# registers, because the tree builder would balance them with the registers
set sram_pins {}
foreach inst [$block getInsts] {
    if {![string match RM_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            dict lappend sram_pins [$inst getName] [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}

# trees, leaves of at most eight sinks, the fanout limit of the library
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
    -distance_between_buffers 200 -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_register_arrival {clock} {
    report_checks -path_delay max > /dev/null
    set sum 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock==1"] {
        set sum [expr {$sum + [pin_arrival $pin max]}]
        incr count
    }
    expr {$sum / $count}
}

proc pin_centre {iterm} {
    lassign [$iterm getAvgXY] found x y
    list [expr {$x / 1000.0}] [expr {$y / 1000.0}]
}

proc insert_driver {name master net x y} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {int($x * 1000)}] [expr {int($y * 1000)}]
    $inst setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_out]
    $out setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    return $out
}

set core_mean [mean_register_arrival core_clk]
utl::info FLW 50 "core_clk registers at [format %.3f $core_mean] ns"

# the bus trees are delayed at their root until they are about 1 ns shorter
# than the core_clk tree, each step one buffer between the port and the root
foreach clock {fsb0_clk fsb1_clk} {
    set port_net [[$block findBTerm $clock] getNet]
    set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    set target [expr {$core_mean - $bus_lead}]
    for {set step 0} {$step < 20} {incr step} {
        set tree [expr {[mean_register_arrival $clock] - $bus_source}]
        if {$tree >= $target - 0.05} break
        set loads [$port_net getITerms]
        set out [insert_driver ${clock}_delay_$step sg13g2_buf_4 $port_net $x $y]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $out
        }
        estimate_parasitics -placement
    }
    utl::info FLW 51 "$clock tree [format %.3f $tree] ns after $step root buffers, target [format %.3f $target]"
}

# each SRAM gets a buffer on the core_clk tree net whose arrival is nearest
# the lead, among nets that can take one more load
set taps {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_*core_clk* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {[llength [$net getITerms]] > 8} continue
    set arrival [pin_arrival [get_pins [$inst getName]/X] max]
    lappend taps [list $net $arrival {*}[pin_centre [$inst findITerm X]]]
}
set buffer_delay 0.2
set count 0
dict for {name pins} $sram_pins {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [pin_centre [lindex $pin 0]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]
    set target [expr {$core_mean - $sram_lead - $buffer_delay}]
    set best ""
    set best_cost inf
    foreach tap $taps {
        lassign $tap net arrival tap_x tap_y
        set cost [expr {abs($arrival - $target) + (abs($tap_x - $x) + abs($tap_y - $y)) / 10000.0}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $tap
        }
    }
    set out [insert_driver sram_clock_buffer_$count sg13g2_buf_8 [lindex $best 0] $x $y]
    foreach pin $pins {
        [lindex $pin 0] connect $out
    }
    utl::info FLW 52 "$name clocked from [[lindex $best 0] getName] at [format %.3f [lindex $best 1]] ns"
    incr count
}

estimate_parasitics -placement
repair_clock_nets
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_arrivals $flow/cts_clocks.txt
check_supplies
write_checkpoint cts

# With scenes, all_registers -clock matches every scene's registers, so the
# clock arrival report of clock_report.tcl is replaced by one that selects
# the sinks of each clock by name. Late arrivals are those of the slowest
# scene and early ones those of the fastest.
# clock arrival at the sinks of each clock, registers and SRAM pins apart.
# Arrivals of the bus clocks include their source latency.
proc report_clock_arrivals {file} {
    report_checks -path_delay max > /dev/null
    set out [open $file w]
    puts $out [format "%-9s %-5s %-9s %6s %7s %7s %7s %6s" clock delay sinks count min max mean skew]
    foreach clock {core_clk fsb0_clk fsb1_clk cfg_clk} {
        set registers {}
        set macros {}
        # the clocks of each pin by name, since every scene has clock objects
        # of its own
        foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
            if {$clock ni [lmap object [get_property $pin clocks] {get_name $object}]} continue
            if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend macros $pin
            } else {
                lappend registers $pin
            }
        }
        foreach min_max {max min} {
            set all {}
            foreach group {registers macros} {
                set values {}
                foreach pin [set $group] {
                    set arrival [pin_arrival $pin $min_max]
                    if {$arrival ne ""} {
                        lappend values $arrival
                    }
                }
                if {![llength $values]} continue
                lappend all {*}$values
                lassign [spread $values] low high mean
                puts $out [format "%-9s %-5s %-9s %6d %7.3f %7.3f %7.3f %6.3f" $clock $min_max $group \
                    [llength $values] $low $high $mean [expr {$high - $low}]]
            }
            lassign [spread $all] low high mean
            puts $out [format "%-9s %-5s %-9s %6d %7.3f %7.3f %7.3f %6.3f" $clock $min_max all \
                [llength $all] $low $high $mean [expr {$high - $low}]]
        }
    }
    close $out
}

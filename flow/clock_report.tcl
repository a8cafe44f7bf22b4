# rising edge, the active one of every sink but the lockup latches
proc pin_arrival {pin min_max} {
    get_property $pin arrival_${min_max}_rise
}

proc spread {values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $sorted {
        set sum [expr {$sum + $value}]
    }
    list [lindex $sorted 0] [lindex $sorted end] [expr {$sum / [llength $sorted]}]
}

# clock arrival at the sinks of each clock, registers and SRAM pins apart.
# Arrivals of the bus clocks include their source latency.
proc report_clock_arrivals {file} {
    report_checks -path_delay max > /dev/null
    set out [open $file w]
    puts $out [format "%-9s %-5s %-9s %6s %7s %7s %7s %6s" clock delay sinks count min max mean skew]
    foreach clock {core_clk fsb0_clk fsb1_clk cfg_clk} {
        set registers {}
        set macros {}
        foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"] {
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

# one tester clock drives all four clock ports, under the name of each bus
# clock port so that the bus clocks keep their functional offsets
create_clock -name core_clk -period 40.0 [get_ports {core_clk cfg_clk}]
create_clock -name fsb0_clk -period 40.0 [get_ports fsb0_clk]
create_clock -name fsb1_clk -period 40.0 [get_ports fsb1_clk]

# The bus clocks arrive in the middle of their range, and the rest of the
# range is uncertainty between them and core_clk. A source latency range would
# also widen paths within one bus clock, whose partner shares the offset.
source constraints/bus_offset.sdc
set offset_mean [expr {([lindex $bus_offset 0] + [lindex $bus_offset 1]) / 2.0}]
set offset_range [expr {([lindex $bus_offset 1] - [lindex $bus_offset 0]) / 2.0}]
set_clock_latency -source $offset_mean [get_clocks {fsb0_clk fsb1_clk}]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
foreach bus {fsb0_clk fsb1_clk} {
    foreach {from to} [list core_clk $bus $bus core_clk] {
        set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [expr {0.25 + $offset_range}]
        set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold [expr {0.05 + $offset_range}]
    }
}
# each bus clock moves within the range on its own
foreach {from to} {fsb0_clk fsb1_clk fsb1_clk fsb0_clk} {
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [expr {0.25 + 2 * $offset_range}]
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold [expr {0.05 + 2 * $offset_range}]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

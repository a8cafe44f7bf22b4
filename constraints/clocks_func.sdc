create_clock -name core_clk -period 8.47 [get_ports core_clk]
create_clock -name fsb0_clk -period 8.47 [get_ports fsb0_clk]
create_clock -name fsb1_clk -period 8.47 [get_ports fsb1_clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]

# bus clocks come from the core PLL through the bus interfaces
source constraints/bus_offset.sdc
set_clock_latency -source -early [lindex $bus_offset 0] [get_clocks {fsb0_clk fsb1_clk}]
set_clock_latency -source -late [lindex $bus_offset 1] [get_clocks {fsb0_clk fsb1_clk}]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

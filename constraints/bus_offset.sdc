# bus clock arrival after core_clk, by corner
# signoff names the corner in SIGNOFF_ROLE, and the flow times the slow corner
set role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set role $::env(SIGNOFF_ROLE)
}
set bus_offset [dict get {slow {0.5 1.5} typical {0.3 1.5} fast {0.3 0.9}} $role]

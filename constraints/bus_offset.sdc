# bus clock arrival after core_clk, by corner
# signoff names the corner in SIGNOFF_ROLE. The flow repairs all corners in
# one session, so it takes the earliest and the latest arrival of any corner.
set role flow
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set role $::env(SIGNOFF_ROLE)
}
set bus_offset [dict get {flow {0.3 1.5} slow {0.5 1.5} typical {0.3 1.5} fast {0.3 0.9}} $role]

# The end of an incremental global routing after a change. A net that the
# change resized and then touched again can have its old route restored only
# in part from its guides (GRT-0304), and ripping it up can run a usage count
# below zero, which stops the routing (GRT-0228 in release 1.4's run, on
# g_skid[0].u_skid.incoming[10]). The design is then routed globally again as
# a whole: every net gets new guides, the detailed wires of the nets that the
# change left alone stay, and the nets whose wires the change destroyed are
# routed by the detailed router as before.
proc end_incremental_route {} {
    if {[catch {global_route -end_incremental -allow_congestion} message]} {
        utl::warn FLW 206 "incremental global routing stopped ($message); the design is routed globally again"
        global_route -allow_congestion
    }
}

First placement of the RTL
==========================

The flow placed the RTL of commit 3f2b81d with TRACKER_ENTRIES = 32. Timing
is at the slow corner with placement parasitics, ideal clocks, the 5% derates
and the clock uncertainty, in the functional constraints with scan_en free.

==================================  ==============================
synthesized cells                   39,174
buffers added by abc                7,851
cells without those buffers         31,323
cell area at the floorplan          565,741 um2 (ties included)
SRAM area                           1,293,683 um2
core                                2231.52 x 1489.32 um, 55.9%
die                                 2241.12 x 1496.88 um
channels                            305.1 um
scan flops, clock gates             5,668 sg13g2_sdfrbpq_1, 103
==================================  ==============================

Setup misses by 6.5 ns. The worst path starts at a way enable and runs 58
cells, through the choice of the victim way and its compare with the tracker,
into the wait bits and the clock gate of the defer-reply queues::

    Startpoint: u_decision.way_enable[4]$_SDFF_PN1_
    Endpoint: g_queue[1].u_defer.u_wait_gate.u_cell
    g_queue[1].u_defer.u_wait_gate.u_cell/GATE (sg13g2_slgcp_1)    8.00   14.45   -6.46 (VIOLATED)

Of 2,817 failing endpoints, 1,490 are in the queues, 1,096 in the tracker,
176 in the forwarding words and 34 in the register file. The L4 decision, the
victim compare and the retirement vector that clears the wait bits are in one
core cycle, about 14 ns of logic. This is not within reach of the flow, and
the RTL must split that cycle.

A trial of ``repair_timing -setup`` on an earlier placement took 351 s and
moved the worst slack from -6.52 to -4.72 ns. After legalization the clock
gate's GATE pin read -6.67 ns. Setup repair therefore stays out of the
placement stages until the RTL is within about 0.5 ns.

A trial global route of the timing-driven placement, with layer adjustments of
0.65 on Metal2, 0.5 on Metal3 and 0.15 above, took 993 s and ended with
congestion::

    [WARNING GRT-0115] Global routing finished with congestion.

It left 75 congested gcells (total overflow 84), at the east end of the
pseudo-LRU SRAM (x 1500 to 1600 um, y 200 to 540 um) and at the inner corner
of way 6 (x 690 um). Global placement then got ``-routability_driven`` as
well. On this design it took about as long, 5 to 6 minutes for the stage on
8 threads with other jobs on the machine, and changed timing little.

===========================  ================  ==========================
global placement             timing-driven     timing and routability
===========================  ================  ==========================
WNS, TNS (ns)                -6.637, -9187.9   -6.455, -9140.0
hold WNS, ideal clocks (ns)  -0.585            -0.604
RUDY congestion                                1.19
===========================  ================  ==========================

The routability-driven placement has not been routed yet, hold is not
repaired at this stage, and the scan chains were not stitched.

A later state of the RTL, not yet committed, placed with the same flow at
-2.633 ns WNS and -94.5 ns TNS (30,966 cells without the abc buffers, core
2239.68 x 1493.10 um). Its worst path runs from u_decision.view_forward to the
push flag of the snoop queue of bus 1, and the next worst are near -0.8 ns.

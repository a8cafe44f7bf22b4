Bus clock offset as uncertainty
===============================

The first repair after the clock trees ran setup repair at the slow corner and
then hold repair at all three corners with setup violations allowed. It left
the design far worse than it found it::

    [INFO RSZ-0046] Found 1502 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -1.175 | -364.354 | u_bus1.u_reset_sync.stage1$_DFF_P_/D
    [INFO RSZ-0032] Inserted 1935 hold buffers.

    wns max -5.032
    tns max -1504.929

The worst paths ran from the bus input ports to the bus registers. The bus
clocks carried their offset from core_clk as a source latency range (0.5 to
1.5 ns at the slow corner, 0.3 to 1.5 ns as the flow's envelope of all
corners). An input delay counted from the mean arrival then launched at the
late end of the range and was captured at the early end, and the reverse for
hold, so every path inside one bus clock lost the whole range twice::

    3.068    3.068   clock network delay (propagated)      launch, 1.5 ns source
    1.749   10.219   clock network delay (propagated)      capture, 0.3 ns source

The bus device shares the offset with the slice's bus registers, so only the
paths between a bus clock and core_clk see the range. The constraints now
give each bus clock the middle of its range as source latency, and the half
range as inter-clock uncertainty on top of the ordinary 0.25 ns (setup) and
0.05 ns (hold), in both directions between each bus clock and core_clk. The
two bus clocks move on their own, so between them the whole range applies.
Every path that crosses between the domains is still timed against both ends
of the range. Hold repair no longer runs with setup violations allowed.

==========================  ==================  ======================
after repair                range as latency    range as uncertainty
==========================  ==================  ======================
setup WNS, TNS (ns)         -5.032, -1504.9     -0.039, -0.160
hold WNS, TNS (ns)          -0.030, -0.037      -0.524, -32.171
setup endpoints found       316                 223
hold endpoints found        1502                676
hold buffers                1935                0
==========================  ==================  ======================

Hold repair inserted nothing in the second run and ended with
``[WARNING RSZ-0064] Unable to repair all hold checks within margin.`` The
remaining misses are at the fast corner, from core_clk registers into the bus
registers (``g_queue[0].u_defer.did[37]`` to ``fsb0_dfr_did[5]``, -0.505 ns)
and from scan_en into the bus registers' SCE pins (-0.524 ns), both against
0.65 ns of inter-clock hold uncertainty.

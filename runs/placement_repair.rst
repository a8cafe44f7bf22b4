Setup repair at placement
=========================

After the RTL work (commit 5463219, with the protocol corrections) the
placement stages reached WNS -0.779 ns at the slow corner, and the binding
chain was the same in every run: a victim tag register, the 32-entry tracker
compare, the retry and the tracker valid bits. The placement stages sized no
cell, so a weak gate left on a long net cost up to a nanosecond wherever it
landed.

A trial on that placed database ran one setup repair with a 0.05 ns margin::

    wns max -0.779
    [INFO RSZ-0094] Found 84 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 6 buffers.
    [INFO RSZ-0051] Resized 11 instances: 11 up, 0 up match, 0 down, 0 VT
    wns max 0.000

The repair now follows detailed placement in the flow. The placement of commit
828e1f4 (``make place``, build/flow_final, six threads) gives:

===========================  ==========  ==========
placed, slow corner          before      after
===========================  ==========  ==========
setup WNS (ns)               -0.779      0.000
setup TNS (ns)               -23.8       0.000
hold WNS, ideal clocks (ns)  not read    -0.585
design area (um2)            not read    2,047,642
===========================  ==========  ==========

The worst paths after repair (runs/placed_worst_paths.rpt) meet by 0.049 ns
and more: the L1 compare into the tracker's refusal flag, and the victim tag
through the tracker compare into a valid bit. The same flow ran in a fresh
clone under .ci/run in 14 minutes together with the other CI checks.

Hold is not repaired at placement; it is repaired after the clock tree.

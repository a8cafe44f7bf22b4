Clock trees of the first full pass
==================================

The tree stage builds the four trees with sg13g2_buf_4, _8 and _16, leaf
clusters of at most eight sinks and the root buffer sg13g2_buf_16. Arrivals
below are at the slow corner with placement parasitics and the 5% derates
(max is the late arrival, min the early one). Bus-clock arrivals include
their source latency.

The stock settings (clusters of 60 um, buffers every 100 um, the platform's
clock wire resistance) and three trials were run on the stitched database of
an earlier netlist:

=========================================  ==========  ==========  =========
core_clk registers and SRAM pins           min (ns)    max (ns)    skew (ns)
=========================================  ==========  ==========  =========
diameter 60, distance 100                  2.504       3.298       0.794
diameter 100, distance 200                 2.300       2.968       0.667
diameter 60, distance 100, Metal4 wires    2.536       3.181       0.645
diameter 100, distance 200, Metal4 wires   2.250       2.652       0.403
=========================================  ==========  ==========  =========

The last one was kept. The platform estimates clock wires at 2.49 ohm/um,
which is a Metal2 wire, while the trunks run on Metal4 (0.63 ohm/um). Every
stage now estimates clock wires as Metal4. Without that the repair stage read
3.05 ns at ``u_regfile.u_req_sync.stage1``, behind a leaf buffer 1.2 mm
from its parent.

The tree builder put the SRAM clock pins on one tree with the clock gates and
balanced them with the registers. They are now taken off before the tree is
built, and each SRAM then gets an sg13g2_buf_8 on the tree net whose arrival
is nearest 0.25 ns ahead of the registers' mean. The bus trees are small (106
sinks), so sg13g2_buf_4 cells are added at their root, one at a time, until
the tree is 1 ns shorter than the core_clk tree. On the working-tree RTL::

    [INFO FLW-0050] core_clk registers at 2.365 ns
    [INFO FLW-0051] fsb0_clk tree 1.336 ns after 6 root buffers, target 1.365
    [INFO FLW-0051] fsb1_clk tree 1.401 ns after 7 root buffers, target 1.365

=============================  ==========  ==========  =========  =========
late arrival                   min (ns)    max (ns)    mean (ns)  skew (ns)
=============================  ==========  ==========  =========  =========
core_clk registers             2.146       2.712       2.377      0.567
core_clk SRAM pins             2.043       2.145       2.104      0.102
core_clk, all sinks            2.043       2.712       2.375      0.669
fsb0_clk (with 0.9 ns source)  2.258       2.269       2.262      0.011
fsb1_clk (with 0.9 ns source)  2.324       2.340       2.332      0.016
cfg_clk                        0.497       0.509       0.502      0.011
=============================  ==========  ==========  =========  =========

The SRAM pins lead the registers by 0.27 ns, and the bus trees are 1.0 and
0.95 ns shorter than core_clk's. The register tree itself spreads by
0.57 ns, so with the SRAM lead the core_clk skew over all sinks is 0.67 ns,
over the 0.6 ns limit, and the latest register is 12 ps over the 2.7 ns
insertion limit. Both come from the spread of the register tree, which is the
next thing to tighten.

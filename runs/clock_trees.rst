Clock trees
===========

Trees split at the spine
------------------------

The first full pass built the core_clk tree from one root over the whole
core. Its placement estimate looked fine, but the SRAMs block Metal1 to
Metal4, so every branch between the upper and the lower channel ran around
an end of the spine once routed: 1.46 ns of skew and 3.67 ns of insertion
after routing (records below).

The tree stage (flow/cts.tcl) now builds core_clk in two halves:

* core_clk_root, an sg13g2_buf_16 beside the port in the south gap, drives
  core_clk_lower at the centre of the lower half's sinks, and
  core_clk_slot_south below the spine's slot, which drives core_clk_upper
  above it. The two slot buffers are placed FIRM on the slot's axis.
* Each half, each bus clock, cfg_clk and each of the 103 clock gates' outputs
  is a root of its own for the tree builder (108 roots), with leaves of at
  most eight sinks.
* The earlier half gets sg13g2_buf_4 cells at its root until the means of
  the two halves meet.
* Each SRAM gets an sg13g2_buf_8 on a tree net of its own half, near its
  pins, whose arrival is nearest 0.25 ns before the registers' mean.
* Balancing: each leaf buffer, each clock gate, each register beside a buffer
  and each SRAM buffer is a unit. An early unit gets sg13g2_buf_2 cells ahead
  of its input, about 0.1 ns each; in the first round only, a late unit is
  moved to an earlier net of its half within 400 um that has room for a load.
  The target is the mean of all core_clk registers before the first round,
  and 0.25 ns ahead of it for the SRAM pins.
* The bus trees get buffers at their root until they are 1 ns shorter than
  the core_clk tree, cfg_clk's until it is as long.

Three things found on the way, each on the stitched database of the
placement of this RTL:

* The tree builder builds a tree below a clock gate only if the gate's output
  is named as a root. Without the 103 gate outputs in the list, 3,456
  registers hung unbuffered on their gates (13.8 ns late).
* With the gate outputs as roots, nothing balances them against the rest:
  registers behind the two 512-sink wait gates of the defer queues arrived at
  2.18 ns, those beside the gates in the lower half at 1.57 ns.
* Moving late units in every round did not converge (the mean rose from 1.82
  to 1.97 ns and the worst unit ended 0.62 ns off), because each move added
  a load to a shared net. Moves are now made in the first round only.

The 10 um slot of the plan was partly covered in every global-routing cell,
so the router took the trunk around the spine's west end: at global route
core_clk_upper's input arrived 0.86 ns after the slot buffer's output. The
slot is now 30 um (see the specification's floorplan), and clock wires run on
Metal4 and Metal5, whose resistance the tree estimate assumes; before that
the global router put them mostly on Metal2 and Metal3 (303 and 205 mm of
guides, against 20 and 12 mm on Metal4 and Metal5).

The placement of this RTL also put ten fsb1 defer-reply registers at x = 640
um, 1,600 um from their clock port, which made the fsb1 tree 1.36 ns long
before any root buffer. place_detail.tcl now moves bus-clock registers that
lie beyond the spine's end back along their row to 30 um outside it (10 were
moved), and the fsb1 tree came to 0.89 ns.

Result of the tree stage (``make cts``, working tree after commit f4c7f11,
twelve threads), slow corner, placement parasitics with the clock wires on
Metal4, derates included, bus clocks with their 0.9 ns source latency::

    [INFO FLW-0057] core_clk registers above 1.771 ns, below 1.863 ns
    [INFO FLW-0057] core_clk registers above 1.897 ns, below 1.863 ns
    [INFO FLW-0059] balance round 0: mean 1.875 ns, worst unit 0.755 ns off, 192 delayed, 13 moved earlier
    [INFO FLW-0059] balance round 1: mean 1.875 ns, worst unit 0.375 ns off, 22 delayed, 0 moved earlier
    [INFO FLW-0059] balance round 2: mean 1.875 ns, worst unit 0.289 ns off, 0 delayed, 0 moved earlier
    [INFO FLW-0050] core_clk registers at 1.918 ns
    [INFO FLW-0051] fsb0_clk tree 0.919 ns after 3 root buffers, target 0.918
    [INFO FLW-0051] fsb1_clk tree 0.886 ns after 2 root buffers, target 0.918
    [INFO FLW-0051] cfg_clk tree 1.844 ns after 11 root buffers, target 1.888

    clock     delay sinks      count     min     max    mean   skew
    core_clk  max   registers   5692   1.771   2.177   1.933  0.406
    core_clk  max   macros        36   1.602   1.911   1.700  0.309
    core_clk  max   all         5728   1.602   2.177   1.932  0.575

The balancing added 541 sg13g2_buf_2 cells. The figures after routing are in
runs/full_pass.rst.

Earlier trials (first full pass)
--------------------------------

The tree stage then built the four trees with sg13g2_buf_4, _8 and _16, leaf
clusters of at most eight sinks and the root buffer sg13g2_buf_16, from one
root for each clock. The stock settings (clusters of 60 um, buffers every
100 um, the platform's clock wire resistance) and three trials were run on
the stitched database of an earlier netlist:

=========================================  ==========  ==========  =========
core_clk registers and SRAM pins           min (ns)    max (ns)    skew (ns)
=========================================  ==========  ==========  =========
diameter 60, distance 100                  2.504       3.298       0.794
diameter 100, distance 200                 2.300       2.968       0.667
diameter 60, distance 100, Metal4 wires    2.536       3.181       0.645
diameter 100, distance 200, Metal4 wires   2.250       2.652       0.403
=========================================  ==========  ==========  =========

The last one was kept, and its settings are still those of each tree. The
platform estimates clock wires at 2.49 ohm/um, which is a Metal2 wire, while
the trunks were meant to run on Metal4 (0.63 ohm/um).

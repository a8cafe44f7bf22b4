First pass from placement to GDS
================================

The whole flow was run once on the working-tree RTL after commit bb27975,
with TRACKER_ENTRIES = 32 and eight threads at most, on a machine shared with
other jobs. Synthesis gave 39,310 cells (31,047 without the buffers of abc).
The stages after detailed placement are scan stitching, clock trees, timing
repair, global routing with antenna repair, filler and detailed routing, and
the final stage, which extracts parasitics and writes the database, DEF,
netlist and GDS.

Placement timing is at the slow corner with ideal clocks. From the tree on,
the slow, typical and fast corners are loaded together, with propagated
clocks and scan_en free, so that the shift paths are timed as well.

=====================  ==============  ==============  ================  ==========
stage                  setup WNS (ns)  setup TNS (ns)  hold WNS (ns)     overflow
=====================  ==============  ==============  ================  ==========
detailed placement     -0.591          -27.164         -0.887 (ideal)
timing repair          -0.039          -0.160          -0.524
global route           -4.917          -1400.627       -1.576            0
routed, extracted      -4.795          -848.482        -0.698
=====================  ==============  ==============  ================  ==========

Global routing took 4.5 minutes with a derating of 0.3 on Metal2 to Metal5
and ended without overflow::

    Metal2          377576        159337           42.20%             0 /  0 /  0
    Metal3          440023        227069           51.60%             0 /  0 /  0
    Metal4          376642         72997           19.38%             0 /  0 /  0
    Metal5          461227        136439           29.58%             0 /  0 /  0

Antenna repair inserted jumpers in three rounds (283, then 97 and 4
violations) and left none at global route.

Setup fell from -0.04 to -4.9 ns between the placement estimate and the
global routes. Global routing used 5.31 m of wire against 3.6 m of placed
half-perimeter, because nets between the upper and lower channels run around
the SRAM spine. The worst path starts on a core_clk register whose clock
passes a 0.695 pF net from ``clkbuf_4_15_0_core_clk_regs`` at (1247, 480) um
to four buffers near (1580, 1080) um, a 2.49 ns stage. Data nets were hit in
the same way (an sg13g2_o21ai_1 driving 0.175 pF, 2.2 ns).

A repair at global route was tried on a copy of this database (repair_design,
setup repair, detailed placement and incremental global routing, 12 minutes
on two threads)::

    worst slack max -4.92    before
    worst slack max -3.77    after repair_design (183 buffers)
    worst slack max -1.79    after setup repair and incremental routing
    worst slack min -1.58

The global route stage now runs that repair. This pass was routed from the
database before it, so its detailed routing, final database and GDS do not
include the repair.

A second trial on two threads set the derating to 0.65 on Metal2, 0.5 on
Metal3 and 0.15 above. It had not removed the overflow after 42 extra
iterations (17 minutes) and was stopped, so the flat 0.3 stays.

Detailed routing
----------------

Fill cells (sg13g2_fill_1 to _8, no decap) were placed first, 94,354 of them.
The router took 63.5 minutes on six threads, with other routing jobs on the
machine, and converged in five iterations::

    [INFO DRT-0199]   Number of violations = 27376.
    [INFO DRT-0199]   Number of violations = 11316.
    [INFO DRT-0199]   Number of violations = 10299.
    [INFO DRT-0199]   Number of violations = 245.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 4432319 um.
    Total number of vias = 362752.

check_antennas on the routed wires still finds violations, which a repair
on the routed database and another incremental route must clear::

    [INFO ANT-0002] Found 38 net violations.
    [INFO ANT-0001] Found 42 pin violations.

Final database
--------------

The final stage extracts parasitics with the kit's rules and times the three
corners. Worst slack by corner (ns) and the path group that sets it:

=========  =====================  ===========================
corner     setup                  hold
=========  =====================  ===========================
slow       -4.795 (core_clk)      -1.238 (path delay group)
typical    -0.403 (core_clk)      -0.658 (core_clk)
fast        0.791 (core_clk)      -0.698 (core_clk)
=========  =====================  ===========================

The slow-corner hold miss in the group of set_max_delay paths is not in
report_wns, which gives -0.698 ns, and was not looked into.

Hold repair added 789 cells (hold*, listed in hold_cells.txt of the flow
folder), 12,884 um2 or 1.58% of the standard-cell area without fill.

The routed clock trees are much longer than the tree stage estimated, again
from routes around the SRAMs::

    clock     delay sinks      count     min     max    mean   skew
    core_clk  max   registers   5633   2.210   3.666   2.477  1.456
    core_clk  max   macros        36   2.088   2.591   2.225  0.503
    fsb0_clk  max   registers    106   2.254   2.270   2.262  0.017
    fsb1_clk  max   registers    106   2.297   2.389   2.360  0.092

The core_clk registers spread by 1.46 ns and reach 3.67 ns, against 0.6 and
2.7 ns. The SRAM pins still lead the registers' mean by 0.25 ns.

The GDS was streamed with the kit's layer map (pins on datatype 2, labels on
25), 326 cells and no empty or unplaced cell. runs/routed.png shows the
routed block.

Open after this pass:

- the core_clk tree across the SRAM spine, which sets both the setup and the
  hold misses (the repair at global route is not yet through routing)
- hold between core_clk and the bus registers at the fast corner, on
  endpoints that also have only 0.11 ns of setup slack at the slow corner
- antenna violations on 38 routed nets
- the scan chains, not yet shifted in simulation, and metal density fill

Sign-off on this pass
---------------------

``signoff run signoff/khovsgol_sf.toml -j 8 --out build/signoff/full`` was
started on the final database and GDS. The checks that had ended 10 minutes
in::

    FAIL  structure    3 of 6 items passed, 44 s
    PASS  placement    3 of 3 items passed, 55 s
    FAIL  antenna      0 of 1 items passed, 100 s
    FAIL  crossings    3 of 4 items passed, 139 s
    PASS  equiv        6 of 6 items passed, 158 s
    PASS  grid         7 of 7 items passed, 184 s
    FAIL  electrical   1 of 19 items passed, 200 s
    FAIL  slack        18 of 30 items passed, 207 s
    PASS  exceptions   3 of 3 items passed, 428 s
    FAIL  clocks       18 of 25 items passed, 429 s
    PASS  constrained  19 of 19 items passed, 429 s
    FAIL  gatesim      10 of 24 items passed, 430 s
    PASS  sdc          23 of 23 items passed, 508 s

The misses that belong to the back end:

- structure: the five lockup latches (scan_lockup_0 to _4) are not yet
  allowed in the configuration.
- antenna: 37 nets, the worst at a ratio of 247 against 200.
- electrical: 463 pins over the slew limit and 141 over the capacitance
  limit at the slow corner (the repair at global route is meant for these),
  and clkbuf_0_fsb1_clk drives 16 sinks against the fanout limit of 8.
- slack: setup -6.13 ns at the slow corner (``forward`` into the snoop queue
  slots), hold -0.67 ns in the functional mode on the scan hop into
  ``err_uncorrectable``, and up to -1.89 ns in scan shift from cfg_clk
  registers into core_clk registers.
- clocks: in scan shift cfg_clk drives its registers 2.0 ns before core_clk's
  (cfg_addr[3] at 0.44 ns, mean 2.44 ns), because the cfg_clk tree was left
  short. In shift both ports carry one test clock, so the cfg_clk tree must be
  delayed at its root like the bus trees, to the core_clk insertion.
  err_uncorrectable's register is clocked 1.08 ns after the mean of the port
  registers.

gatesim failed the same tests on the synthesized and on the final netlist,
so the fault is not in the back end. The netlist was synthesized from an
earlier state of the working tree than the one the testbench passed on, which
is the likely cause, and this was not checked further.

The routing check, 12 minutes in, failed on the router's min-area rule
(8,051 shapes on Metal2, 1,262 on Metal3, 476 on Metal4) and noted that no
wire had a patch::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The final stage wrote the database after extraction. It now writes the
database, DEF and netlist before it, which has not been run yet. The same
check also found eight Metal2 spacing markers near
``g_queue[0].u_defer.entry[22]``, three NS_Metal markers and one short
between VDD and VSS on Metal4 at (1307.065, 748.970) um, which is still to
be traced. The rtl check failed on 2,745 registers for the same reason as
gatesim.

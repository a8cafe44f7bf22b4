Full pass on the frozen RTL
===========================

The whole flow ran on the RTL of commit e2b3956 (unchanged since), with the
flow of the working tree after commit b29cb1d and the slot blockage described
below. Synthesis gave 41,337 cells, 32,567 without the buffers of abc.
Placement to global routing ran on six threads, detailed routing on eight, on
a machine that also ran a second flow.

What changed since the first full pass
--------------------------------------

* Clock trees split at the spine, balanced gated branches, the 30 um slot,
  clock wires on Metal4 and Metal5, bus-clock registers kept at their end
  (runs/clock_trees.rst).
* The stages after the tree time each corner as a scene of its own with that
  corner's bus-clock offsets (flow/scenes.tcl). With one set of offsets for
  all corners the repair stage saw 0.6 ns more hold requirement at the fast
  corner than sign-off does, and left -0.638 ns on core-to-bus paths
  (g_queue[0].u_defer.did to fsb0_dfr_did) that setup at the slow corner
  would not let it buffer. With the scenes it met hold with 75 buffers.
  scan shift is not a scene: the sign-off SDC helper that sets the port
  budgets serves one clock set at a time (reading shift.sdc as a second mode
  stopped in it), so the scenes keep scan_en released as before.
* A placement blockage over the slot. Without it the placer put cells in the
  10 um strip of rows left in the slot (an sg13g2_xnor2_1 of the path from
  plru_read_word[3] at (1129.9, 861.8) um), whose nets then had to enter the
  slot past the SRAM pins of way 5 and the pseudo-LRU macro.

Two placements of the same netlist, one without and one with the slot
blockage, through global routing (slow corner, global-route parasitics):

==============================  ==================  ==================
stage                           without blockage    with blockage
==============================  ==================  ==================
placed setup WNS (ns)           0.000               0.000
tree: core_clk skew (ns)        0.575               0.420
repaired setup WNS (ns)         0.000               -0.162
global route, before repair     -4.088 (TNS -518)   -2.565 (TNS -178)
global route, after repair      -1.836 (TNS -107)   -1.293 (TNS -18.7)
hold after repair (ns)          0.000               0.000
==============================  ==================  ==================

The one without the blockage was routed too (46 minutes on eight threads, no
router violations, 53 antenna nets) and read -1.637 ns of setup and
-0.068 ns of hold once extracted. The one with the blockage is the pass of
record.

Repair at global route with a maximum wire length of 500 um was tried on the
first of the two: 2,547 buffers on 1,419 long nets took setup from -4.09 to
-2.72 ns, but after setup repair and incremental routing it read -5.40 ns,
because the buffers sit on straight lines through the spine and the router
then detoured the wires between them (a sg13g2_buf_1 drove 0.715 pF). It was
not kept.

Pass of record
--------------

Placement to global routing (``make global_route``, six threads) took
26 minutes. Global routing ended without overflow::

    Metal2          383158        153875           40.16%             0 /  0 /  0
    Metal3          448165        224672           50.13%             0 /  0 /  0
    Metal4          381769         72244           18.92%             0 /  0 /  0
    Metal5          468850        137445           29.32%             0 /  0 /  0

Antenna repair at global route left no violation there. Fill cells (95,496,
no decap) were placed before detailed routing, which took 45 minutes on
eight threads and converged in five iterations::

    [INFO DRT-0199]   Number of violations = 25380.
    [INFO DRT-0199]   Number of violations = 10359.
    [INFO DRT-0199]   Number of violations = 10206.
    [INFO DRT-0199]   Number of violations = 241.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 4358091 um.
    Total number of vias = 371902.

check_antennas on the routed wires found 38 nets (41 pins) over the ratio.
The final stage (``make final ECO=0``) wrote the database, DEF and netlist,
then extracted with the kit's rules and timed each corner as a scene::

    wns max -0.757
    tns max -66.135
    wns min -0.037
    hold cells 38, 621 um2 of 830159 um2 standard cells (0.07%)

The GDS has 325 cells and no error (``make gds``); runs/routed.png shows it.

The routed worst path at the slow corner in the flow runs from the tracker's
valid bits through a chain of eighteen two-input gates into the snoop queue
of bus 1 (u_tracker.valid[5] to g_queue[1].u_snoop.entry[5] at global
route).

The engineering-change stage
----------------------------

flow/eco.tcl repairs antennas, setup and hold on the routed database with
extracted parasitics and reroutes only what changed. It was run on the
routed database without the slot blockage: extraction read -1.637 ns of
setup and -0.068 ns of hold, the repair resized 172 cells and added 34 hold
buffers, and the router then stopped with DRT-1010 on wires it could not
read back (non-orthogonal segments at off-track pins of the SRAMs and of the
ports, 51 nets). The stage now also reroutes every net on an SRAM pin or a
port; that second run rerouted 3,594 nets and was stopped after 25 minutes
in the router's first iteration (550,341 violations at 90%) to free the
machine for the sign-off run. The stage is therefore off by default
(``ECO=0``) and the final views come from the routed database.

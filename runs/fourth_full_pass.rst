Fourth full pass
================

The frozen RTL (commit e2b3956) taken from the third pass's stitched
database (build folder flow5: the same synthesis, floorplan, power grid,
placement and scan chains) through new clock trees, repair, routing, the
change stage and the final views, with the scripts of commit 0a3010a. Each
stage ran by itself: the tree in build folder flow7c (two threads), the
repair after it in flow7, global routing on four threads and detailed
routing, extraction, the change stage and the final views on eight in
flow7g, beside other runs on the same machine. The flow reads only the
functional constraints.

What changed since the third full pass
--------------------------------------

* **Clock trees (flow/cts.tcl).** In the third pass the registers behind the
  two wait-queue clock gates (g_queue[*].u_defer.u_wait_gate, 515 registers
  each, trees four and five deep) arrived 0.31 and 0.37 ns after the mean,
  since the gates hung on leaves and no earlier net lay within 150 um. A
  clock gate or an SRAM's buffer more than 0.15 ns late that finds no such
  net may now take one within 400 um of its driver and 500 um of half
  perimeter, where the unit and the driver lie on the same side of the spine
  (both below or both above it). Both wait gates moved to the lower half's
  root net (249 and 320 um away), and sram_clock_buffer_7 (g_way[7]) to a
  net 300 um away. At the tree stage the core_clk registers spread 0.225 ns
  (0.442 ns in the third pass) and all core_clk sinks 0.432 ns (0.649 ns).
* **A second repair round after global routing (flow/global_route.tcl).**
  The design is routed again after repair, and the new routes differ from
  those the repair saw: after the first round the worst path ran through a
  sg13g2_buf_2 driving a route of 568 fF (-1.949 ns). Repair now runs again
  on the new routes and the design is routed once more: -0.426 ns.
* **Hold cells of the change stage beside their loads (flow/eco.tcl).** Hold
  repair puts a delay cell halfway between the driver and its loads; in the
  third pass one such cell drove 155 fF and took 1.6 ns of the worst path.
  Delay cells that the change stage adds now move to the centre of their
  loads when these lie more than 40 um away, and slew, load and hold are
  repaired again. On the third pass's routed database alone (build folder
  flow5e3) this took the final views from -0.372 to -0.332 ns; the path
  through the delay cell left the list and the next one, into
  g_way[0].u_slice.merge_select, became the worst.

Stages
------

==============================  ==========  ==========  ==========
stage (slow corner)             setup WNS   setup TNS   hold WNS
==============================  ==========  ==========  ==========
placed (third pass)             -0.044      -0.044      (ideal)
repaired after the tree         0.000       0.000       0.032
global route, before repair     -3.259      -210.181    -0.114
global route, first repair      -1.949      -39.484     -0.003
global route, second repair     -0.426      -6.081      -0.041
routed, extracted               -0.419      -8.910      -0.055
estimate after the change       0.000       0.000       0.032
final, extracted again          -0.166      -1.462      0.030
==============================  ==========  ==========  ==========

Hold figures are those with each corner's own bus offsets. Global routing
ended without overflow (Metal2 41.5%, Metal3 51.6%, Metal4 18.8%, Metal5
30.2%); on its estimate the core_clk registers spread 0.233 ns and all
core_clk sinks 0.452 ns. Detailed routing converged to no violation in 61
minutes. The change stage (33 minutes) read -0.419 ns, buffered three SRAM
pins that repair had left over their limits (none was left), repaired
setup and hold to an estimate of 0.000 ns, moved 16 of its delay cells
beside their loads (a second round found none to move), rerouted 1,020
nets to no violation; the first antenna check after it found pins over the
ratio, diodes cleared them and the second check found none, so the antenna
buffers were not needed. The GDS has
327 cells and no error.

The final views have 727 cells listed by hold repair, 11,852 um2 of
869,152 um2 of standard cells (1.36%). The flow's own report there still
shows one fanout of 11 at wire50473/X, whose net carries antenna diodes,
and one SRAM input at its slew limit (g_way[5] B_BIST_DIN[2], 0.60 ns).

Worst endpoints of the final views (flow, slow corner): u_tracker.l2_refused
from compare_line[18] (-0.166 ns); g_queue[0].u_defer.waiting[*][16] from
g_queue[0].u_defer.g_slot[11].offset[2] (-0.164 to -0.141 ns), registers
now clocked earlier behind the wait gate; the enable of both wait gates
from u_bus0.u_reset_sync.stage2 (-0.083, -0.082 ns).

Setup repair on the final database, tried
-----------------------------------------

To reach the last misses from the final database, setup repair was tried
on it with the extracted parasitics read for each corner and nothing
estimated (a probe script, not in the flow). openroad stopped with a
segmentation fault in both versions tried: with pin swapping, in the
global router's dirty-net callback (no global routing was loaded); with a
global routing started incrementally and pin swapping skipped, in the
buffer-removal move's slew estimate. A change round there needs the
project's own sizing and buffer moves, checked against the extracted
parasitics, and the incremental routing of eco.tcl; it is not written yet.


Sign-off run
------------

``signoff run signoff/khovsgol_sf.toml -j 8 --out build/signoff/fourth``
on this pass's final database, netlist and GDS, with the third pass's
pending list (70 minutes, most of it in drc; output in
runs/signoff_fourth_pass.txt, each line cut at 300 characters). It ended::

    SIGNOFF FAIL khovsgol_sf (not signed off): 27 passed; failed:
    electrical, record; open: slack; not applicable: frozen, rebuilt,
    levels, faults

* electrical: two pins at the slow corner, in both modes: the slew at
  g_way[5].u_sram.u_macro/B_BIST_DIN[2] is 0.5959 ns against 0.5952 ns, and
  g_way[7].u_sram.u_macro/A_DOUT[11] drives 69.17 fF against 64 fF. No
  other slew, load or fanout miss. Both now stand in signoff/pending.
* slack: setup -0.166 ns at the slow corner in func, 25 of 12,890
  endpoints, 1.462 ns in all (compare_line[18] into u_tracker.l2_refused).
  Hold misses at the fast corner on one endpoint, the input
  mem_cpl_addr[13] into u_tracker.cpl_line[10]: -0.005 ns in func, -0.006
  ns in shift; the flow's view read +0.040 ns there, and that path has
  3.2 ns of setup slack at the slow corner. Hold is met at the slow and
  typical corners in both modes.
* record: the main figures moved from runs/signoff.csv (setup -0.373 to
  -0.166 ns, excepted endpoints 322 to 318).
* drc, lvs, routing, ir, antenna, clocks, crossings, power and every other
  check pass.

Figures of the run: setup_slack_ns -0.16626, hold_slack_ns -0.006006,
cell_area_um2 8.7021e+05, wire_length_um 4.4131e+06, power_mw 74.76,
timed_endpoints 26138, exceptions 10.


The run was made again with this list of pending rows and ``--record``
(``-j 14 --out build/signoff/full``, 61 minutes; output in
runs/signoff_fourth_pass_record.txt, cut as above; runs/signoff.csv
rewritten by it). It ended::

    SIGNOFF OPEN khovsgol_sf (not signed off): 27 passed; open: slack,
    electrical; not applicable: frozen, rebuilt, levels, faults, record

with the same figures.

The project's checks on this pass's final database and netlist:

* check-hold-typical: PASS, +0.013 ns in func at fsb0_dfr_did[0], +0.007
  ns in shift at u_tracker.cpl_line[10].
* check-hold-area: PASS, 789 cells named by hold repair, 12,933.0 of
  869,152.0 um2 (1.49%); 724 of the 727 cells that the stages listed are
  there (1.36%).
* check-skew: PASS at every corner: core_clk at the slow corner 0.445 ns
  with the SRAM pins and 0.290 ns without, insertion 2.000 ns (third pass
  0.654, 0.477 and 2.201 ns); typical 0.283 ns, fast 0.195 ns. The SRAM
  pins lead the registers by 0.165 ns at the slow corner, less than the
  plan's 0.25 ns (third pass 0.228 ns): the late SRAMs g_way[0] and g_way[3]
  found no earlier net on their side of the spine. The bus registers are
  clocked 1.029 ns (fsb0) and 1.027 ns (fsb1) ahead of core_clk at the slow
  corner; cfg_clk insertion 1.747 ns.
* check-scan-shift: PASS, eight chains of 742 or 743 flops, no wrong bit.
* check-xprop: PASS, 847 samples, no unknown control output (on the
  synthesized netlist, the same as the third pass's).

A rebuild from a clean checkout
-------------------------------

``make signoff THREADS=6`` in a fresh clone of commit 7275cd2 (the third
pass's scripts), in an empty build folder, beside this pass's runs on the
same machine (fifteen cores, up to about nineteen threads asked in all).
It started at 01:21:48 and wrote the GDS at 04:42:17, 3 hours 20 minutes
from synthesis to GDS. The synthesized netlist is byte for byte that of the
earlier passes, and the final views give the third pass's figures exactly
(-0.372 ns, -1.415 ns in all, hold +0.024 ns with each corner's offsets,
design area 2,162,152 um2) although detailed routing and the change stage
ran on six threads there and on twelve in the third pass.

Its sign-off run (``-j 6``) ended::

    SIGNOFF OPEN khovsgol_sf (not signed off): 28 passed; open: slack; not
    applicable: lock, frozen, rebuilt, levels, faults

the third pass's verdict with its pending list, the lock check not
applicable because the clone had no locked copy beside it to compare with.
Of the project's checks hold-typical, hold-area, xprop and scan-shift
passed and skew failed at the slow corner, as in the third pass. The whole
command returned 2 (the skew check) after 16,493 seconds, 4 hours 35
minutes: 3 hours 20 minutes to the GDS, about 70 minutes of sign-off and 5
of the project's checks.

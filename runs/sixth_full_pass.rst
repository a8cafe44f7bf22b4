Sixth full pass
===============

The frozen RTL (commit e2b3956) taken from synthesis to GDS by ``make gds
FLOW_DIR=build/flow9 THREADS=8`` in an empty build folder, with the scripts of
commit 34bbe1b up to the change stage and its extraction. The closing change
stopped there (below) and ran again with flow/eco_close.tcl as committed in
f467aa9 less its step for overloaded buffers, which was added after this run;
the final views and the GDS followed. The pass mends the first four findings
of the closure issue: tie cells are shared, the stages after the tree time
both modes at the three corners, the flow's final figures are set beside
sign-off's, and the closing change repairs slew to the flow's own 1 ns
target. Its whole sign-off run ends SIGNOFF FAIL on two items (setup at the
slow corner on one endpoint, and 13 buffers over their load limit), so the
block was not signed off on that run. The closing change, run a second time on
its own extraction (below, commit fab2c55), closed both: the pass with both
closing changes is the pass of record, SIGNOFF PASS in both modes at the
three corners with setup +0.0656 ns and hold +0.03225 ns.

Tie cells and the outline
-------------------------

The floorplan no longer gives every tied pin a cell of its own. It counts one
tie cell for every eight loads of each constant (976 cells, 7,083 um2), and
placement first ties each load, then shares the cells among neighbouring
loads: at most eight loads a cell (the cells' default_max_fanout in Liberty),
in a group whose width plus height is at most 50 um, with the cell at the
group's centre.

======================================  =================  ======================
figure                                  fifth pass         sixth pass
======================================  =================  ======================
tie cells after placement               7,684              1,448
tie cell area (um2)                     55,767             10,509
tie cells in the final netlist          6,777 (tiehi)      1,326 tiehi, 119 tielo
cell area that sizes the outline (um2)  599,135            550,451
core (um)                               2251.68 x 1500.66  2222.40 x 1481.76
die (um)                                2261.28 x 1508.22  2232.00 x 1489.32
die area (um2)                          3,410,507          3,324,162
standard cells, final (um2)             869,606            803,264
======================================  =================  ======================

The die is within the specification's goal of 3,360,000 um2 (sign-off's goals
check, below). The floorplan's own line::

    [INFO FLW-0012] cells 550451 um2, macros 1293683 um2, core 2222.40 x 1481.76 um, utilization 56.0%
    [INFO FLW-0100] tie cells shared: 1431 kept, 0 added, 6236 removed; widest group 50.0 um (width plus height)

The slot between the spine's columns keeps its 30 um. Its rows are now
removed (123 rows) rather than blocked, because the power grid's check found
unconnected rows there with the smaller outline.

Stages
------

==========================================  ==========  ==========  ==========
stage (worst of the six scenes)             setup WNS   setup TNS   hold WNS
==========================================  ==========  ==========  ==========
detailed placement (slow, ideal clocks)     -0.015      -0.015      n/a
repair after the tree                       -0.196                  -0.200
global route, before repair                 -2.127      -130        -0.183
global route, after the second repair       -0.321      -4.446      0.000
global route, after antenna repair          -0.272      -4.572      0.000
routed, extracted                           -0.805      -27.393     -0.001
change stage (estimates)                    -0.144      -0.144      0.000
closing change: extracted, before           -0.288      -0.661      +0.014
closing change: sizing, round 1             -0.272      -0.272
closing change: sizing, round 2             -0.072      -0.072
closing change: sizing, round 3             -0.066      -0.066
closing change: sizing, round 4             -0.072      -0.072
closing change: buffering round             -0.066      -0.066
closing change: after hold repair           -0.066      -0.066      +0.032
final, extracted again                      -0.117      -0.117      +0.032
==========================================  ==========  ==========  ==========

Setup binds at the slow corner in func. The hold figures are the worst of the
six scenes, each with its own corner's bus offsets. Global routing ended
without overflow, and detailed routing without violation (370,182 vias).

Run times (eight threads): synthesis 14:11 to 14:13, floorplan to detailed
placement and stitching to 14:21, clock trees to 14:26, repair to 14:34,
global routing to 15:01, detailed routing to 15:50, extraction to 15:52, the
change stage to 16:42 and its extraction to 16:43. The first closing change
stopped at 16:58 (below); the second ran from 17:01 to 17:38, the final views
to 17:47 and the GDS to 17:48.

The closing change
------------------

The first run of the closing change stopped in repair_design::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place26762/X' and net 'net26756' at grid (1170000, 1126800): found route to 1 pins, expected 4

The change stage's incremental routing leaves global guides that reach only
some of a net's pins. The closing change now estimates the nets that it adds
from placement, and reads the extracted parasitics again for every other net.
A buffering round was added for the endpoints that sizing leaves short
(FLW-0105). In this pass it changed nothing.

Sizing left one endpoint short, the enable of g_queue[1]'s wait gate
(-0.066 ns in the stage's own view). After the changed nets were routed again
and extracted, that endpoint met setup and a different path missed:
merged_victim_tag[0] to u_tracker.valid[12], -0.117 ns. Of its 28 cells the
stage had resized two (place30677 to sg13g2_buf_2, _59691_ to sg13g2_or2_2),
whose nets were routed again. Inside the stage the path was not short. The
stage times a resized cell's nets on their old routes until the final
extraction, so a longer new route would show only there. That this is the
cause here was not checked: the path was not compared net by net between the
stage's view and the final extraction.

Slew against the flow's 1 ns target: no pin is left over it in the final
views (25 pins up to 1.22 ns in the fifth pass). Load: repair_design found 13
load violations on the extracted parasitics and left them, because it judges
the repaired net on placement estimates, which read these long nets under the
limit. They are sg13g2_buf_1 cells of the placement repair (place30775 to
place30810) driving 300 to 347 fF at the slow corner.

Flow against sign-off
---------------------

The flow's final views (flow/final.tcl, one scene for each mode and corner,
final_timing.txt) against sign-off's timing reports of the same database, worst
slack in ns:

=====  =======  ===========  ============  ===========  ============
mode   corner   setup, flow  setup, sign-  hold, flow   hold, sign-
                             off                        off
=====  =======  ===========  ============  ===========  ============
func   slow     -0.117       -0.1168       +0.118       +0.1176
func   typical  +1.319       +1.3188       +0.032       +0.0323
func   fast     +2.407       +2.4122       +0.034       +0.0331
shift  slow     +16.357      +16.3565      +0.118       +0.1177
shift  typical  +17.084      +17.0838      +0.032       +0.0322
shift  fast     +18.211      +18.2112      +0.032       +0.0324
=====  =======  ===========  ============  ===========  ============

No figure differs by more than 10 ps (the largest, 5 ps, is setup in func at
the fast corner, where the endpoints are far from binding). Sign-off's worst
hold is +0.032 ns at typical, in both modes, at fsb0_dfr_agent[1] from
g_queue[0].u_defer.agent[29] (core_clk into fsb0_clk), and +0.032 ns at the
fast corner at g_way[0].u_sram.bist_write_data[0] from the input bist_wdata[0].
The fifth pass's shift-mode hold of +0.002 ns at the fast corner
(cfg_req_level into u_regfile.u_req_sync.stage1) is gone: the stages now
repair hold in shift too.

The project's own typical-hold check read -0.016 ns at fsb0_dfr_agent[1] in
both modes, 0.048 ns under the flow and sign-off (+0.032 ns). The check read
the kit's copy of the standard-cell Liberty (revision 0.1.4), while the flow
and sign-off read the flow platform's copy (revision 0.1.3), whose pin loads
and arcs differ. With the platform's copy the check reads +0.032 ns on the
same path. The check and the skew check now read the platform's copy
(commit 740e1a1). The second pass's 0.048 ns gap (-0.090 ns against -0.043
ns) and the fifth pass's 0.027 ns gap had the same two checks and libraries,
but their databases were not kept, so that cause is not confirmed for them.

Sign-off run
------------

``signoff run signoff/khovsgol_sf.toml -j 8 --record --out
build/signoff/sixth`` on this pass's final database, netlist and GDS, from
17:48 to 18:45 (57 minutes, most of it in drc; output in
runs/signoff_sixth_pass.txt, each line cut at 300 characters;
runs/signoff.csv rewritten by it). It ended::

    SIGNOFF FAIL khovsgol_sf (not signed off): 26 passed; failed: slack,
    electrical, goals; not applicable: frozen, rebuilt, levels, faults,
    record

* slack: setup -0.1168 ns at the slow corner in func, merged_victim_tag[0]
  to u_tracker.valid[12], 1 of 12,891 endpoints. Everything else in both
  modes at the three corners is met.
* electrical: 13 pins over their load limit at the slow corner (place30786/X
  347.4 fF and place30805/X 339.5 fF against 300 fF at the worst) and 2 at
  typical, the same in both modes. No slew or fanout miss.
* goals: die_area_um2 3.3242e+06 is within its goal. The item that failed is
  the pending row of the fifth pass's die area, under which nothing failed
  any more. The row is removed.
* antenna, drc, lvs, routing, ir (0.12% on VDD and on VSS), clocks,
  crossings, power and every other check passed.

Figures of the run: setup_slack_ns -0.1168, hold_slack_ns 0.032241,
die_area_um2 3.3242e+06, core_area_um2 3.2931e+06, cell_area_um2
8.0457e+05, wire_length_um 4.2535e+06, power_mw 74.294, timed_endpoints
26140, exceptions 10, excepted_endpoints 322.

signoff/pending now lists the two misses of this run with their figures.

The project's checks
--------------------

On this pass's final database and netlist (build folder flow9), each check's
script run directly:

* check-hold-typical: PASS, +0.032 ns in func and in shift at
  fsb0_dfr_agent[1] (FAIL at -0.016 ns with the kit's Liberty, above).
* check-hold-area: PASS, 417 cells named by hold repair, 6,809.4 of
  803,263.9 um2 (0.85%); the 355 cells that the stages listed are all there
  (5,793.4 um2, 0.72%).
* check-skew: PASS at every corner. core_clk at the slow corner 0.482 ns with
  the SRAM pins and 0.315 ns without, insertion 1.976 ns; typical 0.319 ns,
  fast 0.224 ns. The bus registers are clocked 0.933 ns (fsb0) and 0.913 ns
  (fsb1) ahead of core_clk at the slow corner.
* check-scan-shift: PASS, eight chains of 742 or 743 flops, five lockup
  latches, no wrong bit with the clocks offset either way.
* check-xprop: PASS, 847 samples, no unknown control output (RTL and
  synthesized netlist).

With the platform's Liberty the two changed checks still fail on their bad
inputs: check-hold-typical on the tree stage's database, -0.457 ns at
fsb0_req_ready in both modes, and check-skew on a copy of the final database
with one register made late, over the limit at every corner (1.417 ns at the
slow corner).

The SRAM clock pins lead the core_clk registers' mean by 0.211 ns on average
at the slow corner (0.164 ns in the fifth pass). By macro, latest clock pin
against that mean, at the slow corner:

==========================  ==========
macro                       lead (ns)
==========================  ==========
g_way[0]                    -0.011
g_way[1]                    0.252
g_way[2]                    0.112
g_way[3]                    0.244
g_way[4]                    0.251
g_way[5]                    0.246
g_way[6]                    0.265
g_way[7]                    0.301
u_plru_sram                 0.239
==========================  ==========

No timing miss of this pass lies at an SRAM, so the tree is left as it is.

The closing change run again
----------------------------

The closing change of commit f467aa9, with its step for overloaded buffers,
ran on a copy of this pass's change-stage database (build folder flow9c,
``make gds THREADS=6``, 18:02 to 18:59, the final views and the GDS to
19:05). It made the 13 buffers sg13g2_buf_4 (FLW-0107), and the rest went as
in the pass: sizing to -0.066 ns, a buffering round that changed nothing, 166
cells resized, moved or with swapped pins, 14 added and 260 nets routed
again. The final views read setup -0.064 ns on one endpoint
(merged_victim_tag[5] to u_tracker.valid[12]) and hold +0.032 ns.
``signoff run --only slack,electrical`` on them (build/signoff/sixth_close2,
SIGNOFF PARTIAL, both items open)::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place30773/X 308.9 fF (at most 300)
    fail setup/func/slow_1p08V_125C: -0.064237 ns (at least 0), merged_victim_tag[5]$_DFF_P_/Q to u_tracker.valid[12]$_SDFF_PN0_/D; 1 of 12891 endpoints miss

The 13 buffers are no longer over their limit. place30773, under its limit
inside the stage, came out 9 fF over it after its net was routed again. The
whole sign-off run was not made on this database.

A third run (build folder flow9d, 19:10 to 20:02 on eight threads) raised
the buffering round's margin from 0.1 to 0.25 ns: it added 27 buffers and
resized 51 cells there, 296 cells were resized, moved or had pins swapped, 41
added and 445 nets routed again. ``signoff run --only slack,electrical`` on
its final database (build/signoff/sixth_close3)::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place30773/X 335.9 fF (at most 300)
    fail setup/func/slow_1p08V_125C: -0.018751 ns (at least 0), merged_victim_tag[5]$_DFF_P_/Q to u_tracker.valid[12]$_SDFF_PN0_/D; 1 of 12891 endpoints miss

Setup improved from -0.064 to -0.019 ns on the same endpoint. place30773 went
further over its load limit (335.9 fF, and 301.5 fF at typical). The 0.25 ns
margin is kept (commit below). Neither of the two items is closed, and the
whole sign-off run was not made on this database either.

Hand-off views, read-back and hold closure
-------------------------------------------

``make handoff`` on this pass's final database, one openroad session for each
corner and mode (17:48 to 17:54, four threads, beside the sign-off run): the
abstract LEF (71 kB), a Liberty timing model for each corner, the SDC of each
mode at each corner, copies of the GDS, DEF, netlist and SPEF, and the port
timing data sheet. The data sheet then showed one row for each port and one
clock only, because flow/datasheet.py kept the arcs of a port under the first
clock it met; an input with arcs to two clocks (the defer and snoop ready
inputs reach core_clk registers as well as their bus registers) had its two
clocks' figures mixed, which made fsb0's readies look related to core_clk and
fsb1's to fsb1_clk. It now keeps a row for each port and clock (71 rows).

The read-back (checks/handoff_readback.py) first stopped on a path from
scan_in whose end has no clock in func (scan_en held low), and now passes
over such an end. It then passed: at each corner 768 port paths compared,
the top level's slack within 0.8 ps (slow and typical) and 1.1 ps (fast) of
the block's own, without derates. With the block's 5% derates on the model's
arcs in the top, outputs still agree within 1.1 ps and inputs differ by up to
0.209 ns in setup and 0.157 ns in hold at the slow corner, 0.086 and 0.069 ns
at the fast corner: the models carry no derate. 42 ports are not compared
(3 slice_id bits bound by a maximum delay, 9 reg_rdata bits tied low, scan_en
held by a case setting, 29 inputs with no load). With the setup arc of
fsb0_req_valid taken out of the slow model the check fails on that port ("no
path in the top view").

runs/hold_closure.rst was generated on this pass (``make hold-closure
PASS_NAME="sixth full pass"``, six sessions of 74 to 90 s). It classes every
hold endpoint in both modes at the three corners: the worst, +0.032 ns, is
core_clk into fsb0_clk at typical. The bus trees lead core_clk by 1.01 and
0.99 ns at the slow corner and by 0.48 ns at the fast corner; 59 and 58 bus
registers take core data, of which 49 and 44 have a delay cell on their worst
path from core_clk at the fast corner. Without its crossing rule (``make
hold-closure-fails``) the script stops, as it must, on 884 endpoints at the
fast corner in func that fit no class.

The closing change run twice: the pass of record
------------------------------------------------

Cause of the last setup miss. The closing change times the nets that it
changes on estimates or on their old routes, until the final extraction: in
the third run above its own view read -0.086 ns on a wait-gate enable, and
the extraction of its database -0.019 ns on another endpoint
(merged_victim_tag[5] to u_tracker.valid[12]), through cells whose nets were
routed again: place30608 (sg13g2_buf_1) driving 100.6 fF in 0.60 ns,
_59692_ (sg13g2_a221oi_1) 44.0 fF in 0.81 ns and _61751_ (sg13g2_nand3_1)
74.6 fF in 0.86 ns. The change stage's extraction had _61751_'s net at
64.0 fF already. Sizing cannot make those two gates stronger (the library
has one drive of sg13g2_nand3 and of sg13g2_a221oi), and the buffering round
times the nets that it splits on estimates.

Fix, in the stage that caused it: the closing change runs a second time, on
the first one's routed database and that database's own extraction
(``CLOSE=2``, now the default; commit fab2c55). flow/extract_eco.tcl
extracts either database (EXTRACT_FROM), and flow/eco_close.tcl takes
CLOSE_FROM and CLOSE_TO. Its buffering round now runs only when sizing stops
short of its own 0.05 ns target, so a second change whose sizing meets that
target keeps every net it does not resize on its extracted wires. In the
first closing change sizing stopped at -0.072 ns, so that change is the same
as before. (Two scripts of the first try named their stage variables from
and to, which the constraints' own loops overwrite: the first run wrote the
extraction under the name fsb1_clk.spef and stopped. The variables are now
close_from, close_to and extract_from.)

``make gds FLOW_DIR=build/flow9e THREADS=8`` on a copy of this pass's folder
(build/flow9) ran only the stages whose inputs changed: the change stage's
extraction again (20:29 to 20:30), the first closing change (20:30 to 21:17,
beside a probe run), its extraction (to 21:18), the second closing change
(21:18 to 21:45), the final views (to 21:49) and the GDS (21:49:56). The first
closing change's database equals the third run's (build/flow9d) byte for
byte. A probe on a copy of build/flow9d at six threads (build/flow9f) gave
the same final netlist, DEF and final figures as this eight-thread run.

The second closing change, func at the slow corner (the binding scene), in
its own view:

==============================================  ==========  ==========
step                                            setup WNS   hold WNS
==============================================  ==========  ==========
extracted, before the change                    -0.019      +0.032
sizing, round 1                                 +0.046
sizing, round 2                                 +0.006
sizing, round 3                                 +0.039
sizing, round 4                                 +0.013
buffering round (11 buffers, 12 cells resized)  -0.068
after hold repair                               -0.068      +0.032
final views, extracted again                    +0.066      +0.032
==============================================  ==========  ==========

The view before the change, -0.019 ns, is sign-off's figure for the third
run (-0.0188 ns). After the buffering round the stage read -0.068 ns and
the extraction of its routed result +0.066 ns: the view after buffering is
pessimistic here. The cause, from the second change replayed up to that
point (flow/eco_close.tcl cut after its buffering round, with a
report_checks of the func slow scene; four threads, the same sizing figures
as the pass; not committed): the worst path in that view ends at the enable of
u_tracker.g_entry[5]'s clock gate, where _68323_ (sg13g2_o21ai_1) drives
67 fF in 1.00 ns into the round's new buffer rebuffer34555. The buffer took
every load of the routed net, and reading the extracted parasitics again put
that net's whole wire (56.8 fF before the corner scale) on the stub that is
left between the gate and the buffer. Routed and extracted, the stub is
0.8 fF and the buffer's new net 59.2 fF. The load step made place30773 sg13g2_buf_4 (FLW-0107), and the change
resized, moved or swapped pins on 48 cells, added 11 and routed 72 nets
again, with no DRC violation and no antenna violation after routing. No
SRAM pin was near its limits and no path from an input was short of hold.
The final views: no pin over its slew, load or fanout limit, none over the
flow's 1 ns slew target; hold cells listed by the stages 358, 5,793 um2 of
804,231 um2 (0.72%); design area 2,099,253 um2.

Flow against sign-off, worst slack in ns (flow: final_timing.txt of
build/flow9e; sign-off: the run below):

=====  =======  ===========  ============  ===========  ============
mode   corner   setup, flow  setup, sign-  hold, flow   hold, sign-
                             off                        off
=====  =======  ===========  ============  ===========  ============
func   slow     +0.066       +0.0656       +0.120       +0.1195
func   typical  +1.320       +1.3197       +0.032       +0.0323
func   fast     +2.408       +2.4130       +0.035       +0.0334
shift  slow     +16.358      +16.358       +0.120       +0.1197
shift  typical  +17.085      +17.085       +0.032       +0.03225
shift  fast     +18.212      +18.212       +0.032       +0.0327
=====  =======  ===========  ============  ===========  ============

No figure differs by more than 10 ps (the largest, 5 ps, is setup in func at
the fast corner, as in the pass above).

Worst paths in sign-off, by mode and corner:

* setup, func, slow: +0.0656 ns, merged_victim_tag[4] to u_tracker.valid[12]
  (the endpoint of the earlier misses, now met).
* setup, func, typical and every shift corner: scan_lockup_1 to the scan
  input of fsb1_dfr_agent[0] (+1.320 ns in func at typical, +16.358 ns and
  more in shift); func, fast: slice_id[2] to fsb1_snp_addr[11], +2.413 ns.
* hold, slow, both modes: forward_words[129] into B_DIN[19] of the g_way[2]
  SRAM, +0.1195 ns.
* hold, typical, both modes: g_queue[0].u_defer.agent[29] to
  fsb0_dfr_agent[1] (core_clk into fsb0_clk), +0.0323 ns.
* hold, fast, both modes: the input bist_wdata[0] to
  g_way[0].u_sram.bist_write_data[0], +0.0334 ns (func), +0.0327 ns (shift).

Sign-off run of the pass of record. ``make handoff FLOW_DIR=build/flow9e``
(21:55 to 21:58) and ``make views``, then with build/flow linked to
build/flow9e, ``signoff run signoff/khovsgol_sf.toml -j 8 --record --out
build/signoff/sixth_twice`` from 21:59 to 22:39 (40 minutes, drc 2,384 s of
it; output in runs/signoff_sixth_pass_close_twice.txt, lines cut at 300
characters; runs/signoff.csv rewritten by it). It ended::

    SIGNOFF PASS khovsgol_sf: 30 passed; not applicable: frozen, levels,
    faults, record

signoff/pending is empty: its two rows were removed before the run, after a
sign-off run on the probe's database (build/flow9f, same netlist and DEF)
found nothing failing under them. The rebuilt check compared the committed
views (views/: the LEF, the three Liberty models and the data sheet) with
those of ``make handoff``, 5 items. The slack check: setup +0.0656 ns,
hold +0.03225 ns at the worst, both modes at the three corners; the issue's
margins (setup at least +0.030 ns at the slow corner, hold at least +0.010
ns) are met. electrical: no slew, load or fanout miss. ir: 0.124% on VSS
(1.49 mV) and 0.116% on VDD (1.40 mV). antenna, drc, lvs, routing, goals
(die area 3.3242e+06 um2, at most 3.36e+06) and every other check passed.

Figures of the run: setup_slack_ns 0.065604, hold_slack_ns 0.03225,
die_area_um2 3.3242e+06, core_area_um2 3.2931e+06, cell_area_um2 8.0557e+05,
wire_length_um 4.2547e+06, power_mw 74.325, timed_endpoints 26140,
exceptions 10, excepted_endpoints 322.

The mutants check passed (its limit allows survivors). Its one survivor
changes the clock-gate enable of the corrected-error counter
(rtl/sf_regfile.sv, u_regfile.u_corrected_gate) to constant 1. With the
gate always open the counter reloads its own value (base plus a zero count)
on the cycles that the gate would have skipped, so no functional test can
tell the mutant apart; it shows in power only. It is listed here and left.

The project's checks on build/flow9e (``make -k check-hold-typical
check-hold-area check-skew check-xprop check-scan-shift
check-handoff-readback FLOW_DIR=build/flow9e THREADS=4``, 21:59 to 22:05,
all PASS):

* check-hold-typical: +0.032 ns in func and in shift at fsb0_dfr_agent[1].
* check-hold-area: 417 cells named by hold repair, 6,809.4 of 804,231.0 um2
  (0.85%); of the 358 cells in hold_cells.txt, 355 are in the database
  (5,793.4 um2, 0.72%). The three missing names (hold_port_034518,
  hold_port_134519, hold34520) were added by this pass's own closing change
  in build/flow9 and listed there; the closing change run again in the copied
  folder appends to that list without clearing it. A build from an empty
  folder lists only the cells of its own stages.
* check-skew: core_clk at the slow corner 0.486 ns with the SRAM pins and
  0.318 ns without, insertion 1.978 ns; typical 0.322 ns, fast 0.226 ns. The
  SRAM pins lead by 0.212 ns on average at the slow corner (g_way[0] -0.011
  ns to g_way[7] 0.303 ns).
* check-scan-shift: eight chains of 742 or 743 flops, no wrong bit.
* check-xprop: 847 samples, no unknown control output, RTL and netlist.
* check-handoff-readback: 768 port paths at each corner, within 0.8 ps
  (slow), 0.8 ps (typical) and 1.1 ps (fast) without derates. With the
  block's 5% derates on the model's arcs in the top, inputs differ by up to
  209.5 ps in setup at the slow corner (85.9 ps at the fast corner).

Each of these checks was seen to fail on its bad input from this database
(``make -k checks-fail check-handoff-readback-fails hold-closure-fails
FLOW_DIR=build/flow9e THREADS=4``, 23:10 to 23:17, return code 0, so every
failing case failed as it must): hold-typical -0.457 ns on the tree stage's
database; hold-area 9.86% with 4,925 unconnected hold cells added, and no
hold cell found on the tree stage's database; skew over the limit at every
corner with one register's clock delayed (1.420 ns at the slow corner);
xprop an unknown scan_out[7] with scan_out driven by z; scan-shift wrong
bits with the five lockup latches replaced by buffers; the read-back "no
path in the top view" on fsb0_req_valid's setup arc taken out; the
hold-closure script 883 endpoints it cannot classify without its crossing
rule.

runs/hold_closure.rst was generated again on this database (``make
hold-closure FLOW_DIR=build/flow9e PASS_NAME="sixth full pass, closing change
run twice"``, 22:05 to 22:07). Its worst hold is +0.032 ns, core_clk into
fsb0_clk at typical, as above. The committed report was later written again
from the release 1.0 database, with the same tables (Release 1.0 record,
section Hold-closure report).

Reproduction from a clean checkout
----------------------------------

A fresh clone of commit 7c0049a (the pass of record's scripts, views and
records) ran ``make gds THREADS=8`` in an empty build folder from 22:48, beside
the work above, as a check that the release run will give the pass of
record's databases. It is not the release run (that is ``make signoff`` in
one piece) and was stopped with this session. Each stage's database that it
had written by 01:23 equals the pass's byte for byte: synthesis netlist,
floorplan, scan, power grid, global and detailed placement, stitching, the
tree, repair, global routing, detailed routing (00:24) and the change stage
(01:08); the extracted SPEF of the routed and of the change stage's
database differ only in their date line. The flow took 2 hours 21 minutes to
the change stage's extraction at eight threads.

Open
----

* Release 1.0, the ``make signoff`` run in one piece from a clean checkout
  with sign-off's --release bars, was not made within this record; it was made
  later on commit a0f956f and gave this pass's databases and figures (Release
  1.0 record).
* The closing change's view after its buffering round puts a split net's
  whole extracted wire on the stub between the driver and the new buffer
  (-0.068 ns in the view, +0.066 ns after routing and extraction in the
  second change). The view is pessimistic there and the final extraction
  judges; the stage does not yet drop the stale parasitics of a split net.
* The hold-cell list of a stage that runs again in the same folder keeps the
  names of the earlier run (three such names in build/flow9e).
* The Liberty models carry no on-chip variation derate (read-back above).

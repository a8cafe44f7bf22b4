Second full pass
================

The frozen RTL (commit e2b3956) taken through the flow again after the
changes below, in build folder flow2, from the floorplan on (the synthesized
netlist of the first full pass was reused: its inputs are unchanged). Up to
global routing the stages ran on six threads beside other runs, detailed
routing on twelve, and the final views came from the routed database
(``ECO=0``); the final stage and the GDS ran in a folder of their own
(flow2r) from a copy of the routed database.

What changed since the first full pass
--------------------------------------

* **One mode, three corners.** The per-corner scenes of the first full pass
  carried the fast corner's bus-clock offsets into every corner (the modes
  were read one after the other and the last one read set the latency and
  uncertainty of the clocks of the same name), so hold at the typical corner
  was never repaired (-0.379 ns in sign-off). The stages after the tree now
  load the slow, typical and fast views in one mode with the bus offsets that
  cover every corner (0.3 to 1.5 ns, which are the typical corner's). At the
  typical corner the flow now times as sign-off does; at the slow corner
  setup from core_clk into the bus clocks is 0.2 ns harder than sign-off's,
  and at the fast corner hold from core_clk into the bus clocks is up to
  0.6 ns harder, so hold repair there buffers those paths as far as setup at
  the slow corner lets it, and the flow's fast-corner hold figure is not
  sign-off's. flow/scenes.tcl is gone.
* **Sign-off's capacitance scale.** Sign-off extracts with the kit's rules
  and scales the capacitance by 1.12 at the slow corner and 0.88 at the fast
  one (the C_UNIT of its SPEF files), resistance unchanged. The flow's layer
  values and its extracted SPEF now carry the same scale for each corner.
  Read so, the first full pass's routed database timed at -1.417 ns of setup
  in the flow, the figure sign-off gave it; the flow's nominal extraction had
  read -0.757 ns.
* **Gap between the spine's halves.** Way 4 (MX) sat directly on the
  pseudo-LRU macro (R0), and the two masters' Metal4 supply pins, which reach
  the shared edge at different offsets, touched: one VDD-VSS short, LVS saw
  one supply net, and one NW.b1 marker on the same line. Both masters' NWell
  also reaches that edge, and NW.b1 asks 1.8 um between NWells. The halves
  now stand 2.0 um apart (flow/floorplan.tcl, checked by
  flow/check_floorplan.py between 1.8 and 5 um).
* **Extraction as a stage of its own** (flow/extract.tcl), since extraction
  rewrites the wires it reads; the engineering-change stage had stopped on
  those wires (DRT-1010) when it extracted in its own session.
* **Engineering-change stage** (``ECO=1``, off by default): the routed
  database with the extracted parasitics of every unchanged net, repair of
  slew, load, setup and hold, placement of new and resized cells only,
  rerouting of the nets they touch, antenna repair and the router again.
  Changed nets are estimated from the global routes, which must come before
  the SPEF is read (the other order stops with EST-0104; without any
  estimate no buffer can be inserted, RSZ-0075). It did not run through on
  this pass (see below), so the pass of record has none.
* **Antenna repair after routing**, up to three rounds, in the routing
  stage when the final views come from it, else in the change stage. The incremental routing inside repair_antennas
  marks guides congested where the change stage's routing had allowed
  overflow, and the router then refuses them (DRT-0352); the guides are
  written again unmarked (clear_guide_congestion in flow/common.tcl).
* **Repair at global routing routes the whole design again** afterwards,
  and repair on routes works to a slew of 1 ns (Liberty allows 2.5 ns at the
  slow corner).

Pass of record
--------------

The stages, as committed, on the first pass's netlist (41,337 cells, 32,567
without the buffers of abc):

==============================  ==========  ==========  ==========
stage (slow corner)             setup WNS   setup TNS   hold WNS
==============================  ==========  ==========  ==========
placed                          -0.067      -0.067      -0.502
repaired after the tree         -0.348      -5.825      -0.624
global route, before repair     -4.030      -810.879    -0.601
global route, after repair      -2.296      -163.719    -0.397
routed, extracted               -2.123      -105.145    -0.402
==============================  ==========  ==========  ==========

The hold figures are the worst of the three corners in the flow's own
timing, whose fast corner is up to 0.6 ns harder than sign-off's on paths
from core_clk into the bus clocks (see above). Global routing ended without
overflow (Metal2 41.6%, Metal3 52.5%, Metal4 19.6%, Metal5 31.4%). Detailed
routing converged to no violation in eight iterations (4,515,693 um of wire,
381,568 vias); antenna repair after it found 40 nets, added 62 diodes and
routed again, then 2 and 1 nets in two more rounds, and left one.
The final stage (``final.tcl`` from the routed database) wrote the views and
extracted with sign-off's scale; the GDS has 327 cells and no error.

The project's checks on this pass's final database and netlist:

* check-hold-typical: FAIL, -0.090 ns in func at
  g_queue[0].u_snoop.entry[35] (SCD), -0.377 ns in shift at
  fsb0_snp_addr[10].
* check-hold-area: PASS, 999 cells named by hold repair, 16,349.6 of
  868,012.6 um2 (1.88%); 748 of the 751 cells that the repair stages listed
  are still there.
* check-skew: FAIL. At the slow corner core_clk has 5,728 sinks, insertion
  3.169 ns and skew 1.677 ns with the SRAM pins (1.460 without). 33
  registers behind the clock gate g_queue[0].u_snoop.g_slot[0] arrive at
  about 3.17 ns; the others lie between 1.72 and 2.02 ns (1st to 99th
  percentile). The same gate was the latest unit after the tree's balancing,
  behind a wire buffer that the clock-net repair added after the balancing.
  The SRAM pins lead by 0.229 ns; the fsb0 and fsb1 registers are clocked
  1.013 and 1.057 ns ahead of core_clk; cfg_clk insertion 1.729 ns.
* check-scan-shift: PASS, eight chains of 742 or 743 flops, no wrong bit.
* check-xprop: PASS, 847 samples, no unknown control output.

Sign-off run
------------

``signoff run signoff/khovsgol_sf.toml -j 8 --out build/signoff/full
--record`` ran on this pass's final database, netlist and GDS with the
pending list of the first pass. It took 62 minutes beside the trial below,
most of it in drc (3,698 s). runs/signoff_second_pass.txt holds its output,
each line cut at 300 characters; --record wrote runs/signoff.csv.

* routing, lvs and drc now pass: the Metal4 supply short, the merged supply
  nets and the NW.b1 marker of the first pass are gone with the gap between
  the spine's halves (drc notes that density was not checked). They failed
  only on their old pending rows, as did record on its row; the rows are
  removed.
* slack: setup -1.100 ns at the slow corner in func (fsb1_dfr_valid to
  fsb1_dfr_did[4], 408 of 12,891 endpoints), output setup -2.114 ns at
  fsb1_dfr_did[1] (2 endpoints; its register drives 874.7 fF, the bus
  registers that placement moves to their end of the core keep long nets to
  logic elsewhere); hold -0.043 ns at typical in func (12 endpoints), -0.332
  ns at typical in shift (slice_id[1] to fsb0_snp_addr[10]), -0.210 ns at
  fast in func and shift (71 and 74 endpoints), the worst of the func misses
  behind the late clock gate g_queue[0].u_snoop.g_slot[0].
* antenna: one net, plru_read_word[3] on Metal2, ratio 449.66 against 200.
* electrical: at the slow corner 41 slew misses (worst place30981/A,
  6.228 ns against 2.507 ns), 13 capacitance misses (worst place30984/X,
  908.6 fF against 300 fF) and one fanout miss (clkbuf_0_fsb0_clk/X drives
  16 against 8), in both modes.
* clocks, crossings, structure, gatesim, power, equiv, rtl, mutants, ir,
  macros, grid, parasitics, corners, sdc, constrained, exceptions, bench,
  coverage, design, size, placement, lock and goals pass.

The run ended::

    SIGNOFF FAIL khovsgol_sf (not signed off): 23 passed; failed: routing,
    drc, lvs, record; open: antenna, slack, electrical; not applicable:
    frozen, rebuilt, levels, faults

With the rows of routing, drc, lvs and record removed, every item that
failed stands on the pending list; the verdict with the new list was not
produced by a run.

Figures of the run: setup_slack_ns -2.114, hold_slack_ns -0.33232,
wire_length_um 4.5157e+06, cell_area_um2 8.6953e+05, power_mw 75.145,
synth_cells 41,328.

Trials that were not kept
-------------------------

Each on the same netlist; figures at the slow corner with the global-route
estimate unless said otherwise.

==========================================================  ==============  ==============
trial                                                        before repair   after repair
==========================================================  ==============  ==============
global routing, repair then incremental routing, margins     -4.030          -5.667
of 20% on slew and load, first of three rounds
(the second round stopped in the router, GRT-0228)
global routing, one repair, incremental routing              -4.030          -7.036
global routing, one repair, whole design routed again        -4.030          -2.295
(kept)
slot between the spine's columns 60 um instead of 30         -10.595         not run
==========================================================  ==============  ==============

After an incremental routing the worst paths ran through nets that the
repair had estimated from their pins and that the router then took round the
spine: a sg13g2_buf_16 drove 0.81 pF from the east edge to the middle of the
lower channel, 2.4 ns of wire delay. Routing everything again lets the new
nets compete with the others for the routing cells.

The 60 um slot was tried because the placement has 293 nets with pins in
both channels and every pin within the spine's width, against about 90
vertical tracks in a 30 um slot after derating. Its global routing read
-10.6 ns with slews up to 13 ns; the cause was not examined, and the slot
stays at 30 um.

Two changes to the clock-tree balancing were tried on the same placement and
not kept: repairing the long clock nets before the balancing (no change:
core_clk register skew 0.497 ns, 0.748 ns with the SRAM pins, estimated after
the tree), and raising the balancing target to the latest large gated tree
(the defer queues' wait gates, several hundred registers each, 0.3 ns behind
the mean): every unit then met the target within 0.168 ns, but the registers
spread 0.464 ns again after the final clock-net repair and legalization, and
the latest register arrived at 2.654 ns, near the 2.7 ns limit.

The engineering-change stage on the first pass's routed database
-----------------------------------------------------------------

Run on the routed database of the first full pass (30 um slot, spine halves
abutted) to try the stage: the extracted parasitics read -1.417 ns of setup
and 92 slew and 69 capacitance misses at the slow corner; repair took the
estimate to -0.068 ns of setup and 8 slew and 6 capacitance misses (SRAM BIST
inputs among them) with 99 buffers, 307 resized cells and 190 setup buffers;
2,561 nets were rerouted, and the router converged to no violation. The
antenna round after it stopped on congested guides (DRT-0352), which led to
clear_guide_congestion.

The engineering-change stage on this pass
-----------------------------------------

On this pass's routed database (antennas already repaired after routing)
the stage read -2.123 ns of setup from the extracted parasitics, and its
repair took the estimate to -0.555 ns with 1,802 nets to reroute; the
incremental global routing then stopped (GRT-0228, an edge's usage below
zero, "usage=65535"). Without the incremental routing, the estimate of the
first changed net stopped instead (RSZ-0074, "found route to 1 pins,
expected 2"): the diodes that the routing stage had added after routing have
no global route. The routing stage therefore leaves the antennas to the
change stage when one follows (``ECO=1``), and the change stage repairs them
with diodes only and with overflow allowed. That order ran as a trial
from this pass's global routing, in folder flow2e, on eight threads beside
the sign-off run (detailed routing 53 minutes, extraction 45 s, the change
stage 52 minutes, final views 2 minutes, GDS 11 s):

==========================================  ==========  ==========  ==========
trial in flow2e (flow, slow corner)         setup WNS   setup TNS   hold WNS
==========================================  ==========  ==========  ==========
routed, extracted                           -2.121      -102.875    -0.402
change stage, estimate after repair         -0.407      -24.720     -0.366
final, extracted again                      -0.878      -29.520     -0.363
==========================================  ==========  ==========  ==========

The incremental routing passed this time (1,777 nets rerouted), the router
converged to no violation, and antenna repair found 65 nets, then one, which
stayed. The final views have the 967 hold cells that the repair stages listed
(1.79% of the standard-cell area) and 4,496,022 um of wire; the GDS has 327 cells and no
error.

Sign-off was run on the trial only in part, as it was started too late for
a whole run in this session: ``signoff run signoff/khovsgol_sf.toml -j 8
--only slack,electrical,antenna,clocks --out build/signoff/eco_trial``
(4.6 minutes; output in runs/signoff_eco_trial.txt). Against the pass of
record:

* setup -0.678 ns at the slow corner in func (96 endpoints, worst
  g_queue[1].u_defer.g_slot[0].offset[0] to fsb1_dfr_agent[1]), against
  -1.100 ns and 408; the outputs fsb1_dfr_did meet setup.
* hold: typical in func met; fast -0.011 ns on one endpoint; in shift
  -0.343 ns at typical and -0.147 ns at fast on 4 endpoints, all from
  slice_id into the fsb0 registers.
* electrical: 3 slew misses (g_way[7] A_ADDR[6] 1.095 ns against
  0.595 ns), 4 capacitance misses on SRAM outputs (u_plru_sram A_DOUT[11]
  71.27 fF against 64 fF) and the same fanout miss at clkbuf_0_fsb0_clk.
* antenna: the same net, ratio 449.43.
* clocks passes.

The project's checks on the trial's final database: check-hold-typical
FAIL (-0.022 ns in func at g_skid[0].u_skid.entries[64], -0.383 ns in shift
at fsb0_snp_addr[10]); check-skew FAIL (core_clk 1.522 ns with the SRAM
pins, 1.300 ns without, insertion 3.006 ns at the slow corner: the change
stage does not touch the clock tree, and the late gate stays late).

Whole sign-off run on the trial
-------------------------------

In the next session the whole sign-off ran on the trial's final database,
netlist and GDS (``signoff run signoff/khovsgol_sf.toml -j 8 --out
build/signoff/full --record``, 63 minutes, most of it in drc), with the
constraints and pending list of commit 57e1187. runs/signoff_second_pass_eco.txt
holds its output, each line cut at 300 characters; --record wrote
runs/signoff.csv. It ended::

    SIGNOFF OPEN khovsgol_sf (not signed off): 26 passed; open: antenna,
    slack, electrical; not applicable: frozen, rebuilt, levels, faults,
    record

* slack: setup -0.678 ns at the slow corner in func (96 of 12,891
  endpoints; the worst, g_queue[1].u_defer.g_slot[0].offset[0] to
  fsb1_dfr_agent[1], runs through three hold delay cells of 0.75 to 0.78 ns
  each); hold -0.011 ns at fast in func (one endpoint), -0.343 ns at typical
  and -0.147 ns at fast in shift (slice_id into the fsb0 registers, four
  endpoints); typical hold in func is met.
* electrical: the same 3 slew, 4 capacitance and 1 fanout misses as the
  partial run.
* antenna: plru_read_word[3], ratio 449.43.
* routing, drc, lvs, ir, clocks and the other checks pass.

Figures of the run: setup_slack_ns -0.678, hold_slack_ns -0.343,
cell_area_um2 8.7944e+05, wire_length_um 4.496e+06, power_mw 75.259.

The project's checks on the trial, run on its final database and netlist
with the constraints of commit 57e1187:

* check-hold-typical: FAIL, -0.022 ns in func at
  g_skid[0].u_skid.entries[64], -0.383 ns in shift at fsb0_snp_addr[10].
* check-hold-area: PASS, 1,211 cells named by hold repair, 19,802.4 of
  877,679.7 um2 (2.26%); 962 of the 967 cells the stages listed are there
  (1.79%).
* check-skew: FAIL, core_clk 1.522 ns with the SRAM pins (1.300 without),
  insertion 3.006 ns at the slow corner; the late gate stays late.
* check-scan-shift: PASS, eight chains of 742 or 743 flops, no wrong bit.
* check-xprop: PASS, 847 samples, no unknown control output (synthesized
  netlist, unchanged).

The trial was therefore the pass of record from this run on, until the
third full pass (runs/third_full_pass.rst) replaced it, and ``ECO=1`` is the
Makefile's default.

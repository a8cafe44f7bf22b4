Third full pass
===============

The frozen RTL (commit e2b3956) taken through the flow again, in build
folder flow5, each stage by itself; the synthesized netlist of the first
full pass was reused (its inputs are unchanged), and the floorplan, scan
replacement and power grid came from the trial folder flow4 (below), run
with the same scripts. The stages from global placement to global routing
ran on six threads with the scripts of commit c4a633c, detailed routing,
extraction, the engineering-change stage and the final views on twelve
(``ECO=1``), the change stage with the script of the commit that adds this
record. The flow reads only the functional constraints, which the later
commits on the shift mode leave unchanged.

What changed since the second full pass
---------------------------------------

* **Hold repair against each corner's own bus offsets.** The second pass's
  worst setup path at sign-off (-0.678 ns, into fsb1_dfr_agent[1]) ran through
  three hold delay cells of 0.75 to 0.78 ns. The flow had timed every corner
  with one set of bus offsets (0.3 to 1.5 ns), which makes hold from core_clk
  into the bus clocks 0.6 ns harder at the fast corner than that corner's own
  range (0.3 to 0.9 ns). Hold repair now runs in two steps, neither harder
  than sign-off at any corner (flow/common.tcl, repair_hold_by_corner); the
  stage reports add the hold figure with each corner's own offsets. Read on
  the second pass's final database, the fast corner's worst hold from
  core_clk into fsb1_clk was -0.208 ns with one set of offsets and +0.397 ns
  in the repair's second step, which times the fast corner's own.
* **Core-to-bus setup uncertainty** set so that the slow corner's earliest
  bus-clock arrival, 0.5 ns, is timed (the union of the ranges made those
  paths 0.2 ns harder than sign-off's).
* **Bus registers held before the last global placement.** Those that the
  placer puts beyond the spine's end are moved back and held while global
  placement runs again (11 fsb1_clk registers), so that their logic follows;
  detailed placement then moved one more.
* **Rebuffer chains.** Setup repair can string rebuffer cells one behind
  another; chains of three or more are removed and the repair runs again
  without buffering.
* **Clock trees.** A tree buffer over the fanout limit gets a twin
  (clknet_0_fsb0_clk, 16 loads, split); a late unit moves only to a tap
  within 150 um whose net stays within 300 um of half perimeter.
* **Change stage.** SRAM pins that repair leaves over their slew or load
  limit get a buffer beside them; a pin still over the antenna ratio after
  the diode rounds gets a buffer of larger gate area beside it.
* **Constraints.** slice_id, a static strap, needs no hold delay in the shift
  mode either (the functional mode already said so).

Trial not kept
--------------

The first version moved the held registers and asked for an incremental
global placement, which does nothing once every cell is placed (GPL-0156).
Setup repair at detailed placement then strung rebuffer chains of 16, 14 and
7 cells and the placement read -0.624 ns (build folder flow4; the chain
removal above comes from it). Its tree showed the fanout split working.

Stages
------

==============================  ==========  ==========  ==========
stage (slow corner)             setup WNS   setup TNS   hold WNS
==============================  ==========  ==========  ==========
placed                          -0.044      -0.044      (ideal)
repaired after the tree         -0.075      -0.088      0.020
global route, before repair     -5.091      -196.996    -0.204
global route, after repair      -0.765      -16.749     -0.095
routed, extracted               -0.647      -14.845     -0.077
==============================  ==========  ==========  ==========

Hold figures from the tree on are those with each corner's own bus offsets.
The second pass read -0.348, -4.030, -2.296 and -2.123 ns at the same
stages. Global routing ended without overflow (Metal2 41.2%, Metal3 51.2%,
Metal4 18.8%, Metal5 30.2%); the core_clk registers spread 0.428 ns
(1.781 to 2.208 ns) on its estimate, where the second pass had a gate at
3.057 ns. Detailed routing converged to no violation in 36 minutes.

The change stage and the final views
------------------------------------

The change stage (flow/eco.tcl, 52 minutes on twelve threads) read the
extracted routed database at -0.647 ns, repaired slew and load, buffered six
SRAM pins that repair had left over their limits (address and BIST address
inputs of g_way[3] and g_way[5]; none was left), and repaired setup and hold
to an estimate of -0.132 ns with hold met at every corner with its own
offsets (+0.031 ns). 2,358 nets were rerouted; the router converged to no
violation; antenna repair found 51 nets, then 3, then 1, then none, so the
antenna buffers were not needed. A first start of the stage, without the
SRAM-pin buffers, was stopped once they were written; it had read the same
figures up to its repair.

==========================================  ==========  ==========  ==========
change stage (flow, slow corner)            setup WNS   setup TNS   hold WNS
==========================================  ==========  ==========  ==========
routed, extracted                           -0.647      -14.845     -0.077
estimate after repair                       -0.132      -0.246      0.031
final, extracted again                      -0.372      -1.415      0.024
==========================================  ==========  ==========  ==========

The final views have 791 cells from hold repair, 12,654 um2 of 867,153 um2
of standard cells (1.46%), and 4,389,013 um of wire; the GDS has 327 cells
and no error.

A second change round, not kept
-------------------------------

A second round of the change stage on this pass's result (its final
database extracted again, setup margin 0.2 ns, build folder flow6) stopped
twice in repair: estimating changed nets from the global routes, on a net
that the antenna diodes added after global routing leave without a route to
every pin (RSZ-0074, as on the second pass's routed database); estimating
them from the placement instead, in the incremental global routing
(GRT-0703, no segment reaching a pin). Neither version is in the flow.

Sign-off run
------------

``signoff run signoff/khovsgol_sf.toml -j 8 --out build/signoff/full
--record`` on this pass's final database, netlist and GDS, with the pending
list of the second pass (69 minutes, most of it in drc; output in
runs/signoff_third_pass.txt, each line cut at 300 characters; --record wrote
runs/signoff.csv). It ended::

    SIGNOFF FAIL khovsgol_sf (not signed off): 26 passed; failed: antenna,
    electrical; open: slack; not applicable: frozen, rebuilt, levels, faults,
    record

* antenna and electrical failed only on their pending rows, since nothing
  fails under them: no net over the antenna ratio, and no slew, capacitance
  or fanout miss at any corner in either mode. The rows are removed; with
  the new list, ``signoff run ... --only antenna,electrical,slack`` (2.6
  minutes) gave PASS for antenna and electrical and OPEN for slack.
* slack: setup -0.373 ns at the slow corner in func, 12 of 12,891 endpoints,
  1.415 ns in all. The worst path runs from the input fsb1_dfr_ready through
  three hold delay cells into g_queue[1].u_defer.held; the first of them,
  added by the change stage, drives 155 fF and takes 1.60 ns. The next
  endpoints are g_way[0].u_slice.merge_select (-0.324 ns) and
  u_tracker.l4_waits_on_reply (-0.107 ns). Hold is met at every corner in
  both modes (worst +0.032 ns).
* routing, drc, lvs, ir, clocks, crossings and every other check pass.

Figures of the run: setup_slack_ns -0.373, hold_slack_ns 0.032,
cell_area_um2 8.6847e+05, wire_length_um 4.389e+06, power_mw 74.764,
exceptions 10 (the shift mode's slice_id bound and hold cut are new).

The project's checks on this pass's final database and netlist:

* check-hold-typical: PASS, +0.006 ns in func and in shift at
  fsb0_snp_addr[14].
* check-hold-area: PASS, 818 cells named by hold repair, 13,339.5 of
  867,152.6 um2 (1.54%); 776 of the 791 cells that the stages listed are
  there (1.46%).
* check-skew: FAIL at the slow corner only: core_clk 0.654 ns with the SRAM
  pins, 0.477 ns without, insertion 2.201 ns; the SRAM pins lead the
  registers by 0.228 ns. Typical 0.454 ns and fast 0.330 ns with the SRAM
  pins. The bus registers are clocked 0.977 ns (fsb0) and 1.091 ns (fsb1)
  ahead of core_clk at the slow corner; cfg_clk insertion 1.866 ns.
* check-scan-shift: PASS, eight chains of 742 or 743 flops, no wrong bit.
* check-xprop: PASS, 847 samples, no unknown control output.

Against the second pass with its change stage: setup -0.678 to -0.373 ns
(96 to 12 endpoints), hold -0.343 to +0.032 ns, 3 slew, 4 capacitance and 1
fanout misses to none, one antenna net to none, core_clk skew 1.522 to
0.654 ns and insertion 3.006 to 2.201 ns.

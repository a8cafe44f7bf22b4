Release 1.1: the engineering change
===================================

Release 1.1 adds STATUS bit 2 (corrected error seen) and sets the ID version
to 0x02, as the interface document gives them (section Registers). The change
is made on release 1.0's final database as an engineering change, so that
placement, the clock trees, the pins and the hand-off of release 1.0 are kept.

The change
----------

eco/rtl.patch changes sf_regfile.sv only: one register (corrected_seen, set by
``|corrected_count``, cleared by a write of 1 to STATUS bit 2 and by core
reset, set first), the STATUS read value and the ID constant. The reference
model, the vector generator, the testbench, the model tests and one scenario
file get patches of their own in eco/. ``make eco1-src`` applies all of them
to a copy in build/eco1/src, with a design.json that names the copy's files.

The patched bench places a STATUS write at a chosen core edge (the case of a
set and a clear in one cycle, and one edge before and after) by counting two
core edges from the register request to the write's effect (REG_CORE_EDGES
in eco/bench.patch). The interface document gives that a write takes effect
at one core edge, but not how many edges after the request. The case writes
STATUS bit 0 as well, and the bench compares err_uncorrectable, the bit 0
flip-flop, with the model at every edge, so a write that lands on another
edge than the one counted fails the run rather than passing unseen; the
constant itself is not derived from the specification. In the sign-off runs
of this record the bench passed 18 of 18 (the twelve runs) and the mutants
check passed, with the one survivor of release 1.0 (the corrected-error
counter's clock-gate enable held at 1, a change of power only).

Synthesis of the patch
----------------------

``make eco1-synth`` runs the release's own synthesis script on the patched
copy. eco/synth_delta.py compares the two netlists (release build/flow/synth.v,
patched build/eco1/flow/synth.v):

.. code-block:: text

   cells: release 41337, patched 41403, +66
   registers: release 5950, patched 5951; added u_regfile.corrected_seen; removed none
   register                          release cone  patched cone
   u_regfile.corrected_seen                     0            45
       patched cone: 1 sg13g2_a21oi_1, 1 sg13g2_and4_2, 11 sg13g2_buf_1, 1 sg13g2_buf_16,
       6 sg13g2_buf_2, 5 sg13g2_buf_4, 4 sg13g2_buf_8, 4 sg13g2_inv_1, 2 sg13g2_inv_4,
       4 sg13g2_nand2_1, 1 sg13g2_nand2_2, 2 sg13g2_nand3_1, 1 sg13g2_nand3b_1,
       1 sg13g2_nor2_1, 1 sg13g2_nor3_2
   core_rdata[0]                              192           179
   core_rdata[1]                              190           180
   core_rdata[2]                              187           180
   cells in the cones of these registers: release 218, patched 227

The new register's cone starts at the address, write-enable and write-data
holding registers of the register port, the handshake flops, the core reset
synchronizer, the decision stage's corrected_found_q[3:0] and the merged
update_valid register (g_queue[0].u_defer.commit, equal to it in both
netlists). It holds 19 logic cells and 26 buffers. The read-data registers
core_rdata[2:0] keep their starts but for corrected_seen on bit 2. No other
register's next state changes, so the edit touches only these four data
inputs.

Bounds for the frozen check
---------------------------

The bounds were set from the synthesis above before the ECO ran, and stand as
goals of the ECO's sign-off configuration.

=================  =====  =======================================================
figure             bound  derivation
=================  =====  =======================================================
cells_moved        0      every start cell is locked while new cells are placed
cells_removed      0      the patch removes no logic; release 1.0's read-data
                          logic stays and the difference is added ahead of it
cells_added        52     logic: 19 cells of the new register's cone and the
                          9 by which the read-data cones grow, 28; the flop and
                          a tie cell, 2; hold: six new or changed hold
                          endpoints (the flop's data and scan inputs, the next
                          flop's scan input, three read-data inputs) with at
                          most two delay cells each, 12; antenna diodes, 10
cells_resized      10     setup is sized only on endpoints below 0.05 ns, which
                          release 1.0 does not have; the four changed
                          endpoints' paths at most
nets_rerouted      130    about 41 nets of the edit (18 new, 16 source copies,
                          three old read-data inputs, the clock leaf, the tie,
                          scan enable and the previous scan output) and 24 for
                          twelve hold cells, doubled for neighbours that the
                          detailed router moves
=================  =====  =======================================================

The edit
--------

eco/edit.tcl writes the change into release 1.0's final database gate by
gate from the patched RTL, since no tool computes a functional patch. It
takes each source from the register's own net or a buffered copy of it with
room under the fanout limit of 8, nearest the read-data registers. Release
1.0's read-data logic stays as it is. The difference goes ahead of each
read-data register's data input (bit 0 and bit 1 for the version, bit 2 for
the new STATUS bit), so that only the new bit's register gets a cone of its
own:

=========================  ===================================================
cells                      function
=========================  ===================================================
2 nor3, and2, nand3b,      address decode of word 0 (ID) and word 5 (STATUS)
nor2b
or4, nand3b, nand2, nor2   a counted corrected error (update_valid and any
                           corrected_found_q bit), a write of 1 to STATUS bit 2
nor2b, a21o, and2          next state: set wins over the clear, core reset
                           clears
nor2b, a21o, and3, or2     read data bits 0 to 2
sg13g2_sdfrbpq_1           u_regfile.corrected_seen, reset pin on a shared
                           tie-high net
sg13g2_buf_16              eco1_clock_buffer, the new register's clock leaf
                           (net eco1_clock_leaf), when the leaf it belongs on
                           is full
=========================  ===================================================

The new register's clock comes from the leaf nearest the anchor at the depth of
the acknowledge flop's leaf (12 buffers below core_clk, not gated), so that it
is clocked with the other core_clk registers. When that leaf already drives
the fanout limit, the edit adds a buffer of the leaf driver's own master on
the leaf's parent net, beside the anchor, for the new register alone; the
frozen check lets that one buffer through as a change of the clock tree.

The new register is a scan flop stitched into the chain after the core_clk
flop nearest the edit whose output feeds exactly one scan input. The hold of
the new paths is repaired before routing, on release 1.0's extraction for the
nets that were there and on placement estimates for the new ones. The new
cells are then placed legally with every start cell locked, the nets of new
cells lose their wires, and the router routes them.

The ECO run of release 1.1
--------------------------

``make eco1 THREADS=8``, 2026-12-23 01:10 to 01:58 UTC (47 min 26 s), on
release 1.0's final database in build/flow (rebuilt from an empty build folder
by ``make gds handoff THREADS=8`` on 2026-12-22; its final timing table
equals release 1.0's). Beside it ran, for about five minutes, six single-corner
sessions of the hand-off script on release 1.0's database (section What
failed on the way). Times from the stage files.

==========================================  ===========  =====================
stage                                       took         result
==========================================  ===========  =====================
edit (eco/edit.tcl): six scenes loaded,     19 min       18 cells added (17 of
hold check of the new paths, placement,                  the edit and the
routing of 41 nets, antenna check                        clock leaf buffer),
                                                         no hold cell needed,
                                                         41 nets routed, 0
                                                         routing violations,
                                                         no antenna violation
extraction of the edited database           1 min
repair (eco/repair.tcl) on that extraction  10.5 min     nothing below the
                                                         margins: no cell
                                                         resized or added
final views and extraction                  7.5 min
GDS                                         0.5 min
hand-off with derated models (six           9 min        three models, data
sessions) and data sheet                                 sheet, LEF
==========================================  ===========  =====================

The edit anchors at (2095.7, 1194.9) um, the mean of core_rdata[2:0], the
acknowledge flop and the request synchronizer. Its log:

.. code-block:: text

   [INFO FLW-0137] clknet_leaf_117_core_clk_upper_out_regs is full: eco1_clock_buffer on clknet_5_23__leaf_core_clk_upper_out_regs
   [INFO FLW-0126] u_regfile.corrected_seen clocked by eco1_clock_leaf, 0 loads before, 12 deep, leaf driver 113.0 um from the anchor
   [INFO FLW-0128] u_regfile.corrected_seen stitched between core_rdata\[5\]$_SDFF_PN0_ and u_regfile.uncorrectable_base\[14\]$_SDFF_PP0_
   [INFO FLW-0129] 18 cells added, 41 nets to route

One chain is one flop longer. The hold-cell list stays at release 1.0's 355.

Timing before and after
-----------------------

Worst slack in ns by mode and corner, from the flow's views on extracted
parasitics (final_timing.txt of release 1.0's rebuild and of the ECO), and the
edit's own view before routing (edit_timing.txt: release 1.0's extraction,
placement estimates for the new nets). In this run the edit found no hold
miss, and the repair on the edited database's extraction found nothing below
the margins (no cell resized or added).

=======  =======  ===============  ===============  ===============
mode     corner   release 1.0      edit, before     release 1.1
                  setup / hold     routing          setup / hold
=======  =======  ===============  ===============  ===============
func     slow     0.066 / 0.120    0.066 / 0.120    0.066 / 0.120
func     typical  1.320 / 0.032    1.320 / 0.032    1.320 / 0.032
func     fast     2.408 / 0.035    2.408 / 0.035    2.408 / 0.035
shift    slow     16.358 / 0.120   16.358 / 0.120   16.358 / 0.120
shift    typical  17.085 / 0.032   17.085 / 0.032   17.085 / 0.032
shift    fast     18.212 / 0.032   18.212 / 0.032   18.212 / 0.032
=======  =======  ===============  ===============  ===============

Every worst slack equals release 1.0's to the reported digit: no path through
the change is the worst of its mode and corner.

The worst paths of each mode and corner, from the flow's path reports
(final_paths.rpt and final_hold_paths.rpt of both databases), are the same in
release 1.0 and release 1.1, start and end:

=======  ========  ==================================================================
mode     corner    worst setup path / worst hold path, both releases
=======  ========  ==================================================================
func     slow      merged_victim_tag[4] to u_tracker.valid[12] (0.066) /
                   forward_words[129] to g_way[2].u_sram.u_macro (0.120)
func     typical   scan_lockup_1 to fsb1_dfr_agent[0] (1.320) /
                   g_queue[0].u_defer.agent[29] to fsb0_dfr_agent[1] (0.032)
func     fast      slice_id[2] to fsb1_snp_addr[11] (2.408) /
                   g_way[0].u_sram.bist_write_data[22] to g_way[6].u_sram.u_macro
                   (0.035)
shift    slow      scan_lockup_1 to fsb1_dfr_agent[0] (16.358) /
                   forward_words[129] to g_way[2].u_sram.u_macro (0.120)
shift    typical   scan_lockup_1 to fsb1_dfr_agent[0] (17.085) /
                   g_queue[0].u_defer.agent[29] to fsb0_dfr_agent[1] (0.032)
shift    fast      scan_lockup_1 to fsb1_dfr_agent[0] (18.212) /
                   bist_wdata[0] to g_way[0].u_sram.bist_write_data[0] (0.032)
=======  ========  ==================================================================

The change's own endpoints, from ``make eco1-change-paths``
(eco/change_paths.tcl: the final database on its extraction, both modes at
the three corners; build/eco1/flow/change_paths.txt), worst over the six
views in ns:

==============================================  ======  ==========  =====  ==========
endpoint                                        setup   where       hold   where
==============================================  ======  ==========  =====  ==========
u_regfile.corrected_seen, D                     5.087   func slow   0.522  shift fast
u_regfile.corrected_seen, SCD                   7.413   func slow   0.121  shift fast
core_rdata[0], D                                4.574   func slow   0.212  shift fast
core_rdata[1], D                                4.560   func slow   0.247  shift fast
core_rdata[2], D                                4.716   func slow   0.303  shift fast
u_regfile.uncorrectable_base[14], SCD           7.222   func slow   0.184  shift fast
==============================================  ======  ==========  =====  ==========

The project's checks on the ECO database
----------------------------------------

Run on build/eco1/flow with the ECO's database, netlist, patched RTL and
hold-cell list (the variables of ``make signoff``'s release 1.1 part), beside
the sign-off run below, 2026-12-23 from 02:09 UTC:

``make -k check-skew check-hold-typical check-hold-area check-scan-shift
check-xprop check-handoff-readback-derated`` with those variables and
THREADS=4, 6 min 41 s. All six passed.

==============================  ======  =======================================
check                           result  figures
==============================  ======  =======================================
check-skew                      PASS    core_clk 0.486 ns at the slow corner
                                        with the SRAM clock pins, 0.318 ns
                                        without, insertion 1.978 ns, 5,729
                                        sinks; the same as release 1.0
check-hold-typical              PASS    +0.032 ns in func and shift at
                                        fsb0_dfr_agent[1], as release 1.0
check-hold-area                 PASS    417 delay cells, 6,809.4 of 804,505.0
                                        um2, 0.85%; 355 of 355 listed found
check-scan-shift                PASS    8 chains, 5,942 scan flops, 742 to 744
                                        long, 0 wrong bits at both clock
                                        offsets
check-xprop                     PASS    847 samples, no unknown control
                                        output, patched RTL and its synthesis
check-handoff-readback-derated  PASS    768 port paths a corner, within 1.1 ps
==============================  ======  =======================================

Sign-off of the ECO database
----------------------------

``signoff run signoff/khovsgol_sf_eco1.toml -j 8 --out build/signoff/eco1
--record``, every check, 2026-12-23 02:09:13 to 03:01:11 UTC (51 min 58 s),
beside the project's checks above, with extra_rules on in the configuration
(runs/signoff_eco1.txt). SIGNOFF PASS: 31 checks passed, levels, faults and
record not applicable (record wrote the 15 figures to runs/signoff.csv under
khovsgol_sf_eco1, beside release 1.0's rows, which stay as they were). The
run was without ``--release``; the release bars come with the release 1.1
clean run.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 340 s
           note: clock_tree: frozen.except allows 2 changes
   PASS  lvs          11 of 11 items passed, 1115 s
   PASS  drc          3 of 3 items passed, 3105 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: ... synth_cells=41394 die_area_um2=3.3242e+06 ... setup_slack_ns=0.065605 hold_slack_ns=0.03225 ...
   SIGNOFF PASS khovsgol_sf_eco1: 31 passed; not applicable: levels, faults, record

The frozen check's figures against the bounds set above (from report.json):

=================  =====  ======
figure             bound  value
=================  =====  ======
cells_moved        0      0
cells_removed      0      0
cells_added        52     18
cells_resized      10     0
nets_rerouted      130    55
=================  =====  ======

The two clock-tree changes that frozen.except lets through are the new
register's clock pin and eco1_clock_buffer; ports, pins, pin order, outline
and placement have no change.

drc ran the kit's extra rules with the main deck on the release 1.1 GDS: 862
KLayout rules, no marker; density was not checked. From the deck's files in
build/signoff/eco1/drc, the main deck's back-end part ran 02:29:48 to 02:37:38,
its wells part ended at 02:42:57 and its front-end part at 02:50:41; the extra
rules ran in six parts from 02:21:36, the last ending at 03:01:00, so that
they added about ten minutes to the end of drc at eight jobs and slowed the
checks beside them. The release 1.1 clean run leaves them out again
(extra_rules = false in the ECO's configuration), with that reason written
there.

Reproduction of the ECO
-----------------------

``make eco1 ECO1_DIR=build/eco1b THREADS=8``, 2026-12-23 03:10:18 to
03:57:58 UTC (47 min 40 s), the same ECO on the same release 1.0 database into
a folder of its own, beside the runs below. Compared with the ECO run of
record by ``cmp``: the edited, repaired and final databases, the final
netlist and DEF, the edit's net and hold-cell lists and the final timing table
are equal byte for byte; the four final SPEF files differ only in their date
line; the abstract LEF, the three derated models and the data sheet equal
views/release_1_1/ byte for byte; KLayout's strmcmp finds no difference
between the two GDS files (return code 0). So the GDS on which the kit's extra
rules ran is the GDS that the ECO makes from release 1.0's database.

make signoff on the existing build
----------------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release`` on the
build folder of this record (release 1.0 rebuilt on 2026-12-22, the ECO run
of record), after the Makefile's change to run the two parts side by side:
2026-12-23 03:17:07 to 03:51:48 UTC (34 min 41 s), return code 0, beside the
reproduction of the ECO in build/eco1b. This is not the release 1.1 clean run:
nothing was rebuilt but release 1.0's hand-off views (moved aside first, to
see their Liberty order again; all five equal views/ byte for byte), the
patched copy of the sources and its synthesis. The ECO's configuration had
extra_rules off.

.. code-block:: text

   SIGNOFF PASS khovsgol_sf: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS khovsgol_sf_eco1: 32 passed; not applicable: levels, faults

Both with the release bars; rebuilt 5 of 5 and record 17 of 17 in each, drc
1,626 s (release 1.0) and 1,955 s (release 1.1) at four jobs each, the two
runs side by side. The project's checks passed on both databases (six each).

A second trial, in a fresh clone of commit e919b8c outside the project's
parent folder (so that sign-off's lock check had no lock to compare with and
was not applicable), with release 1.0's build folder copied in (dates kept)
and nothing of release 1.1 built: ``make signoff THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--release``, 2026-12-23 04:11:51 to 05:17:56 UTC (66 min 5 s),
return code 0, nothing else on the machine. Release 1.0's sign-off and checks
ran beside the ECO and ended at 04:31:43; the ECO (patched copy, synthesis,
edit to hand-off) ended at 04:55:02; release 1.1's sign-off and checks at
05:17:48.

.. code-block:: text

   SIGNOFF PASS khovsgol_sf: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS khovsgol_sf_eco1: 31 passed; not applicable: lock, levels, faults

The ECO's final database and netlist equal those of the ECO run of record
byte for byte, and its five views equal views/release_1_1/. With release
1.0's stage times on record (3 h 45 min to its final database), the release
1.1 clean run is expected to take about 4 h 55 min on eight threads.

The first ECO run
-----------------

The first ECO run (2026-12-22, ``make eco1 THREADS=8`` beside release 1.0's
rebuild) clocked the new register from the nearest ungated core_clk leaf with
room under the fanout limit, clknet_leaf_0_core_clk_upper_out (4 sinks, driver
86.9 um away), which hangs off the spine a few buffers above the leaves. Its
figures:

==========================================  ===========  =====================
stage                                       took         result
==========================================  ===========  =====================
edit                                        19 min       18 cells added (17 of
                                                         the edit, one delay
                                                         cell), 41 nets routed
extraction of the edited database           1 min
repair                                      8.5 min      nothing below the
                                                         margins
final views and extraction                  5 min
GDS                                         10 s
==========================================  ===========  =====================

The edit's view before its hold repair read -0.119 ns (slow), -0.106 ns
(typical) and -0.095 ns (fast) in both modes, on the scan path from the new
register to u_regfile.uncorrectable_base[14]: the new register's leaf was
clocked earlier than that flop's. repair_timing inserted one delay cell
(hold34559, sg13g2_dlygate4sd3_1) and the final timing equalled release 1.0's
(func slow setup 0.066 ns, hold 0.119 ns). Its sign-off, every check but
rebuilt (runs/signoff_eco1_first_run.txt): 30 checks passed, frozen figures
18 cells added, none removed, resized or moved, 56 nets rerouted, drc with the
kit's extra rules no marker in 3,309 s (main deck 562 s, maximum rule set
2,418 s), SIGNOFF PARTIAL. The project's checks: hold-typical, hold-area
(0.85%), xprop, scan-shift (742 to 744 flops) and the derated read-back
passed; check-skew failed, core_clk 0.808 ns at the slow corner against the
limit of 0.6 ns, with the new register at 1.170 ns of clock arrival against
1.77 to 1.98 ns for the other core_clk registers. That led to the leaf rule
above.

What failed on the way
----------------------

* The first run of the edit stopped at the scan stitch (FLW-0127): its clock
  trace followed only nets of signal type, and the clock nets are of clock
  type.
* A trial of the edit on release 1.0's routed database (before the change
  stage, so with that stage's 42 antenna nets still open) routed clean, and
  its extraction read -0.068 ns of hold at the fast corner on the new scan
  path. The hold repair moved ahead of routing, so that the ECO routes once.
  On that trial sign-off's equiv, rtl, structure and frozen checks passed
  (``--only``, a probe configuration with the routed database as start);
  frozen counted 17 cells added and 299 nets rerouted, most of them from the
  antenna repair of the 42 nets.
* The first ECO run put the new register on a shallow leaf, and the project's
  skew check failed on it (section The first ECO run).
* The rebuild of release 1.0 on 2026-12-22 gave Liberty models whose groups
  for fsb1_dfr_ready (core_clk and fsb1_clk) stand in the other order than
  in views/: the same lines, sorted, and the same data sheet, but sign-off's
  rebuilt check compares in order and failed on the three models (``--only
  rebuilt``). The LEF and the data sheet were equal. The order comes from
  write_timing_model, which walks a pin's clock edges in a map keyed by their
  addresses in memory. Six sessions of flow/handoff.tcl at the slow corner on
  that same rebuilt database on 2026-12-23 (one, four and eight threads, and
  environments of three sizes) all wrote views/' order, and so did ``make
  handoff`` on it (section make signoff on the existing build). Release 1.1's
  derated models are written with each pin's groups sorted
  (flow/derate_model.py); release 1.0's views and scripts are left as they
  are.

Hand-off with derated models
----------------------------

``make eco1`` ends with ``make handoff-derated`` on the ECO database (six
sessions, nine minutes), which writes the views with each pin's timing groups
sorted. The read-back with derates on both sides
(``make check-handoff-readback-derated`` on build/eco1/flow, in the checks
above) passed:

.. code-block:: text

   slow: worst setup optimistic 0.8 ps, setup pessimistic 0.2 ps, hold optimistic 0.3 ps, hold pessimistic 0.5 ps, 0 failing
   typical: worst setup optimistic 0.9 ps, setup pessimistic 0.2 ps, hold optimistic 0.1 ps, hold pessimistic 0.8 ps, 0 failing
   fast: worst setup optimistic 1.1 ps, setup pessimistic 0.1 ps, hold optimistic 0.1 ps, hold pessimistic 1.0 ps, 0 failing
   check-handoff-readback-derated: PASS on build/eco1/flow/handoff

Its failing case, ``make check-handoff-readback-derated-fails`` on release
1.0's models (build/flow/handoff, written again by ``make handoff``, equal to
views/), failed as it must on 2026-12-23 (1 min 44 s):

.. code-block:: text

   slow: worst setup optimistic 209.5 ps, setup pessimistic 0.2 ps, hold optimistic 157.4 ps, hold pessimistic 0.5 ps, 410 failing
   fsb1_snp_ready           setup  core_clk      5.837     5.627  209.5 ps  optimistic, over limit

The views in views/release_1_1/ are this run's (``make eco1-views``):
abstract LEF, the three derated Liberty models and the data sheet, each naming
flow/handoff_derated.tcl or flow/datasheet.py and the ECO.

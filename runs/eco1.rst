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
                           tie-high net, clock on an ungated core_clk leaf
=========================  ===================================================

The new register is a scan flop stitched into the chain after the core_clk
flop nearest the edit whose output feeds exactly one scan input. The hold of
the new paths is repaired before routing, on release 1.0's extraction for the
nets that were there and on placement estimates for the new ones. The new
cells are then placed legally with every start cell locked, the nets of new
cells lose their wires, and the router routes them.

Steps and times
---------------

``make eco1 THREADS=8`` on release 1.0's final database, rebuilt in this
session from an empty build folder by ``make gds handoff THREADS=8`` (its
final timing table equals release 1.0's: setup +0.066 ns, hold +0.032 ns).
Times from the stage files, with the release's GDS and hand-off running
beside the edit.

==========================================  ===========  =====================
stage                                       took         result
==========================================  ===========  =====================
edit (eco/edit.tcl): six scenes loaded,     19 min       18 cells added (17 of
hold repair of the new paths, placement,                 the edit, one delay
routing of 41 nets, antenna check                        cell), 41 nets routed,
                                                         0 routing violations,
                                                         no antenna violation
extraction of the edited database           1 min
repair (eco/repair.tcl) on that extraction  8.5 min      nothing below the
                                                         margins: no cell
                                                         resized or added
final views and extraction                  5 min
GDS                                         10 s
==========================================  ===========  =====================

The edit anchors at (2095.7, 1194.9) um, the mean of core_rdata[2:0], the
acknowledge flop and the request synchronizer. The new register is clocked by
clknet_leaf_0_core_clk_upper_out (4 sinks before, driver 86.9 um away) and is
stitched between core_rdata[5] and u_regfile.uncorrectable_base[14], so that
one chain is one flop longer.

Timing before and after
-----------------------

Worst slack in ns by mode and corner, from the flow's views on extracted
parasitics (final_timing.txt of release 1.0's rebuild and of the ECO), and the
edit's own view before routing (edit_timing.txt: release 1.0's extraction,
placement estimates for the new nets).

=======  =======  ===============  ===============  ===============  ===============
mode     corner   release 1.0      edit, before     edit, after      release 1.1
                  setup / hold     hold repair      hold repair      setup / hold
=======  =======  ===============  ===============  ===============  ===============
func     slow     0.066 / 0.120    0.066 / -0.119   0.066 / 0.120    0.066 / 0.119
func     typical  1.320 / 0.032    1.320 / -0.106   1.320 / 0.032    1.320 / 0.032
func     fast     2.408 / 0.035    2.409 / -0.095   2.409 / 0.035    2.408 / 0.035
shift    slow     16.358 / 0.120   16.358 / -0.119  16.358 / 0.120   16.358 / 0.120
shift    typical  17.085 / 0.032   17.085 / -0.106  17.085 / 0.032   17.085 / 0.032
shift    fast     18.212 / 0.032   18.212 / -0.095  18.212 / 0.032   18.212 / 0.032
=======  =======  ===============  ===============  ===============  ===============

The one hold miss was the scan path from the new register to
u_regfile.uncorrectable_base[14] (-0.119 ns): the new register's leaf is
clocked earlier than that flop's. repair_timing found two endpoints below
0.03 ns and inserted one delay cell (hold34559, sg13g2_dlygate4sd3_1); the
hold-cell list grows from 355 to 356. Setup kept its worst path.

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
* The rebuild of release 1.0 in this session gave Liberty models whose
  groups for fsb1_dfr_ready (core_clk and fsb1_clk) stand in the other
  order than in views/: the same lines, sorted, and the same data sheet, but
  sign-off's rebuilt check compares in order and failed on the three models
  (``--only rebuilt``). The LEF and the data sheet were equal. Release 1.1's
  derated models are written with each pin's groups sorted
  (flow/derate_model.py); release 1.0's views and scripts are left as they
  are.

The project's checks on the first ECO database
----------------------------------------------

Run on build/eco1/flow with the ECO's database, netlist, patched RTL and
hold-cell list (the variables of ``make signoff``'s release 1.1 part):

===========================  ======  ==========================================
check                        result  figures
===========================  ======  ==========================================
check-hold-typical           PASS    +0.032 ns in func and shift at
                                     fsb0_dfr_agent[1], as release 1.0
check-hold-area              PASS    418 cells, 6,825.8 of 804,475.9 um2,
                                     0.85%; 356 of 356 listed found
check-skew                   FAIL    core_clk 0.808 ns at the slow corner
                                     (release 1.0 0.486 ns), insertion 1.978 ns
check-xprop                  PASS    847 samples, no unknown control output,
                                     patched RTL and its synthesis
check-scan-shift             PASS    8 chains, 5,942 scan flops, 742 to 744
                                     long
===========================  ======  ==========================================

The skew check lists u_regfile.corrected_seen at 1.170 ns of clock arrival at
the slow corner, against 1.77 to 1.98 ns for the other core_clk registers. Its
leaf, clknet_leaf_0_core_clk_upper_out, was the nearest ungated core_clk leaf
with room under the fanout limit, and hangs off the spine a few buffers above
the leaves. The same early clock gave the hold miss on its scan path. The
edit now takes the leaf nearest the anchor at the depth of the acknowledge
flop's leaf (12 buffers), and when that leaf is full it adds a buffer of the
leaf driver's master on the leaf's parent net, beside the anchor, for the new
register alone. On release 1.0's final database that is
clknet_leaf_117_core_clk_upper_out_regs (full, 113 um away): eco1_clock_buffer
on clknet_5_23__leaf_core_clk_upper_out_regs (seen in a session stopped after
the scan stitch). The frozen table lets that buffer through as a clock-tree
change. This edit has not yet been run through routing, and the views of the
first run are not committed, since they would change.

Hand-off with derated models
----------------------------

``make handoff-derated`` on the first ECO database (six sessions, about
nine minutes beside the sign-off run) wrote the views with each pin's timing
groups sorted. The read-back with derates on both sides
(``make check-handoff-readback-derated`` on build/eco1/flow) passed:

.. code-block:: text

   slow: worst setup optimistic 0.8 ps, setup pessimistic 0.2 ps, hold optimistic 0.3 ps, hold pessimistic 0.5 ps, 0 failing
   typical: worst setup optimistic 0.9 ps, setup pessimistic 0.2 ps, hold optimistic 0.1 ps, hold pessimistic 0.8 ps, 0 failing
   fast: worst setup optimistic 1.1 ps, setup pessimistic 0.1 ps, hold optimistic 0.1 ps, hold pessimistic 1.0 ps, 0 failing
   check-handoff-readback-derated: PASS on build/eco1/flow/handoff

Its failing case, ``make check-handoff-readback-derated-fails`` on release
1.0's models rebuilt in this session (build/flow/handoff), failed as it
must:

.. code-block:: text

   fsb1_snp_ready           setup  core_clk      5.837     5.627  209.5 ps  optimistic, over limit

Sign-off of the first ECO database
----------------------------------

``signoff run signoff/khovsgol_sf_eco1.toml --record`` with ``--only`` every
check but rebuilt (the views were still being written when it started), eight
jobs, 23:57 to 00:52 UTC (runs/signoff_eco1_first_run.txt). 30 checks passed,
levels, faults and record were not applicable (record wrote the ECO's 15
figures to runs/signoff.csv under khovsgol_sf_eco1, beside release 1.0's
rows, which stay as they were). The verdict is SIGNOFF PARTIAL, so the first
ECO database is not signed off, and the project's skew check failed on it.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 446 s
   PASS  drc          3 of 3 items passed, 3309 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: ... synth_cells=41394 die_area_um2=3.3242e+06 setup_slack_ns=0.065605 hold_slack_ns=0.03225 ...

The frozen check's figures against the bounds set above: 18 cells added (at
most 52), none removed, resized or moved, 56 nets rerouted (at most 130).
drc ran the kit's extra rules on the release 1.1 GDS (extra_rules on in this
configuration): no marker in the main deck (562 s) nor in the maximum rule
set (2,418 s); density was not checked. Sign-off's clocks check passed, while
the project's skew check (limit 0.6 ns with and without the SRAM pins)
failed. The recorded figures belong to this database and are to be written
again by the next ECO run.

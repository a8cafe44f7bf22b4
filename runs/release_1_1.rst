Release 1.1
===========

The release run: ``make signoff`` in one piece from a clean checkout of one
commit, in an empty build folder, with sign-off's release bars. It rebuilds
release 1.0 from nothing, runs the engineering change of release 1.1 on
release 1.0's final database, and signs off both configurations with the
project's checks on both databases.

======================  ====================================================
item                    value
======================  ====================================================
commit                  5a75ff7 (main at the start of the run)
checkout                fresh ``git clone`` of that commit, build/ a plain
                        empty folder inside the clone
command                 ``make signoff THREADS=8 SIGNOFF_JOBS=8
                        SIGNOFF_FLAGS=--release``
threads                 8 for the flow (pinned), 8 sign-off jobs for each
                        configuration, the two parts side by side
start                   2026-12-23 05:53:26 UTC
end                     2026-12-23 08:14:22 UTC (2 h 20 min 57 s)
return code             0
sign-off, release 1.0   SIGNOFF PASS khovsgol_sf, 31 checks passed, not
                        applicable: frozen, levels, faults
sign-off, release 1.1   SIGNOFF PASS khovsgol_sf_eco1, 32 checks passed, not
                        applicable: levels, faults
the project's checks    six of six PASS on release 1.0's database, six of
                        six PASS on release 1.1's
======================  ====================================================

The output of both sign-off runs is in runs/signoff_release_1_1.txt. Nothing
else ran on the machine during the run. A first start of the same command, at
05:39 UTC, ended after about ten minutes when the machine was shut down, and
left nothing behind; the run above started from a new clone.

The run took 2 h 21 min where release 1.0's run of the same command took
4 h 16 min on 2026-12-22 (runs/release_1_0.rst), with the same thread counts
and the same results (section Equal to the records). Every stage was shorter
on this machine, detailed routing 20 min against 52.

Stage times
-----------

From the file times in the run's build folder. Release 1.1's patched copy and
its synthesis ran at the start. The rest of its part starts when release 1.0's
final database is written, and runs beside release 1.0's GDS, hand-off and
sign-off.

=======================================================  ========  ===========
stage                                                    ended     took
=======================================================  ========  ===========
release 1.0: synthesis                                   05:53:59  1 min
floorplan, scan replacement, power grid                  05:54:11  under 1 min
global placement                                         05:57:08  3 min
detailed placement, scan stitching                       05:57:53  1 min
clock trees                                              05:59:47  2 min
repair after the tree                                    06:03:52  4 min
global routing with its repair rounds                    06:17:56  14 min
detailed routing                                         06:37:41  20 min
extraction of the routed database                        06:38:14  under 1 min
change stage and its extraction                          07:00:26  22 min
first closing change and its extraction                  07:27:51  27 min
second closing change                                    07:43:13  15 min
final database, extraction and reports                   07:46:16  3 min
GDS                                                      07:46:22  under 1 min
hand-off views (six sessions) and data sheet             07:49:04  3 min
sign-off of release 1.0, eight jobs (drc 501 s)          07:57:26  8 min
release 1.1: patched copy and its synthesis              05:54:14  1 min
extraction of release 1.0's final database               07:46:24  3 min
edit (eco/edit.tcl) and its extraction                   07:54:05  8 min
repair (eco/repair.tcl)                                  07:57:30  3 min
final database, extraction and reports                   08:00:22  3 min
GDS                                                      08:00:28  under 1 min
hand-off with derated models (six sessions), data sheet  08:05:21  5 min
sign-off of release 1.1, eight jobs (drc 534 s)          08:14:17  9 min
=======================================================  ========  ===========

The project's checks ran beside each sign-off, from 07:49 to 07:53 on release
1.0's database and from 08:05 to 08:08 on release 1.1's.

Equal to the records
--------------------

The build folders of the ECO run of record and of release 1.0's run were on a
machine that was laid anew before this session, so no database of this run
could be compared with them byte for byte. What was compared:

* the worst slack by mode and corner in the final timing tables of both
  databases (build/flow/final_timing.txt, build/eco1/flow/final_timing.txt)
  equals the table of runs/eco1.rst, section Timing before and after, to the
  reported digit;
* the abstract LEF, the three Liberty models and the data sheet of release
  1.0's hand-off equal views/ byte for byte (``cmp``), and those of release
  1.1's derated hand-off equal views/release_1_1/ byte for byte; sign-off's
  rebuilt check passed on all five in each configuration. Release 1.0's
  Liberty models came out in views/' order this time (see Open);
* each configuration's figures line is the same, character for character, as
  that of its run on record: release 1.0's as in runs/signoff_release_1_0.txt,
  release 1.1's as in runs/signoff_eco1.txt (the ECO run of record's sign-off,
  without the release bars);
* sign-off's record check compared 15 figures with runs/signoff.csv in each
  configuration: 17 of 17 items passed in both;
* the frozen check's figures equal those of the ECO run of record: 0 cells
  moved, removed or resized, 18 added, 55 nets rerouted.

runs/release_1_1_sha256.txt lists the SHA-256 of this run's netlists,
databases, DEF, GDS, SPEF and hand-off views, made by ``sha256sum`` in its
build folder, so that a later rebuild can be compared with it.

Figures
-------

All from this run (runs/signoff_release_1_1.txt and the run's log).

============================================  ===================  ===================
figure                                        release 1.0          release 1.1
============================================  ===================  ===================
setup, slow corner, func                      +0.065604 ns         +0.065605 ns
hold, worst                                   +0.03225 ns          +0.03225 ns
die area                                      3.3242e6 um2         3.3242e6 um2
synthesis cells                               41,328               41,394
standard-cell area                            8.0557e5 um2         8.0584e5 um2
wire length                                   4.2547e6 um          4.257e6 um
power                                         74.325 mW            74.353 mW
timed endpoints                               26,140               26,144
bench                                         18 of 18             18 of 18
frozen                                        not applicable       7 of 7 (figures
                                                                   above)
drc                                           3 of 3, 501 s        3 of 3, 534 s
============================================  ===================  ===================

The project's checks in the same run:

============================  ===================================  ===================================
check                         release 1.0                          release 1.1
============================  ===================================  ===================================
hold at typical               +0.032 ns, func and shift, at        the same
                              fsb0_dfr_agent[1]
hold cells                    417 delay cells, 6,809.4 of          417, 6,809.4 of 804,505.0 um2,
                              804,231.0 um2, 0.85%; 355 of 355     0.85%; 355 of 355 listed found
                              listed found
clock skew, slow corner       core_clk 0.486 ns with the SRAM      core_clk 0.486 ns and 0.318 ns,
                              clock pins, 0.318 ns without,        insertion 1.978 ns, 5,729 sinks
                              insertion 1.978 ns, 5,728 sinks
unknown values after reset    none in 847 samples, RTL and         none in 847 samples, patched RTL
                              netlist                              and its netlist
scan shift                    8 chains, 5,941 flops, 742 or 743    8 chains, 5,942 flops, 742 to 744
                              long, 0 wrong bits                   long, 0 wrong bits
hand-off read-back            768 port paths a corner within       768 port paths a corner within
                              1.1 ps, derates off                  1.1 ps, derates on
============================  ===================================  ===================================

Probe of the clock ports' driving cell
--------------------------------------

The boundary constraints (constraints/boundary.sdc) give every input an
sg13g2_buf_2 as its driver, the clock ports included, and the hand-off
sessions write the models under them. write_timing_model counts that buffer's
delay into every arc that starts at a clock pin. After the run, ``make
probe-clock-drive`` wrote each corner's model of release 1.1's final database
with and without the driving cell on the four clock ports (eight threads a
session, six sessions side by side, under a minute). runs/clock_drive_probe.txt
holds its output. Every arc of one clock moves by the same amount:

=======  ========  ========  ========  ========
corner   core_clk  fsb0_clk  fsb1_clk  cfg_clk
=======  ========  ========  ========  ========
slow     84.2 ps   32.4 ps   42.1 ps   32.4 ps
typical  51.6 ps   19.5 ps   24.9 ps   19.5 ps
fast     30.9 ps   11.6 ps   14.4 ps   11.6 ps
=======  ========  ========  ========  ========

With the driving cell, the clock-to-output and clock insertion arcs are later
by that amount, the hold times larger and the setup times smaller. A chip
whose clock tree drives the block's clock pins has no such buffer, so the
models of both releases are optimistic by up to these amounts in the hold of
paths from the block's outputs and in the setup of paths into its inputs, and
pessimistic in the other two. The read-back does not see it, because it times
the block with the same driving cell. The same probe on release 1.0's final
database printed the same figures. The integration notes give the amounts to
the chip (section Clock pins in the models). The views of both releases are
left as signed off.

A first version of the probe read the clock ports' arrival before writing the
model. Its clock-to-output arcs came out 19 to 95 ps later than those of
views/, with the same database, constraints and thread count, while its setup
and hold were equal. The hand-off scripts query no timing before
write_timing_model, and without the query the probe's model with the driving
cell equals views/ (release 1.0) and views/release_1_1/ (clock-to-output,
which is not derated) in every arc. The probe was checked on bad input: a
model file without arcs, and two models with different arcs, both end it with
FAIL.

Open
----

* The models of both releases carry the delay of an sg13g2_buf_2 on each
  clock pin (section above). Views for a chip that drives the clock pins from
  its tree are written without a driving cell on the clock ports, and the
  read-back then times the block from its pins in the same way, so that it
  fails on today's models (by 30.9 ps on core_clk at the fast corner). Both
  need a new release of the views with its own clean run.
* The kit's extra DRC rules ran once on the release 1.1 GDS (runs/eco1.rst)
  and are left out of the clean run for its time.
* Release 1.0's models have once come out with the timing groups of
  fsb1_dfr_ready in the other order (runs/eco1.rst, section What failed on the
  way). In this run they came out in views/' order, and the rebuilt check
  passed.
* The patched bench counts two core edges from a register request to the
  write's effect, which the interface document leaves open (runs/eco1.rst,
  section The change).
* The surviving mutant of release 1.0 survives in release 1.1 too, in both
  sign-off runs (it forces the corrected-error counter's clock-gate enable to
  1, and shows only in power).

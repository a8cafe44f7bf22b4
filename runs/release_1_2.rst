Release 1.2: the clean run
==========================

The release run: ``make signoff`` in one piece from a fresh clone of one
commit, in an empty build folder, with sign-off's release bars. It rebuilds
release 1.0 from nothing, release 1.1 on release 1.0's final database and
release 1.2 (the power recovery, runs/eco2.rst) on release 1.1's, and signs
off the three configurations with the project's checks on each database.

The run did not end in SIGNOFF PASS at all three configurations: release
1.2's sign-off failed its record check, since the run's commit did not yet
hold release 1.2's recorded figures in runs/signoff.csv (they were committed
with the record of the run of record, 17eb00f, after the clean run had
started). Every other check of the three configurations passed. The release
1.2 configuration, run again on the same build folder once the clone held
that commit's records, ended SIGNOFF PASS with the release bars and the
record check passing. That second run is not the one-piece clean run that
release 1.2 asks for, which stays open.

======================  ====================================================
item                    value
======================  ====================================================
commit                  703f7a4 (main at the start of the run)
checkout                fresh ``git clone`` of that commit, build/ a plain
                        empty folder inside the clone
command                 ``make signoff THREADS=8 SIGNOFF_JOBS=8
                        SIGNOFF_FLAGS=--release``
threads                 8 for the flow (pinned), 8 sign-off jobs for each
                        configuration, the parts side by side
start                   2026-12-23 15:59:19 UTC
end                     2026-12-23 19:59:20 UTC (4 h 0 min 1 s)
return code             2 (release 1.2's sign-off failed)
sign-off, release 1.0   SIGNOFF PASS khovsgol_sf, 31 checks passed, not
                        applicable: frozen, levels, faults
sign-off, release 1.1   SIGNOFF PASS khovsgol_sf_eco1, 32 checks passed, not
                        applicable: levels, faults
sign-off, release 1.2   SIGNOFF FAIL khovsgol_sf_eco2, 32 checks passed,
                        failed: record ("runs/signoff.csv has no row for
                        khovsgol_sf_eco2"), not applicable: levels
the project's checks    six of six PASS on release 1.0's database, six of
                        six on release 1.1's, seven of seven on release
                        1.2's (with the clock-gate check), and the check of
                        the hand-off SDC's drives
release 1.2 again       ``signoff run signoff/khovsgol_sf_eco2.toml -j 8
                        --out build/signoff/eco2_record --release`` in the
                        same clone moved to b9f919e (git diff 703f7a4
                        b9f919e touches only runs/, README.md and a comment
                        of signoff/khovsgol_sf_eco2.toml), 20:08:36 to
                        20:19:03 UTC: SIGNOFF PASS khovsgol_sf_eco2, 33 checks
                        passed (record 17 of 17), not applicable: levels
======================  ====================================================

runs/signoff_release_1_2.txt holds the output of the four sign-off runs.
The run shared the machine with the sign-off of the run of record (15:59 to
16:13 UTC), the kit's extra DRC rules on its GDS (16:22 to 16:44), the
project's checks and power breakdown on it, and a CI run of the test command
in another clone (17:10 to about 17:25). That, and release 1.2's own stages,
make it longer than release 1.1's clean run (2 h 21 min).

Stage times
-----------

From the file times in the run's build folder.

=======================================================  ========  ===========
stage                                                    ended     took
=======================================================  ========  ===========
release 1.0: synthesis                                   15:59:57  1 min
floorplan to detailed placement and scan stitching       16:05:17  5 min
clock trees                                              16:07:51  3 min
repair after the tree                                    16:12:38  5 min
global routing with its repair rounds                    16:25:30  13 min
detailed routing and extraction                          16:50:09  25 min
change stage and its extraction                          17:15:28  25 min
first closing change and its extraction                  17:46:37  31 min
second closing change, final database                    18:08:48  22 min
GDS                                                      18:12:58  4 min
hand-off views and data sheet                            18:16:18  3 min
sign-off of release 1.0 (drc 712 s)                      18:28:11  12 min
release 1.1: patched copy and its synthesis              16:00:17  1 min
extraction of release 1.0's final database               18:09:08  under 1 min
edit (eco/edit.tcl) and its extraction                   18:23:40  15 min
repair (eco/repair.tcl), final database                  18:28:52  5 min
GDS                                                      18:33:24  5 min
hand-off with derated models                             18:39:38  6 min
sign-off of release 1.1 (drc 666 s)                      18:50:49  11 min
release 1.2: recovery (eco2/recover.tcl)                 19:18:46  39 min
its extraction                                           19:19:16  under 1 min
repair (eco/repair.tcl) and its extraction               19:28:30  9 min
limits (eco2/limits.tcl), final database                 19:35:58  7 min
GDS                                                      19:40:14  4 min
hand-off from the clock pins                             19:45:53  6 min
sign-off of release 1.2 (drc 704 s)                      19:59:13  13 min
=======================================================  ========  ===========

Equal to the records
--------------------

* release 1.0's and release 1.1's final databases are equal byte for byte
  (sha256sum) to those of the build folder in which release 1.2's run of
  record was made; release 1.2's final database and netlist are equal byte
  for byte to the run of record's (build/eco2/flow), and its limit stage's
  table and final timing table are the same;
* the abstract LEF, the three Liberty models and the data sheet of each
  release's hand-off equal views/, views/release_1_1/ and views/release_1_2/
  byte for byte (``cmp``); sign-off's rebuilt check passed on all five in
  each configuration;
* each configuration's figures line is the same, character for character,
  as that of its run on record: release 1.0's and 1.1's as in
  runs/signoff_release_1_1.txt, release 1.2's as in runs/signoff_eco2.txt;
* release 1.2's frozen figures equal those of the run of record: 0 cells
  moved, 2,041 resized, 206 removed, 4 added, 7,206 nets rerouted.

runs/release_1_2_sha256.txt lists the SHA-256 of this run's netlists,
databases, DEF, release 1.2's GDS, SPEF and hand-off views, made by
``sha256sum`` in its build folder.

Figures
-------

All from this run (runs/signoff_release_1_2.txt and the run's log).

=================================  ==============  ==============  ==============
figure                             release 1.0     release 1.1     release 1.2
=================================  ==============  ==============  ==============
setup, slow corner, func           +0.065604 ns    +0.065605 ns    +0.04474 ns
hold, worst                        +0.03225 ns     +0.03225 ns     +0.031149 ns
die area                           3.3242e6 um2    3.3242e6 um2    3.3242e6 um2
standard-cell area                 8.0557e5 um2    8.0584e5 um2    7.8881e5 um2
power, workload                    74.325 mW       74.353 mW       74.118 mW
wire length                        4.2547e6 um     4.257e6 um      4.2553e6 um
bench                              18 of 18        18 of 18        18 of 18
drc                                3 of 3          3 of 3          3 of 3
=================================  ==============  ==============  ==============

The project's checks on release 1.2's database in the same run: hold at the
typical corner +0.032 ns in both modes; 215 hold repair cells, 0.45% of the
standard-cell area (190 of 190 listed found, 0.39%); skew, xprop, scan shift,
the read-back from the clock pins and the clock-gate check PASS.

What to do next
---------------

The recorded rows for release 1.2 are now in runs/signoff.csv, so a clean
run of a commit after 17eb00f meets the record check. That run, in one piece
from a fresh clone with the release bars, is what remains for release 1.2 to
be signed off; at this run's pace it takes about four hours.

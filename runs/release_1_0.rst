Release 1.0
===========

The release run: ``make signoff`` in one piece from a clean checkout of one
commit, in an empty build folder, with sign-off's release bars.

======================  ====================================================
item                    value
======================  ====================================================
commit                  a0f956f (main at the start of the run)
checkout                fresh ``git clone`` of that commit, build/ a plain
                        empty folder inside the clone
command                 ``make signoff THREADS=8 SIGNOFF_JOBS=8
                        SIGNOFF_FLAGS=--release``
threads                 8 for the flow (pinned), 8 sign-off jobs
start                   2026-12-22 02:08:00 UTC
end                     2026-12-22 06:24:36 UTC (4 h 16 min 36 s)
return code             0
sign-off                SIGNOFF PASS, 31 checks passed, 3 not applicable
                        (frozen, levels, faults), release bars on
the project's checks    all six PASS
======================  ====================================================

The sign-off part of the run's output is in runs/signoff_release_1_0.txt.

The pass whose figures the release gives is the pass of record, the sixth full
pass with the closing change run twice (sixth full pass record, section The
closing change run twice: the pass of record). Its stages through the change
stage's extraction ran with the scripts of commit 34bbe1b, its two closing
changes, final views and GDS with those of commit fab2c55; its views and
records were committed in 7c0049a. Commit a0f956f carries the same scripts,
constraints, RTL and views.

Stage times
-----------

From the file times in the run's build folder, on eight threads, with nothing
else running on the machine but short file comparisons.

======================================================  ==========  ==========
stage                                                   ended       took
======================================================  ==========  ==========
synthesis                                               02:08:57    1 min
floorplan, scan replacement, power grid                 02:09:15    under 1 min
global placement                                        02:15:27    6 min
detailed placement, scan stitching                      02:16:57    2 min
clock trees                                             02:20:29    4 min
repair after the tree                                   02:27:23    7 min
global routing with its repair rounds                   02:55:20    28 min
detailed routing                                        03:47:12    52 min
extraction of the routed database                       03:48:14    1 min
change stage                                            04:35:39    47 min
extraction of the change stage's database               04:36:39    1 min
first closing change and its extraction                 05:26:17    50 min
second closing change                                   05:53:17    27 min
final views and extraction                              05:53:52    1 min
GDS                                                     05:58:31    5 min
hand-off views (six sessions) and data sheet            06:02:32    4 min
sign-off, eight jobs (drc the last, 1,008 s in)         06:19:22    17 min
the project's checks                                    06:24:36    5 min
======================================================  ==========  ==========

Synthesis to the change stage's extraction took 2 h 29 min, against 2 h 21 min
to 2 h 32 min in the earlier runs of these scripts.

Equal to the pass of record
---------------------------

Each database of the run was compared with the pass of record's build folder
(flow9e) by ``cmp``:

* byte for byte equal: the synthesis netlist, the floorplan, scan, power grid, global and detailed
  placement, stitched, tree, repaired, global route, routed, change stage,
  first and second closing change and final databases, and the final netlist
  and DEF;
* the final GDS differs only in the date fields of its library and structure
  records (2,632 bytes, same length); KLayout's strmcmp finds no difference in
  the layout (return code 0, no output), and the same command on the GDS of
  the sixth pass with one closing change (flow9d) reports differences and
  returns 1;
* the SPEF files of the routed, change-stage, first closing change and final
  databases (each with its three corners), and the three hand-off SPEF files,
  differ only in their date line;
* the abstract LEF, the three Liberty models and the data sheet of the run's
  hand-off equal views/ byte for byte (``cmp``), and sign-off's rebuilt check
  passed on all five.

Sign-off's record check compared the run's 15 recorded figures with
runs/signoff.csv, which the pass of record wrote: 17 of 17 items passed, every
figure equal to its recorded value. The figures line of the run is the same,
character for character, as that of the pass of record's sign-off run.

Figures
-------

All from this run (runs/signoff_release_1_0.txt).

============================================  ==================================
figure                                        release 1.0
============================================  ==================================
setup, slow corner, func                      +0.065604 ns, merged_victim_tag[4]
                                              to u_tracker.valid[12]
hold, worst                                   +0.03225 ns, typical, shift,
                                              fsb0_dfr_agent[1] (core_clk into
                                              fsb0_clk); func +0.03229 ns
hold, fast corner                             +0.033395 ns func, +0.032672 ns
                                              shift, bist_wdata[0] into
                                              g_way[0].u_sram.bist_write_data[0]
hold, slow corner                             +0.11953 ns func, +0.11968 ns
                                              shift
slew, capacitance, fanout                     no pin over in either mode at any
                                              corner
die area                                      3.3242e6 um2 (goal at most
                                              3.36e6)
synthesis cells                               41,328
wire length                                   4,254,672 um
power                                         74.325 mW
static IR drop                                0.124% (1.49 mV) on VSS, 0.116%
                                              (1.40 mV) on VDD
antenna, routing, DRC, LVS                    pass (the SRAMs are black boxes;
                                              density and the kit's extra rules
                                              not run, as sign-off notes for a
                                              release over 10,000 cells)
coverage                                      99.71% of lines (694 of 696),
                                              98.51% of branches (264 of 268)
mutants                                       29 of 30 caught, 20 of 20 in
                                              control logic
============================================  ==================================

The project's checks in the same run:

* hold at typical: +0.032 ns in func and in shift, at fsb0_dfr_agent[1];
* hold cells: 417 delay cells, 6,809.4 um2 of 804,231.0 um2 of standard
  cells, 0.85% (limit 8%); the hold-cell list names 355 cells and all 355 were
  found, so the stale names that a stage run twice in one folder leaves in its
  list do not arise in a clean build;
* clock skew: core_clk 0.486 ns with the SRAM clock pins and 0.318 ns without,
  insertion 1.978 ns at the slow corner; the bus-clock registers clocked
  0.933 ns (fsb0_clk) and 0.913 ns (fsb1_clk) ahead of the core_clk registers
  on average at the slow corner;
* unknown values after reset: none in 847 samples, on the RTL and on the
  synthesis netlist;
* scan shift: 8 chains of 742 or 743 flops, 0 wrong bits, with the bus clocks
  late and with core_clk late;
* hand-off read-back: 768 port paths a corner, top and block within 1.1 ps
  (limit 20 ps) without derates.

Hold-closure report
-------------------

After the run, ``make hold-closure THREADS=1 HOLD_CLOSURE_JOBS=6 PASS_NAME="sixth
full pass, closing change run twice"`` wrote runs/hold_closure.rst again from
the release's final database (six OpenROAD sessions, 06:40 to 06:42 UTC). Its
tables are the same as in the report from the pass of record's folder, line
for line; only the header changed: the source folder, the date and times, and
the hold-cell list, whose 355 names are all found (355 of 358 in the pass of
record's folder, where a stage had run twice). The committed report is this
one.

Open
----

* The Liberty models carry no on-chip variation derate (integration notes,
  section Hand-off): with the block's 5% derates, inputs differ from the
  block's own timing by up to 0.209 ns in setup at the slow corner in this
  run's read-back.
* The closing change's own view after its buffering round is pessimistic on a
  split net (sixth full pass record); the final extraction and sign-off judge
  the result, as in this run.
* The one surviving mutant forces the corrected-error counter's clock-gate
  enable to 1; it is functionally equivalent and shows only in power.
* Sign-off compared the RTL and the netlist with scan_en at 0 only; shift is
  covered by the project's scan-shift check above.

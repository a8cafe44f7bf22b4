Release 1.5
===========

Release 1.5 is a new full run of the flow from release 1.4's RTL with one
fault of the register port mended. Releases 1.0 to 1.4 carry it. The ID
register reads version 0x05. Release 1.4's mend of the victim compare and of
the read data at a core reset stay as they are.

The fault and its mend
----------------------

A core reset cleared the register file's acknowledge level even when the
port's synchronizer had already caught it. When the reset ended before the
port had dropped its request, the core made the access again and loaded
rdata in the cycles in which the port took it. The read data crosses from
core_clk to cfg_clk with no synchronizer, and the constraints give that path
one core period (set_max_delay 8.47 ns), so a reload within that time can
reach reg_rdata as a mix of the two words, or leave its flops metastable. In
a zero-delay simulation the port takes one of the words whole, so the fault
shows there as a read that returns the value after the reset although the
core had made the access before it, and as a second access for one request.

rtl/sf_regfile.sv now keeps an acknowledge that is already high through a
core reset for as long as the synchronized request stays high. The
acknowledge still cannot rise during the reset, and the port-side holds
(rst_cfg_n and the port's own reset) still clear it. An access made before a
core reset is therefore never made again, and rdata holds from the access
until the port has dropped its request. The Interface chapter states the
rule (section Register port, and the table of meeting requests): when
rst_core_n is first sampled low at core edge a, an access at edge a+1 or
earlier is made before the reset and returns the value before it, and one
that would fall at a+2 or later is made after the reset. A register written
just before a core reset now holds its reset value after it, where release
1.4 could make the write again. The sign-off configuration's reason for the
qualified crossing of core_rdata holds with no exception.

Tests of the mend
-----------------

The registers run of the bench sweeps 336 reads (TRACKER_LIMIT written 0x32,
WAY_ENABLE written 0x5A, and ID) against core resets of 2, 3, 4 and 5 core
cycles, each read's row 0 to 35 core edges before the reset, with the cfg_clk
phase drifting from read to read (tb/gen_vectors.py,
reads_against_short_core_resets). The bench decides from the edges on its own
ports which value a read that a core reset meets must return, by the rule
above; where the previous answer was too recent for the access edge to be
known it takes either value, as before. The bench may not reach inside the
block, so the stability of rdata is judged by a new project check, ``make
check-register-crossing``: it binds a monitor into khovsgol_sf, runs every
bench run and fails when core_rdata changes within one core period before the
cfg_clk edge at which the port takes it, or when the core makes an answered
request more than once.

=======================================  =================================  ===================
test                                     release 1.4's RTL                  release 1.5's RTL
=======================================  =================================  ===================
registers run (bench)                    BENCH FAIL, 66 mismatches (a       BENCH PASS, twelve
                                         read returns 0x20 or 0xFF where    runs of twelve
                                         the access came before the reset)
check-register-crossing (its failing     FAIL: 13 reads with rdata changed  PASS, 825 answers in
case, checks/faults/                     within 8.47 ns of the sample,      the registers run,
ack_cleared_by_core_reset.patch)         closest 0.405 ns; 94 requests      closest change
                                         made twice                         80.9 ns before it
=======================================  =================================  ===================

Release 1.4's RTL was taken from commit 270d606 with its ID version set to
0x05. Of its 354 reads that met a core reset in the registers run, the bench
counted 81 with the reset before the access, 161 between the access and the
answer and 112 after the answer; 32 (the older sweep of 32 offsets, whose
read follows its write at once) took either value. What the bench does not
reach: a cfg_clk edge at the same time as a core edge (the access one edge
later), writes that meet a core reset, ECC counters and STATUS, and resets
longer than five cycles in this sweep. The zero-delay simulation cannot show
a mixed word; the project check stands for that.

The margin change
-----------------

Release 1.4's final database missed the release margin of setup on two
endpoints and the load limit on one output. A new last stage,
flow/eco_margin.tcl (``make margin``, on the last change's database and its
own extraction drivers.spef), brings every endpoint within 0.06 ns of failing
setup to that target: a register whose own paths and the hold of its data
input can spare the time gets buffers ahead of its clock pin, up to the
latest register of its clock or 0.3 ns after the earliest; the rest are sized
and, where sizing falls short, buffered; an output over its load limit gets a
stronger cell of its function or a buffer beside it. On a copy of release
1.4's final database it gave, after extraction:

==============================  ===============  ===============
release 1.4's final database    before           after the stage
==============================  ===============  ===============
setup, func, slow               -0.099 ns        +0.031 ns
hold, worst scene               +0.031 ns        +0.031 ns
outputs over the load limit     1 (310.9 fF)     0
==============================  ===============  ===============

g_way[7].u_slice.read_word[30] got two clock buffers (setup -0.099 to +0.069
ns on the stage's estimates) and u_decision.view_forward one. The first trial
left read_word[30]/SCD, its scan input from a neighbour on the chain, at
0.000 ns of hold at the fast corner, so the stage now repairs hold after the
clock delays. That trial also allowed clock delay on core_clk registers
alone, which left fsb1_dfr_valid at +0.004 and then, sized, at +0.031 ns; the
stage as committed lets a bus register's clock move within 0.3 ns of its
earliest register, and was not run again on that database.

The layout run
--------------

``make drivers THREADS=8`` ran in a fresh clone of d91d2f7 with build/ an
empty folder (/var/cache/khovsgol-sf/r15) from 21:27 to 23:30 UTC, and ``make
handoff THREADS=8`` in the same clone at 4de70c0 from 23:35 UTC, which ran
the extraction of the last change's database, the margin change, the final
stage, the GDS and the hand-off. The content stamps of every stage up to the
last change were equal at both commits, so each stage ran once. Worst slack
at the slow corner of the func mode, from the flow's own reports (hold: the
worst of the six scenes):

======================================  ==========  ==========
stage                                   setup (ns)  hold (ns)
======================================  ==========  ==========
placement                               -0.063
repair after the clock trees            -0.062      -0.173
global routing, after its repairs and   -1.037      0.000
the antenna repair
routed, extracted, before the change    -0.798      -0.022
first closing change, extracted         +0.021      +0.030
second closing change, extracted        +0.067      +0.030
(read by the last change)
final database, extracted               +0.067      +0.030
======================================  ==========  ==========

The last change found no weak driver of a long wire, and the margin change no
endpoint within 0.06 ns and no output over its load limit, so neither changed
the database. The clock trees came out as in release 1.3's run: core_clk
registers within 0.215 ns and 0.445 ns with the SRAM clock pins after the
tree, and 0.248 and 0.457 ns at the slow corner of the final database (the
project's skew check; release 1.4's run read 0.716 ns with the SRAM pins).
Cells after synthesis 41,525 (32,705 without buffers); 328 hold cells,
5,340 um2 of 810,574 um2 of standard cells (0.66%).

Sign-off
--------

``signoff run signoff/khovsgol_sf.toml --record`` in the same clone at
4de70c0, from about 23:57 to 00:25 UTC, wrote runs/signoff.csv. It failed slack,
electrical, goals and record only because release 1.4's rows were still in
signoff/pending ("nothing fails under the pending row"), and every other
check passed. With the record and the views committed and the pending list
empty, ``make signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` in the
clone at 1ac2e46, 00:25 to 00:45 UTC, redid no flow stage
(runs/signoff_release_1_5.txt).

======================  ====================================================
item                    value
======================  ====================================================
sign-off                SIGNOFF PASS khovsgol_sf, 32 passed; not
                        applicable: frozen, levels
setup, hold             +0.067 ns, +0.030 ns
power, cell area        74.7 mW, 811,592 um2
wire                    4,373,400 um
IR drop                 0.12% (1.46 mV) on VDD, 0.11% (1.29 mV) on VSS
the project's checks    ten of ten PASS: hold at typical (+0.030 ns),
                        hold-cell area (0.73% with every hold-repair cell,
                        limit 8%), skew (core_clk 0.457 ns with the SRAM
                        clock pins, 0.248 ns without, slow corner),
                        x-propagation, scan shift (8 chains of 743 or 744
                        flops), hand-off read-back from the pins (766 paths,
                        within 0.5 ps), clock gates, power-up on the RTL and
                        on the synthesized and final netlists, register
                        crossing (825 answers in the registers run, rdata
                        steady for 80.9 ns at least before each)
======================  ====================================================

Left unchecked as before: sign-off's drc checks no density at this size, and
its equiv and rtl checks compare with scan_en at 0 only (the scan-shift check
covers shift). The hand-off read-back leaves rst_cfg_n out.

Release 1.3
===========

Release 1.3 is a new full run of the flow from the RTL of release 1.1 with
three faults mended. Releases 1.0, 1.1 and 1.2 carry all three. Release 1.1's
patches of the RTL, bench, model, vectors, cases and tests are folded into the
sources, so that rtl/ is release 1.3's RTL and ``make signoff`` builds and
signs off release 1.3 alone.

The faults and their mends
--------------------------

======================================  ==========================================
fault                                   mend
======================================  ==========================================
TRACKER_LIMIT 2 or 3: with both buses   rtl/sf_tracker.sv: a limit below 2 acts as
holding a reservation the claim is at   2, and a claim larger than the limit is
least 4, so every read is refused for   met by an empty tracker. Limits of 4 and
ever with the tracker empty; 0 and 1    more admit exactly as before
admit no read
three reads that repeat at once retry   rtl/sf_decision.sv, rtl/sf_tracker.sv: a
each other for ever: a read refused in  younger read that fails the tracker test in
L1 changes no state, yet its line       L1 even with only the pending reads' read
holds back the victim of an older       entries counted as in use is left out of the
lookup in L4                            victim compare. The flag comes from
                                        registered bits (short_of_room) and is
                                        carried into L2 and L3
power-up writes TRACKER_LIMIT or        rtl/sf_regfile.sv, rtl/sf_reg_cfg.sv: the
WAY_ENABLE with values that nobody      core holds the handshake while it is in
wrote: the core leaves reset before     reset, while rst_cfg_n is low (a two-flop
the register port's reset has           synchronizer of the pin on core_clk) and
cleared req_level, and acts on its      until the port's reset synchronizer has
power-up value                          released (cfg_port_up, two flops on
                                        core_clk)
======================================  ==========================================

The ID register reads version 0x03, so that software can tell the mended
admission rule from the old one. The Interface chapter states the mended rules
(sections Decision, Admission and Register port, and the TRACKER_LIMIT row),
including what a register access that meets a core reset does: it is made at
the first core edge after the reset, and an access made just before the reset
whose acknowledge the port had not yet seen is made again after it, as in the
earlier releases. The Murphi pipeline model follows the new victim compare
(Protocol models).

The register-port reset reaches core_clk through its own synchronizer. Its
budget of 20 ns on cfg_clk is kept, and ``set_max_delay 28.47`` bounds the wire
to the first flop by one core_clk period, as the handshake is bounded
(constraints/register.sdc). The sign-off configuration lists cfg_port_up with
the handshake's synchronized levels and rst_cfg_n with the resets.

The victim compare's flag
-------------------------

The rule that the mend first took, leaving out every younger read refused in
L1, and then every read that failed the tracker test, put the admission of the
lookup in L1 into the retry of the lookup in L4 in the same cycle. Five full
runs were stopped at their first timing report, each on a path that the
change had made:

=============  ==========================  ============================================
run, commit    stopped at                  worst path (slow corner)
=============  ==========================  ============================================
1, aac6751     global routing, -2.018 ns   u_tracker.valid to u_decision.view_forward:
                                           the count of the valid bits, admission and
                                           the refusal ahead of the L4 retry
2, 3559f1f     repair after the clock      u_defer.commit to u_decision.view_forward:
               trees, -2.115 ns            the defer-queue room through the refusal,
                                           with the count of entries registered
3, d8bb670     repair, -2.118 ns           u_defer.tail_base to tracker_in_use: the
                                           flag narrowed to the tracker test, and the
                                           read allocation ahead of the registered
                                           count
4, 0d7cee3     repair, -1.250 ns           the same register with the allocations
                                           selecting one of three counts
5, a538134     repair, -0.931 ns           u_defer.g_slot offset to
                                           u_tracker.staying_count: the retirement
                                           vector, through the bus-reset flush of the
                                           defer queues, ahead of the count
=============  ==========================  ============================================

The flag of the mend is made from registered bits alone: the pending reads in
L2 to L4, the reservations and the limit. A read in L1 is marked when it would
be short of tracker room even if the read entries of the pending reads were
the only entries in use. Those entries are always in use, so a marked read is
refused whatever else it finds, and the guarantee that a read of the victim's
line that goes ahead sees the eviction (design review, DR-1) holds. In the
lock that the three reads made, the tracker holds only the entry of the read
in L4, so the two younger reads are both marked. A younger read that is short
of room only because of other entries is still counted. It holds the victim
back only until those entries retire, on the completions and snoop dones that
the hub owes, and then it is marked. The count of entries in use is the count
of the valid bits, as in release 1.1.

Tests of the mends
------------------

Each test was run on release 1.1's RTL (the tree at fdae1eb with release 1.1's
patches applied) and on release 1.3's.

=======================================  =================================  ==========================
test                                     release 1.1's RTL                  release 1.3's RTL
=======================================  =================================  ==========================
tracker_limit_low_both_reserved.case     RETRY for the repeats at limits    BENCH PASS (cases)
(limits 3, 2 and 0, both buses           3, 2 and 0 (6 mismatches)
reserved, tracker empty)
victim_refused_younger_read.case         A retried at its seventh result,   BENCH PASS (cases)
(the three reads, limit 5, repeats at    no invalidate snoop of the victim
the first edge after RETRY)              (7 mismatches)
``make check-powerup`` (four-state,      WAY_ENABLE and TRACKER_LIMIT read  POWERUP PASS at 32 and 24
core out of reset first, rst_cfg_n       X, ID 0x53462002                   entries
released last, 32 and 24 entries)
``make check-powerup-netlist`` (the      not run                            POWERUP PASS on the
same bench on the synthesized and                                           synthesized netlist of
final netlists)                                                             a39907e; final netlist
                                                                            not yet built
=======================================  =================================  ==========================

The failing cases of the power-up bench apply checks/faults/powerup_port_hold.patch,
which makes the hold follow the core reset alone, to a copy of rtl/: on the
RTL (``make check-powerup-fails``) and on its synthesized netlist (``make
check-powerup-netlist-fails``) WAY_ENABLE and TRACKER_LIMIT read X. Both run
in ``make test``.

The vectors replay the model's stimulus, so after the first RETRY that release
1.1's RTL gives where the model gives GO, the bench does not repeat the
request, and the victim case shows the first retry and the missing snoop
rather than the endless loop. No case covers a younger read refused for a
conflict on the victim's line alone, because that read's own tracker entry
already matches the victim.

On the synthesized netlist of the first of the runs below (commit aac6751),
the power-up bench read STATUS bits 11:8 as X. A probe traced it to gate-level
X pessimism: u_decision.l4_dropped, a flop without reset, keeps its power-up X
while the pipeline is empty, the L4 retry is then X, and that netlist's logic
for the valid bits of entries 2, 10 and 15 did not resolve a select of X
between two inputs that were both 0. In the RTL, and in hardware, both inputs
are 0. The synthesized netlist of a39907e passes.

The model test that used TRACKER_LIMIT 1 as a full tracker now fills a limit
of 2 with one read in flight, since a limit of 1 acts as 2. The registers test
still writes 0 and 1 and reads them back as written. ``signoff run --only
lock,design,bench,coverage,mutants`` passed on the sources (18 of 18 bench
items). The mutant that holds the corrected-error counter's clock gate open
survives the bench as before, and the clock-gate check fails on it (the
configuration's [[fault]]).

The Murphi pipeline model follows the victim compare's flag, with an
invariant that a marked read is refused at the same edge (seen to fail on a
copy whose flag compares with >= instead of >). ``make model`` passed with two
threads (pipeline 935,818 states, 162 s, liveness included), and ``make
model-faults`` failed every variant (Protocol models).

The layout run
--------------

The sixth run is ``make signoff THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--release`` from a fresh clone of commit a39907e in an empty
build folder, started at 2026-12-24 04:23:13 UTC. A local CI run (.ci/run in a
fresh clone with an empty HOME) shared the machine with the fifth run and none
with the sixth. Worst slack at the slow corner of the func mode, from the
flow's own reports of the sixth run:

======================================  ==========  ==========
stage                                   setup (ns)  hold (ns)
======================================  ==========  ==========
repair after the clock trees            +0.025      +0.171
global routing, after its repair        -1.144      +0.194
global routing, after the second        -1.729      +0.178
repair and the antenna repair
routed, extracted, before the change    -1.062      +0.103
change stage, after its repair, before  -0.183      +0.141
hold cells move
======================================  ==========  ==========

Global routing ended without overflow (5,366,138 um, 45,453 nets) and
detailed routing with no violation (4,366,210 um of wire, 374,755 vias).
check_antennas found 51 nets over the ratio on the routed database, which the
change stage's diode rounds are there to repair.

The worst path after global routing runs from g_queue[1].u_snoop.head to the
clock gate of a defer queue's wait sets, through a sg13g2_buf_4 that drives
0.684 pF and a sg13g2_nor2_1 of 3.2 ns behind it, a net that the change stage
sizes with the extracted parasitics. Release 1.0's pass of record went from
-0.805 ns on its extracted routed database to +0.066 ns after the change stage
and two closing changes.

The change stage stopped at 05:34:53 UTC with RSZ-0074: after hold cells
had moved beside their loads, repair_design found the global route of
g_queue[1].u_snoop.head[2] reaching 3 of its 4 pins. The closing change had
met the same error in release 1.0's sixth full pass and estimates its nets
from placement for that reason, and flow/eco.tcl now does the same after each
move of hold cells (commit b62ff89). ``make final`` was started again on the
same build folder at 06:39 UTC and redid only the change stage, which passed
that point with the worst setup slack at -0.684 ns on the estimates and went
on to route the changed nets. It ended at 06:58 UTC, and its extracted
database is 0.800 ns short of setup at the slow corner of the func mode (hold
+0.026 ns at the fast corner, the worst of the six scenes), against -0.144 ns
after the change stage of release 1.0's pass of record. The first closing
change was running when this record was written.

The first closing change was stopped with the session at 07:06 UTC and
``make final THREADS=8`` was started again at 07:22 UTC on the same build
folder, in a clone of 449f66f, which redid the closing changes from their
start. Worst slack at the slow corner of the func mode (hold: the worst of the
six scenes, the typical corner), from the flow's reports:

======================================  ==========  ==========
stage                                   setup (ns)  hold (ns)
======================================  ==========  ==========
first closing change, after sizing      -0.357      +0.026
first closing change, routed,           -0.024      +0.031
extracted
second closing change, before routing   +0.055      +0.031
(estimates for its changed nets)
final database, extracted               -0.763      +0.030
======================================  ==========  ==========

The final database's worst paths all started at merged_victim_tag[15]. The
first closing change's antenna repair had put two diodes on that register's
buffered net, which took it to 9 loads against the cells' fanout limit of 8.
The second closing change's repair_design split the net with an sg13g2_buf_1
placed about 200 um from the loads that it took, which the placement estimate
timed as short and the router made a 0.21 pF net (1.09 ns). Sign-off counts
fanout without antenna diodes, so the split bought nothing. A second path, to
u_decision.merged_view[31], ran through 21 sg13g2_buf_1 in a row that the
buffering round of the second closing change had strung (-0.176 ns).

Commit 57a2625 changes the closing change (flow/eco_close.tcl) in two places:
nets over the fanout limit by antenna diodes alone are kept out of its
repair_design, and chains of three or more rebuffer cells that its buffering
round leaves are removed, as after the earlier repairs. ``make final
THREADS=8`` was started at 08:50 UTC on the same build folder in a clone of
that commit and redid both closing changes and the final stage:

======================================  ==========  ==========
stage                                   setup (ns)  hold (ns)
======================================  ==========  ==========
first closing change, routed,           +0.001      +0.030
extracted (3 nets kept out of
repair_design)
second closing change, before routing   +0.051      +0.030
(5 nets kept out)
final database, extracted               +0.060      +0.030
======================================  ==========  ==========

The final stage ended at 09:15 UTC. On the final database 5 nets have more
than 8 loads when diodes are counted and none has more than 8 without them
(a scratch count over the database's nets). ``make gds handoff routed_image``
then wrote the GDS, the hand-off views from the clock pins with the block's
derates, the data sheet and runs/routed.png; ``make views`` copied the views
into views/ (commit 23395b2).

Sign-off
--------

The first ``make signoff`` on the final database asked for ``--release
--record`` together, which sign-off refuses (SIGNOFF ERROR: the record is
written in a run of its own); the project's nine checks passed in that
attempt. The record was then written by ``signoff run
signoff/khovsgol_sf.toml -j 8 --out build/signoff/record --record`` in the
clone at 23395b2 (SIGNOFF PASS, 31 checks passed, record not applicable since
it writes the figures; ended 10:00:06 UTC), and runs/signoff.csv committed
(142e4b0). The new register-port exception moved exceptions from 10 to 11 and
max_delays_ns from 48.47 to 76.94.

The release run is ``make signoff THREADS=8 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--release`` in the clone at 142e4b0 on the same build folder,
10:22:31 to 10:34:00 UTC, return code 0. Every flow stage was up to date by
its content stamp, so only sign-off and the project's checks ran.
runs/signoff_release_1_3.txt holds its output and that of the record run.

======================  ====================================================
item                    value
======================  ====================================================
sign-off                SIGNOFF PASS khovsgol_sf, 32 checks passed (record
                        17 of 17), not applicable: frozen, levels
setup, hold             +0.060 ns, +0.030 ns (sign-off's slack check)
goals                   5 of 5 (setup at least 0.030 ns, hold at least
                        0.010 ns among them)
power                   75.091 mW (release 1.0: 74.325 mW)
cell area, wire         815,132 um2, 4,363,810 um
IR drop                 0.118% (1.41 mV) on VDD, 0.110% (1.32 mV) on VSS
antenna, drc, lvs       0 nets over the ratio; PASS; PASS
the project's checks    nine of nine PASS: hold at typical, hold-cell area
                        (0.87% of cell area with every hold-repair cell,
                        limit 8%), skew, x-propagation, scan shift (8
                        chains of 743 or 744 flops), hand-off read-back
                        from the pins (within 2.7 ps at every corner),
                        clock gates, power-up on the RTL at 32 and 24
                        entries, power-up on the synthesized and final
                        netlists
======================  ====================================================

Sign-off's own notes stand as in earlier releases: its drc left out the kit's
extra rules (over 10,000 cells) and density, and equiv and rtl compare with
scan_en at 0. The mutant on the corrected-error gate enable survives as
before, and the clock-gate check catches it.

This is not a clean run in one piece: the stages were made by four
``make`` invocations in clones of a39907e, b62ff89, 449f66f and 57a2625, on one build
folder, each redoing the stages whose inputs had changed. A clean run from an
empty build folder was started from 142e4b0 at 10:55 UTC to compare its
stages with these (section Clean run, below).

Clean run
---------

``make final THREADS=8`` in a fresh clone of 142e4b0 with build/ an empty
folder (/var/cache/khovsgol-sf/clean13), started 10:55:47 UTC, reached the
final database at 13:00 UTC. Compared byte for byte with the stages of the
run above: synth.v, placed.def, stitched.def, the timing reports of
placement, the clock trees, repair, global routing, the change stage and both
closing changes, route_drc.rpt, final.v and final.def are equal. routed.spef
and final.spef differ in their headers and net numbering, and final_timing.txt
only in the count of listed hold cells (402 against 404, since the build
above had run the closing change more than once). The GDS, the hand-off and
sign-off were not run on this build, so a release run in one piece from an
empty folder stays open.

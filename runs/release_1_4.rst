Release 1.4
===========

Release 1.4 is a new full run of the flow from release 1.3's RTL with two
faults mended. Releases 1.0 to 1.3 carry both. The ID register reads version
0x04, so that software can tell release 1.4 from release 1.3 (0x03).

The faults and their mends
--------------------------

======================================  ==========================================
fault                                   mend
======================================  ==========================================
an admitted read is retried on every    rtl/sf_tracker.sv, rtl/sf_decision.sv: a
round while other reads wait for        read in L2 or L3 that Admission refused is
memory: the victim compare left out a   left out of the victim compare (registered
younger read only when it was short of  refusal). A read in L1 is left out too:
tracker room with the pending reads'    when the victim is evicted at that edge,
entries alone counted as in use, so a   the read, if admitted, is retried in its
read refused for other entries, or for  own L4 through the registered cascade
snoop-queue or defer-queue room, held   (l1_victim_met), its entry freed as for
back the older lookup's eviction        any retry in L4, so that it never goes
                                        ahead without the victim entry (DR-1).
                                        A WRITEBACK, an EVICT or an ignored code
                                        in L1 still holds the victim back
a register read made just before a      rtl/sf_regfile.sv: rdata is loaded by an
core reset returns 0: the core reset    access alone and a core reset leaves it
cleared rdata at the same edge as the   as it is
acknowledge level, while the
acknowledge's pulse could still be
passing the port's synchronizer, and
the port answered with a cleared word
======================================  ==========================================

The Interface chapter states the mended rules (section Decision, step 4, the
table of meeting requests, and section Register port). The reference model
and the Murphi pipeline model follow them (Protocol models): ``make model
MODEL_THREADS=2`` passed (pipeline 960,239 states), and ``make model-faults``
ran on the same models (section Tests of the mends).

Mending the victim compare changes one outcome that release 1.3 states: a
read of the victim's line three lookups behind the evicting read (in L1 at
its L4) no longer makes the older read give RETRY. The older read evicts the
victim and gets its result, and the younger read, if admitted, gives RETRY
and finds the victim's entry when it is repeated. Reads one and two behind
hold the victim back as before. The victims run's check at distance 3 and
model_victim_same_edge.case now check that outcome, with the
back-invalidation of the victim, in place of the older RETRY.

The first form of the mend
--------------------------

The first form left a read in L1 out of the compare when it failed the room
tests of Admission in the same cycle (tracker, snoop queues, defer-reply
queue), which keeps the rule of release 1.3 for admitted reads in L1. Its
full run (``make handoff gds THREADS=8`` from an empty build folder at
a57d96b) was 0.055 ns short after the clock trees' repair, and read
-2.056 ns after global routing, -1.413 ns on the extracted routed database
and -0.605 ns after the change stage's repair, each about 0.35 ns worse than
release 1.3's run at the same stage. The alternative, whose compare needs
nothing of the admission in the same cycle, read -1.010, -1.043 and -0.288 ns
at those stages, and was taken (branch g36, merged at 7700572). Release 1.3
had met the same limit: the admission of the read in L1 ahead of the L4 retry
put five of its runs short by 0.9 to 2.1 ns (runs/release_1_3.rst, section The
victim compare's flag).

The sign-off configuration's reason for the qualified crossing of core_rdata
now names the one window in which the data can change while the port may
sample it: a core reset of two to about five core cycles that ends while the
port still holds the request of an access whose acknowledge it has already
caught makes the access again, and the new rdata can land at the cfg_clk edge
at which the port answers the first acknowledge. Release 1.3 had the same
window. It was found by reasoning over the handshake, and no test reaches it,
since it needs the two edges to meet within the flops' setup and hold.

Tests of the mends
------------------

Both tests are in the bench and were run on release 1.3's RTL (commit 55ff4d2,
with only its ID version set to 0x04 so that the ID reads agree with the new
vectors) and on release 1.4's:

=======================================  =================================  ==================
test                                     release 1.3's RTL                  release 1.4's RTL
=======================================  =================================  ==================
victim_refused_other_entries.case        BENCH FAIL, 7 mismatches (vectors  BENCH PASS (cases)
(TRACKER_LIMIT 8, seven reads held,      of this case alone): no
four completed; A admitted, B and C      invalidate snoop of 1050, RETRY
refused for room, repeats at the first   where the model gives A GO
edge after RETRY)
registers run: a TRACKER_LIMIT read      BENCH FAIL, 9 of the 32 reads      BENCH PASS
(0x11 written) whose row comes 0 to 31   returned 0x00000000
core edges before a core reset of 8
edges; 0x11 or 0x20 accepted
=======================================  =================================  ==================

With the full vectors release 1.3's RTL also fails the collisions, victims,
bist, cases and random runs, whose streams meet the changed outcome three
lookups behind an eviction or a refused read on the victim's line. Release
1.4's RTL passes all twelve runs. The row of a read that a core reset may meet
carries the value after the reset as a second accepted value
(tb/gen_vectors.py, reg_read_meeting_core_reset); every other register row is
checked against one value as before.

The layout run
--------------

The run of the mend as laid out started as ``make handoff gds THREADS=6`` in
a fresh clone of bcb58b3 (branch g36) with build/ an empty folder
(/var/cache/khovsgol-sf/r14g), at 15:43 UTC, beside the first form's run at
THREADS=8. Every stage up to the extraction of the routed database ran once
in that invocation. The change stage then stopped with GRT-0013 in its first
repair_timing (a buffer removal merged two nets that the incremental global
routing, restored from the routed database's guides, did not hold), after
the first form's change stage had stopped with GRT-0228 at the end of its
incremental routing. Three flow changes followed, each redoing only the
stages from the one it changed, on the same build folder:

- 444ebcd: the change stages end their incremental routing through
  end_incremental_route (flow/incremental_route.tcl), which routes the whole
  design globally again if the incremental routing stops;
- ff6f7fe: the change stage's repair_timing removes no buffer;
- c23c46f and the commit after it: the last change stage
  (flow/eco_drivers.tcl), on its own extraction of the second closing
  change's database, buffers a weakest-drive cell that drives 0.08 pF or more
  on a path within 0.05 ns of failing setup.

The change stage was redone from 17:29 UTC (``make handoff gds THREADS=6``
in the clone at ff6f7fe), both closing changes followed, and the last change
and the final stage ran from 19:09 UTC in a clone of the commit after
c23c46f (/work/r14d, same build folder), which also wrote the GDS and the
hand-off. Worst slack at the slow corner of the func mode, from the flow's
own reports (hold: the worst of the six scenes):

======================================  ==========  ==========
stage                                   setup (ns)  hold (ns)
======================================  ==========  ==========
placement                               -0.094
repair after the clock trees            -0.119      +0.145
global routing, after its repairs and   -1.010      0.000
the antenna repair
routed, extracted, before the change    -1.043      -0.031
change stage, after its repair          -0.288      +0.031
first closing change, routed,           -0.220      +0.028
extracted
second closing change, routed,          -0.184      +0.031
extracted (final report of closed2)
last change, final database, extracted  -0.099      +0.031
======================================  ==========  ==========

The last change found one driver, _36238_ (sg13g2_xnor2_1 of the way-5 word
check), which drove 0.143 pF with a slew of 1.84 ns on the paths to
merged_victim_tag; drive_buffer_034598 now takes its load. The final
database's only failing endpoint is g_way[7].u_slice.read_word[30], from the
clock of g_way[7]'s SRAM: 6.99 ns of clock-to-output and two sg13g2_buf_16
driving 0.40 and 0.30 pF to a capture flop placed far from the macro
(-0.099 ns). The next worst is fsb1_dfr_ready to fsb1_dfr_valid at +0.004 ns,
short of the release margin of 0.030 ns. Neither was changed in this
session. Cells after synthesis 41,332 (32,610 without buffers); 439 hold
cells, 7,169 um2 of 817,921 um2 of standard cells (0.88%).

The first form's run was stopped at 18:00 UTC in its change stage, whose
fallback global route had made the detailed router take up the whole design
again (87,152 violations after the first iteration, 27 minutes in).

Sign-off
--------

``make signoff THREADS=6 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` in the clone
at 1811754 on the same build folder, 20:00 to 20:12 UTC, redid no flow stage
(content stamps) and ended with return code 2 (runs/signoff_release_1_4.txt).
A first attempt at 19:36 UTC from b618d9c had also failed the clock-gate
check, the two power-up checks and sign-off's faults check, because the
clock-gate monitor still counted a core reset as a load of rdata and the
power-up bench expected ID version 0x03; both were mended (9d2ad24, f045e8a)
before this run.

======================  ====================================================
item                    value
======================  ====================================================
sign-off                SIGNOFF FAIL khovsgol_sf, 28 passed; failed: slack,
                        electrical, goals, record; not applicable: frozen,
                        levels
setup, hold             -0.099 ns (g_way[7] SRAM A_DOUT[30] to
                        g_way[7].u_slice.read_word[30]), +0.031 ns
electrical              _41986_/Y 310.9 fF against 300 fF, slow corner,
                        both modes
goals                   4 of 5: setup at least 0.030 ns missed
record                  15 of 17: power 76.662 mW (recorded 75.091) and
                        wire 4,655,300 um (recorded 4,363,800), since
                        runs/signoff.csv holds release 1.3's figures
power, cell area        76.662 mW, 819,670 um2
IR drop                 0.15% (1.75 mV) on VDD, 0.13% (1.52 mV) on VSS
antenna, drc, lvs       PASS, PASS, PASS
the project's checks    eight of nine PASS: hold at typical (+0.031 ns),
                        hold-cell area (1.00% with every hold-repair cell,
                        limit 8%), x-propagation, scan shift (8 chains of
                        743 or 744 flops), hand-off read-back from the pins
                        (766 paths, within 0.5 ps), clock gates, power-up
                        on the RTL and on the synthesized and final
                        netlists. skew FAIL: core_clk 0.716 ns with the SRAM
                        clock pins at the slow corner (limit 0.6 ns)
======================  ====================================================

Release 1.4 is not signed off; each miss stands in signoff/pending. The
record (runs/signoff.csv) was not written again, since it is the record of a
signed-off layout.

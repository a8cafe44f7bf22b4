Release 1.6
===========

Release 1.6 is a new full run of the flow from release 1.5's RTL, with
antenna diodes at the SRAMs. Its function is release 1.5's, and the ID
register reads version 0x05 as before.

The antennas at the SRAMs
-------------------------

The SRAMs' LEF states the gate and the wire inside each input only as areas,
and check_antennas, which sign-off's antenna check runs, sees no more of a
block than that. Measured on the GDS, with the gates and wires inside the
SRAMs and a driver or diode counted only from the metal that joins it, a
route into or out of an SRAM can break the cumulative ratio of 200 where
check_antennas passes it. The project check ``make check-antenna-gds``
(checks/antenna_gds.py) makes that measurement: it writes a copy of the kit's
antenna deck at run time with the changes that 'signoff help closing'
(section ihp-sg13g2) gives, and runs it over the whole GDS. On the GDS of a
rebuild of release 1.5 (commit c7c15f6, ``make gds THREADS=8``, with the
stages up to the repair after the clock trees copied from this run, whose
inputs to them are equal) it failed with four SRAM inputs over 220 and seven
from 206 to 214 (runs/antenna_gds_release_1_5.txt):

===========================  =====================  ====================
SRAM                         cumulative ratio       from layer
===========================  =====================  ====================
g_way[5].u_sram.u_macro      268                    Metal4
g_way[5].u_sram.u_macro      244                    Metal2
g_way[1].u_sram.u_macro      236                    Metal3
g_way[5].u_sram.u_macro      224                    Metal4
===========================  =====================  ====================

The flow now puts an sg13g2_antennanp beside every signal input of each SRAM
and beside every standard-cell input on a net that an SRAM drives
(flow/macro_diodes.tcl): before the first global routing, placed with the
design; again after each repair round of global routing, with the other
cells held, for any pin that the repair moved to a new net or whose diode
the legalisation pushed beyond reach; and in each change stage after its
legalisation. A diode beside an SRAM input lies beyond the 40 um that the
floorplan keeps free of cells in front of the SRAM's pins. The project check
``make check-macro-diodes`` (checks/macro_diodes.tcl) fails when an SRAM
input has no diode on its net within 80 um, or a standard-cell input that an
SRAM drives none within 20 um.

In this run the global routing stage placed diodes for 1,344 nets (2,680
SRAM inputs and 272 cell inputs), two more in the same stage whose first
diode the legaliser had put beyond reach, and three more after the first
repair round; the change stage added seven, and the later stages none. The
final database holds 2,964 such diodes and 177 more from the antenna repair.

==============================================  ==========================
check on the final database                     result
==============================================  ==========================
check-macro-diodes                              PASS: 2,680 SRAM inputs,
                                                farthest diode 70.7 um; 272
                                                cell inputs driven by the
                                                SRAMs, farthest 19.6 um
check-macro-diodes, failing case                FAIL: 3 pins (two diodes
(tests/checks/macro_diodes_removed.tcl)         removed, one moved 150 um)
check-antenna-gds (checks/antenna_gds.py,       PASS: no gate over 220; 8
6 threads, 1,125 s)                             gates from 200 to 204
==============================================  ==========================

The eight gates from 200 to 220, which stand as 'signoff help closing' allows
and are listed here as such:

- two gates inside g_way[4].u_sram.u_macro at 204 from Metal2 on, under its
  pins A_BIST_DIN[7] and B_BIST_DIN[7] (which of the two was not traced);
- two gates inside u_plru_sram.u_macro at 202 from Metal3 on, under its pin
  A_ADDR[2];
- four gates of _37837_ (sg13g2_xnor2_1) among the standard cells at 200.

The ratio of an SRAM input from Metal2 on counts the wire that joins the pin
before the diode does; a diode inside the 40 um kept free in front of the
pins would shorten it, and was not tried.

The layout run
--------------

``make handoff THREADS=8`` ran in the checkout with build/ an empty folder
(/var/cache/khovsgol-sf/r16). The stages up to the repair after the clock
trees ran once, from 12:04 to 12:19 UTC. The global routing stage was
started four times: the first stopped on its own count of the diodes (four
pins beyond reach after the second repair round, which led to the rounds
with the other cells held), and two were stopped by hand while the diode
placement and its comments were changed; the run from its fourth start to
the hand-off went from 13:05 to 15:27 UTC. The
content stamps of every stage equal those of the committed flow. Worst slack
at the slow corner of the func mode, from the flow's own reports (hold: the
worst of the six scenes):

======================================  ==========  ==========
stage                                   setup (ns)  hold (ns)
======================================  ==========  ==========
placement                               -0.063
repair after the clock trees            -0.062      -0.173
global routing, after its repairs and   -1.310      0.000
the antenna repair
routed, extracted, before the change    -0.836      -0.014
change stage, extracted                 -0.276      +0.029
first closing change, extracted         +0.008      +0.030
second closing change, extracted        +0.034
(read by the last change)
final database, extracted               +0.092      +0.030
======================================  ==========  ==========

The last change buffered one weak driver (_47520_, sg13g2_nand4_1) on its
reading of +0.034 ns, and the margin change found no endpoint within 0.06 ns
and one output over its load limit (_42257_/Y), which got a buffer beside it.
320 hold cells.

Sign-off
--------

``signoff run signoff/khovsgol_sf.toml --record -j 8`` on the final
database, 15:27 to 16:04 UTC, wrote runs/signoff.csv: setup +0.092 ns, hold
+0.030 ns, 74.765 mW, cell area 827,805 um2 (release 1.5: 811,592), wire
4,402,750 um (release 1.5: 4,373,420), IR drop 0.12% (1.47 mV) on VDD and
0.11% (1.29 mV) on VSS. It failed only rebuilt, since the views committed
then were release 1.5's; every other check passed, and levels and frozen had
nothing to judge. With the views and the record committed, ``make signoff
THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` at commit 282e1bc, 16:06 to
16:32 UTC, redid no flow stage (runs/signoff_release_1_6.txt). The row
antenna-gds of signoff/pending, a key of the project's own, did not change
the verdict.

======================  ====================================================
item                    value
======================  ====================================================
sign-off                SIGNOFF PASS khovsgol_sf, 32 passed; not
                        applicable: frozen, levels
setup, hold             +0.092 ns, +0.030 ns
power, cell area        74.765 mW, 827,805 um2
wire                    4,402,750 um
IR drop                 0.12% (1.47 mV) on VDD, 0.11% (1.29 mV) on VSS
the project's checks    twelve of twelve PASS: hold at typical (+0.031 ns),
                        hold-cell area (0.71% with every hold-repair cell,
                        limit 8%), skew (core_clk 0.463 ns with the SRAM
                        clock pins, 0.273 ns without, slow corner),
                        x-propagation, scan shift (8 chains of 743 or 744
                        flops), hand-off read-back from the pins (766 paths,
                        within 0.5 ps), clock gates, power-up on the RTL and
                        on the synthesized and final netlists, register
                        crossing (825 answers in the registers run), macro
                        diodes, and the GDS antenna check (no gate over 220,
                        eight from 200 to 204, 1,049 s at 8 threads)
======================  ====================================================

Left unchecked as before: sign-off's drc checks no density at this size, and
its equiv and rtl checks compare with scan_en at 0 only (the scan-shift check
covers shift). The hand-off read-back leaves rst_cfg_n out.

Integration
===========

khovsgol-sf is placed eight times in the hub, once for each value of the slice
select, between the two bus interfaces and the memory controller. Each copy is
a hard block of 2,232.00 by 1,489.32 um with bus 0 on its west edge, bus 1 on
its east edge, memory, BIST, scan and core_clk on the south edge and the
register port on the north edge. The ports and their behaviour are given in
doc/interface.rst. This chapter lists what the chip must provide for that
behaviour to hold, and the views that are handed over.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - clock
     - period
     - requirement at the block's pins
   * - core_clk
     - 8.47 ns
     - 118 MHz from the core PLL of the hub
   * - fsb0_clk, fsb1_clk
     - 8.47 ns
     - from the same PLL, each forwarded by the interface of its bus,
       arriving after core_clk within the window of the corner
   * - cfg_clk
     - 40 ns
     - 25 MHz, with no required relation to the others

Every path between a bus clock and core_clk is timed for one cycle. A bus clock
that arrives outside its window therefore breaks setup or hold between the bus
port registers and the core. The two bus clocks may move within the window
independently of each other.

The constraints give each bus clock the middle of its window as source latency
and add half the window's width to the clock uncertainty between that bus clock
and core_clk. Between fsb0_clk and fsb1_clk the whole width is added. The same
offsets apply in the scan shift mode.

.. list-table::
   :header-rows: 1
   :widths: 12 16 18 14 20 20

   * - corner
     - library
     - bus clock after core_clk
     - source latency
     - uncertainty to and from core_clk, setup / hold
     - uncertainty between the bus clocks, setup / hold
   * - slow
     - 1.08 V, 125 C
     - 0.5 to 1.5 ns
     - 1.0 ns
     - 0.75 / 0.55 ns
     - 1.25 / 1.05 ns
   * - typical
     - 1.20 V, 25 C
     - 0.3 to 1.5 ns
     - 0.9 ns
     - 0.85 / 0.65 ns
     - 1.45 / 1.25 ns
   * - fast
     - 1.32 V, -40 C
     - 0.3 to 0.9 ns
     - 0.6 ns
     - 0.55 / 0.35 ns
     - 0.85 / 0.65 ns

The requirements give no typical window, so the typical corner takes the union
of the slow and fast windows. Within one clock the uncertainty is 0.25 ns for
setup and 0.05 ns for hold. Every corner is timed with 5% on-chip variation
derates on cell and net delays. The kit's fast SRAM views are characterized at
-55 C and are used as they are at the fast corner. The standard cells are timed
with the flow platform's Liberty, revision 0.1.3, which sign-off reads, and not
with the kit's own revision 0.1.4.

The clock trees inside the block are built for these windows
(doc/specification.rst, section Clock trees). The data sheet lists the
insertion delay from each clock pin to its registers at each corner.

Port budgets
------------

Every input is taken to be driven by an sg13g2_buf_2 and every output to drive
20 fF. The chip must buffer any longer net on its side. A budget counts from
the mean arrival of the port's clock at the block's registers, not from the
clock pin, and the hand-off SDC names the reference register of each port. The
budgets below are those of the functional mode, and every minimum delay is
0 ns.

The column "as met" gives the worst bit of each group at the slow corner, taken
from the data sheet of the pass of record (views/khovsgol_sf_datasheet.txt,
sixth full pass with the closing change run twice) and counted from the pin of the
port's own clock. An input that also reaches registers of another clock (the
ready inputs of the defer and snoop channels reach core_clk registers too) has
a second row in the data sheet.
It is the setup time of an input and the latest clock-to-output delay of an
output at 20 fF. The data
sheet also gives the hold times, the earliest output delays and the typical and
fast corners.

.. list-table:: Bus 0, fsb0_clk
   :header-rows: 1
   :widths: 50 10 20 20

   * - ports
     - dir
     - budget
     - as met
   * - fsb0_req_valid, fsb0_req_addr, fsb0_req_type, fsb0_req_agent,
       fsb0_req_did, fsb0_dfr_ready, fsb0_snp_ready, fsb0_snp_done
     - in
     - valid 3.8 ns after the edge
     - setup 2.656 ns
   * - fsb0_req_ready, fsb0_rsp_valid, fsb0_rsp_did, fsb0_rsp_agent,
       fsb0_rsp_result, fsb0_dfr_valid, fsb0_dfr_did, fsb0_dfr_agent,
       fsb0_snp_valid, fsb0_snp_addr, fsb0_snp_kind
     - out
     - required 3.4 ns before the next edge
     - 1.614 ns after the edge

.. list-table:: Bus 1, fsb1_clk
   :header-rows: 1
   :widths: 50 10 20 20

   * - ports
     - dir
     - budget
     - as met
   * - fsb1_req_valid, fsb1_req_addr, fsb1_req_type, fsb1_req_agent,
       fsb1_req_did, fsb1_dfr_ready, fsb1_snp_ready, fsb1_snp_done
     - in
     - valid 3.8 ns after the edge
     - setup 2.640 ns
   * - fsb1_req_ready, fsb1_rsp_valid, fsb1_rsp_did, fsb1_rsp_agent,
       fsb1_rsp_result, fsb1_dfr_valid, fsb1_dfr_did, fsb1_dfr_agent,
       fsb1_snp_valid, fsb1_snp_addr, fsb1_snp_kind
     - out
     - required 3.4 ns before the next edge
     - 1.620 ns after the edge

.. list-table:: Memory completion, core_clk
   :header-rows: 1
   :widths: 50 10 20 20

   * - ports
     - dir
     - budget
     - as met
   * - mem_cpl_valid, mem_cpl_bus, mem_cpl_addr
     - in
     - valid 4.2 ns after the edge
     - setup -0.682 ns

.. list-table:: Register port, cfg_clk
   :header-rows: 1
   :widths: 50 10 20 20

   * - ports
     - dir
     - budget
     - as met
   * - reg_req, reg_we, reg_addr, reg_wdata
     - in
     - valid 20 ns after the edge
     - setup 0.242 ns
   * - reg_ack, reg_rdata
     - out
     - required 20 ns before the next edge
     - 2.722 ns after the edge

.. list-table:: BIST, core_clk
   :header-rows: 1
   :widths: 50 10 20 20

   * - ports
     - dir
     - budget
     - as met
   * - bist_en, bist_sel, bist_we, bist_re, bist_addr, bist_wdata
     - in
     - valid 4.2 ns after the edge
     - setup 0.145 ns
   * - bist_rdata
     - out
     - required 4.2 ns before the next edge
     - 2.601 ns after the edge

.. list-table:: Scan, core_clk or the test clock
   :header-rows: 1
   :widths: 50 10 20 20

   * - ports
     - dir
     - budget
     - as met
   * - scan_in
     - in
     - valid 4.2 ns after the edge, 10 ns in shift
     - setup 0.152 ns
   * - scan_out
     - out
     - required 4.2 ns before the next edge, 10 ns in shift
     - 3.885 ns after the edge
   * - scan_en
     - in
     - held at 0 in func and at 1 in shift, not timed
     -

.. list-table:: Strap, error and resets
   :header-rows: 1
   :widths: 30 10 14 26 20

   * - ports
     - dir
     - clock
     - budget
     - as met
   * - slice_id
     - in
     - none
     - at most 8.47 ns from the pin to its registers, no hold check
     -
   * - err_uncorrectable
     - out
     - core_clk
     - required 4.2 ns before the next edge
     - 3.629 ns after the edge
   * - rst_core_n
     - in
     - core_clk
     - valid 4.2 ns after the edge
     - setup -0.794 ns
   * - rst_fsb0_n, rst_fsb1_n
     - in
     - own bus clock
     - valid 3.8 ns after the edge
     - setup -0.317 ns
   * - rst_cfg_n
     - in
     - cfg_clk
     - valid 20 ns after the edge
     - setup -0.947 ns

Resets
------

Each reset passes a two-flop synchronizer in its own domain and acts as a
synchronous reset, so its clock must run while it is asserted. A reset must be
held low for at least two cycles of its own clock. At power-up the four resets
are asserted together and can be released in any order. Requests can be sent
once fsbN_req_ready is seen high, which is after the initialization sweep
(doc/interface.rst, section Initialization sweep).

A core reset after power-up empties the filter. Before the hub sends requests
after it, the hub must:

- wait until the data of every read whose defer reply was left in a bus port's
  output register has been installed or dropped, because such a reply counts
  as released
- write back and invalidate every cache on both buses
- end every deferred transaction that the block had not released
- deliver or discard every memory completion of a read taken before the reset.

A core reset without these steps leaves lines in the caches that the filter no
longer tracks, which breaks inclusion. A completion left over from before the
reset could also retire a new read of the same bus and line.

A bus reset can be applied at any time while the other bus runs. It is taken to
reset the processors and caches on that bus with it. After it, the hub must
still deliver the memory completions of that bus's reads that received GO or
SHARED, or whose defer reply was transferred, before the reset. It must send no
completion for a read whose result was lost to the reset, and no fsbN_snp_done
for a snoop taken before the reset.

A register port reset can be applied at any time and leaves the register
contents as they were.

Bus obligations
---------------

Every request that is answered RETRY must be repeated by its agent, because the
block keeps no record of it (doc/interface.rst, section Results).

The bus interface must raise fsbN_snp_done once for every snoop taken on
fsbN_snp, in order, and only when the conditions of doc/interface.rst, section
Snoop channel, hold. A victim entry retires only on these pulses. A missing
done holds its entry and its snoop queue slot forever, and in time every read
is answered RETRY. An early done lets a read on the other bus go ahead before
the modified data is safe at memory.

Memory completions
------------------

The memory controller must send exactly one completion on mem_cpl_* for every
read named in doc/interface.rst, section Memory completion, and for no other.
The port has no ready, so a completion can be sent in any cycle. A missing
completion holds a tracker entry and every deferral that waits on it, which
stalls the in-order defer replies of that bus. The data of a read must be
ordered behind any write-back that its snoop caused (doc/interface.rst,
section Snoop channel).

Slice strap and error
---------------------

slice_id must be tied to this copy's value of address bits 11:9, and the hub
must send the copy only requests whose bits 11:9 equal it. The strap may change
only while rst_core_n is low. It is not timed against a clock. Its delay to
its registers is bounded as given under Port budgets, and to one shift period
in the shift mode.

err_uncorrectable must be handled as a fatal error. The word that held the
error is taken as invalid, so a line may no longer be tracked. Recovery is a
core reset with the steps listed under Resets.

BIST
----

The BIST ports connect to the chip's BIST controller on core_clk, with the
budgets under Port budgets. The controller does not reach the SRAM pins. Every
bist_* input is registered at the block's edge, and these registers drive the
BIST ports of the nine SRAMs through the wrapper of each macro. Reads use the
A_BIST pins of port A and writes the B_BIST pins of port B. The BIST clocks of
the macros are on core_clk and their bit masks are tied to all ones.
bist_rdata is driven from a register, and the latency of a read is given in
doc/interface.rst, section BIST. Hold at the macros' BIST inputs is closed
inside the block in both modes.

bist_en may be raised only while the block is idle. The hub stops sending
requests and waits until every request taken has its result and every defer
reply and snoop has been transferred. While bist_en is high both request
readies are low.

Lookups use the SRAM words exactly as BIST left them, which is how errors are
planted for test. After a BIST run that wrote the SRAMs, a core reset must
follow before requests are sent, unless the written contents are intended.

Scan
----

Every flip-flop is an sg13g2_sdfrbpq_1 on one of eight chains, which runs from
scan_in[k] to scan_out[k] for chain k. The chains hold 5,941 flops,
742 or 743 on each chain. Each scan_in and scan_out passes an
sg13g2_buf_2 placed at its pin.

The chains are stitched by location after placement, so their order is fixed
by the layout of the handed-over pass and changes with any new placement. The
core_clk flops are taken in a serpentine through horizontal bands 40 um high
and cut into eight pieces. The flops of fsb0_clk, fsb1_clk and cfg_clk each
form one group in the middle of the chain that passes nearest to them. Every
chain therefore starts and ends on core_clk, the clock of the scan ports. No
run of flops in one domain ends on a synchronizer stage. Test patterns must be
generated from the scan-inserted netlist of the hand-off, which alone gives the
order.

A lockup latch (sg13g2_dllrq_1, named scan_lockup_N) sits on every hop between
clock domains. Its gate is the launching flop's clock, and it is transparent
while that clock is low. It keeps the previous bit on its output until the
launching clock falls, so a capturing domain clocked later than the launching
one still takes that bit. The handed-over block contains five
lockup latches.

scan_en drives the scan enable of every flop and the test enable of every
clock gate. The constraints hold it at 0 in the functional mode and at 1 in the
shift mode, so its transitions are timed in neither mode. The test controller
must change it only while the test clock is stopped.

In the shift mode the chip's test controller drives one 25 MHz test clock onto
all four clock ports. The bus clocks keep the offsets of each corner given
under Clocks, and cfg_clk must arrive with core_clk, because the cfg_clk tree
is built as long as the core_clk tree for this mode. The tester holds the
functional ports, which have a budget of 10 ns each way against the test clock
in this mode. Shift is signed off at the three corners, and the scan shift
simulation (``make check-scan-shift``) shifts a pattern through every chain
with the bus and core clocks offset either way.

No capture mode is constrained. A capture with scan_en low is covered by the
timing of the functional mode, except on the paths between cfg_clk and
core_clk, which that mode treats as asynchronous.

Supply and routing
------------------

The block's supply pins are VDD and VSS on TopMetal2. The SRAM array supply
(VDDARRAY!) is joined to VDD inside the block. The pins are the block's
horizontal TopMetal2 straps (2.2 um wide, 75.6 um pitch), which stop at the
core, 4.8 um inside the west and east edges of the outline. The chip's grid
connects to these pins on TopMetal2.

Static IR drop is held to 3% of the supply on each rail, measured from the
block's pins with ideal supplies there, at the power of the sustained workload
in the functional mode at the typical corner. The sign-off run of the pass of
record gives 0.116% (1.40 mV) on VDD and 0.124% (1.49 mV) on VSS. The drop
in the chip grid ahead of those pins is in addition.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - layer
     - use inside the block
   * - Metal1
     - cell pins and the supply rails of the rows
   * - Metal2, Metal3
     - signal routing, and the signal pins (Metal2 on the north and south
       edges, Metal3 on the west and east edges)
   * - Metal4, Metal5
     - signal and clock routing, SRAM supply stripes on Metal4, and Metal5
       supply straps over the SRAMs
   * - TopMetal1
     - vertical supply straps over the whole block
   * - TopMetal2
     - horizontal supply straps over the whole block, which are the supply
       pins

Signals are routed on Metal2 to Metal5 and clock nets on Metal4 and Metal5.
Sign-off holds every signal and clock net to Metal5 and below, and the supply
to TopMetal2 and below.

The abstract LEF obstructs every layer from Metal1 to TopMetal2 over the whole
outline, so no chip signal or supply wire may cross the block. On TopMetal1 and
TopMetal2 the block has only its supply grid, so the obstruction there is
conservative. Chip wiring over the block has not been checked.

Antennas
--------

The flow repairs antenna ratios at global routing and again after the routing
of each engineering-change stage, which adds diodes (sg13g2_antennanp) on the
rerouted nets in up to three rounds. In the first change stage a pin that the
diodes leave over the ratio gets an sg13g2_buf_8 beside it, so that the long
wire ends on the larger gate of the buffer. The sign-off antenna check
(check_antennas with the kit's rules) reports no net over the ratio on the
routed block of the pass of record. It covers the block's own wires. A chip
wire that ends on a block pin is checked at the chip level.

Hand-off
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - content
   * - GDS
     - the routed block with fill
   * - DEF
     - the routed block
   * - LEF
     - outline, pins, obstructions and the TopMetal2 supply pins
   * - Liberty
     - timing model of the func mode at the slow, typical and fast corners
   * - netlist
     - scan-inserted gate-level netlist
   * - SPEF
     - extracted parasitics at each corner
   * - SDC
     - constraints for the func and shift modes at each corner, with the
       reference registers of the port budgets resolved
   * - data sheet
     - port timing at each corner against the clock pins, the worst bit of
       each port, outputs at 20 fF
   * - runs/
     - the record of the runs, with the sign-off result

``make handoff`` builds every view from a clean checkout into build/flow/handoff
with a SHA-256 manifest (manifest.sha256). flow/handoff.tcl writes the views in
one session for each corner and mode, and flow/datasheet.py writes the data
sheet from the three Liberty models. ``make views`` then copies the views below
into views/, which is under version control and holds the views of the pass of
record, the sixth full pass with the closing change run twice (SIGNOFF PASS).
The GDS, DEF, netlist, SPEF and SDC are never committed and come
from the rebuild.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - committed view
     - content
   * - views/khovsgol_sf.lef
     - abstract LEF
   * - views/khovsgol_sf_slow.lib
     - timing model at the slow corner
   * - views/khovsgol_sf_typical.lib
     - timing model at the typical corner
   * - views/khovsgol_sf_fast.lib
     - timing model at the fast corner
   * - views/khovsgol_sf_datasheet.txt
     - port timing data sheet

The LEF, the Liberty views and the data sheet name their generator and the
pass they come from in their first lines. They are listed under [[rebuilt]] in
the sign-off configuration, so the rebuilt check compares them with those of
the rebuild, the Liberty figures within 1%; it passed in the pass of record's
sign-off run, and in the release 1.0 run, whose rebuild from a clean checkout
gave views equal to the committed ones byte for byte. The views are
handed over only when they all come from one such rebuild.

The Liberty views are timing models extracted from the routed block with its
extracted parasitics, each timed at its own corner with that corner's
bus-clock offsets. They give scalar setup and hold at the inputs,
clock-to-output delay against load at the outputs and the insertion delay of
each clock pin.
The shift mode has no model and is covered by the block's own sign-off and its
SDC.

The models of release 1.0 carry no on-chip variation derate, because
write_timing_model sets the derates aside. The chip applies its own derates at
the top level, to the model's arcs as a whole, and that does not reproduce the
block's own timing under its 5% derates. This is an open weakness of release
1.0's hand-off, which the derated models of release 1.1 address (section
Derated models). The read-back (``make check-handoff-readback``) builds a top
level from the LEF and each corner's model, with a register on every port, and
compares the slack of every port path with the block's own timing on the routed
database. On the pass of
record, with derates off in both views, the 768 port paths of each corner
agree within 1.1 ps. With the block's 5% derates in both views, applied at the
top to the model's arcs, the outputs still agree within 1.1 ps, but the
block's own figures for its inputs differ from the model by up to 0.209 ns in
setup and 0.157 ns in hold at the slow corner (0.086 and 0.069 ns at the fast
corner). The model is the optimistic side of every such difference, because
its setup and hold leave out the derates.

The read-back times the func mode only and leaves out 42 ports:

- slice_id (3 bits), which is timed by a maximum delay alone
- the bits of reg_rdata that are tied to 0 (9 bits)
- scan_en, which a case setting holds constant
- the inputs with no load inside the block (29 bits of mem_cpl_addr, reg_addr
  and reg_wdata).

Derated models
--------------

The Liberty models of release 1.1 carry the block's derates (0.95 early and
1.05 late on its cell and net delays) in their setup and hold. Each setup is
measured with the data late and the clock early inside the block, and each hold
with the data early and the clock late. The clock-to-output arcs are written
without derates, as in release 1.0, because the block's derate scales the whole
path from the clock pin to the output and the chip's derate on the arc does the
same. The comment line of each model names flow/handoff_derated.tcl and says
that its setup and hold carry the block's derates. The LEF, SDC, SPEF, GDS,
DEF and netlist are those of ``make handoff``, the LEF with the new generator
in its first line.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - arc of the model
     - derate applied by the chip
   * - clock-to-output (rising_edge)
     - 0.95 early and 1.05 late, as a cell delay on the block's instance
   * - setup and hold
     - none
   * - insertion delay of a clock pin
     - none, the arc is not timed

In SDC this reads as follows, with the instance named u_sf:

.. code-block:: tcl

   set_timing_derate -early 0.95 -cell_delay [get_cells u_sf]
   set_timing_derate -late 1.05 -cell_delay [get_cells u_sf]

Release 1.1's views are committed in views/release_1_1/ (abstract LEF, the
three derated Liberty models and the data sheet), apart from release 1.0's in
views/. Each names flow/handoff_derated.tcl and the ECO in its first line or
comment. Within each pin of these models the timing groups are sorted by
related pin and timing type, since write_timing_model lists them in no fixed
order.

A derate of the instance other than these moves the clock-to-output delays in
proportion, and a smaller one makes the outputs optimistic. A check derate
(-cell_check) of the chip must not reach the block's instance, because the
derates are already in the model's setup and hold. The chip's nets up to the
block's pins take the chip's own derates.

``make handoff-derated`` writes the views into FLOW_DIR/handoff from the final
database and its SPEF, GDS, DEF and netlist, and then the data sheet from the
derated models, so that the data sheet's setup and hold carry the derates too.
write_timing_model gives the same model with the block's derates, without them
and with 10% derates on cell delays, net delays and cell checks, so the derates
are added afterwards. flow/handoff_derated.tcl writes the model as in release 1.0. A
second session (flow/handoff_margins.tcl) reads the corner's hand-off SDC
without its port delays and loads, launches every input from an ideal clock and
measures the worst setup and hold of each input against each clock, first
without derates and then with the block's own (constraints/ocv.sdc).
flow/derate_model.py checks that every margin without derates equals the
model's figure within 1 ps and adds the difference to the figure. In the
derated hand-off of the release 1.0 database every figure was raised, by the
following amounts.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - corner
     - setup raised by
     - hold raised by
   * - slow
     - 0.051 to 0.210 ns
     - 0.051 to 0.160 ns
   * - typical
     - 0.032 to 0.130 ns
     - 0.032 to 0.103 ns
   * - fast
     - 0.022 to 0.086 ns
     - 0.022 to 0.071 ns

``make check-handoff-readback-derated`` runs the read-back with the block's
derates in both views, those of the hand-off SDC on the block and those of the
table above on the model in the top. A port path passes when the two slacks
agree within 20 ps, and a model with more slack than the block by more than
20 ps fails. ``make check-handoff-readback-derated-fails`` reads release 1.0's
models in the same way at the slow corner and must find fsb1_snp_ready
optimistic beyond the limit. READBACK_HANDOFF and READBACK_FLOW name the views
and the database that are compared. The figures below come from the derated
read-back on the release 1.0 database, with the derated models written from
it. The 768 port paths of each corner were compared, with the ports left out
that are listed above.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - corner
     - setup, model optimistic
     - setup, model pessimistic
     - hold, model optimistic
     - hold, model pessimistic
   * - slow
     - 0.8 ps
     - 0.2 ps
     - 0.3 ps
     - 0.5 ps
   * - typical
     - 0.9 ps
     - 0.2 ps
     - 0.1 ps
     - 0.8 ps
   * - fast
     - 1.1 ps
     - 0.1 ps
     - 0.1 ps
     - 1.0 ps

The inputs agree within 0.01 ps. The residual lies in the outputs, whose
clock-to-output arcs the chip derates as a whole, and goes both ways by up to
1.1 ps. It is as large as without derates, where release 1.0's models agree
within 1.1 ps too, and its largest optimistic part is in the setup of
err_uncorrectable. In the failing case, release 1.0's models have 410 of the
768 port paths of the slow corner over the limit, every one of them optimistic, by
up to 209.5 ps in setup and 157.4 ps in hold.

With four threads the derated views of the release 1.0 database took 9 min.
The func session of a corner took 2 to 3 min, of which the margin session took
70 to 80 s, and the shift session took under 1 min. The derated read-back took 2 min
for the three corners, run side by side with one thread each, and its failing
case 2 min for the slow corner.

Clock pins in the models
------------------------

Release 1.2's models are written from the pins (``make handoff-pins``): the
model, the margin session and the hand-off SDC have no driving cell on the four
clock ports, while the data ports keep the boundary's sg13g2_buf_2 and load.
Its read-back (``make check-handoff-readback-pins``) times the block from its
pins in the same way, and it fails on release 1.1's models. The rest of this
section applies to releases 1.0 and 1.1 only.

The boundary constraints drive every input of the block, its four clock ports
included, from an sg13g2_buf_2, and the models of releases 1.0 and 1.1 were
written under them. write_timing_model counts the buffer's delay on each clock pin into
every arc that starts there. A chip clock tree that drives the pin directly has
no such buffer, so in the chip's timing each model places the block's clock
later than it is, by the amounts below. They come from the same database
written with and without the buffer on the clock ports (``make
probe-clock-drive``, release 1.1 clean run), and release 1.0's database gives
the same figures.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - corner
     - core_clk
     - fsb0_clk
     - fsb1_clk
     - cfg_clk
   * - slow
     - 84.2 ps
     - 32.4 ps
     - 42.1 ps
     - 32.4 ps
   * - typical
     - 51.6 ps
     - 19.5 ps
     - 24.9 ps
     - 19.5 ps
   * - fast
     - 30.9 ps
     - 11.6 ps
     - 14.4 ps
     - 11.6 ps

Every clock-to-output and insertion arc of a clock is later by its amount, every
hold time is larger and every setup time smaller. At the chip, hold of the
paths that start at the block's outputs and setup of the paths that end at
its inputs are therefore optimistic by up to the amount of the port's clock,
while the other two checks are pessimistic by about the same amount. With
either of these releases, those two kinds of path must close at the chip with
that much extra slack. The derated read-back of release 1.1 times the block
with the same buffer, so it does not show the difference.

The models of release 1.1 and those written from the pins on the same database
differ by exactly the amount in clock-to-output and insertion arcs. Setup and
hold moved by 0.95 and 1.05 times the amount (core_clk at the slow corner:
setup 80.0 ps, hold 88.4 ps), because the block's derates also applied to the
buffer's delay when release 1.1's checks were written.

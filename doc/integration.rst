Integration
===========

khovsgol-sf is placed eight times in the hub, once for each value of the slice
select, between the two bus interfaces and the memory controller. Each copy is
a hard block of 2,232.00 by 1,489.32 um with bus 0 on its west edge, bus 1 on
its east edge, memory, BIST, scan and core_clk on the south edge and the
register port on the north edge. The ports and their behaviour are given in
the Interface chapter. This chapter lists what the chip must provide for that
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
(Specification, section Clock trees). The data sheet lists the
insertion delay from each clock pin to its registers at each corner.

Port budgets
------------

Every data input is taken to be driven by an sg13g2_buf_2 and every output to
drive 20 fF. The clock pins are driven by the chip's clock tree (section Clock
pins in the models). The chip must buffer any longer net on its side. A budget counts from
the mean arrival of the port's clock at the block's registers, not from the
clock pin, and the hand-off SDC names the reference register of each port. The
budgets below are those of the functional mode, and every minimum delay is
0 ns.

The column "as met" gives the worst bit of each group at the slow corner, taken
from the data sheet of release 1.6's run (views/khovsgol_sf_datasheet.txt, the
final database of release 1.6's margin change, setup and hold with the
block's derates) and counted from the pin of the port's own clock. An input that also reaches registers of another clock (the
ready inputs of the defer and snoop channels, and rst_cfg_n, which a core_clk
synchronizer takes for the register port's hold, reach core_clk registers too)
has a second row in the data sheet.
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
     - setup 2.995 ns
   * - fsb0_req_ready, fsb0_rsp_valid, fsb0_rsp_did, fsb0_rsp_agent,
       fsb0_rsp_result, fsb0_dfr_valid, fsb0_dfr_did, fsb0_dfr_agent,
       fsb0_snp_valid, fsb0_snp_addr, fsb0_snp_kind
     - out
     - required 3.4 ns before the next edge
     - 1.611 ns after the edge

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
     - setup 2.870 ns
   * - fsb1_req_ready, fsb1_rsp_valid, fsb1_rsp_did, fsb1_rsp_agent,
       fsb1_rsp_result, fsb1_dfr_valid, fsb1_dfr_did, fsb1_dfr_agent,
       fsb1_snp_valid, fsb1_snp_addr, fsb1_snp_kind
     - out
     - required 3.4 ns before the next edge
     - 1.748 ns after the edge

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
     - setup -0.472 ns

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
     - setup 0.879 ns
   * - reg_ack, reg_rdata
     - out
     - required 20 ns before the next edge
     - 2.694 ns after the edge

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
     - setup 0.275 ns
   * - bist_rdata
     - out
     - required 4.2 ns before the next edge
     - 2.876 ns after the edge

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
     - setup -0.103 ns
   * - scan_out
     - out
     - required 4.2 ns before the next edge, 10 ns in shift
     - 3.597 ns after the edge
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
     - 3.820 ns after the edge
   * - rst_core_n
     - in
     - core_clk
     - valid 4.2 ns after the edge
     - setup -0.832 ns
   * - rst_fsb0_n, rst_fsb1_n
     - in
     - own bus clock
     - valid 3.8 ns after the edge
     - setup 0.279 ns
   * - rst_cfg_n
     - in
     - cfg_clk
     - valid 20 ns after the edge
     - setup -0.522 ns

Resets
------

Each reset passes a two-flop synchronizer in its own domain and acts as a
synchronous reset, so its clock must run while it is asserted. A reset must be
held low for at least two cycles of its own clock. At power-up the four resets
are asserted together and can be released in any order. Requests can be sent
once fsbN_req_ready is seen high, which is after the initialization sweep
(Interface, section Initialization sweep).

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
block keeps no record of it (Interface, section Results).

The bus interface must raise fsbN_snp_done once for every snoop taken on
fsbN_snp, in order, and only when the conditions of Interface, section
Snoop channel, hold. A victim entry retires only on these pulses. A missing
done holds its entry and its snoop queue slot forever, and in time every read
is answered RETRY. An early done lets a read on the other bus go ahead before
the modified data is safe at memory.

Memory completions
------------------

The memory controller must send exactly one completion on mem_cpl_* for every
read named in Interface, section Memory completion, and for no other.
The port has no ready, so a completion can be sent in any cycle. A missing
completion holds a tracker entry and every deferral that waits on it, which
stalls the in-order defer replies of that bus. The data of a read must be
ordered behind any write-back that its snoop caused (Interface,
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
Interface, section BIST. Hold at the macros' BIST inputs is closed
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
scan_in[k] to scan_out[k] for chain k. The chains hold 5,948 flops,
743 or 744 on each chain (release 1.6 full run). Each scan_in and scan_out passes an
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
one still takes that bit. The block of the release 1.6 full run contains five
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
in the functional mode at the typical corner. The sign-off run of release 1.6
on its run's final database (``signoff run --record``) gives 0.12% (1.47 mV)
on VDD and 0.11% (1.29 mV) on VSS (the ir check's VDD.log and VSS.log). The drop in the chip grid ahead of those pins
is in addition.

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

The SRAMs' LEF gives the gate and the wire inside each input only as areas,
and check_antennas, which sign-off's antenna check runs, sees no more of a
block than that. Measured on the GDS, with the gates and wires inside the
SRAMs and a driver or a diode counted only from the metal that joins it, a
route into or out of an SRAM can break the cumulative ratio of 200 where
check_antennas passes it: a route that crosses an SRAM on Metal5 joins its
driver only there, and the wire below is charged against the SRAM's gate
alone.

The flow therefore puts an antenna diode (sg13g2_antennanp) beside every
signal input of each SRAM and beside every standard-cell input on a net that
an SRAM drives, before the first global routing, and puts one back wherever a
later repair or change moves such a pin to a new net (flow/macro_diodes.tcl).
A diode beside an SRAM input lies just beyond the 40 um that the floorplan
keeps free of cells in front of the SRAM's pins. Besides these, the flow
repairs antenna ratios at global routing and again after the routing of each
engineering-change stage, which adds diodes on the rerouted nets in up to
three rounds; in the first change stage a pin that the diodes leave over the
ratio gets an sg13g2_buf_8 beside it, so that the long wire ends on the
larger gate of the buffer.

Two project checks judge the result on the final database and its GDS:

- ``make check-macro-diodes`` (checks/macro_diodes.tcl) fails when an SRAM
  input has no diode on its net within 80 um, or a standard-cell input that an
  SRAM drives none within 20 um.
- ``make check-antenna-gds`` (checks/antenna_gds.py) runs a copy of the kit's
  antenna deck, written at run time into the build folder, in which the
  diode flag is always 0 and each layer's area counts for a gate only while
  no diode or driver of more than 0.16 um2 is joined to it up to that layer,
  over the whole GDS with the SRAMs. A cumulative metal ratio above 220, a
  via ratio above 20 or a marker of another antenna rule fails it; a metal
  ratio from 200 to 220 is listed as standing, as 'signoff help closing'
  (section ihp-sg13g2) allows.

On the final database of release 1.6's run (runs/release_1_6.rst) both
pass: every SRAM input has a diode within 70.7 um and every cell input that
an SRAM drives one within 19.6 um, and no gate is over 220; eight gates are
from 200 to 204, two in g_way[4]'s SRAM, two in the PLRU SRAM and four of one
sg13g2_xnor2_1.

The sign-off antenna check (check_antennas with the kit's rules) covers the
block's own wires as its LEF abstracts state them. A chip wire that ends on a
block pin is checked at the chip level.

Hand-off
--------

The block is handed over as the views below, which are written from one
final database into build/flow/handoff. The record of its runs, with the
sign-off result, is kept in runs/.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - view
     - file
     - content
   * - GDS
     - khovsgol_sf.gds
     - the routed block with fill
   * - DEF
     - khovsgol_sf.def
     - the routed block
   * - LEF
     - khovsgol_sf.lef
     - outline, pins, obstructions and the TopMetal2 supply pins
   * - Liberty
     - khovsgol_sf_slow.lib, khovsgol_sf_typical.lib, khovsgol_sf_fast.lib
     - timing model of the func mode at each corner, with the block's derates
       in its setup and hold and no driving cell on the clock pins
   * - netlist
     - khovsgol_sf.v
     - scan-inserted gate-level netlist
   * - SPEF
     - khovsgol_sf_slow.spef and the other two corners
     - extracted parasitics at each corner
   * - SDC
     - khovsgol_sf_func_slow.sdc, khovsgol_sf_shift_slow.sdc and the other
       two corners
     - constraints of the func and shift modes at each corner, with the
       reference registers of the port budgets resolved and no driving cell
       on the clock ports
   * - data sheet
     - khovsgol_sf_datasheet.txt
     - port timing at each corner from the Liberty models, against the clock
       pins, the worst bit of each port, outputs at 20 fF, and the insertion
       delay of each clock pin
   * - manifest
     - manifest.sha256
     - SHA-256 of every view above

``make gds`` builds the block from the RTL, and ``make handoff`` then writes
the views from its final database. From a clean checkout ``make handoff`` runs
the whole flow first. It writes the views with ``make handoff-pins``, which
runs flow/handoff_pins.tcl once for each corner and mode. Every session
writes the SDC of its corner and mode, and each func session writes the
corner's Liberty model and copies its SPEF. The func session of the slow corner
also writes the LEF and copies the GDS, netlist and DEF. The target then checks
the port drives and loads of the six SDC files (section Clock pins in the
models), writes the data sheet from the three models with flow/datasheet.py
and lists every view in the manifest.

``make views`` copies the LEF, the three Liberty models and the data sheet of
build/flow/handoff into views/, which is under version control. The GDS, DEF, netlist, SPEF and SDC are not committed and
come from the rebuild.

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

The LEF, the Liberty models and the data sheet name their generator, its make
target (``make handoff-pins``) and the run they come from (release 1.6 full
run) in their first lines. They are listed under
[[rebuilt]] in the sign-off configuration (signoff/khovsgol_sf.toml), so the
rebuilt check compares the committed views with those that ``make handoff``
has just written. They must be equal, apart from the Liberty figures, which
must agree within 1%. The views are handed over only when they all come from
one such rebuild.

The Liberty models are extracted from the routed block with its extracted
parasitics. Each is timed at its own corner with that corner's bus-clock
offsets (section Clocks). A model contains scalar setup and hold times at the
inputs, clock-to-output delays against load at the outputs and the minimum and
maximum insertion delay of each clock pin. Within each pin the timing groups
are sorted by related pin and timing type, because write_timing_model lists
them in no fixed order and a rebuild must give the same file. The shift mode
has no model and is covered by the block's own sign-off and its SDC.

Derated models
--------------

The setup and hold times of the models carry the block's on-chip variation
derates, 0.95 early and 1.05 late on its cell and net delays
(constraints/ocv.sdc). Each setup time is measured with the data late and the
clock early inside the block, and each hold time with the data early and the
clock late. The clock-to-output delays carry no derate, because the chip's
derate on such an arc scales the whole path from the clock pin to the output,
as the block's own derate does. The comment line of each model says that its
setup and hold carry the block's derates.

write_timing_model sets the derates aside, so the derates are added to the
model afterwards. A second session (flow/handoff_margins.tcl) reads the
corner's hand-off SDC without its port delays, loads and derates, launches
every data input from an ideal clock and measures the worst setup and hold of
each input against each clock edge. It measures them first without derates
and then with the block's own. flow/derate_model.py checks that every margin
measured without derates equals the model's figure within 1 ps, and adds the
difference between the two margins to that figure. The log of ``make
handoff`` gives the range by which the setup and hold values moved at each
corner. The data sheet is written from the derated models, so its setup and
hold times carry the derates too.

The chip must apply its derates to the block's instance as follows.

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

A derate of the instance other than these moves the clock-to-output delays in
proportion, and a smaller one makes the outputs optimistic. A check derate of
the chip (-cell_check) must not reach the block's instance, because the
derates are already in the model's setup and hold. The chip's nets up to the
block's pins take the chip's own derates.

Clock pins in the models
------------------------

The chip drives the four clock ports (core_clk, fsb0_clk, fsb1_clk and
cfg_clk) from its own clock tree. The models, the margin session and the
hand-off SDC are therefore written with no driving cell on these ports. The
data inputs keep the sg13g2_buf_2 of the boundary constraints and the outputs
their 20 fF load, as under Port budgets. The block's own sign-off keeps the
sg13g2_buf_2 on the clock ports too (constraints/boundary.sdc), and only the
hand-off leaves it out.

Every setup, hold and clock-to-output arc of a model counts from the clock pin
and contains the block's own clock tree. The chip times its clock tree up to
the pin. The insertion delay of each clock pin, which the data sheet lists too,
is given for building the chip's clock tree and enters no timing check.

``make handoff`` checks the port drives and loads of every hand-off SDC with
checks/handoff_pin_drives.py. The four clocks must be defined on their own
ports, no clock port may have a drive, every data input must be driven by an
sg13g2_buf_2 and every output must have a load of 20 fF.
``make check-handoff-pin-drives`` runs the same check on the views named by
READBACK_HANDOFF.

``make check-handoff-readback-pins`` reads the views back at each corner and
compares them with the block's own timing. It builds a top level from the LEF
and the corner's model, with a register (sg13g2_dfrbpq_1) on every data port,
clocked by the port's clock, and times it with the block's clock definitions.
A second session times the routed database with its extracted parasitics and
the corner's hand-off SDC. In place of the SDC's port delays and loads it
reads those that the top's registers give. Both views carry the block's
derates. The block session takes those of its SDC, and the top applies those
of the table in section Derated models to the model. The block session also
leaves out any drive of a clock port that the hand-off SDC gives, so both
views time the block from its pins.

Each port path (a port, setup or hold, and a clock at the path's end) is
compared. The check passes when the slacks of the two views agree within
20 ps, whichever side is larger. It also fails on a path found in one view
only, on a pin that the LEF and a model do not share and on a hand-off SDC
without derates. READBACK_HANDOFF and READBACK_FLOW name the views and the
database that are compared (build/flow/handoff and build/flow by default).
``make signoff`` runs the check with the project's own checks. Its failing
case, ``make check-handoff-readback-pins-fails``, reads release 1.1's models
with release 1.1's database at the slow corner and must find core_clk paths
optimistic beyond the limit. It needs release 1.1's build and runs only where
that release is rebuilt (section Earlier releases).

The read-back times the func mode only. It leaves out the following ports,
and lists them with the reason:

- slice_id and rst_cfg_n, whose maximum delays (slice_id to its registers,
  rst_cfg_n to the core_clk synchronizer of the register port's hold) ignore
  clock latency and so have no form in a model whose arcs count from a clock
  pin; the check leaves out every path of such a port, so rst_cfg_n's path to
  its cfg_clk synchronizer is not read back either
- the outputs driven by a tie cell (bits of reg_rdata tied to 0)
- scan_en, which a case setting holds constant
- the inputs with no load inside the block (bits of mem_cpl_addr, reg_addr
  and reg_wdata).

On the final database of release 1.6's run, 766 port paths were compared at
each corner. In the ``make signoff`` run of that database the views agreed
within 0.5 ps at every corner (runs/signoff_release_1_6.txt).

In release 1.2's clean run the read-back of release 1.2's models, which are
made in the same way, agreed within 1.1 ps.

Earlier releases
----------------

The models of releases 1.0 and 1.1 carry weaknesses that release 1.6's do not.
The models of releases 1.2 to 1.5 are made in the same way as release 1.6's.

.. list-table::
   :header-rows: 1
   :widths: 12 40 24 24

   * - release
     - views
     - setup and hold
     - clock pins
   * - 1.0
     - views/ at commit fdae1eb
     - without derates
     - sg13g2_buf_2 counted
   * - 1.1
     - views/release_1_1/
     - derated
     - sg13g2_buf_2 counted
   * - 1.2
     - views/release_1_2/
     - derated
     - no driving cell
   * - 1.3
     - views/release_1_3/
     - derated
     - no driving cell
   * - 1.4
     - views/release_1_4/ (not signed off)
     - derated
     - no driving cell
   * - 1.5
     - views/release_1_5/
     - derated
     - no driving cell

Release 1.0's setup and hold times carry no derate, so the chip's derates on
the model's arcs do not reproduce the block's own timing under its 5% derates.
On release 1.0's database, with the derates of section Derated models applied
in the top, the model was optimistic at the inputs by up to 0.209 ns in setup
and 0.157 ns in hold at the slow corner (0.086 and 0.069 ns at the fast
corner).

The models of releases 1.0 and 1.1 were written with the sg13g2_buf_2 of the
boundary constraints on the clock ports. write_timing_model counts the
buffer's delay into every arc that starts at a clock pin, so a chip whose
clock tree drives the pin directly sees the block's clock later than it is, by
the amounts below. ``make probe-clock-drive`` measured them after release 1.1's
clean run, on that run's database, by writing each model with and without the
buffer. Release 1.0's database gave the same figures.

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

Every clock-to-output and insertion arc of a clock is later by its amount,
every hold time is larger and every setup time smaller. At the chip, hold of
the paths that start at the block's outputs and setup of the paths that end at
its inputs are therefore optimistic by up to the amount of the port's clock,
and the other two checks are pessimistic by about as much. With either
release, those two kinds of path must close at the chip with that much extra
slack. In release 1.1's models the setup and hold times moved by 0.95 and 1.05
times the amount, because the block's derates applied to the buffer's delay
too (80.0 ps in setup and 88.4 ps in hold for core_clk at the slow corner).

The read-backs of these releases time the block with the same buffer on its
clock ports and so do not show this weakness. ``make check-handoff-readback``
compares release 1.0's models without derates in either view, and
``make check-handoff-readback-derated`` compares release 1.1's with derates in
both. These two, and the failing cases on release 1.1's views
(``make check-handoff-readback-pins-fails`` and
``make check-handoff-pin-drives-fails``), run at commit
fdae1eb, where releases 1.0 to 1.2 are rebuilt.

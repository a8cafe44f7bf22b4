Specification
=============

khovsgol-sf is one slice of the inclusive snoop filter in a dual-bus server
chipset hub. The hub carries eight slices, interleaved by line address, which
together track the caches on two processor buses (fsb0 and fsb1) of two
sockets each. A slice looks up one request per core cycle, from either bus, in
an 8-way, 512-set filter held in nine two-port SRAMs, and keeps every line that
is still in flight in a tracker built from flip-flops. The block is built flat
in IHP SG13G2 at 118 MHz and contains about 31,000 cells besides the SRAMs.

The ports, registers, results and ordering rules are given in the Interface chapter
and are not repeated here.

Data flow
---------

A request is taken into the port register of its bus on fsbN_clk. Everything
behind the port register runs on core_clk. The request passes through the skid
queue of its bus, or bypasses it when the queue is empty, and the arbiter moves
one request per cycle into the issue register.

In L1 the tracker compares the line against every entry, decides admission and
allocates a read entry, while the set index goes to the A port of all nine
SRAMs. The words are captured in read registers beside the macros in L2,
checked, corrected and merged with recent updates to the same set in L3, and
decided in L4. L4 loads the result register, pushes deferrals and snoops into
the queues of each bus and allocates victim entries. L5 writes every changed
word through the B port. The result leaves through the port register of the
request's bus.

Memory completions on mem_cpl_* retire read entries, and fsbN_snp_done retires
the victim entries of back-invalidations. Each retirement clears its bit in
every wait set, so that deferred IDs are released in order once the entries
they wait on have gone. The register file sits on core_clk and is reached from
cfg_clk through a request and acknowledge handshake.

Line address
------------

The fields of the 30-bit line address are defined in Interface,
section Conventions. The set index addresses the SRAMs directly and the way
word holds the 18-bit tag. The slice select is never stored. Every request that
reaches the slice carries its select, so the tracker compares only the 27 bits
of tag and set, and the snoop queues rebuild the full address from slice_id.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 20 8 54

   * - unit
     - module
     - count
     - function
   * - bus port
     - sf_bus_port
     - 2
     - port, result, defer-reply and snoop registers and the bus reset
       synchronizer, all on fsbN_clk
   * - skid queue
     - sf_skid_queue
     - 2
     - 8 requests, written from the port register, bypassed when empty
   * - arbiter
     - sf_arbiter
     - 1
     - round robin between the two queue heads, issue register
   * - tracker
     - sf_tracker
     - 1
     - TRACKER_ENTRIES entries of line, bus and kind, compare of requests,
       victims and completions against all entries, admission and
       reservations, retirement vector
   * - way slice
     - sf_way_slice
     - 8
     - read register, SEC-DED check and correction, write register and
       check-bit encoder of one way
   * - pseudo-LRU slice
     - sf_plru_slice
     - 1
     - read register, parity check and write register of the pseudo-LRU word
   * - decision
     - sf_decision
     - 1
     - forwarding, update history, tag compare, hit, victim choice, victim
       compare, new words, result and queue pushes
   * - defer-reply queue
     - sf_defer_queue
     - 2
     - 16 deferred IDs with their wait sets, released in order
   * - snoop queue
     - sf_snoop_queue
     - 2
     - 8 cross-bus snoops and back-invalidations, freed on fsbN_snp_done
   * - register file
     - sf_regfile, sf_reg_cfg
     - 1
     - registers on core_clk, handshake side on cfg_clk
   * - BIST access
     - sf_bist_access
     - 1
     - registers the bist_* pins and drives the BIST ports of the SRAMs
   * - initialization sweep
     - sf_init_sweep
     - 1
     - writes every set invalid after a core reset

SRAMs, clock gates and synchronizers are instantiated through wrappers
(sf_sram_way, sf_sram_plru, sf_clock_gate, sf_reset_sync and sf_sync_bit).
TRACKER_ENTRIES is a parameter of the top module. It is planned at 32, and any
value from 24 to 36 is acceptable. The final value is set from the first
synthesis.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - stage
     - ends at
     - work
   * - P
     - bus edge 0
     - the port register takes the request
   * - I
     - core edge 1
     - skid queue write or bypass, arbitration, issue register
   * - L1
     - core edge 2
     - SRAM read address to all nine A ports, tracker compare of the line
       against every entry, admission and allocation, all in one cycle so that
       back-to-back requests to one line see each other
   * - L2
     - core edge 3
     - SRAM access, read registers beside each macro's outputs
   * - L3
     - core edge 4
     - SEC-DED check and correction in each way slice, pseudo-LRU parity,
       merge of the updates of the lookups two to four ahead to the same set
   * - L4
     - core edge 5
     - forwarding from the previous lookup, tag compare, hit, victim choice,
       new words and check bits, victim compare against the tracker and the
       lines in L1 to L3, queue pushes, result register
   * - L5
     - core edge 6
     - B-port write of every way that changes, corrected ways included, and of
       the pseudo-LRU word
   * - R
     - bus edge 6
     - the result leaves the bus port register

The pipeline never stalls. Admission in L1 reserves room for all that a lookup
and the lookups ahead of it can still claim (Interface, section
Admission), so L4 never waits for a queue slot or a tracker entry. A lookup that
is not admitted is answered RETRY and changes no state.

The B port writes at the end of L5, after the A port of each of the four
following lookups has already read the set. Those lookups see the update by
forwarding. The next lookup takes it from the L4 output register and the three
after it from a four-entry update history that is merged in L3. A read and a
write of the same address in one cycle give undefined read data in this SRAM,
and the history covers that case too. These are the only bypasses. The error
flags of every word that the merge or the forwarding replaces are masked, so
that an error is counted only by the lookup that writes its correction.

A victim that matches a tracker entry or the line of a younger lookup in L1 to
L3 is not evicted, and its request is answered RETRY; a younger read that
admission refused does not count, and a read in L1 is retried instead when
the victim is evicted. The retry frees the read
entry allocated in L1 and retries every younger lookup that waits on it
(Interface, section Decision).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - clock
     - period
     - relation
   * - core_clk
     - 8.47 ns
     - reference, from the core PLL of the hub
   * - fsb0_clk, fsb1_clk
     - 8.47 ns
     - same PLL, forwarded by the bus interface of each bus, arriving after
       core_clk by 0.5 to 1.5 ns at the slow corner and 0.3 to 0.9 ns at the
       fast corner
   * - cfg_clk
     - 40 ns
     - asynchronous to all others

Every path between a bus clock and core_clk is timed for one cycle. The
constraints give each bus clock a source latency of its range at each corner.
No typical figure is given by the requirements, so the typical corner takes the
union of the two ranges, 0.3 to 1.5 ns. Setup uncertainty is 0.25 ns and hold
uncertainty 50 ps on every clock, with 5% OCV derates.

Only the bus port registers are on fsbN_clk, and only the handshake side of the
register port is on cfg_clk. The register fields cross to core_clk as qualified
data, held stable while reg_req is high, and only the request and acknowledge
levels pass two-flop synchronizers (sf_sync_bit).

Resets
------

Each clock domain has its own reset input. It passes a two-flop synchronizer in
its own domain (sf_reset_sync) and is used as a synchronous reset, so the clocks
must run while a reset is asserted. The outcome of each reset alone is given in
Interface, section Resets.

The bus reset synchronizer sits in the bus port on fsbN_clk. Its output reaches
the core through an ordinary timed path, since the clocks are synchronous, and
the core flushes that bus's queues and in-flight results while it is high. The
core reset also starts the initialization sweep (Interface, section
Initialization sweep). The conditions that the hub must meet around a core
reset are listed in the Integration chapter.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - mode
     - clocking
   * - func
     - the four clocks as above, scan_en 0
   * - shift
     - one 25 MHz test clock on all four clock ports, the bus clocks at their
       functional offsets and cfg_clk arriving with core_clk, scan_en 1

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 40 8 18 20

   * - use
     - macro
     - count
     - size (um)
     - word
   * - filter way
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 8
     - 685.49 x 219.77
     - way word
   * - pseudo-LRU
     - RM_IHPSG13_2P_512x16_c2_bm_bist
     - 1
     - 402.61 x 219.77
     - pseudo-LRU word

The word layouts are given in Interface, section Error protection. Port
A reads and port B writes, in the function and in BIST alike. A_DLY and B_DLY
are tied to 1 and the bit masks to all ones. The BIST inputs of each macro are
selected by its own BIST enable inside the wrapper.

The clock-to-output of the macros is up to 6.70 ns at the slow corner, so no
logic is placed between DOUT and the read register. DOUT allows 64 fF, which
is one short net, so the read register is placed beside the macro's pins. Input
hold at the macros is up to 1.04 ns at the slow corner and 0.40 ns at the fast
corner, on about 50 functional and 56 BIST inputs of each macro. The kit's fast
Liberty of these macros is characterized at -55 C, against -40 C for the
standard cells. It is used as it is for the fast corner.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop (sg13g2_sdfrbpq_1). Eight chains are
stitched by location after detailed placement and balanced in length. Chains are
ordered by clock domain so that each crosses few domain boundaries. The trees
allow any domain to be clocked ahead of another, so every hop between domains
gets a lockup latch (sg13g2_dllrq_1) clocked by the launching domain. No chain
ends on the first flop of a synchronizer. The scan ports are placed on the south
edge.

In shift mode the flip-flops that drive the SRAM inputs toggle with the chains,
so macro input hold is timed and repaired in both modes.

Clock gates are sg13g2_slgcp_1 cells behind sf_clock_gate, with their test
enable on scan_en. They gate the tracker entries, the queue entries and the
register file.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle of width to height 3:2, sized so that the
synthesized cells and the macros fill 56% of the core.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - area
     - source
   * - eight way macros, 8 x 685.49 x 219.77 um
     - 1.205 mm2
     - kit LEF
   * - pseudo-LRU macro, 402.61 x 219.77 um
     - 0.088 mm2
     - kit LEF
   * - standard cells
     - about 0.55 mm2
     - set from the first synthesis, recorded in runs/
   * - core at 56%
     - about 3.29 mm2
     - (cells + macros) / 0.56

At 3:2 the core is about 2,222 um by 1,481 um. The exact outline is computed
from the first synthesis and then frozen: 2,222.40 um by 1,481.76 um, and
with an edge margin of ten sites and one row on each side a die of
2,232.00 um by 1,489.32 um (3.324 mm2, under the goal of 3.36 mm2).

The standard cells are counted with their constants tied through shared tie
cells: one cell for each port that a constant drives and one for every eight
other loads, the fanout limit of the cell library (976 cells, 7,083 um2, at
the frozen synthesis). A tie cell of its own for every tied pin would add
about 6,700 cells and 49,000 um2, most of them on the reset pins of flops
without a reset, and enlarge the core by about 2.6%. After global placement,
loads within 50 um of each other (width plus height of their group) share a
cell, which stands in the middle of its group.

The macros and their pin-edge halos take about 1.53 mm2 and leave about
1.76 mm2 for standard cells, which the cells fill to about 31%. This leaves room
for the hold repair of the Timing budgets section.

Macro bands
~~~~~~~~~~~

All signal pins of a macro lie on one long edge (the south edge in R0), and
Metal1 to Metal3 are blocked over the macro, so every macro faces a logic
channel with its pins. Macros are placed only in R0, MX, MY or R180, which keeps
their Metal4 supply stripes vertical under horizontal Metal5 straps. Each macro
has a halo of at least 40 um on its pin edge.

.. list-table::
   :header-rows: 1
   :widths: 22 40 12 26

   * - band
     - macros
     - orientation
     - pins face
   * - north edge
     - ways 0, 1 and 2 in a row, 10 um apart, from the north-west corner
     - R0
     - south, upper channel
   * - spine, upper half
     - ways 3 and 4, side by side, 30 um apart
     - MX
     - north, upper channel
   * - spine, lower half
     - way 5 under way 3 and the pseudo-LRU macro under the west end of
       way 4, back to back with them across a gap of 2 um
     - R0
     - south, lower channel
   * - south edge
     - ways 6 and 7, one in each corner
     - MX
     - north, lower channel

The north row leaves a gap of about 145 um in the north-east corner. The spine
is about 1,401 um wide and centred, so about 410 um at each end of it joins the
two channels. The SRAMs block Metal1 to Metal4, so no vertical wire crosses
the spine except in the 30 um slot between its two columns, which carries the
core_clk trunk to the upper channel and nets between the channels. With the
10 um of the plan the slot was partly covered in every global-routing cell, and
the router took the trunk around the spine's end. The 2 um gap between the
spine's halves keeps apart the Metal4 supply pins and the NWell that both
masters bring to their shared edge at different offsets: abutted, a VDD pin
of way 4 touched a VSS pin of the pseudo-LRU macro, and NW.b1 asks 1.8 um
between the two NWells. The four bands are 881 um high together, which leaves an upper
and a lower channel of about 300 um each. The south edge between ways 6 and 7
is open for about 851 um.

Logic placement follows the data flow. Each bus port, with its skid,
defer-reply and snoop queues, lies at its end of the spine, inside its own edge.
Each way slice lies in the channel along its macro's pin edge. The tracker lies
above the south gap, between the memory completion pins and the issue stage.
The decision logic lies in the middle of the lower channel, near the pseudo-LRU
pins, and the register file near the north gap.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 48 8 18 16

   * - edge
     - pins
     - count
     - free length
     - pitch
   * - north
     - register port (75), cfg_clk, rst_cfg_n
     - 77
     - about 145 um
     - 1.9 um
   * - south
     - memory completions (32), BIST (80), slice_id and err_uncorrectable (4),
       scan (17), core_clk, rst_core_n
     - 135
     - about 851 um
     - 6.3 um
   * - west
     - bus 0 (105), fsb0_clk, rst_fsb0_n
     - 107
     - about 1,022 um
     - 9.6 um
   * - east
     - bus 1 (105), fsb1_clk, rst_fsb1_n
     - 107
     - about 1,022 um
     - 9.6 um

The counts are taken from the port tables of the Interface chapter. A bus has 46
request pins, 13 result pins, 12 defer-reply pins and 34 snoop pins. The block
has 426 pins besides its supply. The bus pins of both edges are kept between
the north row and the south corner ways, so the two buses are placed alike.
Pins on the north and south edges are placed on Metal2 and those on the west
and east edges on Metal3. Each clock pin enters in the middle of its group,
core_clk in the south gap and cfg_clk in the north gap.

Clock trees
-----------

Insertion delay is at most 2.7 ns. Skew within each domain stays under 0.6 ns
over all its sinks, the SRAM clock pins included. The project's skew script
reports it with and without the SRAM pins at every corner.

The 36 clock pins of the macros (functional and BIST) are scheduled about
0.25 ns ahead of the core_clk registers, inside the 0.6 ns. The lead shortens
the SRAM read path. It also eases macro input hold, but the hold budget is
priced without it.

The bus trees are built about 1 ns shorter than the core_clk tree at the slow
corner. Tree delays scale with the corner, so the difference is about 0.73 ns
at the typical corner and 0.55 ns at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 16 28 20 36

   * - corner
     - bus clock arrival at the pin
     - tree difference
     - bus registers against core registers
   * - slow
     - 0.5 to 1.5 ns late
     - 1.0 ns
     - 0.5 ns early to 0.5 ns late
   * - typical
     - 0.3 to 1.5 ns late
     - 0.73 ns
     - 0.43 ns early to 0.77 ns late
   * - fast
     - 0.3 to 0.9 ns late
     - 0.55 ns
     - 0.25 ns early to 0.35 ns late

The bus registers can be clocked either side of the core registers at every
corner, so hold is repaired in both directions (core to bus and bus to core) at
all three corners. The stages after the tree time six scenes, func and shift
at each of the three corners, and each scene reads its mode's constraints
with its own corner's bus-clock window. Hold is repaired in every scene at
once, so no corner is repaired against a window wider than its own, and a
delay cell is added only where the slow corner's setup allows it. The shift
scenes carry the test clock on every clock port with the same offsets, so the
cfg_clk synchronizers, which are synchronous only in shift, are repaired
too.

The trees are built as follows.

* core_clk is split at the spine's middle. A root buffer beside the port
  feeds a lower half, whose tree starts at the centre of its registers, and a
  trunk up through the slot to a buffer above the spine, where the upper
  half's tree starts. Each half, and each clock gate's output, is a tree of
  its own, with leaves of at most eight sinks.
* The tree builder balances each of those trees on its own, so registers
  behind a clock gate arrive later than those beside it, the more so the more
  the gate drives. Each leaf buffer and each clock gate is then a unit: an
  early unit gets buffers ahead of its input and a late one is moved once to
  an earlier, nearby net of its half (its driver within 150 um, the net with
  the unit within 300 um of half perimeter, so that no such move is routed
  round the spine), until every unit's registers meet the mean of all
  core_clk registers. The SRAM pins are units too, with their mean 0.25 ns
  ahead. A clock gate or an SRAM's buffer more than 0.15 ns late that finds
  no such net may take one within 400 um (500 um of half perimeter) when it
  and the net's driver lie on the same side of the spine, both below or both
  above it; the two wait-queue gates of the defer queues, 515 registers
  each, hang there near the lower half's root.
* A tree buffer that drives more than eight loads, the library's fanout limit,
  gets a twin on the same input, and its loads are split between the two by
  position.
* The bus trees get buffers at their root until they are 1 ns shorter than
  the core_clk tree. The cfg_clk tree gets them until it is as long as the
  core_clk tree, because in scan shift one test clock drives cfg_clk and
  core_clk.
* The bus-clock registers are kept at their bus's end of the core, so that
  each bus tree stays short. Those that global placement puts beyond the
  spine's end are moved back and held there while the placement runs again
  from where it stands, so that their logic follows them.
* Clock wires run on Metal4 and Metal5, the layers whose resistance the tree
  estimate assumes.

Power grid
----------

The standard-cell rows have Metal1 rails. Horizontal Metal5 straps run over the
macros and join their vertical Metal4 supply stripes (VDD!, VDDARRAY! and
VSS!). Vertical TopMetal1 and horizontal TopMetal2 straps cover the whole block,
and the Metal1 rails reach TopMetal1 through via stacks. VDDARRAY! is joined to
VDD inside the block, so the block has two supply pins, VDD and VSS, both on
TopMetal2. Signals route on Metal1 to Metal5.

Static IR drop is at most 3% of the supply on each rail. The block is the only
level, so the whole 3% belongs to it, measured from its TopMetal2 pins. The drop
in the chip grid ahead of those pins is the chip's own budget.

Timing budgets
--------------

Setup
~~~~~

The estimates below are for the slow corner with 5% OCV, from the kit's Liberty
figures and about 0.2 ns a gate level. A register-to-register path has 8.22 ns
after setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - path
     - content
     - estimate
   * - SRAM read (L2)
     - clock-to-output 6.70 ns with derate, DOUT net and read register setup,
       before the 0.25 ns SRAM lead
     - about 7.3 ns
   * - L4 decision
     - forwarding, tag compare of eight ways, victim choice, victim compare
       against the tracker and L1 to L3, retry of younger lookups, result and
       push enables
     - about 6.1 ns
   * - tracker (L1)
     - address fan-out to every entry, 27-bit compare, conflict and wait
       classes, admission, write enable of the chosen free entry
     - about 3.9 ns
   * - L3 check
     - 28-bit syndrome, correction, merge of the update history
     - about 3.6 ns

The SRAM read is the longest path, with about 0.9 ns of slack before the lead
and about 1.15 ns with it. Paths between a bus clock and core_clk lose up to
0.5 ns to the window of the Clock trees section, and they are short.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A result leaves the port 6 cycles after its request is taken, against a limit
of 8 (Interface, section Results). The pipeline takes one lookup per
core cycle across both buses and never stalls. The testbench prints
``FIGURE result_latency_cycles`` from a run of single requests and
``FIGURE lookups_per_kcycle`` from the sustained workload, which sign-off holds
to at most 8 and at least 1000.

Hold buffers
~~~~~~~~~~~~

Hold repair must stay under 8% of standard-cell area, about 44,000 um2 of the
estimated 0.55 mm2. The estimate counts sg13g2_dlygate4sd3_1 (16.3 um2, about
0.54 ns at the slow corner and 0.24 ns at the fast corner).

.. list-table::
   :header-rows: 1
   :widths: 44 16 16 24

   * - endpoints
     - count
     - cells each
     - cells
   * - SRAM inputs, functional and BIST
     - about 950
     - 1
     - about 950
   * - core-to-bus registers
     - about 200
     - 2
     - about 400
   * - bus-to-core registers
     - about 100
     - 1
     - about 100
   * - input ports
     - about 220
     - 0 or 1
     - up to about 220
   * - total
     -
     -
     - about 1,670

The total is about 27,300 um2, or about 5% of the cell area. Port budgets count
from the mean clock arrival at the registers, so an input port with a minimum
input delay of 0 ns needs a delay cell only where its register is clocked later
than the mean. The figure is measured on the final routed database by the
hold-buffer area script.

Sign-off level
--------------

The block is one flat level, khovsgol_sf, with no hardened partition inside it.
Sign-off times the whole netlist with extracted parasitics in both modes at the
slow, typical and fast corners. A separate check of flat timing across a
hierarchy therefore does not apply, and the IR-drop limit is not shared between
levels inside the block.

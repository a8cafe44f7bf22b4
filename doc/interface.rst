Interface
=========

khovsgol-sf is seen by the hub through two bus channels (fsb0 on the west edge,
fsb1 on the east edge), a memory completion port, a register port, the SRAM BIST
port, a slice strap, an error output and the scan port. This chapter gives every
port and register, the timing of each transfer in clock edges, and the outcome
wherever two requests can meet on one line, one set or one resource. It is
written so that a testbench can be built from it alone.

Conventions
-----------

A transfer on a valid/ready channel takes place at a clock edge at which both
valid and ready are 1. Valid, once asserted, is held with its fields unchanged
until the transfer, except while the channel's domain is in reset. While valid
is 0, the fields of fsbN_rsp, fsbN_dfr and fsbN_snp are 0. Every output of the
block is driven from a flip-flop.

The bus clocks come from the core PLL and arrive 0.3 to 1.5 ns after core_clk.
All paths between fsb0_clk, fsb1_clk and core_clk are timed for one cycle, so
for behaviour the three clocks count as one clock. Edge k of a bus clock is the
edge that follows core edge k by the offset. A value registered at edge k in any
of the three domains is seen by the registers of the other two at edge k+1. All
cycle counts below use this numbering. cfg_clk is asynchronous to the others.

Line addresses are 30 bits. Bits 29:12 are the tag, bits 11:9 select the slice
and bits 8:0 are the set. The hub sends this slice only requests whose bits 11:9
equal slice_id. The block ignores those bits of a request and rebuilds them from
slice_id on the snoop channel. Two requests are to the same line when bits 29:12
and 8:0 are equal.

Ports
-----

Bus channels (N = 0 or 1, clock fsbN_clk)

============================  =====  =====  ===========================================
port                          dir    bits   function
============================  =====  =====  ===========================================
fsbN_req_valid                in     1      request valid
fsbN_req_ready                out    1      request ready
fsbN_req_addr                 in     30     line address
fsbN_req_type                 in     4      request type (see Request types)
fsbN_req_agent                in     2      requesting agent on the bus
fsbN_req_did                  in     8      deferred ID chosen by the agent
fsbN_rsp_valid                out    1      snoop result valid, one cycle a result
fsbN_rsp_did                  out    8      deferred ID of the request
fsbN_rsp_agent                out    2      agent of the request
fsbN_rsp_result               out    2      result code (see Results)
fsbN_dfr_valid                out    1      defer reply valid
fsbN_dfr_ready                in     1      defer reply ready
fsbN_dfr_did                  out    8      deferred ID being released
fsbN_dfr_agent                out    2      agent of the released request
fsbN_snp_valid                out    1      snoop valid
fsbN_snp_ready                in     1      snoop ready
fsbN_snp_addr                 out    30     line address, bits 11:9 from slice_id
fsbN_snp_kind                 out    1      0 share, 1 invalidate
fsbN_snp_done                 in     1      one snoop finished (see Snoop channel)
============================  =====  =====  ===========================================

Core side (clock core_clk)

============================  =====  =====  ===========================================
port                          dir    bits   function
============================  =====  =====  ===========================================
mem_cpl_valid                 in     1      a read has completed at memory
mem_cpl_bus                   in     1      bus of the completed read
mem_cpl_addr                  in     30     line address of the completed read
slice_id                      in     3      static strap, this slice's bits 11:9
err_uncorrectable             out    1      a double-bit error has been seen
bist_en                       in     1      BIST owns the SRAMs
bist_sel                      in     4      SRAM select, 0 to 7 way, 8 pseudo-LRU
bist_we                       in     1      write the selected SRAM
bist_re                       in     1      read the selected SRAM
bist_addr                     in     9      word address
bist_wdata                    in     32     write data, bits 31:16 unused for select 8
bist_rdata                    out    32     read data, bits 31:16 read 0 for select 8
============================  =====  =====  ===========================================

Register port (clock cfg_clk)

============================  =====  =====  ===========================================
port                          dir    bits   function
============================  =====  =====  ===========================================
reg_req                       in     1      access request, held until reg_ack
reg_we                        in     1      1 write, 0 read
reg_addr                      in     8      byte address
reg_wdata                     in     32     write data
reg_ack                       out    1      access done, held until reg_req falls
reg_rdata                     out    32     read data, valid while reg_ack is 1
============================  =====  =====  ===========================================

Clocks, resets and test

============================  =====  =====  ===========================================
port                          dir    bits   function
============================  =====  =====  ===========================================
core_clk                      in     1      118 MHz core clock
fsb0_clk, fsb1_clk            in     1      118 MHz bus clocks, same PLL
cfg_clk                       in     1      25 MHz register clock, asynchronous
rst_core_n                    in     1      core reset, active low
rst_fsb0_n, rst_fsb1_n        in     1      bus resets, active low
rst_cfg_n                     in     1      register port reset, active low
scan_en                       in     1      scan shift enable
scan_in                       in     8      scan chain inputs
scan_out                      out    8      scan chain outputs
============================  =====  =====  ===========================================

Port timing
-----------

================================  ===========  =============================================
ports                             clock        budget
================================  ===========  =============================================
fsbN_req, rsp, dfr, snp           fsbN_clk     inputs valid 3.8 ns after the edge, outputs
                                               required 3.4 ns before the next edge
mem_cpl_*                         core_clk     inputs valid 4.2 ns after the edge
bist_*                            core_clk     inputs valid 4.2 ns after the edge, outputs
                                               required 4.2 ns before the next edge
err_uncorrectable                 core_clk     required 4.2 ns before the next edge
rst_core_n                        core_clk     valid 4.2 ns after the edge
rst_fsbN_n                        fsbN_clk     valid 3.8 ns after the edge
reg_*, rst_cfg_n                  cfg_clk      20 ns each way
slice_id                          none         static while rst_core_n is high
scan_en, scan_in, scan_out        core_clk     4.2 ns each way in the functional mode
every port                        test clock   10 ns each way in scan shift
================================  ===========  =============================================

Request types
-------------

================  ====  ==========================================================
type              code  meaning
================  ====  ==========================================================
READ              0     read for a shared copy
READ_OWN          1     read for ownership, also used to upgrade a shared copy
WRITEBACK         2     the bus gives up a modified line, data goes to memory
EVICT             3     the bus gives up a clean line
other             4-15  ignored: answered GO, no state change
================  ====  ==========================================================

READ and READ_OWN are reads. A read that is admitted takes one tracker entry
and goes to memory once its result allows (GO or SHARED at once, DEFER after
its defer reply). It retires on its memory completion. WRITEBACK, EVICT and the
other codes take no tracker entry, claim no queue slot, are not compared with
the tracker, and are never retried or deferred. The other codes also write
nothing and count no error.

Results
-------

Each request taken on fsbN_req gets exactly one result on fsbN_rsp, in the
order the requests were taken on that bus, unless the result is lost to a reset
(see Resets). rsp_did and rsp_agent repeat the request's fields.

=======  ====  ============================================================
result   code  meaning
=======  ====  ============================================================
GO       0     proceed. For a read, no cache on the other bus keeps a copy
SHARED   1     proceed. A READ whose line stays shared with the other bus
DEFER    2     the request is deferred; its ID will be released on fsbN_dfr
RETRY    3     nothing was done; the agent must repeat the request
=======  ====  ============================================================

Without contention a result leaves the port 6 cycles after its request was
taken: request at edge 0, result on the port after edge 6. The limit is 8.

Filter state
------------

Each of the 512 sets has eight ways and a pseudo-LRU word. A way word holds a
tag, a presence bit for each bus and a state.

=======  =========================================
state    code
=======  =========================================
INVALID  0
SHARED   1   (both buses may hold clean copies)
OWNED    2   (one bus may hold the line modified)
=======  =========================================

Code 3 is never written. A word read with code 3 is taken as OWNED. A way is
valid when its state is not INVALID. A lookup hits when a valid way holds its
tag. Should two ways hold the tag, the lower way is used.

Decision
--------

The lookup of a request from bus b (the other bus is o) to line A takes these
steps in order, on the filter state left by all older lookups.

1. Tracker compare (reads only). The request is compared against every valid
   tracker entry.
   A read of bus b to line A gives RETRY (conflict). A read of bus o to line A,
   or a victim entry of line A, is a *wait entry*.
   A wait entry that is a read deferred whose defer reply has not been
   transferred yet gives RETRY instead, because a snoop sent now could reach
   bus o before that read is ordered. This is decided in L4 from the wait set
   and the tracker state held before edge 5. A deferred read's reply counts as
   transferred from the edge of its transfer on fsbN_dfr.

2. Admission (reads only). The request must find room, see Admission. If not,
   it gives RETRY.
3. Filter. For READ and READ_OWN:

   - hit, o absent: result GO. The way becomes OWNED with only b present,
     whatever its state was, because GO lets bus b take the line exclusive.
   - hit, o present, READ: result SHARED, state SHARED, both present. If the way
     was OWNED a share snoop is queued to bus o.
   - hit, o present, READ_OWN: result GO, state OWNED, only b present, and an
     invalidate snoop is queued to bus o.
   - miss: a way is filled with line A, OWNED, only b present, result GO. The
     way is the lowest enabled way that is invalid, else the pseudo-LRU choice
     among enabled ways. If the chosen way is valid its line is the *victim*.

   For WRITEBACK and EVICT that hit, b's presence bit is cleared, and the way
   becomes INVALID when no bit is left (the tag is kept in the word). A miss
   changes nothing. The result is GO.
4. Victim compare. A victim that matches a valid tracker entry (any kind, any
   bus), or the line of a lookup younger than this one still in the pipeline
   (stages L1 to L3), is not evicted: the request gives RETRY. Two kinds of
   younger read are left out of this compare. A read in L2 or L3 that
   Admission refused (for a conflict or for room in the tracker, the snoop
   queues or its defer-reply queue) gives RETRY and changes no state. A read
   in L1, three lookups behind, is admitted or refused in the same cycle; when
   the victim is evicted, that read, if Admission took it, gives RETRY in its
   own L4 and its entry is freed, as for a retry in L4. Either read finds the
   victim's entry when it is repeated. Every other younger lookup counts,
   whatever its type or later fate: a WRITEBACK, an EVICT or an ignored code
   in L1 to L3, and an admitted read in L2 or L3, even one that is retried
   later.
5. Victim eviction. The victim's line gets a victim entry in the tracker and an
   invalidate snoop (back-invalidation) to each bus whose presence bit it had.
   A victim with neither presence bit (only a planted word can be one) still
   takes a victim entry, which retires at the next edge.
6. Deferral. An admitted read that found at least one wait entry in step 1
   gives DEFER instead of GO or SHARED, even when those entries retire before
   L4. The filter update and snoops of step 3 still happen. Its
   deferred ID is pushed into bus b's defer-reply queue with the set of its wait
   entries.
7. Pseudo-LRU. An admitted read that is not retried marks its way (the hit or
   the filled one) as most recently used.

A request that gives RETRY changes no state at all: no filter, pseudo-LRU or
counter update, no snoop and no tracker entry. Its tracker entry, if step 1 and
2 allocated one, is freed. Any younger lookup still in the pipeline that counted
that entry as a wait entry gives RETRY too, and this repeats for the entries
those lookups allocated.

With no way enabled, a read that misses gives RETRY.

A read that hits a way whose only presence bit is its own bus behaves as a hit
with o absent.

Tracker
-------

The tracker has TRACKER_ENTRIES entries (24 to 36, read in the ID register).
An entry holds a line, a bus and a kind (read or victim).

- A read entry is allocated at the end of L1 for each admitted read and retires
  at the first core edge after a memory completion with its bus and line is
  sampled. A completion is sampled at edge k on mem_cpl_* and retires the entry
  at edge k+1. A completion that matches no read entry is ignored. Because a
  bus cannot have two reads of one line outstanding, at most one entry matches.
- A victim entry is allocated at the end of L4 and retires when all its
  back-invalidations have been done on fsbN_snp_done.

Retirement of an entry at edge k clears its bit in every wait set, in the
pipeline and in the defer-reply queues, at edge k. An entry freed at edge k can
be allocated again at edge k+1. Back-to-back requests to one line see each
other, because allocation in L1 is seen by the next lookup's compare.

Admission
---------

A read in L1 is admitted only when there is room for it and for every admitted
read in L2, L3 and L4 (the *pending reads*), each counting one read entry, one
victim entry, one defer-reply slot on its own bus and one slot in each snoop
queue. Counts are those held in the registers at the start of the cycle.

- Tracker: free entries under the tracker limit at least 2 (its read entry and
  a victim entry), plus 1 for each pending read (whose read entry is already
  taken, but whose victim entry is not), plus 2 when the other bus holds a
  reservation. When this claim is larger than the limit, the tracker must be
  empty instead. A limit below 2 acts as 2.
- Defer-reply queue of bus b: free slots at least 1 plus the pending reads of
  bus b.
- Each snoop queue: free slots at least 1 plus the pending reads, plus 1 when
  the other bus holds a reservation.

A bus whose read is refused for tracker or snoop-queue room holds a
*reservation*. It is cleared when a read of that bus is admitted or while that
bus is in reset. A reservation never blocks its own bus, so when both buses
hold one each needs room for two reads, or an empty tracker when the limit is
below 4, and the first to find it goes in.
Refusal for the defer-reply queue sets no reservation. A read that gives RETRY
for a conflict with a read of its own bus (Decision, step 1) sets no
reservation and clears none, even when room is short.

Stages and timing
-----------------

===== ======================================================================
edge  what happens to a request taken at edge 0 on bus N
===== ======================================================================
0     the port register takes the request
1     it enters the issue register, if chosen by the arbiter, else the skid
      queue; a request waiting in the skid queue enters the issue register
      at a later edge
2     end of L1: tracker compare, admission, read entry allocated; the SRAM
      read address is taken
3     end of L2: SRAM read registers
4     end of L3: check and correction, merge of older updates to the set
5     end of L4: decision, result register, victim entry, snoop and defer
      pushes, counters
6     end of L5: filter and pseudo-LRU write; the result is on fsbN_rsp after
      this edge for one cycle
===== ======================================================================

Arbitration. The head of bus N is the oldest request in its skid queue, or,
when the skid queue is empty, the request in its port register. When both heads
are present the bus that was not chosen last is chosen. The grant of every
cycle counts, also one with a single head, and after a core reset bus 1 counts
as chosen last, so bus 0 goes first. A head that is not
chosen stays (a port-register head is written into the skid queue). Exactly one
request enters the issue register in each cycle that has a head, so the
pipeline takes one lookup per cycle across both buses and never stalls.

Request ready. fsbN_req_ready after edge k is 1 when the core and bus N are
out of reset, the initialization sweep is over, BIST is off, and the skid
queue and port register held at most six requests after edge k-1. So a
request is never lost, and a bus that is not chosen can still send up to eight.

Defer-reply channel
-------------------

Each bus has a 16-slot defer-reply queue. A deferred read is pushed at edge 5
with its wait set. The head is released when its wait set is empty and it was
pushed at least two edges before, so a defer reply leaves at the earliest one
cycle after its own result (edge 7). The defer reply carries no result: a
deferred READ completes as SHARED and a deferred READ_OWN as GO. Replies leave in the order of the pushes.
A released head is loaded into the output register (fsbN_dfr_valid) at an edge
at which the output register is empty or is transferring. The slot is free
after the transfer.

Snoop channel
-------------

Each bus has an 8-slot snoop queue. A snoop is pushed at edge 5 and can be on
fsbN_snp after edge 6. Snoops leave in push order. fsbN_snp_addr carries the
line with bits 11:9 equal to slice_id. After a snoop has been taken, the bus
raises fsbN_snp_done for one cycle when the line is invalid (or shared, for a
share snoop) in all caches on that bus and any write-back of it is ordered at
memory ahead of later reads. A snoop of a line for which the bus has a read
outstanding that received GO or SHARED, or whose defer reply was transferred,
is applied only after that read's data has been installed, and its done
follows. A snoop of a line whose read on that bus still waits for its defer
reply is answered from the caches at once. Done pulses come in the order the
snoops were
taken, one each, at the earliest one edge after the transfer. A done with no
taken snoop waiting for it is ignored. When done is
sampled at edge k the slot is free at edge k+1, and a back-invalidation counts
towards its victim entry's retirement at edge k+1.

The hub orders the data of a read behind the write-back that its snoop caused,
so a read's memory completion always follows the done of the snoop it caused.

Memory completion
-----------------

mem_cpl_valid may be 1 in any cycle and has no ready. It names a read by bus
and line. The hub issues exactly one completion for every read that received
GO or SHARED, or whose defer reply was transferred.

Register port
-------------

The register port uses a four-phase handshake on cfg_clk. The host raises
reg_req with reg_we, reg_addr and reg_wdata, and holds them. The block performs
the access on core_clk and raises reg_ack, with reg_rdata valid for a read. The
host then drops reg_req, and the block drops reg_ack. The next request may be
raised in the cycle after reg_ack is seen low. An access takes about ten cfg_clk
cycles; the count is not fixed.

The block takes a request at the first cfg_clk edge at which reg_req is high,
reg_ack is low and the acknowledge of the previous access has been seen low
(after a register-port reset, at edge d+6 at the earliest when rst_cfg_n is
first sampled high at cfg_clk edge d). A write
takes effect at the third core_clk edge after that cfg_clk edge, counting only
core edges that come strictly later, because the request passes a two-flop
synchronizer and the access is made in the cycle after it. When the request
reaches the synchronizer too close to a core edge to be sampled there, the
write takes effect one core edge later, at the fourth. A read samples the
register at the same core edge and takes the value held before that edge.
A testbench with ideal clocks that
never puts a core edge at the same time as a cfg_clk edge sees the third edge
every time.

The core makes no access while it is in reset, while rst_cfg_n is low (seen
through a two-flop synchronizer on core_clk), and until the register port's own
reset synchronizer has released, so that the power-up state of the port is
never acted on, whatever the order in which the resets are released. A request
that reaches the core during a core reset is made at the first core edge after
the reset, a read then returns the value after the reset, and the acknowledge
follows as for any access. When rst_core_n is first sampled low at core edge
a, an access that falls at edge a+1 or earlier is made before the reset, and
one that would fall at edge a+2 or later is made after it. An access made
before a core reset is not made again. A core reset keeps its acknowledge while the request is held and leaves
the read data as it is, so a read made just before a core reset returns the
register's value before the reset, and the read data does not change between
the access and the cfg_clk edge at which the port takes it. A register written
just before a core reset holds its reset value after it.

=======  ====================  =====  ===========================================
address  register              mode   function
=======  ====================  =====  ===========================================
0x00     ID                    RO     31:16 0x5346, 15:8 TRACKER_ENTRIES,
                                      7:0 version 0x05
0x04     WAY_ENABLE            RW     7:0 way enables, reset 0xFF
0x08     TRACKER_LIMIT         RW     5:0 usable tracker entries, reset
                                      TRACKER_ENTRIES. Every value is read
                                      back as written. A value above
                                      TRACKER_ENTRIES acts as TRACKER_ENTRIES,
                                      and 0 and 1 act as 2
0x0C     ECC_CORRECTED         RO     15:0 corrected errors, saturating; any
                                      write clears it
0x10     ECC_UNCORRECTABLE     RO     15:0 double-bit errors, saturating; any
                                      write clears it
0x14     STATUS                mixed  0 uncorrectable error seen (write 1 to
                                      clear), 1 initialization sweep busy (RO),
                                      2 corrected error seen (write 1 to
                                      clear), 13:8 tracker entries in use (RO)
=======  ====================  =====  ===========================================

Other addresses read 0 and ignore writes. Bits 1:0 of reg_addr are ignored.
Unused bits read 0. Way enables steer only the choice of a way to fill. A line
in a disabled way is still found by lookups and can be given up by WRITEBACK
or EVICT.

err_uncorrectable is the STATUS bit 0 flip-flop, so it rises right after edge 5
of the lookup that counts the error. Reading a counter does not clear it.

STATUS bit 2 is set by every lookup that adds to ECC_CORRECTED, also when the
counter is saturated, so that one register shows both classes of error. The bit
rises at edge 6 of that lookup, one edge after the counter reads the error. It
is cleared by a write of 1 to STATUS bit 2 and by a core reset, and reads 0
after a core reset. A register-port reset alone leaves it as it is. Reading
STATUS, reading ECC_CORRECTED and writing ECC_CORRECTED leave it as it is. When
a lookup that sets the bit and a write that clears it take effect at the same
edge, the bit is set, so that no corrected error goes unseen. A write to STATUS
clears bit 0 and bit 2 independently, each by its own data bit.

Error protection
----------------

A way word is laid out as follows.

======  ===========================================
bits    field
======  ===========================================
17:0    tag
18      bus 0 present
19      bus 1 present
21:20   state
26:22   Hamming check bits c0 to c4
27      overall parity c5
31:28   unused, written 0, not checked
======  ===========================================

Bits 21:0 are data bits d0 to d21. They take, in order, the positions
3, 5, 6, 7, 9 to 15 and 17 to 27 of a Hamming code (the positions that are not
powers of two). Check bit ci is the XOR of the data bits whose position has bit
i set. c5 is the XOR of d0 to d21 and c0 to c4. On a read, the syndrome s is the
stored c0 to c4 XOR those recomputed, and p is the XOR of all 28 stored bits.

- s = 0 and p = 0: no error.
- p = 1 and s = 0: c5 is wrong. p = 1 and s a power of two: that check bit is
  wrong. p = 1 and s the position of a data bit: that bit is flipped. Each is a
  corrected error.
- p = 0 and s not 0, or p = 1 and s above 27: uncorrectable error.

A word with an uncorrectable error is taken as INVALID, so the line that it
held is no longer tracked. This is why err_uncorrectable must be handled by the
hub as a fatal error.

The pseudo-LRU word holds the tree in bits 6:0 and even parity in bit 7 (bit 7
is the XOR of bits 6:0). Bits 15:8 are written 0 and not checked. A parity
error is a corrected error and the tree is taken as 0.

An admitted lookup that does not give RETRY writes back, at L5, every way that
it changes and every way and pseudo-LRU word in which it found an error, with
correct check bits (an uncorrectable word is written as the all-zero word, and a
state code 3 is written as OWNED). A way counts as changed when its tag,
presence bits or state change, with code 3 taken as OWNED, so a word that is
left unchanged and holds no error keeps a stored code 3 and its bits 31:28.
Every admitted read that is not retried writes its pseudo-LRU word. Only such a
lookup counts the errors it found. A lookup within four of an older lookup to
the same set sees that lookup's update in place of the SRAM word, and errors in
a word that is replaced are not counted. So every error is counted once, by the
first lookup that writes its correction.

Pseudo-LRU
----------

The tree has seven bits. Bit 0 chooses between ways 0-3 (0) and 4-7 (1). Bit 1
chooses between ways 0-1 and 2-3, bit 2 between 4-5 and 6-7, bits 3 to 6
between the two ways of pairs 0-1, 2-3, 4-5 and 6-7. Each bit points at the
half to evict next. Marking a way most recently used sets each bit on its path
to point at the other half. To choose a victim the bits are followed from bit 0;
at a node whose chosen half has no enabled way, the other half is taken.

Initialization sweep
--------------------

When the core leaves reset every way word and pseudo-LRU word is written 0 (an
invalid way with correct check bits), one set per cycle, 512 cycles. rst_core_n
passes a two-flop synchronizer, so when it is sampled high at edge r the core
leaves reset at edge r+1. Sets are written at edges r+2 to r+513. fsb0_req_ready
and fsb1_req_ready can first be 1 after edge r+514. STATUS bit 1 falls at edge
r+513.

Resets
------

Each reset passes a two-flop synchronizer in its own domain. While a domain is
in reset no port on that domain accepts a transfer and its valid outputs are 0.

Core reset. rst_core_n clears the tracker, the queues, the pipeline, the
register file and the counters, and starts the initialization sweep. When
rst_core_n is first sampled low at edge a, the bus port registers load no
result, defer reply or snoop from edge a+2 on, and what they already hold
stays. A result loaded at edge a+1 or before is therefore still shown on
fsbN_rsp, and a defer reply or snoop stays in its output register until the bus
takes it, because that register is on the bus clock and only a bus reset
clears it. Every other request taken before or while the core is in reset gets
no result, deferred IDs still queued are never released and queued snoops are
never sent. A defer reply left in an output register counts as released, so the
hub must invalidate the caches only after the data of that reply's read has
been installed or dropped. Otherwise an agent that takes the reply after the
invalidation installs a line that the emptied filter does not track. Because
the filter
restarts empty, the hub must, before it sends requests after a core reset,
write back and invalidate the caches on both buses and end every deferred
transaction that the block had not released. A core reset alone with caches
left filled breaks inclusion.

Bus reset. While rst_fsbN_n is asserted (seen by the core one edge after the
bus synchronizer), the core:

- empties bus N's skid queue, defer-reply queue and snoop queue;
- drops bus N's lookups in the pipeline: each is handled as RETRY in L4 (its
  read entry freed, younger lookups waiting on it retried) and its result is
  not sent;
- drops results of bus N that are in the result register or on the port in a
  cycle in which the bus is in reset, and frees the read entries of those that
  were GO or SHARED (see below). A result loaded into the port register at the edge at
  which the synchronizer output rises is still shown on fsbN_rsp for that one
  cycle, but it counts as dropped, and the hub must ignore it;
- frees the read entry of every deferred read removed from the defer-reply
  queue (see below);
- counts bus N's pending back-invalidations, queued or taken but not done, as
  done, so that victim entries retire;
- clears bus N's reservation.

A read entry that a bus reset frees is kept, and matched like any read of bus
N, until the snoop that its lookup queued to the other bus is done (done
sampled at edge k frees it at edge k+1, or the other bus's own reset counts it
done), and is freed at once when it queued none. The snoop queue records the read entry that
caused each cross-bus snoop and reports its done, as for back-invalidations.
Freed entries clear their wait bits as a retirement does, so the other bus
keeps running. Reads of bus N that received GO or SHARED before the reset, or
whose defer reply was transferred, keep their entries and retire on their
completions. A bus reset is taken to reset the processors and their caches on
that bus. Their presence bits stay set in the filter, which costs only extra
snoops. The flush is done at the edge at which the core first sees the
synchronizer output low, so when rst_fsbN_n is sampled high at edge d the
synchronizer output is low after edge d+1 and fsbN_req_ready can be 1 after
edge d+2.

Register reset. rst_cfg_n resets the cfg_clk side of the register handshake
and holds its core side (see Register port). The register file keeps its
contents. An access in flight when the
reset starts may or may not take effect. The first request after the reset is
answered normally.

BIST
----

BIST access is on core_clk. bist_en must be raised only while the block is idle
(no request in flight, queues empty). bist_en is registered, so when it is
sampled 1 at edge k both request readies are 0 after edge k+1 and stay 0 while
it is 1. When it is sampled 0 at edge j, the readies are 1 again after edge
j+1. The SRAMs' BIST inputs are selected, and the lookup pipeline does not use
the SRAMs. bist_we writes bist_wdata to word bist_addr of SRAM bist_sel
(bits 15:0 for the pseudo-LRU SRAM). bist_re reads it: the pins are registered
at edge k, the SRAM is accessed at edge k+1, and the word is on bist_rdata after
edge k+3 and held until the next read. A read and a write of one word at one
edge return the old word. Selects 9 to 15 read 0 and ignore writes. A core
reset clears bist_rdata. After bist_en falls, lookups use the words as written,
check bits included, which is how errors are planted for test.

Where requests meet
-------------------

==============================================  ===============================================
case                                            outcome
==============================================  ===============================================
both buses, same cycle, any lines               arbiter order: the bus not chosen last goes
                                                first; the other follows one cycle later
both buses, same line, reads                    the first read takes an entry; the second,
                                                from the other bus, waits on it (DEFER)
same bus, same line, second read while the      RETRY, whatever the distance
first is outstanding
read against a deferred read of the other bus   RETRY until that read's defer reply has been
whose reply is still queued                     transferred
reads to one line 1 to 4 apart                  the younger sees the older's entry from L1 and
                                                its filter update by forwarding
lookups to one set 1 to 4 apart                 each sees all older updates; errors counted once
victim against a younger lookup of its line     the older request gives RETRY; no eviction,
(1 to 3 behind) or a tracker entry              unless the younger is a read that
                                                Admission refused, or a read 3 behind
victim against a read 3 behind (in L1)          the victim is evicted; the read, if
                                                admitted, gives RETRY in its own L4
completion in the cycle of a compare            the entry counts as matched and its wait bit is
                                                cleared at the same edge
completion between L1 and the defer push        the wait bit is cleared in the pipeline; the
                                                reply can leave at edge 7
completion that matches no entry                ignored
read retried in L4                              its entry is freed; younger lookups that wait on
                                                it give RETRY
full tracker or snoop queue                     RETRY, reservation for the refused bus
full defer-reply queue                          RETRY of that bus's reads only
WRITEBACK or EVICT with the tracker full        admitted, never deferred
defer replies of one bus                        in push order; a later one waits behind an
                                                earlier one that is still blocked
defer reply against its own result              at least one cycle later
snoops of one bus                               in push order; share and invalidate of one line
                                                keep their order
two buses' snoops, defer replies, results       independent, order between buses is free
bus reset in mid-traffic                        see Resets; first request after ready rises is
                                                handled normally
core reset in mid-traffic                       see Resets; results, defer replies and
                                                snoops already in the port registers stay
register access during a core reset             made at the first core edge after the reset
register access just before a core reset        not made again; a read returns the value
                                                before the reset
register access during traffic                  a register write takes effect at one core
                                                edge, which may be the edge at which a lookup
                                                updates a counter or STATUS; the order against
                                                lookups is free
==============================================  ===============================================

Design review
=============

The architecture was checked before design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
clock boundaries and corners, the clock and power plans, and the hazards of the
lookup pipeline. Each fault below was shown with a failing case and is fixed in
the specification. The last column names the testbench run, scenario file or
flow run that must show the fix. Bench runs are named by their +test argument, scenario files
lie in tests/cases/, and the pipeline and message models run with
``make model``.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - Lookup v misses and evicts line V, held modified on bus 0. A bus 1 read
       of V one to three cycles behind v compares in L1 before v's victim entry
       exists, and v's victim compare did not look at it. The read misses, gets
       no snoop and no deferral and reads stale memory, which breaks inclusion.
     - The victim is also compared with the lines of the younger lookups in L1
       to L3. A match is handled like a tracker match, with no eviction and
       RETRY for v.
     - victims (the read 1, 2 and 3 cycles behind) and the pipeline model
   * - DR-2
     - high
     - Three ways in one row take 2,056 um of the 2,222 um edge, so 40 um halos
       leave about 6 um for the north and south pin gaps. A way turned onto the
       west or east edge blocks the bus pins and turns its Metal4 supply stripes
       parallel to the Metal5 straps.
     - Three bands of macros, all unrotated or mirrored, with the 40 um halo
       on the pin edge only. The north gap is about 145 um, the south gap
       about 851 um and the west and east edges about 1,042 um
       (specification, section Floorplan).
     - floorplan check in CI, global route with no overflow, and sign-off
       macros, grid and ir
   * - DR-3
     - high
     - Bus 0 is held in reset while bus 1 runs. Snoop queue 0 cannot drain and
       fills, admission then refuses every bus 1 read, and bus 1 stops. After a
       short bus 0 reset, stale requests in skid queue 0 return results ahead
       of new ones, and a stale deferred ID can be released onto a new
       transaction.
     - The core sees each bus reset, flushes that bus's queues and in-flight
       results, counts its pending back-invalidations as done and holds its
       ready low until the flush is over (Interface, section Resets).
     - resets (each bus alone with the other saturated, and a request in
       the first cycle after) and tests/cases/bus_reset_inflight.case
   * - DR-4
     - high
     - With the SRAM clock pins 0.4 ns ahead of the registers, only 0.2 ns of
       the 0.6 ns skew limit is left for about 5,000 register pins spread over
       2.3 mm behind clock gates. The limit is missed before routing.
     - The SRAM lead is about 0.25 ns, inside the 0.6 ns over all sinks, and
       macro input hold is priced without it. Skew is reported with and
       without the SRAM pins.
     - skew script at every corner
   * - DR-5
     - medium
     - A bus 0 read matches entry e in L1. Entry e retires one cycle later and
       is reallocated to another line before the deferral is pushed in L4, so
       the deferral waits on the wrong line, or never sees the retirement and
       hangs the in-order defer replies of bus 0.
     - Each lookup carries the set of entries it matched from L1 on, and every
       retirement clears its bit there and in the defer-reply queues.
     - completions (the completion in each cycle from L1 to the push) and the
       message and pipeline models
   * - DR-6
     - medium
     - Lookups n and n+4 to one set. Lookup n+4 reads the set in the cycle that
       n writes it and checks an undefined word, counting false errors, and a
       real single-bit error is counted by up to five lookups.
     - Error flags of every word replaced by the merge or the forwarding are
       masked, and an error is counted only by the lookup that writes its
       correction.
     - ecc (same-set lookups one to four apart, and one planted error
       counted once)
   * - DR-7
     - medium
     - R1 allocates entry E1 in L1 and a younger read of the other bus is
       deferred on E1. R1's victim matches an outstanding line, so R1 is
       retried in L4. E1 is never freed and the deferral never releases.
     - A retry in L4 frees the entry allocated in L1 and retries every younger
       lookup that matched it.
     - victims and the pipeline model
   * - DR-8
     - medium
     - With the tracker full, the arbiter alternating and a completion every
       second cycle, room always appears in bus 0's admission cycle. Bus 0 is
       admitted about 10,000 times in 20,000 cycles and bus 1 never.
     - A bus refused for lack of room gets priority for the next admission,
       now by a reservation (see case 3 below).
     - trackerfull (admissions counted per bus)
   * - DR-9
     - medium
     - With the bus trees 1 ns shorter at the slow corner, the typical corner
       places the bus registers 0.43 ns before to 0.77 ns after core_clk.
       Core-to-bus bits need about 0.58 ns of delay, bus-to-core bits become
       hold-critical, and in shift mode the chain hops from bus and cfg
       domains into core fail hold without lockup latches.
     - Hold is repaired in both directions at all three corners and priced in
       the hold budget. Every chain hop between domains gets a lockup latch.
     - typical-corner hold script in both modes, hold-buffer area script and
       scan shift simulation
   * - DR-10
     - low
     - Snoop addresses need bits 11:9, which the filter does not store.
     - slice_id strap input
     - collisions and victims, which check every snoop address
   * - DR-11
     - low
     - A defer reply whose wait is already clear could leave at the same bus
       edge as its own DEFER result.
     - The defer reply leaves at least one bus cycle after the result.
     - completions
   * - DR-12
     - low
     - A double-bit error had no outcome and the block had no error output.
     - Counted, a sticky status bit and err_uncorrectable, and the word is
       taken as invalid (Interface, section Error protection).
     - ecc (double-bit errors planted through BIST)
   * - DR-13
     - low
     - A request taken in the cycle that the core enters reset gets no result.
     - Stated as the outcome (Interface, section Resets).
     - resets
   * - DR-14
     - low
     - The BIST inputs of each macro have the same hold of about 1 ns as the
       functional inputs.
     - Priced in the hold budget.
     - hold-buffer area script and sign-off hold at the slow and fast corners
   * - DR-15
     - low
     - core_clk could not enter at the middle of the south edge, where a macro
       stood.
     - core_clk enters in the south gap.
     - floorplan check in CI

The flow runs that need a clock tree or a routed database (global route, the
skew, hold and hold-buffer scripts and the full sign-off) run with
``make signoff``, not in CI.

Further cases
-------------

These cases were found by reading the architecture against the message and
pipeline rules after the findings above were fixed. Each is fixed in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 36 8 36 20

   * - case
     - severity
     - status and fix
     - covered by
   * - A victim entry retired when its bus accepted the back-invalidation,
       before the modified data was safe at memory. A read of the line on the
       other bus could then go ahead and read stale data.
     - high
     - Fixed. Each snoop is completed by fsbN_snp_done, and a victim entry
       retires only on the done of all its back-invalidations
       (Interface, section Snoop channel).
     - tests/cases/backinval_before_done.case and victims
   * - A bus reset could leave a tracker entry that never retires, such as the
       entry of a dropped lookup or of a result lost on the port, and hang the
       other bus behind it.
     - high
     - Fixed. Dropped lookups and lost results free their entries and release
       their waiters, and completions that match no entry are ignored
       (Interface, sections Resets and Tracker). Model checking
       added that such an entry stays until the snoop its lookup sent to the
       other bus is done.
     - tests/cases/bus_reset_inflight.case, bus_reset_drops_result.case,
       model_bus_reset_keeps_entry.case and resets
   * - The priority for a refused bus could lock out the other bus, or starve
       the refused one when room came and went.
     - medium
     - Fixed. A refused bus holds a reservation of room for one of its reads,
       cleared on its admission or its bus reset. With both buses refused, each
       needs room for two and the first to find it goes in
       (Interface, section Admission).
     - trackerfull and tests/cases/refused_noretry.case
   * - A memory completion names only bus and line, so it could not tell two
       reads of one line from one bus apart.
     - high
     - Fixed. A read whose line matches an outstanding read of its own bus is
       answered RETRY (Interface, section Decision, step 1).
     - tests/cases/same_bus_second_read.case and collisions
   * - A core reset alone empties the filter while the caches above it stay
       filled, which breaks inclusion.
     - medium
     - Fixed as a precondition on the hub, which must write back and
       invalidate the caches on both buses and end the deferred transactions
       before it sends requests (Interface, section Resets, and
       the Integration chapter). For a bus reset, the bus's caches are taken to be
       reset with it.
     - resets and tests/cases/core_reset_first_access.case, with the bus
       agents' caches emptied before traffic resumes. The precondition
       itself lies outside the block.

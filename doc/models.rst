Protocol models
===============

The coherence protocol of the slice and its lookup pipeline are checked in two
Murphi models, model/murphi/messages.m and model/murphi/pipeline.m, with the
rumur model checker. Each model is kept at the smallest size at which requests
collide, and explores every reachable state at that size. ``make model``
translates each model to C, compiles it with ``cc -O2 -mcx16``, runs it on four
threads and fails unless the checker finishes and reports no error. The models
are not part of CI.

Each model has a few constants that restore a rule which the model refuted, or
remove a bypass or rule that the interface specification states.
``make model-faults`` runs every such variant and fails unless each one ends
in a reported error, so every check is seen to fail on a bad input.

Message model
-------------

The message model follows every message between the caches of the two buses,
the filter slice, its tracker, the snoop and defer-reply queues, and memory. A
lookup is atomic and takes the steps of the specification's Decision section
in order. Its result reaches the bus at once, so it always arrives ahead of any
snoop or defer reply from a later lookup, as the pipeline timing ensures. Every
other message is a separate step that can be delayed without limit. The caches
of one bus are modelled as one copy per line with the states I, S, E and M, a
pending request, and a freshness bit that stands for the version number of the
data. A store makes the copy the only fresh one. Memory holds one freshness bit
per line. A write-back reaches memory when its request is taken, and a memory
completion copies the memory bit into the cache. The hub's ordering of a
read's data behind the done of the snoop that the read caused is a guard on the
completion. A bus reset empties the bus's caches and queues as the Resets
section states, and any number of resets may occur at any point.

============================  ==============================================
item                          size
============================  ==============================================
lines                         2, in one set of one way, so a miss of either
                              evicts the other
buses                         2, one cache each
tracker                       3 entries
snoop queue                   2 slots per bus
defer-reply queue             2 slots per bus
requests                      one outstanding per bus and line, any number
                              in a run
============================  ==============================================

A message that its receiver does not expect in its current state is an error:
a result without a request, SHARED for READ_OWN, DEFER or RETRY for WRITEBACK
or EVICT, a defer reply without a deferred request, and data without a read.
The following properties are checked in every state.

=====================  =====================================================
property               check
=====================  =====================================================
one owner              a bus that holds a line E or M is the only bus that
                       holds it
inclusion              a bus that holds a line has its presence bit set in
                       the filter, or an invalidate or back-invalidation of
                       the line is on its way to it
owner recorded         a bus that holds a line E or M is the only bus present
                       in an OWNED way, or a snoop of the line is on its way
                       to it
newest value           every copy held is fresh, and memory is fresh unless
                       a bus holds the line M
order                  a defer reply leaves only when no victim entry and no
                       ordered read of the other bus to its line is left in
                       the tracker, and replies leave in push order
overflow               no tracker allocation, snoop push or defer push finds
                       no room under the admission rule
progress               from every state, a state with no request, queue
                       entry or tracker entry left can be reached (liveness)
=====================  =====================================================

The message model leaves out:

- the timing of the pipeline, which the pipeline model covers (so the pending
  reads of the admission rule are always zero here);
- more than one set and more than one way, the pseudo-LRU choice, way enables
  and error correction;
- the agents within one bus, their own snooping and the other request codes;
- the skid queues and the arbiter, so the order of lookups between the buses
  is free;
- the core reset, BIST and the register port.

Decisions
~~~~~~~~~

Where the specification is silent, the model decides as follows. The bus
behaviour below must hold for the agents on each bus, and the testbench's bus
agents follow it.

- A snoop of a line that the bus is still reading, with GO, SHARED or a
  transferred defer reply, is held until the data has been installed, then
  applied and done. A snoop of a line whose read still waits for its defer
  reply is answered from the caches at once.
- A deferred READ is installed shared, because the defer reply carries no
  result. A deferred READ_OWN is installed exclusive.
- A cache gives up a line when it sends WRITEBACK or EVICT, and may drop a
  clean line without a request.
- A bus reset loses the modified data on that bus. Memory then holds the
  newest value.

Findings
~~~~~~~~

Each finding was a counterexample of the model run against the specification
as first written. Each is kept as a scenario in tests/cases/, and the model
checks the corrected rule.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - counterexample
     - scenario
     - correction
   * - A READ or READ_OWN that hits a SHARED way in which the other bus is
       absent got GO and left the way SHARED. The requester took the line
       exclusive and wrote it, and a later read of the other bus got SHARED
       with no snoop and read stale memory.
     - model_read_go_on_shared_way
     - A hit with the other bus absent makes the way OWNED with only the
       requesting bus present.
   * - A bus answered a share snoop at once while its own GO read of the line
       was still waiting for data, then installed the line exclusive while the
       filter recorded it SHARED.
     - model_snoop_during_fill
     - The bus holds such a snoop until its data has been installed (first
       decision above).
   * - A bus 1 READ_OWN was deferred behind a bus 0 read that was itself
       deferred and not yet replied. Its invalidate reached bus 0 before bus 0
       was ordered and was answered at once, and bus 0 then filled the line
       that bus 1 owned.
     - model_read_behind_deferred_read
     - A read that matches a read of the other bus whose defer reply has not
       been transferred gives RETRY.
   * - A bus reset freed the entry of a deferred read whose share snoop to the
       other bus was still queued. A new read of the reset bus got SHARED and
       read memory while the other bus still held the line modified.
     - model_bus_reset_keeps_entry
     - A read entry freed by a bus reset is kept until the snoop that its
       lookup queued to the other bus is done.
   * - A deferred READ installed exclusive while the filter recorded the line
       SHARED with both buses present.
     - model_deferred_read_fills_shared
     - A deferred READ completes as SHARED (second decision above).

Pipeline model
--------------

The pipeline model advances the lookup pipeline one core edge per step, with
the SRAM, the stage registers L1 to L5, the four-entry update history, the
tracker, the snoop and defer-reply queues and the reservations. At each edge
L5 writes the SRAM, L4 decides on its merged word with forwarding from the L4
output register, L3 merges the update history oldest first, L1 compares with
the tracker, admits and allocates, and a new request enters L1. L1 uses the
tracker and queue counts held at the start of the cycle, so a victim entry
written by L4 at the same edge is not yet visible to it. A word that the SRAM
reads at the edge at which it is written is undefined in the model, so any use
of it that the merge does not replace is an error. Retirements and frees clear
their wait bits at the edge at which they happen, and a retry in L4 frees its
entry and retries every younger lookup that waits on it, oldest first. At each
edge at most one input event happens: a memory completion of an ordered read,
a done of a cross-bus snoop, a done of a back-invalidation, or a defer reply.
A reference copy of the filter is updated in order by each lookup that leaves
L4 without RETRY.

============================  ==============================================
item                          size
============================  ==============================================
lines                         2, in one set of one way
buses                         2
tracker                       4 entries, the fewest that admit two reads in
                              flight (a read needs two free entries plus one
                              for each pending read)
snoop queue                   2 slots per bus
defer-reply queue             2 slots per bus
update history                4 entries
requests                      READ and EVICT from either bus, at most 5 in a
                              run, after which the pipeline drains
============================  ==============================================

Buses, lines and tracker entries are symmetric in the model, and the checker
reduces states by that symmetry.

=====================  =====================================================
property               check
=====================  =====================================================
sequential filter      the word that L4 decides on equals the filter left by
                       all older lookups
wait set               at L4 the wait set of a read holds every victim entry
                       and every read of the other bus to its line that an
                       older lookup allocated, and no older read of its own
                       bus to its line exists (DR-1)
live wait bits         every wait bit, in the pipeline and in the defer-reply
                       queues, points at a valid entry of the same line that
                       is not a read of the waiting bus (DR-5)
overflow               no tracker allocation, snoop push or defer push finds
                       no room under the admission rule with reservations
marked read refused    a read that L1 marks for the victim compare is
                       refused by the admission rule at the same edge
progress               from every state the pipeline, the tracker and the
                       queues can all drain (liveness), so no entry of a
                       retried read is lost (DR-7)
=====================  =====================================================

The pipeline model leaves out:

- READ_OWN and WRITEBACK, which differ from READ and EVICT only in the filter
  update and the kind of snoop, both covered by the message model;
- the pseudo-LRU state, error correction and counting, way enables, more than
  one set and more than one way;
- the order of snoops, whose dones may come in any order, which covers more
  than the specification allows;
- more than one input event in one edge;
- the skid queues, the arbiter and the result path to the bus ports;
- bus and core resets, BIST and the register port;
- request streams longer than five lookups.

Findings
~~~~~~~~

The model found no fault in the pipeline rules. It shows which rules carry the
weight:

- The victim compare against L1 to L3 (DR-1) is needed only for the lookup in
  L1 at the victim's L4, three cycles behind, whose tracker compare runs at the
  same edge as the victim entry is written. Lookups one and two cycles behind
  have their read entry in the tracker by then. Scenario model_victim_same_edge
  covers that distance. A read in L1 is left out of the compare; when the
  victim is evicted at that edge, the read, if admitted, is retried (in the
  RTL in its own L4, in the model at once, as the model does a cascade), so
  it never goes ahead without the victim entry. A read in L2 or L3 that
  Admission refused is left out as well; every other lookup counts.
- Three history entries are enough. The fourth holds a write that the SRAM
  read already returns. With two entries a lookup four behind another to the
  same set uses the undefined word (scenario model_set_four_apart).
- The compare of a victim with the victims of the last four lookups, named in
  the specification's pipeline table, is not needed. Those victims are already
  in the tracker when the compare runs.
- An entry freed between a read's L1 and its defer push can be allocated again
  one edge later, so the retirement must clear the pipeline's wait bits
  (scenario model_wait_entry_reused).

Decisions
~~~~~~~~~

- A read that matched a wait entry in its L1 compare gives DEFER even when that
  entry has retired before L4. Its wait set is then empty and its reply can
  leave at edge 7, as the specification's table of meeting requests states.
- The RETRY of a read that matches a deferred read of the other bus without a
  transferred reply is decided at L4 from the wait set, because the older read
  is deferred only at its own L4.

Variants
--------

``make model-faults`` runs these variants. Each must end in an error. The
table gives the check that failed in the last run. With four threads the first
error found can differ from run to run.

=========================================  ==================================
variant                                    failing check
=========================================  ==================================
messages, GO_KEEPS_SHARED                  owner recorded
messages, DONE_ON_PENDING_FILL             owner recorded
messages, DEFER_ON_DEFERRED_READ           owner recorded
messages, FREE_FLUSHED_READS               one owner
messages, DEFERRED_READ_FILLS_EXCLUSIVE    owner recorded
pipeline, FORWARD_FROM_L4 false            sequential filter
pipeline, VICTIM_AGAINST_PIPELINE false    wait set (older victim missing)
pipeline, RETRY_FREES_ENTRY false          progress
pipeline, RETIRE_CLEARS_PIPELINE false     live wait bits
pipeline, HISTORY_DEPTH 2                  read of the undefined SRAM word
=========================================  ==================================

Last run
--------

The figures are from ``make model MODEL_THREADS=2`` with rumur 2025.02.02, run
on the model files of the commit that brought this table, on a machine shared
with two layout runs, so the times vary with their load. Most of each run is
the liveness search that follows the exploration.

==========  ============  ============  ========
model       states        rules fired   time
==========  ============  ============  ========
messages    3,876,447     27,649,258    175 s
pipeline    960,239       4,190,820     171 s
==========  ============  ============  ========

The message model was also run once with two ways, so that both lines stay in
the filter together. It found no error in 17,496,943 states and took 793 s,
too long for ``make model``.

module sf_tracker
  import sf_pkg::*;
#(
  parameter int ENTRIES = 32,
  localparam int ENTRY_BITS = $clog2(ENTRIES)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [1:0]            bus_reset,

  // lookup in L1
  input  logic                  issue_valid,
  input  logic                  issue_bus,
  input  logic [3:0]            issue_type,
  input  logic [LINE_BITS-1:0]  issue_line,
  input  logic [LINE_BITS-1:0]  compare_line,

  // room
  input  logic [5:0]            tracker_limit,
  input  logic [4:0]            defer_free [2],
  input  logic [3:0]            snoop_free [2],

  // lookup in L4
  output logic                  l4_admitted,
  output logic                  l4_refused,
  output logic [3:2]            younger_refused,
  input  logic                  l1_victim_met,
  output logic                  l4_deferred,
  output logic                  l4_cancelled,
  output logic [ENTRY_BITS-1:0] l4_entry,
  output logic [ENTRIES-1:0]    l4_wait,
  input  logic                  l4_retry,
  input  logic                  cross_snoop,

  // victim of the lookup in L4
  input  logic [SET_BITS-1:0]   l3_set,
  input  logic [TAG_BITS-1:0]   merged_victim_tag,
  input  logic [TAG_BITS-1:0]   forwarded_victim_tag,
  input  logic                  victim_forwarded,
  input  logic [LINE_BITS-1:0]  victim_write_line,
  output logic                  victim_hit,
  output logic [ENTRY_BITS-1:0] victim_entry,
  input  logic                  victim_candidate,
  input  logic [1:0]            victim_present,

  // memory completion
  input  logic                  mem_cpl_valid,
  input  logic                  mem_cpl_bus,
  input  logic [LINE_BITS-1:0]  mem_cpl_line,

  // defer replies in the output registers, and their transfers
  input  logic [1:0]            reply_held,
  input  logic [1:0]            reply_transfer,
  input  logic [ENTRY_BITS-1:0] reply_entry [2],

  // frees and snoops done
  input  logic [ENTRIES-1:0]    snoop_done [2],
  input  logic [ENTRIES-1:0]    drop_release,
  input  logic [ENTRIES-1:0]    flush_release [2],

  output logic [ENTRIES-1:0]    retire,
  output logic                  retire_any,
  output logic [5:0]            in_use
);

  // entries
  logic [ENTRIES-1:0]   valid;
  logic [ENTRIES-1:0]   victim_kind;
  logic [ENTRIES-1:0]   entry_bus;
  logic [LINE_BITS-1:0] entry_line [ENTRIES];
  logic [1:0]           pending [ENTRIES];
  logic [ENTRIES-1:0]   reply_pending;
  logic [ENTRIES-1:0]   kept;

  logic                 l4_release;
  logic                 victim_allocate;
  logic [ENTRIES-1:0]   allocate_read;
  logic [ENTRIES-1:0]   allocate_victim;
  logic [ENTRIES-1:0]   write_read;
  logic [ENTRIES-1:0]   write_victim;

  // lookup stages L2 to L4
  logic                  l2_admitted;
  logic                  l2_refused;
  logic                  l2_bus;
  logic                  l2_deferred;
  logic                  l2_cancelled;
  logic [ENTRY_BITS-1:0] l2_entry;
  logic [ENTRIES-1:0]    l2_wait;
  logic                  l3_admitted;
  logic                  l2_victim_met;
  logic                  l2_after_eviction;
  logic                  l3_refused;
  logic                  l3_bus;
  logic                  l3_deferred;
  logic                  l3_cancelled;
  logic [ENTRY_BITS-1:0] l3_entry;
  logic [ENTRIES-1:0]    l3_wait;
  logic                  l4_bus;

  // A retry in L4 frees the read entry, and an admitted read that is not
  // retried takes its victim entry. The retry comes late, so the valid bits
  // take it as the last select.
  assign l4_release = l4_admitted && l4_retry;
  assign victim_allocate = victim_candidate && !l4_retry;

  // free entries
  logic [ENTRIES-1:0]    free;
  logic [ENTRY_BITS-1:0] lowest_free;
  logic [ENTRY_BITS-1:0] highest_free;

  assign free = ~valid;

  always_comb begin
    lowest_free = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (free[e]) begin
        lowest_free = ENTRY_BITS'(e);
      end
    end
  end

  always_comb begin
    highest_free = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (free[e]) begin
        highest_free = ENTRY_BITS'(e);
      end
    end
  end

  assign victim_entry = highest_free;

  // compare of the L1 line
  logic                 issue_read;
  logic [ENTRIES-1:0]   issue_match;
  logic [ENTRIES-1:0]   issue_waitable;
  logic [ENTRIES-1:0]   issue_wait;
  logic                 conflict;

  assign issue_read = issue_valid && (issue_type == TYPE_READ || issue_type == TYPE_READ_OWN);

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      issue_match[e] = valid[e] && entry_line[e] == compare_line;
    end
  end

  // conflict and wait entries of a read
  assign issue_waitable = issue_match & (victim_kind | (entry_bus ^ {ENTRIES{issue_bus}}));
  assign conflict = issue_read && |(issue_match & ~victim_kind & ~(entry_bus ^ {ENTRIES{issue_bus}}));
  assign issue_wait = issue_read && !conflict ? issue_waitable : '0;

  // admission
  logic [5:0] limit;
  logic [1:0] pending_reads;
  logic [1:0] pending_own;
  logic [1:0] reservation;
  logic       reserved_other;
  logic [2:0] claim;
  logic [5:0] claim_capped;
  logic       tracker_room;
  logic       defer_room;
  logic       snoop_room;
  logic       admit;
  logic       refuse_for_room;

  assign limit = tracker_limit > 6'(ENTRIES) ? 6'(ENTRIES)
               : tracker_limit < 6'd2 ? 6'd2 : tracker_limit;
  assign pending_reads = 2'(l2_admitted) + 2'(l3_admitted) + 2'(l4_admitted);
  assign pending_own = 2'(l2_admitted && l2_bus == issue_bus)
                     + 2'(l3_admitted && l3_bus == issue_bus)
                     + 2'(l4_admitted && l4_bus == issue_bus);
  assign reserved_other = reservation[!issue_bus];

  // The claims are taken off the limit, so that the count meets one compare.
  // A claim above the limit asks for an empty tracker instead, because with
  // a limit of 2 or 3 two reservations would otherwise refuse every read.
  assign claim = 3'd2 + 3'(pending_reads) + (reserved_other ? 3'd2 : 3'd0);
  assign claim_capped = limit < 6'(claim) ? limit : 6'(claim);
  assign tracker_room = in_use <= limit - claim_capped;
  assign defer_room = defer_free[issue_bus] >= 5'd1 + 5'(pending_own);
  assign snoop_room = snoop_free[0] >= 4'd1 + 4'(pending_reads) + 4'(reserved_other)
                   && snoop_free[1] >= 4'd1 + 4'(pending_reads) + 4'(reserved_other);

  assign admit = issue_read && !conflict && tracker_room && snoop_room && defer_room;

  // A read refused at admission gives RETRY and changes no state, so the
  // victim compare in L4 leaves the refused reads in L2 and L3 out.
  assign younger_refused = {l3_refused, l2_refused};

  assign refuse_for_room = issue_read && !conflict && !(tracker_room && snoop_room);

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst || bus_reset[b]) begin
        reservation[b] <= 1'b0;
      end else if (admit && issue_bus == 1'(b)) begin
        reservation[b] <= 1'b0;
      end else if (refuse_for_room && issue_bus == 1'(b)) begin
        reservation[b] <= 1'b1;
      end
    end
  end

  // allocation
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      allocate_read[e] = admit && lowest_free == ENTRY_BITS'(e);
      write_read[e] = issue_read && free[e] && lowest_free == ENTRY_BITS'(e);
      allocate_victim[e] = victim_candidate && highest_free == ENTRY_BITS'(e);
      write_victim[e] = l4_admitted && free[e] && highest_free == ENTRY_BITS'(e);
    end
  end

  // retirement
  logic                       cpl_valid;
  logic                       cpl_bus;
  logic [LINE_BITS-1:0]       cpl_line;
  logic [ENTRIES-1:0]         cpl_match;
  logic [1:0]                 snoop_clear [ENTRIES];
  logic [ENTRIES-1:0]         snoops_owed;
  logic [ENTRIES-1:0]         release_entry;
  logic [ENTRIES-1:0]         snoops_over;
  logic [ENTRIES-1:0]         l4_read_entry;
  logic [1:0]                 cross_bus;

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_valid <= 1'b0;
    end else begin
      cpl_valid <= mem_cpl_valid;
    end
    cpl_bus <= mem_cpl_bus;
    cpl_line <= mem_cpl_line;
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      cpl_match[e] = cpl_valid && valid[e] && !victim_kind[e] && entry_bus[e] == cpl_bus
                  && entry_line[e] == cpl_line;
      snoop_clear[e] = {snoop_done[1][e], snoop_done[0][e]} | bus_reset;
      snoops_owed[e] = (pending[e] & ~snoop_clear[e]) != 2'b00;
      release_entry[e] = drop_release[e] || flush_release[0][e] || flush_release[1][e];
      snoops_over[e] = valid[e] && (victim_kind[e] || kept[e] || release_entry[e]) && !snoops_owed[e];
      l4_read_entry[e] = l4_admitted && l4_entry == ENTRY_BITS'(e);
    end
  end

  // A read entry that a bus reset frees is kept while the snoop that its
  // lookup sent to the other bus is owed, because the line may still be
  // modified there. An entry freed by a retry in L4 belongs to a lookup
  // younger than every queued deferral, so it is left out of the retire
  // vector and its waiters are retried through the cascade instead.
  assign retire = cpl_match | snoops_over;

  // Entries are freed by a bus reset only while a bus is in reset, so that
  // term stands in for them in the clock enable of the wait sets.
  assign retire_any = |(cpl_match | (valid & (victim_kind | kept) & ~snoops_owed)) || |bus_reset;

  // Entries in use are counted from the registered valid bits: groups of
  // four are counted, the counts are reduced to two by carry-save adders,
  // and one adder gives the sum.
  localparam int GROUPS = (ENTRIES + 3) / 4;

  function automatic int reduction_levels(input int terms);
    int levels;
    levels = 0;
    while (terms > 2) begin
      terms = 2 * (terms / 3) + terms % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = reduction_levels(GROUPS);

  function automatic logic [5:0] count_ones(input logic [ENTRIES-1:0] bits);
    logic [4*GROUPS-1:0] padded;
    logic [5:0]          terms [3*GROUPS];
    logic [5:0]          reduced [3*GROUPS];
    padded = (4*GROUPS)'(bits);
    for (int i = 0; i < 3 * GROUPS; i++) begin
      terms[i] = '0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      terms[g] = 6'(padded[4 * g]) + 6'(padded[4 * g + 1]) + 6'(padded[4 * g + 2]) + 6'(padded[4 * g + 3]);
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < 3 * GROUPS; i++) begin
        reduced[i] = '0;
      end
      for (int i = 0; i < GROUPS; i++) begin
        reduced[2 * i] = terms[3 * i] ^ terms[3 * i + 1] ^ terms[3 * i + 2];
        reduced[2 * i + 1] = ((terms[3 * i] & terms[3 * i + 1]) | (terms[3 * i] & terms[3 * i + 2])
                           | (terms[3 * i + 1] & terms[3 * i + 2])) << 1;
      end
      for (int i = 0; i < 3 * GROUPS; i++) begin
        terms[i] = reduced[i];
      end
    end
    return terms[0] + terms[1];
  endfunction

  assign in_use = count_ones(valid);

  // Valid bits, and the snoops that an entry waits for: the back-invalidations
  // of a victim, or the snoop that a read sent to the other bus. The read's
  // snoop is marked ahead of the retry, and the mark of a freed entry is
  // cleared at the next edge.
  assign cross_bus = l4_bus ? 2'b01 : 2'b10;

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (rst) begin
        valid[e] <= 1'b0;
        pending[e] <= 2'b00;
        kept[e] <= 1'b0;
      end else begin
        valid[e] <= l4_retry ? (valid[e] && !retire[e] && !l4_read_entry[e]) || allocate_read[e]
                             : (valid[e] && !retire[e]) || allocate_read[e] || allocate_victim[e];
        if (write_victim[e]) begin
          pending[e] <= victim_present & ~bus_reset;
        end else if (!valid[e]) begin
          pending[e] <= 2'b00;
        end else if (l4_read_entry[e] && cross_snoop) begin
          pending[e] <= cross_bus & ~bus_reset;
        end else begin
          pending[e] <= pending[e] & ~snoop_clear[e];
        end
        kept[e] <= valid[e] && !retire[e] && (kept[e] || release_entry[e]);
      end
    end
  end

  // A deferred read stays pending from its push until its defer reply is
  // transferred. A bus reset that keeps the entry keeps the bit, and the bit
  // of a freed entry is cleared at the next edge.
  logic [ENTRIES-1:0] reply_head [2];
  logic [ENTRIES-1:0] reply_sent;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      reply_head[0][e] = reply_held[0] && reply_entry[0] == ENTRY_BITS'(e);
      reply_head[1][e] = reply_held[1] && reply_entry[1] == ENTRY_BITS'(e);
      reply_sent[e] = (reply_transfer[0] && reply_head[0][e]) || (reply_transfer[1] && reply_head[1][e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reply_pending <= '0;
    end else begin
      reply_pending <= valid & ((reply_pending & ~reply_sent) | (l4_read_entry & {ENTRIES{l4_deferred}}));
    end
  end

  // Line, bus and kind are written only on allocation, so their clock is
  // gated per entry. They are written into free entries ahead of the
  // outcome, for every read in L1 and for every admitted read in L4, and
  // only the valid bits wait for admission and for the victim compare. A
  // free entry is never compared. An admission while a read is in L4 leaves
  // at least three entries free, so an allocated read entry is never the
  // victim entry, and the victim can take the data select.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                 gated_clk;
    logic [LINE_BITS-1:0] line_q;
    logic                 bus_q;
    logic                 victim_q;

    sf_clock_gate gate (
      .clk         (clk),
      .enable      (write_read[e] || write_victim[e]),
      .test_enable (scan_en),
      .gclk        (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (write_victim[e]) begin
        line_q <= victim_write_line;
        bus_q <= 1'b0;
        victim_q <= 1'b1;
      end else begin
        line_q <= issue_line;
        bus_q <= issue_bus;
        victim_q <= 1'b0;
      end
    end

    assign entry_line[e] = line_q;
    assign entry_bus[e] = bus_q;
    assign victim_kind[e] = victim_q;
  end

  // The set half of the victim compare is made a cycle ahead, from the set
  // of the lookup in L3 and the line that each entry holds after the edge.
  logic [ENTRIES-1:0] victim_set_match;

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (write_victim[e]) begin
        victim_set_match[e] <= victim_write_line[SET_BITS-1:0] == l3_set;
      end else if (write_read[e]) begin
        victim_set_match[e] <= issue_line[SET_BITS-1:0] == l3_set;
      end else begin
        victim_set_match[e] <= entry_line[e][SET_BITS-1:0] == l3_set;
      end
    end
  end

  // Both victim candidates are compared, and the forward select picks one
  // result, so that the select does not hold up the compare.
  logic [ENTRIES-1:0] merged_victim_match;
  logic [ENTRIES-1:0] forwarded_victim_match;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      merged_victim_match[e] = valid[e] && victim_set_match[e]
                            && entry_line[e][LINE_BITS-1:SET_BITS] == merged_victim_tag;
      forwarded_victim_match[e] = valid[e] && victim_set_match[e]
                               && entry_line[e][LINE_BITS-1:SET_BITS] == forwarded_victim_tag;
    end
  end

  assign victim_hit = victim_forwarded ? |forwarded_victim_match : |merged_victim_match;

  // Wait sets and retry cascade. A read that waits on another bus's read
  // still owed its defer reply is retried as well, because its snoop could
  // reach that bus before the read is ordered. The test is made in L3 on the
  // values that L4 will hold, so that it reaches the decision from registers.
  // A reply transferred at the edge clears its bit, and because the transfer
  // is known late, the replies in the output registers are tested apart and
  // the transfer is registered on its own.
  logic               issue_cancelled;
  logic               l2_waits_on_l4;
  logic               l3_waits_on_l4;
  logic [ENTRIES-1:0] l3_deferred_waits;
  logic               l4_cascade;
  logic               l4_waits_elsewhere;
  logic [1:0]         l4_waits_on_reply;
  logic [1:0]         l4_reply_sent;

  assign issue_cancelled = issue_read && !conflict && issue_waitable[l4_entry] && l4_release;
  assign l2_waits_on_l4 = l2_wait[l4_entry];
  assign l3_waits_on_l4 = l3_wait[l4_entry];
  assign l3_deferred_waits = l3_wait & ~retire & (reply_pending | (l4_read_entry & {ENTRIES{l4_deferred}}));

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_admitted <= 1'b0;
      l3_admitted <= 1'b0;
      l4_admitted <= 1'b0;
    end else begin
      l2_admitted <= admit;
      l3_admitted <= l2_admitted;
      l4_admitted <= l3_admitted;
    end
  end

  always_ff @(posedge clk) begin
    l2_refused <= conflict || (issue_read && !admit);
    l3_refused <= l2_refused;
    l4_refused <= l3_refused;

    l2_bus <= issue_bus;
    l2_entry <= lowest_free;
    l2_deferred <= issue_read && !conflict && |issue_waitable;
    l2_cancelled <= issue_cancelled;
    // A read in L1 whose line the lookup in L4 evicts at this edge did not
    // see the victim entry in its compare, so it is retried in its own L4
    // (the victim compare leaves reads in L1 out). Both halves are registered
    // apart, so that the eviction reaches a flop from the retry alone.
    l2_victim_met <= issue_read && l1_victim_met;
    l2_after_eviction <= victim_allocate;
    l2_wait <= issue_wait & ~retire;

    l3_bus <= l2_bus;
    l3_entry <= l2_entry;
    l3_deferred <= l2_deferred;
    l3_cancelled <= l2_cancelled || (l2_waits_on_l4 && l4_release) || (l2_victim_met && l2_after_eviction);
    l3_wait <= l2_wait & ~retire;

    l4_bus <= l3_bus;
    l4_entry <= l3_entry;
    l4_deferred <= l3_deferred;
    l4_cascade <= l3_cancelled || (l3_waits_on_l4 && l4_release);
    l4_wait <= l3_wait & ~retire;

    l4_waits_elsewhere <= |(l3_deferred_waits & ~reply_head[0] & ~reply_head[1]);
    l4_waits_on_reply[0] <= |(l3_deferred_waits & reply_head[0]);
    l4_waits_on_reply[1] <= |(l3_deferred_waits & reply_head[1]);
    l4_reply_sent <= reply_transfer;
  end

  assign l4_cancelled = l4_cascade || l4_waits_elsewhere || |(l4_waits_on_reply & ~l4_reply_sent);

  // invariants
  // The checks start once the reset has loaded this mark, because the
  // registers may start at any value and only the reset makes them agree.
  logic [7:0] reset_mark;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_mark <= 8'h5A;
    end
  end

  always @(posedge clk) begin
    if (!rst && reset_mark == 8'h5A) begin
      assert ((cpl_match & (cpl_match - 1'b1)) == '0)
        else $error("completion matches more than one entry");
      assert ((retire & ~valid) == '0)
        else $error("retirement of a free entry");
      assert (!admit || free[lowest_free])
        else $error("admission without a free entry");
      assert (!(admit && l4_admitted) || lowest_free != highest_free)
        else $error("read and victim entry coincide");
      assert (!victim_allocate || (free[highest_free] && !(admit && lowest_free == highest_free)))
        else $error("victim entry not available");
      assert (!l4_release || valid[l4_entry])
        else $error("release of a free entry");
    end
  end

endmodule

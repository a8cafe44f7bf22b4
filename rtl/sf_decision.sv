module sf_decision
  import sf_pkg::*;
#(
  parameter int ENTRIES = 32,
  localparam int ENTRY_BITS = $clog2(ENTRIES)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [1:0]            bus_reset,
  input  logic [WAYS-1:0]       way_enable,
  input  logic [WAYS-1:0]       way_enable_next,

  // lookup in L1
  input  logic                  issue_valid,
  input  logic                  issue_bus,
  input  logic [3:0]            issue_type,
  input  logic [LINE_BITS-1:0]  issue_line,
  input  logic [1:0]            issue_agent,
  input  logic [7:0]            issue_did,

  // L3 merge and L4 forwarding
  output logic [2:0]            merge_select,
  output logic                  forward,
  input  logic [DATA_BITS-1:0]  l3_words [WAYS],
  input  logic [PLRU_BITS-1:0]  l3_tree,

  // set images in L4, merged in L3 and forwarded from the lookup ahead, and
  // the error flags of the merged image
  input  logic [DATA_BITS-1:0]  merged_words [WAYS],
  input  logic [DATA_BITS-1:0]  forward_words [WAYS],
  input  logic [WAYS-1:0]       corrected,
  input  logic [WAYS-1:0]       uncorrectable,
  input  logic                  plru_error,

  // tracker
  input  logic                  l4_admitted,
  input  logic                  l4_refused,
  input  logic [3:2]            younger_refused,
  output logic                  l1_victim_met,
  input  logic                  l4_deferred,
  input  logic                  l4_cancelled,
  input  logic [ENTRY_BITS-1:0] l4_entry,
  output logic                  l4_retry,
  output logic                  cross_snoop,
  output logic [SET_BITS-1:0]   l3_set,
  output logic [TAG_BITS-1:0]   merged_victim_tag,
  output logic [TAG_BITS-1:0]   forwarded_victim_tag,
  output logic                  victim_forwarded,
  output logic [LINE_BITS-1:0]  victim_write_line,
  input  logic                  victim_hit,
  input  logic [ENTRY_BITS-1:0] victim_entry,
  output logic                  victim_candidate,
  output logic [1:0]            victim_present,
  output logic [ENTRIES-1:0]    drop_release,

  // update written at L5
  output logic [WAYS-1:0]       update_way,
  output logic [DATA_BITS-1:0]  update_word,
  output logic [WAYS-1:0]       update_write,
  output logic [PLRU_BITS-1:0]  update_tree,
  output logic                  plru_write,
  output logic [SET_BITS-1:0]   update_set,
  output logic                  update_valid,

  // results
  output logic [1:0]            rsp_load,
  output logic [7:0]            rsp_did,
  output logic [1:0]            rsp_agent,
  output logic [1:0]            rsp_result,

  // queue pushes
  output logic                  snoop_write,
  output logic [1:0]            snoop_push,
  output logic [LINE_BITS-1:0]  snoop_line,
  output logic                  snoop_kind,
  output logic [ENTRY_BITS-1:0] snoop_entry,
  output logic [1:0]            defer_write,
  output logic [1:0]            defer_push,
  output logic [7:0]            defer_did,
  output logic [1:0]            defer_agent,

  // errors counted at the last edge, and an uncorrectable one at this edge
  output logic [3:0]            corrected_count,
  output logic [3:0]            uncorrectable_count,
  output logic                  uncorrectable_seen
);

  function automatic logic [WAYS-1:0] lowest_one(input logic [WAYS-1:0] bits);
    return bits & (~bits + WAYS'(1));
  endfunction

  function automatic logic [2:0] way_index(input logic [WAYS-1:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < WAYS; i++) begin
      if (onehot[i]) begin
        index = index | 3'(i);
      end
    end
    return index;
  endfunction

  // Follow the tree from bit 0, taking the other half at a node whose
  // chosen half has no enabled way.
  function automatic logic [2:0] plru_victim(input logic [PLRU_BITS-1:0] tree,
                                             input logic [WAYS-1:0] enable);
    logic [3:0] pair_enable;
    logic [1:0] half_enable;
    logic       half;
    logic       pair;
    logic       leaf;
    for (int p = 0; p < 4; p++) begin
      pair_enable[p] = enable[2 * p] || enable[2 * p + 1];
    end
    half_enable = {pair_enable[3] || pair_enable[2], pair_enable[1] || pair_enable[0]};
    half = half_enable[tree[0]] ? tree[0] : !tree[0];
    pair = half ? tree[2] : tree[1];
    if (!pair_enable[{half, pair}]) begin
      pair = !pair;
    end
    leaf = tree[3 + int'({half, pair})];
    if (!enable[{half, pair, leaf}]) begin
      leaf = !leaf;
    end
    return {half, pair, leaf};
  endfunction

  function automatic logic [WAYS-1:0] fill_choice(input logic [WAYS-1:0] valid,
                                                  input logic [PLRU_BITS-1:0] tree,
                                                  input logic [WAYS-1:0] enable);
    logic [WAYS-1:0] free;
    free = ~valid & enable;
    return |free ? lowest_one(free) : WAYS'(1) << plru_victim(tree, enable);
  endfunction

  // point every node on the path of the way at the other half
  function automatic logic [PLRU_BITS-1:0] plru_touch(input logic [PLRU_BITS-1:0] tree,
                                                      input logic [2:0] way);
    logic [PLRU_BITS-1:0] touched;
    touched = tree;
    touched[0] = !way[2];
    if (way[2]) begin
      touched[2] = !way[1];
    end else begin
      touched[1] = !way[1];
    end
    touched[3 + int'(way[2:1])] = !way[0];
    return touched;
  endfunction

  // lookup stages L2 to L4
  logic                 l2_valid;
  logic                 l2_bus;
  logic [3:0]           l2_type;
  logic [1:0]           l2_agent;
  logic [7:0]           l2_did;
  logic [LINE_BITS-1:0] l2_line;
  logic                 l2_dropped;
  logic                 l3_valid;
  logic                 l3_bus;
  logic [3:0]           l3_type;
  logic [1:0]           l3_agent;
  logic [7:0]           l3_did;
  logic [LINE_BITS-1:0] l3_line;
  logic                 l3_dropped;
  logic                 l4_valid;
  logic                 l4_bus;
  logic [3:0]           l4_type;
  logic [1:0]           l4_agent;
  logic [7:0]           l4_did;
  logic [LINE_BITS-1:0] l4_line;
  logic                 l4_dropped;

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_valid <= 1'b0;
      l3_valid <= 1'b0;
      l4_valid <= 1'b0;
    end else begin
      l2_valid <= issue_valid;
      l3_valid <= l2_valid;
      l4_valid <= l3_valid;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    l2_bus <= issue_bus;
    l2_type <= issue_type;
    l2_agent <= issue_agent;
    l2_did <= issue_did;
    l2_line <= issue_line;
    l2_dropped <= bus_reset[issue_bus];

    l3_bus <= l2_bus;
    l3_type <= l2_type;
    l3_agent <= l2_agent;
    l3_did <= l2_did;
    l3_line <= l2_line;
    l3_dropped <= l2_dropped || bus_reset[l2_bus];

    l4_bus <= l3_bus;
    l4_type <= l3_type;
    l4_agent <= l3_agent;
    l4_did <= l3_did;
    l4_line <= l3_line;
    l4_dropped <= l3_dropped || bus_reset[l3_bus];
  end

  // A copy of the L4 set for the entry and snoop writes keeps their load off
  // the set that the compares use. Both are kept, because synthesis merges
  // equal registers.
  logic [SET_BITS-1:0] l4_write_set;

  (* keep *) always_ff @(posedge clk) begin
    l4_write_set <= l3_line[SET_BITS-1:0];
  end

  assign l3_set = l3_line[SET_BITS-1:0];

  // update history
  logic [SET_BITS-1:0] update_set_q;
  logic                history1_valid;
  logic [SET_BITS-1:0] history1_set;
  logic                history2_valid;
  logic                writer;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
      history1_valid <= 1'b0;
      history2_valid <= 1'b0;
    end else begin
      update_valid <= writer;
      history1_valid <= update_valid;
      history2_valid <= history1_valid;
    end
    update_set_q <= l4_line[SET_BITS-1:0];
    history1_set <= update_set_q;
  end

  // The merge and forward selects are registered. Each is set from the set
  // compare against the entry that its history position will hold in the
  // next cycle, and from the outcome of the lookup now in L4.
  logic       write_next;
  logic       history1_match;
  logic       history2_match;
  logic [2:0] merge_next;
  logic       forward_next;

  assign write_next = writer && !rst;
  assign history1_match = !rst && update_valid && l2_line[SET_BITS-1:0] == update_set_q;
  assign history2_match = !rst && history1_valid && l2_line[SET_BITS-1:0] == history1_set;
  assign merge_next[0] = write_next && l2_line[SET_BITS-1:0] == l4_line[SET_BITS-1:0];
  assign merge_next[1] = history1_match && !merge_next[0];
  assign merge_next[2] = history2_match && !history1_match && !merge_next[0];
  assign forward_next = write_next && l3_line[SET_BITS-1:0] == l4_line[SET_BITS-1:0];

  always_ff @(posedge clk) begin
    merge_select <= merge_next;
  end

  // Copies of the forward select drive the view and the victim line alone,
  // apart from the wide image selects in the slices. All copies are kept,
  // because synthesis merges equal registers.
  logic view_forward;
  logic victim_forward;

  (* keep *) always_ff @(posedge clk) begin
    forward <= forward_next;
  end

  (* keep *) always_ff @(posedge clk) begin
    view_forward <= forward_next;
  end

  (* keep *) always_ff @(posedge clk) begin
    victim_forward <= forward_next;
  end

  // forwarding and error flags of replaced words
  logic [DATA_BITS-1:0] words [WAYS];
  logic [WAYS-1:0]      corrected_kept;
  logic [WAYS-1:0]      uncorrectable_kept;
  logic                 plru_error_kept;

  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      words[i] = forward ? forward_words[i] : merged_words[i];
    end
  end

  assign corrected_kept = forward ? '0 : corrected;
  assign uncorrectable_kept = forward ? '0 : uncorrectable;
  assign plru_error_kept = plru_error && !forward;

  // The L4 view of the set (tag hits, the hit word, the way to fill, its
  // line and whether every enabled way is taken) is worked out a cycle
  // ahead and registered twice, from the L3 image and from the image that
  // the update of the lookup now in L4 leaves. Both use the way enables of
  // the next cycle.
  typedef struct packed {
    logic [1:0]          present;
    logic [TAG_BITS-1:0] tag;
  } victim_t;

  typedef struct packed {
    logic [WAYS-1:0] tag_hit;
    logic [1:0]      hit_state;
    logic [1:0]      hit_present;
    logic [WAYS-1:0] fill;
    victim_t         victim;
    logic            full;
  } view_t;

  function automatic view_t set_view(input logic [WAYS-1:0][DATA_BITS-1:0] image,
                                     input logic [PLRU_BITS-1:0] tree,
                                     input logic [TAG_BITS-1:0] tag,
                                     input logic [WAYS-1:0] enable);
    logic [WAYS-1:0]      occupied;
    logic [WAYS-1:0]      tag_hit;
    logic [WAYS-1:0]      first_hit;
    logic [WAYS-1:0]      fill;
    logic [DATA_BITS-1:0] hit_word;
    logic [DATA_BITS-1:0] fill_word;
    way_data_t            word;
    way_data_t            hit_fields;
    for (int i = 0; i < WAYS; i++) begin
      word = image[i];
      occupied[i] = word.state != STATE_INVALID;
      tag_hit[i] = occupied[i] && word.tag == tag;
    end
    first_hit = lowest_one(tag_hit);
    fill = fill_choice(occupied, tree, enable);
    hit_word = '0;
    fill_word = '0;
    for (int i = 0; i < WAYS; i++) begin
      if (first_hit[i]) begin
        hit_word = hit_word | image[i];
      end
      if (fill[i]) begin
        fill_word = fill_word | image[i];
      end
    end
    hit_fields = hit_word;
    return {tag_hit, hit_fields.state, hit_fields.present, fill, fill_word[FIELD_STATE-1:0],
            (~occupied & enable) == '0};
  endfunction

  view_t                merged_view;
  view_t                forwarded_view;
  logic [PLRU_BITS-1:0] merged_tree;
  logic [PLRU_BITS-1:0] forwarded_tree;
  view_t                view;
  victim_t              view_victim;
  logic [PLRU_BITS-1:0] lookup_tree;

  assign view = view_forward ? forwarded_view : merged_view;
  assign view_victim = victim_forward ? forwarded_view.victim : merged_view.victim;
  assign lookup_tree = view_forward ? forwarded_tree : merged_tree;

  // tag compare
  logic [TAG_BITS-1:0] l4_tag;
  logic [SET_BITS-1:0] l4_set;
  logic [WAYS-1:0]     hit_way;
  logic                hit;
  way_data_t           hit_data;

  assign l4_tag = l4_line[LINE_BITS-1:SET_BITS];
  assign l4_set = l4_line[SET_BITS-1:0];
  // the tag of a hit word is the lookup's own, and no field is used on a miss
  assign hit = |view.tag_hit;
  assign hit_way = lowest_one(view.tag_hit);
  assign hit_data = {view.hit_state, view.hit_present, l4_tag};

  // way to fill
  logic [WAYS-1:0] fill_way;
  victim_t         fill_data;
  logic            victim_exists;

  assign fill_way = view.fill;
  assign fill_data = view_victim;
  assign victim_exists = |way_enable && view.full;

  // filter outcome of a read
  logic       l4_read;
  logic       l4_read_own;
  logic       l4_give_up;
  logic [1:0] bus_bit;
  logic       other_present;
  logic       hit_owned;
  way_data_t  read_data;
  logic [1:0] read_result;

  assign l4_read = l4_type == TYPE_READ || l4_type == TYPE_READ_OWN;
  assign l4_read_own = l4_type == TYPE_READ_OWN;
  assign l4_give_up = l4_type == TYPE_WRITEBACK || l4_type == TYPE_EVICT;
  assign bus_bit = l4_bus ? 2'b10 : 2'b01;
  assign other_present = l4_bus ? hit_data.present[0] : hit_data.present[1];
  assign hit_owned = hit_data.state == STATE_OWNED;

  always_comb begin
    read_data.tag = l4_tag;
    read_data.state = STATE_OWNED;
    read_data.present = bus_bit;
    read_result = RESULT_GO;
    cross_snoop = 1'b0;
    if (hit && other_present && !l4_read_own) begin
      read_data.state = STATE_SHARED;
      read_data.present = 2'b11;
      read_result = RESULT_SHARED;
      cross_snoop = hit_owned;
    end else if (hit && other_present) begin
      cross_snoop = 1'b1;
    end
  end

  // outcome of a WRITEBACK or EVICT
  way_data_t give_up_data;

  always_comb begin
    give_up_data = hit_data;
    give_up_data.present = hit_data.present & ~bus_bit;
    if (give_up_data.present == 2'b00) begin
      give_up_data.state = STATE_INVALID;
    end
  end

  // victim compare and retry
  logic [LINE_BITS-1:0] victim_line;
  logic                 l4_dropped_now;
  logic                 line_conflict;
  logic                 read_retry;
  logic                 read_done;
  logic                 give_up_done;

  assign victim_line = {fill_data.tag, l4_set};
  assign merged_victim_tag = merged_view.victim.tag;
  assign forwarded_victim_tag = forwarded_view.victim.tag;
  assign victim_forwarded = victim_forward;
  assign victim_present = fill_data.present;

  // The entry and snoop writes take the victim line from a second select, on
  // the other copy of the forward select, so that the compares keep a light
  // load.
  victim_t victim_written;

  assign victim_written = forward ? forwarded_view.victim : merged_view.victim;
  assign victim_write_line = {victim_written.tag, l4_write_set};

  // Younger lookups of the victim's line hold the victim back, but for two
  // kinds of read. A read in L2 or L3 that was refused at admission gives
  // RETRY and changes no state. A read in L1 goes on to be admitted or
  // refused in this same cycle; when the victim is evicted, the tracker
  // retries it in its own L4 (l1_victim_met), so that a read of the victim's
  // line that goes ahead always finds the victim entry.
  logic issue_is_read;

  assign issue_is_read = issue_type == TYPE_READ || issue_type == TYPE_READ_OWN;
  assign l1_victim_met = issue_valid && issue_line == victim_line;
  assign line_conflict = (l1_victim_met && !issue_is_read)
                      || (l2_valid && !younger_refused[2] && l2_line == victim_line)
                      || (l3_valid && !younger_refused[3] && l3_line == victim_line);

  assign l4_dropped_now = l4_dropped || bus_reset[l4_bus];
  assign read_retry = l4_cancelled || l4_dropped_now
                   || (!hit && (way_enable == '0 || (victim_exists && (victim_hit || line_conflict))));
  assign read_done = l4_admitted && !read_retry;
  assign l4_retry = read_retry;
  assign give_up_done = l4_valid && l4_give_up && !l4_refused && !l4_dropped_now;
  assign writer = read_done || give_up_done;
  assign victim_candidate = l4_admitted && !hit && victim_exists;

  // Update written at L5. A way is written only when it changes or held an
  // error, and the write enables are qualified with the outcome in L5. A
  // read that misses always changes its way, because a free way was INVALID
  // and a victim holds another tag.
  logic [WAYS-1:0] read_way;
  logic            changed;

  assign read_way = hit ? hit_way : fill_way;
  assign update_way = l4_read ? read_way : (l4_give_up ? hit_way : '0);
  assign update_word = l4_read ? read_data : give_up_data;
  assign changed = (l4_read && !hit) || update_word != hit_data;
  assign update_write = (update_way & {WAYS{changed}}) | corrected_kept | uncorrectable_kept;
  assign update_tree = l4_read ? plru_touch(lookup_tree, way_index(read_way)) : lookup_tree;
  assign plru_write = l4_read || plru_error_kept;
  assign update_set = l4_set;

  // views for the next lookup, registered
  logic [WAYS-1:0][DATA_BITS-1:0] l3_image;
  logic [WAYS-1:0][DATA_BITS-1:0] next_image;
  logic [TAG_BITS-1:0]            l3_tag;
  view_t                          l3_view;
  view_t                          next_view;

  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      l3_image[i] = l3_words[i];
      next_image[i] = update_way[i] ? update_word : words[i];
    end
  end

  assign l3_tag = l3_line[LINE_BITS-1:SET_BITS];
  assign l3_view = set_view(l3_image, l3_tree, l3_tag, way_enable_next);
  assign next_view = set_view(next_image, update_tree, l3_tag, way_enable_next);

  always_ff @(posedge clk) begin
    merged_view <= l3_view;
    forwarded_view <= next_view;
    merged_tree <= l3_tree;
    forwarded_tree <= update_tree;
  end

  // queue pushes
  assign snoop_line = {hit ? l4_tag : victim_written.tag, l4_write_set};
  assign snoop_kind = hit && !l4_read_own ? SNOOP_SHARE : SNOOP_INVALIDATE;
  assign snoop_entry = hit ? l4_entry : victim_entry;

  // The queues take the fields and the push of every admitted read ahead of
  // the outcome, and the registered outcome (update_valid) confirms the push
  // in the next cycle. A lookup of a bus in reset is dropped, so the bus
  // reset term is redundant for the defer push, but the queues rely on it,
  // because a queue being flushed takes no push.
  assign snoop_write = l4_admitted;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      snoop_push[b] = !bus_reset[b] && l4_admitted
                   && ((cross_snoop && l4_bus != 1'(b)) || (victim_candidate && victim_present[b]));
      defer_write[b] = l4_admitted && l4_deferred && l4_bus == 1'(b);
      defer_push[b] = !bus_reset[b] && defer_write[b];
    end
  end

  assign defer_did = l4_did;
  assign defer_agent = l4_agent;

  // Error counts are registered without the outcome and qualified with the
  // registered outcome, to keep the late end of L4 off the counters. Only the
  // sticky error bit takes the outcome at this edge.
  logic [3:0] corrected_found;
  logic [3:0] uncorrectable_found;
  logic [3:0] corrected_found_q;
  logic [3:0] uncorrectable_found_q;

  always_comb begin
    corrected_found = 4'(plru_error_kept);
    uncorrectable_found = '0;
    for (int i = 0; i < WAYS; i++) begin
      corrected_found = corrected_found + 4'(corrected_kept[i]);
      uncorrectable_found = uncorrectable_found + 4'(uncorrectable_kept[i]);
    end
  end

  always_ff @(posedge clk) begin
    corrected_found_q <= corrected_found;
    uncorrectable_found_q <= uncorrectable_found;
  end

  assign corrected_count = update_valid ? corrected_found_q : '0;
  assign uncorrectable_count = update_valid ? uncorrectable_found_q : '0;
  assign uncorrectable_seen = writer && uncorrectable_found != 4'd0;

  // result register
  logic                  result_valid;
  logic                  result_bus;
  logic                  result_release;
  logic [ENTRY_BITS-1:0] result_entry;
  logic [1:0]            result_code;

  always_comb begin
    result_code = RESULT_GO;
    if (l4_refused || (l4_admitted && read_retry)) begin
      result_code = RESULT_RETRY;
    end else if (l4_read && l4_deferred) begin
      result_code = RESULT_DEFER;
    end else if (l4_read) begin
      result_code = read_result;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_release <= 1'b0;
    end else begin
      result_valid <= l4_valid && !l4_dropped_now;
      result_release <= read_done && !l4_deferred;
    end
    result_bus <= l4_bus;
    result_entry <= l4_entry;
    rsp_did <= l4_did;
    rsp_agent <= l4_agent;
    rsp_result <= result_code;
  end

  assign rsp_load[0] = result_valid && !result_bus && !bus_reset[0];
  assign rsp_load[1] = result_valid && result_bus && !bus_reset[1];

  // A GO or SHARED result lost to a bus reset will get no completion, so
  // its read entry is freed here.
  logic [1:0]            port_release;
  logic [ENTRY_BITS-1:0] port_entry [2];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        port_release[b] <= 1'b0;
      end else begin
        port_release[b] <= rsp_load[b] && result_release;
      end
      port_entry[b] <= result_entry;
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      drop_release[e] = (result_valid && result_release && bus_reset[result_bus] && result_entry == ENTRY_BITS'(e))
                     || (port_release[0] && bus_reset[0] && port_entry[0] == ENTRY_BITS'(e))
                     || (port_release[1] && bus_reset[1] && port_entry[1] == ENTRY_BITS'(e));
    end
  end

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
      assert (!l4_valid || (update_way & (update_way - 1'b1)) == '0)
        else $error("more than one way updated");
      assert (!l4_admitted || (l4_valid && l4_read))
        else $error("admitted lookup is not a read");
      assert ((merge_select & (merge_select - 1'b1)) == '0)
        else $error("merge from more than one history entry");
    end
  end

endmodule

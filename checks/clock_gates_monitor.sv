`default_nettype none

// A passed edge is judged at the next edge: a new value, or a load, reset or
// clear that the function commands (acted), uses it. Excused names the edges
// of a write made ahead of a late decision. A commanded load while the gate
// is closed is missed.
module clock_gate_account #(
  parameter string NAME  = "",
  parameter int    BUS   = 0,
  parameter int    SLOT  = 0,
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic             enable,
  input logic             test_enable,
  input logic             gclk,
  input logic [WIDTH-1:0] value,
  input logic             acted,
  input logic             excused
);

  longint           edges = 0;
  longint           passed = 0;
  longint           pulses = 0;
  longint           loads = 0;
  longint           changed = 0;
  longint           acted_only = 0;
  longint           excused_only = 0;
  longint           wasted = 0;
  longint           missed = 0;
  longint           moved = 0;
  bit               started = 0;
  bit               passed_last;
  logic [WIDTH-1:0] value_last;

  always @(posedge gclk) pulses++;

  // acted and excused come aligned with the edge before this one
  always @(posedge clk) begin
    if (started) begin
      edges++;
      if (acted === 1'b1) loads++;
      if (passed_last) begin
        passed++;
        if (value !== value_last) changed++;
        else if (acted === 1'b1) acted_only++;
        else if (excused === 1'b1) excused_only++;
        else wasted++;
      end else begin
        if (acted === 1'b1) missed++;
        if (value !== value_last) moved++;
      end
    end
    passed_last = enable === 1'b1 && test_enable === 1'b0;
    value_last = value;
    started = 1;
  end

  // the name, with ^ for the bus and # for the slot
  function automatic string path();
    string result;
    result = "";
    for (int i = 0; i < NAME.len(); i++) begin
      if (NAME[i] == "^") result = {result, $sformatf("%0d", BUS)};
      else if (NAME[i] == "#") result = {result, $sformatf("%0d", SLOT)};
      else result = {result, NAME.substr(i, i)};
    end
    return result;
  endfunction

  // the last edge is not judged, so its pulse is taken off
  final begin
    $display("gate %s bits %0d edges %0d passed %0d pulses %0d loads %0d changed %0d acted %0d excused %0d wasted %0d missed %0d moved %0d",
             path(), WIDTH, edges, passed, pulses - longint'(passed_last), loads, changed, acted_only, excused_only,
             wasted, missed, moved);
  end

endmodule

module clock_gates_monitor #(
  parameter int ENTRIES = 32
) (
  input logic core_clk
);

  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam int LINE_BITS  = sf_pkg::LINE_BITS;

  // register port and counters at the edge before
  logic       core_reset_last;
  logic       ack_last;
  logic       we_last;
  logic [5:0] word_last;
  logic       corrected_last;
  logic       uncorrectable_last;

  always @(posedge core_clk) begin
    core_reset_last    <= u_regfile.rst;
    ack_last           <= u_regfile.ack_level;
    we_last            <= u_regfile.we;
    word_last          <= u_regfile.addr[7:2];
    corrected_last     <= |u_regfile.corrected_count;
    uncorrectable_last <= |u_regfile.uncorrectable_count;
  end

  // lookups, retirements and bus resets at the edge before
  logic       read_in_l1_last;
  logic       admitted_in_l4_last;
  logic [1:0] deferred_in_l4_last;
  logic       retire_last;
  logic       bus_reset_last;

  always @(posedge core_clk) begin
    read_in_l1_last     <= u_tracker.issue_read;
    admitted_in_l4_last <= u_tracker.l4_admitted;
    for (int b = 0; b < 2; b++) begin
      deferred_in_l4_last[b] <= u_tracker.l4_admitted && u_tracker.l4_deferred && u_tracker.l4_bus == 1'(b);
    end
    retire_last         <= |u_tracker.retire;
    bus_reset_last      <= |u_tracker.bus_reset;
  end

  // The core side raises its acknowledge level at the edge of the access,
  // so a rise shows an access at the edge before.
  logic access;
  logic write;
  logic read;

  assign access = !ack_last && u_regfile.ack_level === 1'b1;
  assign write  = access && we_last;
  assign read   = access && !we_last;

  // register file
  clock_gate_account #(.NAME("u_regfile.u_way_gate"), .WIDTH(8)) u_way (
    .clk         (core_clk),
    .enable      (u_regfile.u_way_gate.enable),
    .test_enable (u_regfile.u_way_gate.test_enable),
    .gclk        (u_regfile.u_way_gate.gclk),
    .value       (u_regfile.way_enable),
    .acted       (core_reset_last || (write && word_last == 6'h01)),
    .excused     (1'b0)
  );

  clock_gate_account #(.NAME("u_regfile.u_limit_gate"), .WIDTH(6)) u_limit (
    .clk         (core_clk),
    .enable      (u_regfile.u_limit_gate.enable),
    .test_enable (u_regfile.u_limit_gate.test_enable),
    .gclk        (u_regfile.u_limit_gate.gclk),
    .value       (u_regfile.limit_written),
    .acted       (core_reset_last || (write && word_last == 6'h02)),
    .excused     (1'b0)
  );

  // A count handed over by a lookup is a commanded load, also when the
  // counter is saturated and keeps its value.
  clock_gate_account #(.NAME("u_regfile.u_corrected_gate"), .WIDTH(16)) u_corrected (
    .clk         (core_clk),
    .enable      (u_regfile.u_corrected_gate.enable),
    .test_enable (u_regfile.u_corrected_gate.test_enable),
    .gclk        (u_regfile.u_corrected_gate.gclk),
    .value       (u_regfile.corrected_base),
    .acted       (core_reset_last || (write && word_last == 6'h03) || corrected_last),
    .excused     (1'b0)
  );

  clock_gate_account #(.NAME("u_regfile.u_uncorrectable_gate"), .WIDTH(16)) u_uncorrectable (
    .clk         (core_clk),
    .enable      (u_regfile.u_uncorrectable_gate.enable),
    .test_enable (u_regfile.u_uncorrectable_gate.test_enable),
    .gclk        (u_regfile.u_uncorrectable_gate.gclk),
    .value       (u_regfile.uncorrectable_base),
    .acted       (core_reset_last || (write && word_last == 6'h04) || uncorrectable_last),
    .excused     (1'b0)
  );

  // read data is loaded by a read alone: a write loads nothing that the host
  // sees, and a core reset leaves it as it is (Interface, Register port)
  clock_gate_account #(.NAME("u_regfile.u_rdata_gate"), .WIDTH(32)) u_rdata (
    .clk         (core_clk),
    .enable      (u_regfile.u_rdata_gate.enable),
    .test_enable (u_regfile.u_rdata_gate.test_enable),
    .gclk        (u_regfile.u_rdata_gate.gclk),
    .value       (u_regfile.rdata),
    .acted       (read),
    .excused     (1'b0)
  );

  // skid queues, a slot loaded when the tail pointer moves past it
  for (genvar b = 0; b < 2; b++) begin : g_skid_bus
    logic [2:0] tail_last;
    logic       flush_last;

    always @(posedge core_clk) begin
      tail_last  <= g_skid[b].u_skid.tail;
      flush_last <= g_skid[b].u_skid.flush;
    end

    for (genvar i = 0; i < 8; i++) begin : g_slot
      clock_gate_account #(.NAME("g_skid[^].u_skid.g_entry[#].u_gate"), .BUS(b), .SLOT(i), .WIDTH(44)) u_account (
        .clk         (core_clk),
        .enable      (g_skid[b].u_skid.g_entry[i].u_gate.enable),
        .test_enable (g_skid[b].u_skid.g_entry[i].u_gate.test_enable),
        .gclk        (g_skid[b].u_skid.g_entry[i].u_gate.gclk),
        .value       (g_skid[b].u_skid.g_entry[i].stored),
        .acted       (!flush_last && tail_last == 3'(i) && g_skid[b].u_skid.tail != tail_last),
        .excused     (1'b0)
      );
    end
  end

  // Defer-reply and snoop queues. The slot written at an edge is loaded by
  // function when the queue confirms the push in the next cycle.
  for (genvar b = 0; b < 2; b++) begin : g_queue_bus
    logic [16*ENTRIES-1:0] waiting;

    for (genvar i = 0; i < 16; i++) begin : g_wait
      assign waiting[i*ENTRIES +: ENTRIES] = g_queue[b].u_defer.waiting[i];
    end

    // The enable takes every retirement and bus reset without asking whether
    // a wait set holds the entry, which would put the OR of sixteen wait sets
    // into it. Such an edge is taken as a clear, and so is the write for a
    // deferred read in L4, whose push is confirmed a cycle later.
    clock_gate_account #(.NAME("g_queue[^].u_defer.u_wait_gate"), .BUS(b), .WIDTH(16*ENTRIES)) u_wait (
      .clk         (core_clk),
      .enable      (g_queue[b].u_defer.u_wait_gate.enable),
      .test_enable (g_queue[b].u_defer.u_wait_gate.test_enable),
      .gclk        (g_queue[b].u_defer.u_wait_gate.gclk),
      .value       (waiting),
      .acted       (g_queue[b].u_defer.push_taken),
      .excused     (retire_last || bus_reset_last || deferred_in_l4_last[b])
    );

    for (genvar i = 0; i < 16; i++) begin : g_defer_slot
      clock_gate_account #(.NAME("g_queue[^].u_defer.g_slot[#].u_gate"), .BUS(b), .SLOT(i),
                           .WIDTH(10 + ENTRY_BITS)) u_account (
        .clk         (core_clk),
        .enable      (g_queue[b].u_defer.g_slot[i].u_gate.enable),
        .test_enable (g_queue[b].u_defer.g_slot[i].u_gate.test_enable),
        .gclk        (g_queue[b].u_defer.g_slot[i].u_gate.gclk),
        .value       ({g_queue[b].u_defer.g_slot[i].stored_did, g_queue[b].u_defer.g_slot[i].stored_agent,
                       g_queue[b].u_defer.g_slot[i].stored_entry}),
        .acted       (g_queue[b].u_defer.push_taken && g_queue[b].u_defer.tail_base == 4'(i)),
        .excused     (1'b0)
      );
    end

    // Both queues' tail slots take the fields of every admitted read in L4,
    // ahead of the late push decision, so a slot can take its own value
    // again. An edge with an admitted read in L4 is taken as that write.
    for (genvar i = 0; i < 8; i++) begin : g_snoop_slot
      clock_gate_account #(.NAME("g_queue[^].u_snoop.g_slot[#].u_gate"), .BUS(b), .SLOT(i),
                           .WIDTH(28 + ENTRY_BITS)) u_account (
        .clk         (core_clk),
        .enable      (g_queue[b].u_snoop.g_slot[i].u_gate.enable),
        .test_enable (g_queue[b].u_snoop.g_slot[i].u_gate.test_enable),
        .gclk        (g_queue[b].u_snoop.g_slot[i].u_gate.gclk),
        .value       ({g_queue[b].u_snoop.g_slot[i].stored_line, g_queue[b].u_snoop.g_slot[i].stored_kind,
                       g_queue[b].u_snoop.g_slot[i].stored_entry}),
        .acted       (g_queue[b].u_snoop.push_taken && g_queue[b].u_snoop.tail_base == 3'(i)),
        .excused     (admitted_in_l4_last)
      );
    end
  end

  // Tracker. An entry is loaded by function when it is allocated, which sets
  // its valid bit. Free entries take the line of every read in L1 and the
  // victim of every admitted read in L4 ahead of admission and the victim
  // compare, and an edge with either is taken as that write.
  logic [ENTRIES-1:0] valid_last;

  always @(posedge core_clk) valid_last <= u_tracker.valid;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    clock_gate_account #(.NAME("u_tracker.g_entry[#].gate"), .SLOT(e), .WIDTH(LINE_BITS + 2)) u_account (
      .clk         (core_clk),
      .enable      (u_tracker.g_entry[e].gate.enable),
      .test_enable (u_tracker.g_entry[e].gate.test_enable),
      .gclk        (u_tracker.g_entry[e].gate.gclk),
      .value       ({u_tracker.g_entry[e].line_q, u_tracker.g_entry[e].bus_q, u_tracker.g_entry[e].victim_q}),
      .acted       (!valid_last[e] && u_tracker.valid[e] === 1'b1),
      .excused     (read_in_l1_last || admitted_in_l4_last)
    );
  end

endmodule

bind khovsgol_sf clock_gates_monitor #(.ENTRIES(TRACKER_ENTRIES)) u_clock_gates (.core_clk(core_clk));

`default_nettype wire

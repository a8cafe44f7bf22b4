module sf_snoop_queue #(
  parameter int TRACKER_ENTRIES = 32,
  localparam int ENTRY_BITS = $clog2(TRACKER_ENTRIES)
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       flush,
  input  logic                       scan_en,
  input  logic [2:0]                 slice_id,

  // push at the end of l4
  input  logic                       write,
  input  logic                       push,
  input  logic                       commit,
  input  logic [26:0]                push_line,
  input  logic                       push_kind,
  input  logic [ENTRY_BITS-1:0]      push_entry,

  // output register in the bus port
  input  logic                       snp_free,
  input  logic                       snp_done_seen,
  output logic                       snp_offer,
  output logic [29:0]                snp_load_addr,
  output logic                       snp_load_kind,

  output logic [3:0]                 free_slots,
  output logic [TRACKER_ENTRIES-1:0] entry_done
);

  localparam int DEPTH = 8;

  logic [26:0]           line     [DEPTH];
  logic                  kind     [DEPTH];
  logic [ENTRY_BITS-1:0] entry    [DEPTH];
  logic [2:0]            head;
  logic [2:0]            send;
  logic [2:0]            tail;
  logic [3:0]            count;
  logic [2:0]            tail_base;
  logic [3:0]            count_base;
  logic                  pushed;
  logic                  push_taken;
  logic [DEPTH-1:0]      tail_slot;
  logic [3:0]            sent;
  logic                  snp_load;
  logic                  done;

  // sent snoops wait for done between head and send
  assign snp_offer = (count != sent) & ~flush;
  assign snp_load  = snp_offer & snp_free;
  assign done      = snp_done_seen & (sent != 4'd0);

  assign snp_load_addr = {line[send][26:9], slice_id, line[send][8:0]};
  assign snp_load_kind = kind[send];

  // A push arrives before the outcome of its lookup and is held in a
  // register of its own. It counts from the next cycle on, once commit (the
  // registered outcome) shows that the lookup was not retried, which keeps
  // the late outcome off the pointers.
  assign push_taken = pushed & commit;
  assign tail       = tail_base + 3'(push_taken);
  assign count      = count_base + 4'(push_taken);

  // the tail slot, decoded both ways ahead of the confirmation
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      tail_slot[i] = push_taken ? tail_base + 3'd1 == 3'(i) : tail_base == 3'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      head       <= '0;
      send       <= '0;
      tail_base  <= '0;
      count_base <= '0;
      pushed     <= 1'b0;
      sent       <= '0;
    end else begin
      pushed <= push;
      tail_base <= tail;
      if (snp_load) begin
        send <= send + 3'd1;
      end
      if (done) begin
        head <= head + 3'd1;
      end
      count_base <= count - 4'(done);
      sent <= sent + 4'(snp_load) - 4'(done);
    end
  end

  assign free_slots = 4'(DEPTH) - count;

  // The tail slot takes the fields whenever a push may come. Admission keeps
  // that slot free.
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic                  slot_write;
    logic                  gclk;
    logic [26:0]           stored_line;
    logic                  stored_kind;
    logic [ENTRY_BITS-1:0] stored_entry;

    assign slot_write = write && tail_slot[i];

    sf_clock_gate u_gate (
      .clk        (clk),
      .enable     (slot_write),
      .test_enable(scan_en),
      .gclk       (gclk)
    );

    always_ff @(posedge gclk) begin
      stored_line  <= push_line;
      stored_kind  <= push_kind;
      stored_entry <= push_entry;
    end

    assign line[i]  = stored_line;
    assign kind[i]  = stored_kind;
    assign entry[i] = stored_entry;
  end

  // The entry that caused the oldest taken snoop (a victim, or a read that
  // snooped the other bus) is told at done. A flush needs no report, because
  // the tracker counts every snoop of a bus in reset as done.
  always_comb begin
    entry_done = '0;
    if (done) begin
      entry_done[entry[head]] = 1'b1;
    end
  end

endmodule

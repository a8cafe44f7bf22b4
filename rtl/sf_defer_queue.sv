module sf_defer_queue #(
  parameter int TRACKER_ENTRIES = 32,
  localparam int ENTRY_BITS = $clog2(TRACKER_ENTRIES)
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       flush,
  input  logic                       scan_en,

  // push at the end of l4
  input  logic                       write,
  input  logic                       push,
  input  logic                       commit,
  input  logic [7:0]                 push_did,
  input  logic [1:0]                 push_agent,
  input  logic [TRACKER_ENTRIES-1:0] push_wait,
  input  logic [ENTRY_BITS-1:0]      push_entry,
  input  logic [TRACKER_ENTRIES-1:0] retire,
  input  logic                       retire_any,

  // output register in the bus port
  input  logic                       dfr_free,
  output logic                       dfr_offer,
  output logic [7:0]                 dfr_load_did,
  output logic [1:0]                 dfr_load_agent,
  output logic                       reply_held,
  output logic                       reply_transfer,
  output logic [ENTRY_BITS-1:0]      reply_entry,

  output logic [4:0]                 free_slots,
  output logic [TRACKER_ENTRIES-1:0] flush_free
);

  localparam int DEPTH = 16;

  logic [7:0]                 did    [DEPTH];
  logic [1:0]                 agent  [DEPTH];
  logic [ENTRY_BITS-1:0]      entry  [DEPTH];
  logic [TRACKER_ENTRIES-1:0] waiting[DEPTH];
  logic [DEPTH-1:0]           ripe;
  logic [3:0]                 head;
  logic [3:0]                 tail;
  logic [4:0]                 count;
  logic [3:0]                 tail_base;
  logic [4:0]                 count_base;
  logic                       pushed;
  logic                       push_taken;
  logic [DEPTH-1:0]           tail_slot;
  logic [DEPTH-1:0]           occupied;
  logic                       held;
  logic [3:0]                 load_slot;
  logic                       unsent;
  logic                       eligible;
  logic                       dfr_load;
  logic                       transfer;
  logic                       wait_gclk;

  // the oldest slot stays occupied until its reply leaves the output register
  assign load_slot = head + 4'(held);
  assign unsent    = count > 5'(held);
  assign eligible  = ripe[load_slot] & ~|waiting[load_slot];
  assign dfr_offer = unsent & eligible & ~flush;
  assign dfr_load  = dfr_offer & dfr_free;
  assign transfer  = held & dfr_free;

  assign dfr_load_did   = did[load_slot];
  assign dfr_load_agent = agent[load_slot];

  // the reply in the output register belongs to the head slot
  assign reply_held     = held & ~flush;
  assign reply_transfer = transfer & ~flush;
  assign reply_entry    = entry[head];

  // A push arrives before the outcome of its lookup and is held in a
  // register of its own. It counts from the next cycle on, once commit (the
  // registered outcome) shows that the lookup was not retried, which keeps
  // the late outcome off the pointers.
  assign push_taken = pushed & commit;
  assign tail       = tail_base + 4'(push_taken);
  assign count      = count_base + 5'(push_taken);

  // the tail slot, decoded both ways ahead of the confirmation
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      tail_slot[i] = push_taken ? tail_base + 4'd1 == 4'(i) : tail_base == 4'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      head       <= '0;
      tail_base  <= '0;
      count_base <= '0;
      pushed     <= 1'b0;
      held       <= 1'b0;
    end else begin
      pushed <= push;
      tail_base <= tail;
      if (transfer) begin
        head <= head + 4'd1;
      end
      count_base <= count - 5'(transfer);
      if (dfr_free) begin
        held <= dfr_load;
      end
    end
  end

  assign free_slots = 5'(DEPTH) - count;

  // The tail slot takes the fields whenever a push may come, early in L4.
  // Admission keeps that slot free.

  // a slot ripens at the edge after its push, which keeps a reply at least
  // one cycle behind its own result
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      ripe[i] <= !(write && tail_slot[i]);
    end
  end

  // wait sets
  sf_clock_gate u_wait_gate (
    .clk        (clk),
    .enable     (write | retire_any),
    .test_enable(scan_en),
    .gclk       (wait_gclk)
  );

  always_ff @(posedge wait_gclk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write && tail_slot[i]) begin
        waiting[i] <= push_wait & ~retire;
      end else begin
        waiting[i] <= waiting[i] & ~retire;
      end
    end
  end

  // deferred ids
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic                  slot_write;
    logic                  gclk;
    logic [7:0]            stored_did;
    logic [1:0]            stored_agent;
    logic [ENTRY_BITS-1:0] stored_entry;
    logic [3:0]            offset;

    assign slot_write = write && tail_slot[i];

    sf_clock_gate u_gate (
      .clk        (clk),
      .enable     (slot_write),
      .test_enable(scan_en),
      .gclk       (gclk)
    );

    always_ff @(posedge gclk) begin
      stored_did   <= push_did;
      stored_agent <= push_agent;
      stored_entry <= push_entry;
    end

    assign did[i]      = stored_did;
    assign agent[i]    = stored_agent;
    assign entry[i]    = stored_entry;
    assign offset      = 4'(i) - head;
    assign occupied[i] = {1'b0, offset} < count_base;
  end

  // A bus reset frees the entries of all deferred reads still held, the one
  // in the output register included. The slot of a push confirmed in this
  // cycle is added last.
  always_comb begin
    flush_free = '0;
    if (flush) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (occupied[i]) begin
          flush_free[entry[i]] = 1'b1;
        end
      end
      if (push_taken) begin
        flush_free[entry[tail_base]] = 1'b1;
      end
    end
  end

endmodule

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
  input  logic                       push,
  input  logic [26:0]                push_line,
  input  logic                       push_kind,
  input  logic                       push_backinval,
  input  logic [ENTRY_BITS-1:0]      push_victim,

  // output register in the bus port
  input  logic                       snp_free,
  input  logic                       snp_done_seen,
  output logic                       snp_load,
  output logic [29:0]                snp_load_addr,
  output logic                       snp_load_kind,

  output logic [3:0]                 free_slots,
  output logic [TRACKER_ENTRIES-1:0] backinval_done
);

  localparam int DEPTH = 8;

  logic [26:0]           line     [DEPTH];
  logic                  kind     [DEPTH];
  logic                  backinval[DEPTH];
  logic [ENTRY_BITS-1:0] victim   [DEPTH];
  logic [DEPTH-1:0]      occupied;
  logic [2:0]            head;
  logic [2:0]            send;
  logic [2:0]            tail;
  logic [3:0]            count;
  logic [3:0]            sent;
  logic                  done;

  // sent snoops wait for done between head and send
  assign snp_load = (count != sent) & snp_free & ~flush;
  assign done     = snp_done_seen & (sent != 4'd0);

  assign snp_load_addr = {line[send][26:9], slice_id, line[send][8:0]};
  assign snp_load_kind = kind[send];

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      head  <= '0;
      send  <= '0;
      tail  <= '0;
      count <= '0;
      sent  <= '0;
    end else begin
      if (push) begin
        tail <= tail + 3'd1;
      end
      if (snp_load) begin
        send <= send + 3'd1;
      end
      if (done) begin
        head <= head + 3'd1;
      end
      count <= count + 4'(push) - 4'(done);
      sent  <= sent + 4'(snp_load) - 4'(done);
    end
  end

  assign free_slots = 4'(DEPTH) - count;

  // slots
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic                  write;
    logic                  gclk;
    logic [26:0]           stored_line;
    logic                  stored_kind;
    logic                  stored_backinval;
    logic [ENTRY_BITS-1:0] stored_victim;
    logic [2:0]            offset;

    assign write = push && tail == 3'(i);

    sf_clock_gate u_gate (
      .clk        (clk),
      .enable     (write),
      .test_enable(scan_en),
      .gclk       (gclk)
    );

    always_ff @(posedge gclk) begin
      stored_line      <= push_line;
      stored_kind      <= push_kind;
      stored_backinval <= push_backinval;
      stored_victim    <= push_victim;
    end

    assign line[i]      = stored_line;
    assign kind[i]      = stored_kind;
    assign backinval[i] = stored_backinval;
    assign victim[i]    = stored_victim;
    assign offset       = 3'(i) - head;
    assign occupied[i]  = {1'b0, offset} < count;
  end

  // back-invalidations done
  // a bus reset counts every back-invalidation still held as done, the one
  // pushed at that edge included
  always_comb begin
    backinval_done = '0;
    if (flush) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (occupied[i] && backinval[i]) begin
          backinval_done[victim[i]] = 1'b1;
        end
      end
      if (push && push_backinval) begin
        backinval_done[push_victim] = 1'b1;
      end
    end else if (done && backinval[head]) begin
      backinval_done[victim[head]] = 1'b1;
    end
  end

endmodule

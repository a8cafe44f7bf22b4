module sf_skid_queue (
  input  logic        clk,
  input  logic        flush,
  input  logic        scan_en,

  // port register
  input  logic        port_valid,
  input  logic [29:0] port_addr,
  input  logic [3:0]  port_type,
  input  logic [1:0]  port_agent,
  input  logic [7:0]  port_did,

  // head, to the arbiter
  input  logic        grant,
  output logic        head_valid,
  output logic [29:0] head_addr,
  output logic [3:0]  head_type,
  output logic [1:0]  head_agent,
  output logic [7:0]  head_did,

  output logic        ready_next
);

  localparam int DEPTH = 8;

  typedef struct packed {
    logic [29:0] addr;
    logic [3:0]  kind;
    logic [1:0]  agent;
    logic [7:0]  did;
  } request_t;

  request_t   incoming;
  request_t   entries [DEPTH];
  request_t   head_request;
  logic [2:0] head;
  logic [2:0] tail;
  logic [3:0] count;
  logic       empty;
  logic       push;
  logic       pop;

  assign incoming = {port_addr, port_type, port_agent, port_did};
  assign empty    = count == 4'd0;

  // bypass when empty
  assign pop  = grant & ~empty;
  assign push = port_valid & ~(empty & grant);

  always_ff @(posedge clk) begin
    if (flush) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail + 3'd1;
      end
      if (pop) begin
        head <= head + 3'd1;
      end
      count <= count + 4'(push) - 4'(pop);
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic     write;
    logic     gclk;
    request_t stored;

    assign write = push && tail == 3'(i);

    sf_clock_gate u_gate (
      .clk        (clk),
      .enable     (write),
      .test_enable(scan_en),
      .gclk       (gclk)
    );

    always_ff @(posedge gclk) begin
      stored <= incoming;
    end

    assign entries[i] = stored;
  end

  // head
  assign head_valid   = ~empty | port_valid;
  assign head_request = empty ? incoming : entries[head];
  assign head_addr    = head_request.addr;
  assign head_type    = head_request.kind;
  assign head_agent   = head_request.agent;
  assign head_did     = head_request.did;

  // six leaves room for the two transfers that can still arrive after ready falls
  assign ready_next = count + 4'(port_valid) <= 4'd6;

endmodule

module sf_arbiter (
  input  logic             clk,
  input  logic             rst,

  // queue heads
  input  logic [1:0]       head_valid,
  input  logic [1:0][29:0] head_addr,
  input  logic [1:0][3:0]  head_type,
  input  logic [1:0][1:0]  head_agent,
  input  logic [1:0][7:0]  head_did,
  input  logic [1:0]       bus_reset,
  output logic [1:0]       grant,

  // issue register
  output logic             issue_valid,
  output logic             issue_bus,
  output logic [29:0]      issue_addr,
  output logic [3:0]       issue_type,
  output logic [1:0]       issue_agent,
  output logic [7:0]       issue_did,
  output logic [26:0]      compare_line
);

  logic [1:0]  candidate;
  logic        any;
  logic        choice;
  logic        last;
  logic [29:0] chosen_addr;

  // a bus in reset is being flushed and takes no lookup slot
  assign candidate = head_valid & ~bus_reset;
  assign any       = |candidate;
  assign choice    = (candidate[0] & candidate[1]) ? ~last : candidate[1];
  assign grant[0]  = candidate[0] & ~choice;
  assign grant[1]  = candidate[1] & choice;

  // bus 0 goes first after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      last        <= 1'b1;
    end else begin
      issue_valid <= any;
      if (any) begin
        last <= choice;
      end
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (any) begin
      issue_bus   <= choice;
      issue_addr  <= head_addr[choice];
      issue_type  <= head_type[choice];
      issue_agent <= head_agent[choice];
      issue_did   <= head_did[choice];
    end
  end

  assign chosen_addr = head_addr[choice];

  // A second copy of the line drives the tracker compare alone, so that the
  // compare does not share the fanout of the entry writes and the SRAMs.
  // Both copies are kept, because synthesis merges equal registers.
  (* keep *) always_ff @(posedge clk) begin
    if (any) begin
      compare_line <= {chosen_addr[29:12], chosen_addr[8:0]};
    end
  end

endmodule

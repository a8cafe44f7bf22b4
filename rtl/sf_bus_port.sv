module sf_bus_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset,

  // request
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [29:0] req_addr,
  input  logic [3:0]  req_type,
  input  logic [1:0]  req_agent,
  input  logic [7:0]  req_did,

  // result
  output logic        rsp_valid,
  output logic [7:0]  rsp_did,
  output logic [1:0]  rsp_agent,
  output logic [1:0]  rsp_result,

  // defer reply
  output logic        dfr_valid,
  input  logic        dfr_ready,
  output logic [7:0]  dfr_did,
  output logic [1:0]  dfr_agent,

  // snoop
  output logic        snp_valid,
  input  logic        snp_ready,
  output logic [29:0] snp_addr,
  output logic        snp_kind,
  input  logic        snp_done,

  // port register and channel state, to the core
  output logic        bus_reset,
  output logic        port_valid,
  output logic [29:0] port_addr,
  output logic [3:0]  port_type,
  output logic [1:0]  port_agent,
  output logic [7:0]  port_did,
  output logic        dfr_free,
  output logic        snp_free,
  output logic        snp_done_seen,
  output logic        rsp_on_port,

  // next values from the core
  input  logic        ready_next,
  input  logic        rsp_load,
  input  logic [7:0]  rsp_load_did,
  input  logic [1:0]  rsp_load_agent,
  input  logic [1:0]  rsp_load_result,
  input  logic        dfr_load,
  input  logic [7:0]  dfr_load_did,
  input  logic [1:0]  dfr_load_agent,
  input  logic        snp_load,
  input  logic [29:0] snp_load_addr,
  input  logic        snp_load_kind
);

  logic clear;

  sf_reset_sync u_reset_sync (
    .clk     (clk),
    .rst_n_in(rst_n),
    .rst_out (bus_reset)
  );

  // a core reset stops new results, but a defer reply or snoop already in
  // its output register is held until the bus takes it, as valid/ready requires
  assign clear = bus_reset | core_reset;

  // request port
  always_ff @(posedge clk) begin
    if (clear) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= req_valid & req_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid && req_ready) begin
      port_addr  <= req_addr;
      port_type  <= req_type;
      port_agent <= req_agent;
      port_did   <= req_did;
    end
  end

  // result
  always_ff @(posedge clk) begin
    if (rsp_load && !clear) begin
      rsp_valid  <= 1'b1;
      rsp_did    <= rsp_load_did;
      rsp_agent  <= rsp_load_agent;
      rsp_result <= rsp_load_result;
    end else begin
      rsp_valid  <= 1'b0;
      rsp_did    <= '0;
      rsp_agent  <= '0;
      rsp_result <= '0;
    end
  end

  assign rsp_on_port = rsp_valid;

  // defer reply
  assign dfr_free = ~dfr_valid | dfr_ready;

  always_ff @(posedge clk) begin
    if (bus_reset) begin
      dfr_valid <= 1'b0;
      dfr_did   <= '0;
      dfr_agent <= '0;
    end else if (dfr_free) begin
      if (dfr_load) begin
        dfr_valid <= 1'b1;
        dfr_did   <= dfr_load_did;
        dfr_agent <= dfr_load_agent;
      end else begin
        dfr_valid <= 1'b0;
        dfr_did   <= '0;
        dfr_agent <= '0;
      end
    end
  end

  // snoop
  assign snp_free = ~snp_valid | snp_ready;

  always_ff @(posedge clk) begin
    if (bus_reset) begin
      snp_valid <= 1'b0;
      snp_addr  <= '0;
      snp_kind  <= 1'b0;
    end else if (snp_free) begin
      if (snp_load) begin
        snp_valid <= 1'b1;
        snp_addr  <= snp_load_addr;
        snp_kind  <= snp_load_kind;
      end else begin
        snp_valid <= 1'b0;
        snp_addr  <= '0;
        snp_kind  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      snp_done_seen <= 1'b0;
    end else begin
      snp_done_seen <= snp_done;
    end
  end

endmodule

module sf_reg_cfg (
  input  logic        clk,
  input  logic        rst_n,

  // register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // handshake with the register file
  output logic        port_up,
  output logic        req_level,
  output logic        we,
  output logic [7:0]  addr,
  output logic [31:0] wdata,
  input  logic        ack_level,
  input  logic [31:0] rdata
);

  logic       cfg_reset;
  logic       ack_sync;
  logic       start;
  logic       answer;
  logic [2:0] settle;

  sf_reset_sync u_reset_sync (
    .clk     (clk),
    .rst_n_in(rst_n),
    .rst_out (cfg_reset)
  );

  sf_sync_bit u_ack_sync (
    .clk(clk),
    .d  (ack_level),
    .q  (ack_sync)
  );

  // The synchronizer's own output, so that it is low before rst_cfg_n can
  // rise and rises after req_level has been cleared.
  assign port_up = ~cfg_reset;

  // after a cfg reset, wait four cycles before a new request: an access cut
  // short by the reset can still raise its acknowledge up to three cycles
  // after req_level fell, and that acknowledge must be seen and dropped first
  always_ff @(posedge clk) begin
    if (cfg_reset) begin
      settle <= 3'd0;
    end else if (!settle[2]) begin
      settle <= settle + 3'd1;
    end
  end

  // a new request waits until the core has dropped its previous acknowledge
  assign start  = reg_req & ~req_level & ~reg_ack & ~ack_sync & settle[2];
  assign answer = req_level & ack_sync;

  always_ff @(posedge clk) begin
    if (cfg_reset) begin
      req_level <= 1'b0;
    end else if (start) begin
      req_level <= 1'b1;
    end else if (answer) begin
      req_level <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      we    <= reg_we;
      addr  <= reg_addr;
      wdata <= reg_wdata;
    end
  end

  // no acknowledge once the host has dropped its request, as it does when
  // rst_cfg_n cuts an access short; rdata stays stable until reg_req falls
  always_ff @(posedge clk) begin
    if (cfg_reset) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else if (answer && reg_req) begin
      reg_ack   <= 1'b1;
      reg_rdata <= rdata;
    end else if (!reg_req) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end
  end

endmodule

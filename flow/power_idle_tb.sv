`timescale 1ns/1ps

module power_idle_tb;

  localparam real CORE_PERIOD = 8.47;
  localparam real CFG_PERIOD = 40.0;

  logic core_clk = 0;
  logic fsb0_clk = 0;
  logic fsb1_clk = 0;
  logic cfg_clk = 0;
  logic rst_core_n = 0;
  logic rst_fsb0_n = 0;
  logic rst_fsb1_n = 0;
  logic rst_cfg_n = 0;

  wire        fsb0_req_ready;
  wire        fsb0_rsp_valid;
  wire [7:0]  fsb0_rsp_did;
  wire [1:0]  fsb0_rsp_agent;
  wire [1:0]  fsb0_rsp_result;
  wire        fsb0_dfr_valid;
  wire [7:0]  fsb0_dfr_did;
  wire [1:0]  fsb0_dfr_agent;
  wire        fsb0_snp_valid;
  wire [29:0] fsb0_snp_addr;
  wire        fsb0_snp_kind;
  wire        fsb1_req_ready;
  wire        fsb1_rsp_valid;
  wire [7:0]  fsb1_rsp_did;
  wire [1:0]  fsb1_rsp_agent;
  wire [1:0]  fsb1_rsp_result;
  wire        fsb1_dfr_valid;
  wire [7:0]  fsb1_dfr_did;
  wire [1:0]  fsb1_dfr_agent;
  wire        fsb1_snp_valid;
  wire [29:0] fsb1_snp_addr;
  wire        fsb1_snp_kind;
  wire        err_uncorrectable;
  wire [31:0] bist_rdata;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0]  scan_out;

  khovsgol_sf dut (
    .core_clk          (core_clk),
    .fsb0_clk          (fsb0_clk),
    .fsb1_clk          (fsb1_clk),
    .cfg_clk           (cfg_clk),
    .rst_core_n        (rst_core_n),
    .rst_fsb0_n        (rst_fsb0_n),
    .rst_fsb1_n        (rst_fsb1_n),
    .rst_cfg_n         (rst_cfg_n),
    .fsb0_req_valid    (1'b0),
    .fsb0_req_ready    (fsb0_req_ready),
    .fsb0_req_addr     (30'd0),
    .fsb0_req_type     (4'd0),
    .fsb0_req_agent    (2'd0),
    .fsb0_req_did      (8'd0),
    .fsb0_rsp_valid    (fsb0_rsp_valid),
    .fsb0_rsp_did      (fsb0_rsp_did),
    .fsb0_rsp_agent    (fsb0_rsp_agent),
    .fsb0_rsp_result   (fsb0_rsp_result),
    .fsb0_dfr_valid    (fsb0_dfr_valid),
    .fsb0_dfr_ready    (1'b1),
    .fsb0_dfr_did      (fsb0_dfr_did),
    .fsb0_dfr_agent    (fsb0_dfr_agent),
    .fsb0_snp_valid    (fsb0_snp_valid),
    .fsb0_snp_ready    (1'b1),
    .fsb0_snp_addr     (fsb0_snp_addr),
    .fsb0_snp_kind     (fsb0_snp_kind),
    .fsb0_snp_done     (1'b0),
    .fsb1_req_valid    (1'b0),
    .fsb1_req_ready    (fsb1_req_ready),
    .fsb1_req_addr     (30'd0),
    .fsb1_req_type     (4'd0),
    .fsb1_req_agent    (2'd0),
    .fsb1_req_did      (8'd0),
    .fsb1_rsp_valid    (fsb1_rsp_valid),
    .fsb1_rsp_did      (fsb1_rsp_did),
    .fsb1_rsp_agent    (fsb1_rsp_agent),
    .fsb1_rsp_result   (fsb1_rsp_result),
    .fsb1_dfr_valid    (fsb1_dfr_valid),
    .fsb1_dfr_ready    (1'b1),
    .fsb1_dfr_did      (fsb1_dfr_did),
    .fsb1_dfr_agent    (fsb1_dfr_agent),
    .fsb1_snp_valid    (fsb1_snp_valid),
    .fsb1_snp_ready    (1'b1),
    .fsb1_snp_addr     (fsb1_snp_addr),
    .fsb1_snp_kind     (fsb1_snp_kind),
    .fsb1_snp_done     (1'b0),
    .mem_cpl_valid     (1'b0),
    .mem_cpl_bus       (1'b0),
    .mem_cpl_addr      (30'd0),
    .slice_id          (3'd5),
    .err_uncorrectable (err_uncorrectable),
    .bist_en           (1'b0),
    .bist_sel          (4'd0),
    .bist_we           (1'b0),
    .bist_re           (1'b0),
    .bist_addr         (9'd0),
    .bist_wdata        (32'd0),
    .bist_rdata        (bist_rdata),
    .reg_req           (1'b0),
    .reg_we            (1'b0),
    .reg_addr          (8'd0),
    .reg_wdata         (32'd0),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .scan_en           (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out)
  );

  // clocks
  real bus_offset = 0.9;
  real cfg_phase = 3.1;
  int window = 1000;
  int settle = 32;
  string vcd = "idle.vcd";

  initial begin
    void'($value$plusargs("bus_offset=%f", bus_offset));
    void'($value$plusargs("cfg_phase=%f", cfg_phase));
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("settle=%d", settle));
    void'($value$plusargs("vcd=%s", vcd));
  end

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  always @(core_clk) begin
    fsb0_clk <= #(bus_offset) core_clk;
    fsb1_clk <= #(bus_offset) core_clk;
  end

  initial begin
    #(cfg_phase);
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  // outputs that must stay low once idle
  wire busy_output = fsb0_rsp_valid | fsb0_dfr_valid | fsb0_snp_valid | fsb1_rsp_valid | fsb1_dfr_valid |
                     fsb1_snp_valid | reg_ack | err_uncorrectable;

  int cycles = 0;
  int ready_cycle = -1;
  int started = 0;
  int offences = 0;
  real window_start;

  always @(posedge core_clk) cycles++;

  always @(posedge core_clk) begin
    if (started && busy_output !== 1'b0) begin
      if (offences < 4)
        $display("output active in the window at %0.3f ns", $realtime);
      offences++;
    end
  end

  initial begin
    // resets held over several cycles of the slowest clock
    repeat (4) @(posedge cfg_clk);
    @(negedge core_clk);
    rst_core_n = 1;
    rst_fsb0_n = 1;
    rst_fsb1_n = 1;
    @(negedge cfg_clk);
    rst_cfg_n = 1;
    $display("resets released at core cycle %0d", cycles);

    // the initialization sweep takes 512 cycles, so both ready outputs rise
    // after about 515; 2,000 cycles without them is a failure
    fork
      begin
        wait (fsb0_req_ready === 1'b1 && fsb1_req_ready === 1'b1);
        ready_cycle = cycles;
      end
      begin
        repeat (2000) @(posedge core_clk);
      end
    join_any
    disable fork;
    if (ready_cycle < 0) begin
      $display("fsb0_req_ready %b, fsb1_req_ready %b after 2000 cycles", fsb0_req_ready, fsb1_req_ready);
      $display("IDLE FAIL");
      $finish;
    end
    $display("both buses ready at core cycle %0d", ready_cycle);

    repeat (settle) @(posedge core_clk);
    @(negedge core_clk);
    window_start = $realtime;
    started = 1;
    $dumpfile(vcd);
    $dumpvars(0, dut);
    $display("window from %0.3f ns, %0d core cycles", window_start, window);
    #(window * CORE_PERIOD);
    $dumpflush;
    $display("window to %0.3f ns", $realtime);
    if (offences != 0) begin
      $display("%0d core edges with an active output in the window", offences);
      $display("IDLE FAIL");
    end else begin
      $display("IDLE PASS");
    end
    $finish;
  end

endmodule

`timescale 1ns / 1ps

module powerup_tb;

  parameter int TRACKER_ENTRIES = 32;

  localparam real CORE_PERIOD_NS = 8.47;
  localparam real FSB0_OFFSET_NS = 0.3;
  localparam real FSB1_OFFSET_NS = 1.5;
  localparam real CFG_PERIOD_NS = 40.0;
  localparam real CFG_PHASE_NS = 13.0;
  localparam real INPUT_DELAY_NS = 1.0;
  localparam int BUS_RESET_CYCLES = 6;
  localparam int SWEEP_TIMEOUT = 1000;
  localparam int ACK_TIMEOUT = 40;
  localparam int MAX_PRINTED = 4;

  // End the run before 16.093 us, where a cfg_clk edge first falls on a core_clk edge.
  localparam real TIME_LIMIT_NS = 15000.0;

  localparam logic [7:0] ID_VERSION = 8'h05;
  localparam logic [31:0] ID_VALUE = {16'h5346, 8'(TRACKER_ENTRIES), ID_VERSION};

  logic core_clk = 0;
  logic fsb0_clk = 0;
  logic fsb1_clk = 0;
  logic cfg_clk = 0;
  logic rst_core_n = 0;
  logic rst_fsb0_n = 0;
  logic rst_fsb1_n = 0;
  logic rst_cfg_n = 0;

  logic        reg_req = 0;
  logic        reg_we = 0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;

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

  // a synthesized netlist has its entry count built in
`ifdef NETLIST
  khovsgol_sf dut (
`else
  khovsgol_sf #(.TRACKER_ENTRIES(TRACKER_ENTRIES)) dut (
`endif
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
    .slice_id          (3'd0),
    .err_uncorrectable (err_uncorrectable),
    .bist_en           (1'b0),
    .bist_sel          (4'd0),
    .bist_we           (1'b0),
    .bist_re           (1'b0),
    .bist_addr         (9'd0),
    .bist_wdata        (32'd0),
    .bist_rdata        (bist_rdata),
    .reg_req           (reg_req),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .scan_en           (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out)
  );

  // clocks

  initial forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(FSB0_OFFSET_NS);
    forever #(CORE_PERIOD_NS / 2.0) fsb0_clk = ~fsb0_clk;
  end

  initial begin
    #(FSB1_OFFSET_NS);
    forever #(CORE_PERIOD_NS / 2.0) fsb1_clk = ~fsb1_clk;
  end

  initial begin
    #(CFG_PHASE_NS) cfg_clk = 1'b1;
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // verdict

  int failures = 0;
  int samples = 0;

  task automatic fail(string reason);
    $display("%s", reason);
    failures++;
  endtask

  task automatic finish_run;
    $display("powerup: TRACKER_ENTRIES %0d, %0d output samples, %0d failures", TRACKER_ENTRIES, samples, failures);
    if (failures == 0 && samples > 0)
      $display("POWERUP PASS");
    else
      $display("POWERUP FAIL");
    $finish;
  endtask

  initial begin
    #(TIME_LIMIT_NS);
    fail($sformatf("time limit of %0.0f ns reached", TIME_LIMIT_NS));
    finish_run();
  end

  // outputs known after the sweep

  wire [9:0] control = {reg_ack, err_uncorrectable,
                        fsb0_rsp_valid, fsb0_dfr_valid, fsb0_snp_valid, fsb0_req_ready,
                        fsb1_rsp_valid, fsb1_dfr_valid, fsb1_snp_valid, fsb1_req_ready};

  function automatic string control_name(int i);
    case (i)
      9: return "reg_ack";
      8: return "err_uncorrectable";
      7: return "fsb0_rsp_valid";
      6: return "fsb0_dfr_valid";
      5: return "fsb0_snp_valid";
      4: return "fsb0_req_ready";
      3: return "fsb1_rsp_valid";
      2: return "fsb1_dfr_valid";
      1: return "fsb1_snp_valid";
      default: return "fsb1_req_ready";
    endcase
  endfunction

  bit watching = 0;
  int unknown [10];

  task automatic sample(string clock);
    for (int i = 0; i < 10; i++) begin
      if ($isunknown(control[i])) begin
        if (unknown[i] < MAX_PRINTED)
          fail($sformatf("output %s = %b at %0.3f ns (%s)", control_name(i), control[i], $realtime, clock));
        else
          failures++;
        unknown[i]++;
      end
    end
    samples++;
  endtask

  always @(negedge core_clk) if (watching) sample("core_clk");
  always @(negedge cfg_clk) if (watching) sample("cfg_clk");

  // register port host

  bit port_broken = 0;

  task automatic wait_ack(logic level, string what, output bit seen);
    int cycles;
    bit lost;
    cycles = 0;
    seen = 0;
    lost = 0;
    while (!seen && !lost && cycles < ACK_TIMEOUT) begin
      @(posedge cfg_clk);
      #(INPUT_DELAY_NS);
      cycles++;
      if ($isunknown(reg_ack))
        lost = 1;
      else if (reg_ack === level)
        seen = 1;
    end
    if (lost)
      fail($sformatf("register port: reg_ack = %b at %0.3f ns while waiting for %s", reg_ack, $realtime, what));
    else if (!seen)
      fail($sformatf("register port: no %s within %0d cfg_clk cycles, at %0.3f ns", what, ACK_TIMEOUT, $realtime));
  endtask

  task automatic register_access(logic write, logic [7:0] address, logic [31:0] data, output logic [31:0] value,
                                 output bit acked, output bit done);
    value = 'x;
    done = 0;
    @(posedge cfg_clk);
    #(INPUT_DELAY_NS);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    wait_ack(1'b1, "reg_ack", acked);

    if (acked) begin
      value = reg_rdata;
      reg_req = 1'b0;
      reg_we = 1'b0;
      reg_addr = '0;
      reg_wdata = '0;
      wait_ack(1'b0, "release of reg_ack", done);
    end
  endtask

  task automatic check_read(string name, logic [7:0] address, logic [31:0] expected);
    logic [31:0] value;
    bit acked;
    bit done;
    if (!port_broken) begin
      register_access(1'b0, address, '0, value, acked, done);
      if (!acked)
        fail($sformatf("register 0x%02h %s not read", address, name));
      else if ($isunknown(value))
        fail($sformatf("register 0x%02h %s read %08h with unknown bits, expected %08h, at %0.3f ns", address, name,
                       value, expected, $realtime));
      else if (value !== expected)
        fail($sformatf("register 0x%02h %s read %08h, expected %08h, at %0.3f ns", address, name, value, expected,
                       $realtime));
      port_broken = !done;
    end
  endtask

  task automatic write_register(string name, logic [7:0] address, logic [31:0] data);
    logic [31:0] value;
    bit acked;
    bit done;
    if (!port_broken) begin
      register_access(1'b1, address, data, value, acked, done);
      if (!done) fail($sformatf("register 0x%02h %s not written", address, name));
      port_broken = !done;
    end
  endtask

  // resets, core first and register port last

  initial begin
    repeat (2) @(posedge core_clk);
    #(INPUT_DELAY_NS) rst_core_n = 1'b1;
  end

  initial begin
    repeat (BUS_RESET_CYCLES) @(posedge fsb0_clk);
    #(INPUT_DELAY_NS) rst_fsb0_n = 1'b1;
  end

  initial begin
    repeat (BUS_RESET_CYCLES) @(posedge fsb1_clk);
    #(INPUT_DELAY_NS) rst_fsb1_n = 1'b1;
  end

  initial begin
    repeat (2) @(posedge cfg_clk);
    #(INPUT_DELAY_NS) rst_cfg_n = 1'b1;
  end

  // reset values and one write

  initial begin
    int cycles;

    cycles = 0;
    wait (rst_core_n && rst_fsb0_n && rst_fsb1_n && rst_cfg_n);
    while (!(fsb0_req_ready === 1'b1 && fsb1_req_ready === 1'b1)) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > SWEEP_TIMEOUT) begin
        fail($sformatf("fsb0_req_ready = %b, fsb1_req_ready = %b after %0d core_clk cycles", fsb0_req_ready,
                       fsb1_req_ready, SWEEP_TIMEOUT));
        finish_run();
      end
    end
    $display("powerup: request ports ready at %0.3f ns", $realtime);
    watching = 1;

    check_read("ID", 8'h00, ID_VALUE);
    check_read("WAY_ENABLE", 8'h04, 32'h0000_00ff);
    check_read("TRACKER_LIMIT", 8'h08, 32'(TRACKER_ENTRIES));
    check_read("ECC_CORRECTED", 8'h0c, 32'h0);
    check_read("ECC_UNCORRECTABLE", 8'h10, 32'h0);
    check_read("STATUS", 8'h14, 32'h0);

    write_register("WAY_ENABLE", 8'h04, 32'h0000_005a);
    check_read("WAY_ENABLE", 8'h04, 32'h0000_005a);

    repeat (4) @(posedge cfg_clk);
    finish_run();
  end

endmodule

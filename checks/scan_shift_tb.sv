`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;

  logic core_clk = 0;
  logic fsb0_clk = 0;
  logic fsb1_clk = 0;
  logic cfg_clk = 0;
  logic [7:0] scan_in = '0;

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
    .rst_core_n        (1'b1),
    .rst_fsb0_n        (1'b1),
    .rst_fsb1_n        (1'b1),
    .rst_cfg_n         (1'b1),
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
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // one test clock, each clock port at its own delay behind it
  logic test_clk = 0;
  real core_delay = 0.0;
  real cfg_delay = 0.0;
  real fsb0_delay = 0.5;
  real fsb1_delay = 1.5;

  always #(PERIOD / 2) test_clk = ~test_clk;

  always @(test_clk) begin
    core_clk <= #(core_delay) test_clk;
    cfg_clk <= #(cfg_delay) test_clk;
    fsb0_clk <= #(fsb0_delay) test_clk;
    fsb1_clk <= #(fsb1_delay) test_clk;
  end

  int chains;
  int source [8];
  int length [8];
  int invert [8];
  int compared [8];
  int mismatches [8];
  logic [7:0] history [$];
  int cycles = 0;
  int seed = 7;
  int value;

  task automatic compare(int edge_number);
    int first;
    logic [7:0] word;
    logic expected;

    for (int i = 0; i < chains; i++) begin
      first = edge_number - length[i] + 1;
      if (first < 0) continue;
      word = history[first];
      expected = word[source[i]] ^ invert[i][0];
      compared[i]++;
      if (scan_out[i] !== expected) begin
        if (mismatches[i] < 4)
          $display("chain %0d: scan_out[%0d] = %b after edge %0d, expected bit %0d of scan_in[%0d], %b",
                   i, i, scan_out[i], edge_number, first, source[i], expected);
        mismatches[i]++;
      end
    end
  endtask

  initial begin
    bit complete;
    bit failed;

    complete = $value$plusargs("chains=%d", chains) && chains > 0 && chains <= 8;

    void'($value$plusargs("core_delay=%f", core_delay));
    void'($value$plusargs("cfg_delay=%f", cfg_delay));
    void'($value$plusargs("fsb0_delay=%f", fsb0_delay));
    void'($value$plusargs("fsb1_delay=%f", fsb1_delay));
    for (int i = 0; i < chains; i++) begin
      complete &= $value$plusargs($sformatf("source%0d=%%d", i), value);
      source[i] = value;
      complete &= $value$plusargs($sformatf("length%0d=%%d", i), value);
      length[i] = value;
      complete &= $value$plusargs($sformatf("invert%0d=%%d", i), value);
      invert[i] = value;
      cycles = length[i] > cycles ? length[i] : cycles;
    end
    if (!complete) begin
      $display("chain description missing from the plusargs");
      $display("SCAN FAIL");
      $finish;
    end

    // fill every chain, then shift another 256 bits through it
    cycles += 256;
    for (int edge_number = 0; edge_number <= cycles; edge_number++) begin
      if (edge_number > 0) begin
        @(negedge test_clk);
        compare(edge_number - 1);
      end
      value = $random(seed);
      scan_in = value[7:0];
      history.push_back(value[7:0]);
    end

    for (int i = 0; i < chains; i++) begin
      $display("chain %0d: scan_in[%0d] to scan_out[%0d], %0d flops, %0d bits compared, %0d wrong",
               i, source[i], i, length[i], compared[i], mismatches[i]);
      failed |= mismatches[i] != 0 || compared[i] < 256;
    end
    if (failed)
      $display("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule

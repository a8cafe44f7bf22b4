`timescale 1ns/1ps

module xprop_tb;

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

  // the bus clocks run in phase with core_clk, as a zero-delay simulation needs
  always #4.235 begin
    core_clk = ~core_clk;
    fsb0_clk = ~fsb0_clk;
    fsb1_clk = ~fsb1_clk;
  end

  always #20 cfg_clk = ~cfg_clk;

  wire [17:0] control = {fsb0_req_ready, fsb0_rsp_valid, fsb0_dfr_valid, fsb0_snp_valid,
                         fsb1_req_ready, fsb1_rsp_valid, fsb1_dfr_valid, fsb1_snp_valid,
                         reg_ack, err_uncorrectable, scan_out};

  function automatic string name_of(int i);
    case (i)
      0: return "fsb0_req_ready";
      1: return "fsb0_rsp_valid";
      2: return "fsb0_dfr_valid";
      3: return "fsb0_snp_valid";
      4: return "fsb1_req_ready";
      5: return "fsb1_rsp_valid";
      6: return "fsb1_dfr_valid";
      7: return "fsb1_snp_valid";
      8: return "reg_ack";
      9: return "err_uncorrectable";
      default: return $sformatf("scan_out[%0d]", 17 - i);
    endcase
  endfunction

  int unknown = 0;
  int samples = 0;
  bit checking = 0;
  bit ready_seen = 0;

  task automatic sample(string clock);
    for (int i = 0; i < 18; i++) begin
      if (control[17 - i] !== 1'b0 && control[17 - i] !== 1'b1) begin
        if (unknown < 20)
          $display("unknown %s = %b at %0.3f ns (%s)", name_of(i), control[17 - i], $realtime, clock);
        unknown++;
      end
    end
    samples++;
  endtask

  always @(negedge core_clk) if (checking) sample("core_clk");
  always @(negedge cfg_clk) if (checking) sample("cfg_clk");
  always @(negedge core_clk) if (checking && fsb0_req_ready === 1'b1 && fsb1_req_ready === 1'b1) ready_seen = 1;

  // resets held for eight cycles of cfg_clk, released on each clock's own edge
  initial begin
    repeat (8) @(posedge cfg_clk);
    fork
      @(posedge core_clk) rst_core_n <= 1;
      @(posedge fsb0_clk) rst_fsb0_n <= 1;
      @(posedge fsb1_clk) rst_fsb1_n <= 1;
      @(posedge cfg_clk) rst_cfg_n <= 1;
    join

    // synchronizers and the first cycles out of reset settle first
    repeat (4) @(posedge cfg_clk);
    checking = 1;

    // past the initialization sweep of 512 core cycles
    repeat (700) @(posedge core_clk);
    checking = 0;

    $display("xprop: %0d samples, %0d unknown control outputs, request ports ready %s",
             samples, unknown, ready_seen ? "yes" : "no");
    if (unknown == 0 && samples > 0 && ready_seen)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end

endmodule

`timescale 1ns / 1ps

// resets released, then no request, completion, register or BIST access
module clock_gates_idle;

  real period_ns = 8.47;
  real cfg_period_ns = 40.0;
  real cfg_offset_ns = 13.7;
  int  reset_edges = 16;
  int  idle_edges = 4000;
  int  edge_count = 0;

  logic core_clk = 0;
  logic fsb0_clk = 0;
  logic fsb1_clk = 0;
  logic cfg_clk = 0;
  logic rst_core_n = 0;
  logic rst_fsb0_n = 0;
  logic rst_fsb1_n = 0;
  logic rst_cfg_n = 0;

  logic        fsb0_req_ready;
  logic        fsb0_rsp_valid;
  logic [7:0]  fsb0_rsp_did;
  logic [1:0]  fsb0_rsp_agent;
  logic [1:0]  fsb0_rsp_result;
  logic        fsb0_dfr_valid;
  logic [7:0]  fsb0_dfr_did;
  logic [1:0]  fsb0_dfr_agent;
  logic        fsb0_snp_valid;
  logic [29:0] fsb0_snp_addr;
  logic        fsb0_snp_kind;
  logic        fsb1_req_ready;
  logic        fsb1_rsp_valid;
  logic [7:0]  fsb1_rsp_did;
  logic [1:0]  fsb1_rsp_agent;
  logic [1:0]  fsb1_rsp_result;
  logic        fsb1_dfr_valid;
  logic [7:0]  fsb1_dfr_did;
  logic [1:0]  fsb1_dfr_agent;
  logic        fsb1_snp_valid;
  logic [29:0] fsb1_snp_addr;
  logic        fsb1_snp_kind;
  logic        err_uncorrectable;
  logic [31:0] bist_rdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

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
    .slice_id          (3'd0),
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

  // The bus clocks rise with core_clk, as in the testbench, because a zero
  // delay simulation of an offset bus clock takes core data an edge early.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("idle_edges=%d", idle_edges));
    fork
      forever begin
        #(period_ns / 2.0);
        core_clk = ~core_clk;
        fsb0_clk = core_clk;
        fsb1_clk = core_clk;
      end
      begin
        #(cfg_offset_ns);
        forever #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
      end
    join
  end

  // resets
  initial begin
    repeat (3) @(posedge cfg_clk);
    #1.0;
    rst_cfg_n = 1'b1;
  end

  always @(posedge core_clk) begin
    edge_count++;
    if (edge_count == reset_edges) begin
      #0.3;
      rst_core_n = 1'b1;
      rst_fsb0_n = 1'b1;
      rst_fsb1_n = 1'b1;
    end
    if (edge_count == reset_edges + idle_edges) begin
      $display("idle: %0d core edges, %0d in reset, ready %b%b", edge_count, reset_edges, fsb0_req_ready,
               fsb1_req_ready);
      // both readies high show that the resets and the sweep have ended
      if (fsb0_req_ready === 1'b1 && fsb1_req_ready === 1'b1) $display("IDLE END");
      else $display("IDLE NOT READY");
      $finish;
    end
  end

endmodule

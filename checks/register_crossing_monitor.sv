// The port takes core_rdata at a cfg_clk edge with no synchronizer, and the
// constraints give that path one core period. Every such edge must come at
// least that long after core_rdata last changed, and every answered request
// must have been made exactly once by the core.
module register_crossing_monitor (
  input logic        cfg_clk,
  input logic        core_clk,
  input logic        start,
  input logic        take,
  input logic        access,
  input logic [31:0] core_rdata
);

  real period_ns = 8.47;
  realtime changed_at = -1.0e9;
  realtime closest = 1.0e9;
  int samples = 0;
  int changes = 0;
  int violations = 0;
  int accesses = 0;
  int repeated = 0;
  bit answered = 0;

  initial void'($value$plusargs("period_ns=%f", period_ns));

  // with the time assignment alone, the simulator ran this block at no change of
  // core_rdata; with the count it runs at each change
  always @(core_rdata) begin
    changed_at = $realtime;
    changes++;
  end

  always @(posedge core_clk) begin
    if (access === 1'b1) accesses++;
  end

  task automatic judge_request();
    if (answered && accesses != 1) begin
      repeated++;
      $display("register crossing: the core made an answered request %0d times, request ended at %0.3f ns",
               accesses, $realtime);
    end
  endtask

  always @(posedge cfg_clk) begin
    if (start === 1'b1) begin
      judge_request();
      accesses = 0;
      answered = 0;
    end
    if (take === 1'b1) begin
      answered = 1;
      samples++;
      if ($realtime - changed_at < closest) closest = $realtime - changed_at;
      if ($realtime - changed_at < period_ns) begin
        violations++;
        $display("register crossing: core_rdata changed %0.3f ns before the cfg_clk edge at %0.3f ns that takes %08h",
                 $realtime - changed_at, $realtime, core_rdata);
      end
    end
  end

  final begin
    judge_request();
    $display("register crossing: samples %0d violations %0d repeated %0d closest %0.3f ns changes %0d", samples,
             violations, repeated, samples ? closest : 0.0, changes);
  end

endmodule

bind khovsgol_sf register_crossing_monitor u_register_crossing (
  .cfg_clk   (cfg_clk),
  .core_clk  (core_clk),
  .start     (u_reg_cfg.start),
  .take      (u_reg_cfg.answer && reg_req),
  .access    (u_regfile.access),
  .core_rdata(core_rdata)
);

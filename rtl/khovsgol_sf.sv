module khovsgol_sf #(
  parameter int TRACKER_ENTRIES = 32
) (
  // clocks and resets
  input  logic        core_clk,
  input  logic        fsb0_clk,
  input  logic        fsb1_clk,
  input  logic        cfg_clk,
  input  logic        rst_core_n,
  input  logic        rst_fsb0_n,
  input  logic        rst_fsb1_n,
  input  logic        rst_cfg_n,

  // bus 0
  input  logic        fsb0_req_valid,
  output logic        fsb0_req_ready,
  input  logic [29:0] fsb0_req_addr,
  input  logic [3:0]  fsb0_req_type,
  input  logic [1:0]  fsb0_req_agent,
  input  logic [7:0]  fsb0_req_did,
  output logic        fsb0_rsp_valid,
  output logic [7:0]  fsb0_rsp_did,
  output logic [1:0]  fsb0_rsp_agent,
  output logic [1:0]  fsb0_rsp_result,
  output logic        fsb0_dfr_valid,
  input  logic        fsb0_dfr_ready,
  output logic [7:0]  fsb0_dfr_did,
  output logic [1:0]  fsb0_dfr_agent,
  output logic        fsb0_snp_valid,
  input  logic        fsb0_snp_ready,
  output logic [29:0] fsb0_snp_addr,
  output logic        fsb0_snp_kind,
  input  logic        fsb0_snp_done,

  // bus 1
  input  logic        fsb1_req_valid,
  output logic        fsb1_req_ready,
  input  logic [29:0] fsb1_req_addr,
  input  logic [3:0]  fsb1_req_type,
  input  logic [1:0]  fsb1_req_agent,
  input  logic [7:0]  fsb1_req_did,
  output logic        fsb1_rsp_valid,
  output logic [7:0]  fsb1_rsp_did,
  output logic [1:0]  fsb1_rsp_agent,
  output logic [1:0]  fsb1_rsp_result,
  output logic        fsb1_dfr_valid,
  input  logic        fsb1_dfr_ready,
  output logic [7:0]  fsb1_dfr_did,
  output logic [1:0]  fsb1_dfr_agent,
  output logic        fsb1_snp_valid,
  input  logic        fsb1_snp_ready,
  output logic [29:0] fsb1_snp_addr,
  output logic        fsb1_snp_kind,
  input  logic        fsb1_snp_done,

  // memory completion, strap and error
  input  logic        mem_cpl_valid,
  input  logic        mem_cpl_bus,
  input  logic [29:0] mem_cpl_addr,
  input  logic [2:0]  slice_id,
  output logic        err_uncorrectable,

  // sram bist
  input  logic        bist_en,
  input  logic [3:0]  bist_sel,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  output logic [31:0] bist_rdata,

  // register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // scan
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import sf_pkg::*;

  localparam int ENTRY_BITS = $clog2(TRACKER_ENTRIES);

  // resets
  logic       core_reset;
  logic [1:0] bus_reset;

  sf_reset_sync u_core_reset (
    .clk      (core_clk),
    .rst_n_in (rst_core_n),
    .rst_out  (core_reset)
  );

  // bus ports
  logic [1:0]       port_valid;
  logic [1:0][29:0] port_addr;
  logic [1:0][3:0]  port_type;
  logic [1:0][1:0]  port_agent;
  logic [1:0][7:0]  port_did;
  logic [1:0]       dfr_free;
  logic [1:0]       snp_free;
  logic [1:0]       snp_done_seen;
  logic [1:0]       ready_next;
  logic [1:0]       rsp_load;
  logic [7:0]       rsp_did;
  logic [1:0]       rsp_agent;
  logic [1:0]       rsp_result;
  logic [1:0]       dfr_offer;
  logic [1:0][7:0]  dfr_load_did;
  logic [1:0][1:0]  dfr_load_agent;
  logic [1:0]       snp_offer;
  logic [1:0][29:0] snp_load_addr;
  logic [1:0]       snp_load_kind;
  logic [1:0]       dfr_port_load;
  logic [1:0]       snp_port_load;

  // No new defer reply or snoop leaves while the core is in reset. A port
  // loads its output register only when that register is free, so the
  // queues offer without the late ready of the bus.
  assign dfr_port_load = dfr_offer & {2{!core_reset}};
  assign snp_port_load = snp_offer & {2{!core_reset}};

  sf_bus_port u_bus0 (
    .clk             (fsb0_clk),
    .rst_n           (rst_fsb0_n),
    .core_reset      (core_reset),
    .req_valid       (fsb0_req_valid),
    .req_ready       (fsb0_req_ready),
    .req_addr        (fsb0_req_addr),
    .req_type        (fsb0_req_type),
    .req_agent       (fsb0_req_agent),
    .req_did         (fsb0_req_did),
    .rsp_valid       (fsb0_rsp_valid),
    .rsp_did         (fsb0_rsp_did),
    .rsp_agent       (fsb0_rsp_agent),
    .rsp_result      (fsb0_rsp_result),
    .dfr_valid       (fsb0_dfr_valid),
    .dfr_ready       (fsb0_dfr_ready),
    .dfr_did         (fsb0_dfr_did),
    .dfr_agent       (fsb0_dfr_agent),
    .snp_valid       (fsb0_snp_valid),
    .snp_ready       (fsb0_snp_ready),
    .snp_addr        (fsb0_snp_addr),
    .snp_kind        (fsb0_snp_kind),
    .snp_done        (fsb0_snp_done),
    .bus_reset       (bus_reset[0]),
    .port_valid      (port_valid[0]),
    .port_addr       (port_addr[0]),
    .port_type       (port_type[0]),
    .port_agent      (port_agent[0]),
    .port_did        (port_did[0]),
    .dfr_free        (dfr_free[0]),
    .snp_free        (snp_free[0]),
    .snp_done_seen   (snp_done_seen[0]),
    .rsp_on_port     (),
    .ready_next      (ready_next[0]),
    .rsp_load        (rsp_load[0]),
    .rsp_load_did    (rsp_did),
    .rsp_load_agent  (rsp_agent),
    .rsp_load_result (rsp_result),
    .dfr_load        (dfr_port_load[0]),
    .dfr_load_did    (dfr_load_did[0]),
    .dfr_load_agent  (dfr_load_agent[0]),
    .snp_load        (snp_port_load[0]),
    .snp_load_addr   (snp_load_addr[0]),
    .snp_load_kind   (snp_load_kind[0])
  );

  sf_bus_port u_bus1 (
    .clk             (fsb1_clk),
    .rst_n           (rst_fsb1_n),
    .core_reset      (core_reset),
    .req_valid       (fsb1_req_valid),
    .req_ready       (fsb1_req_ready),
    .req_addr        (fsb1_req_addr),
    .req_type        (fsb1_req_type),
    .req_agent       (fsb1_req_agent),
    .req_did         (fsb1_req_did),
    .rsp_valid       (fsb1_rsp_valid),
    .rsp_did         (fsb1_rsp_did),
    .rsp_agent       (fsb1_rsp_agent),
    .rsp_result      (fsb1_rsp_result),
    .dfr_valid       (fsb1_dfr_valid),
    .dfr_ready       (fsb1_dfr_ready),
    .dfr_did         (fsb1_dfr_did),
    .dfr_agent       (fsb1_dfr_agent),
    .snp_valid       (fsb1_snp_valid),
    .snp_ready       (fsb1_snp_ready),
    .snp_addr        (fsb1_snp_addr),
    .snp_kind        (fsb1_snp_kind),
    .snp_done        (fsb1_snp_done),
    .bus_reset       (bus_reset[1]),
    .port_valid      (port_valid[1]),
    .port_addr       (port_addr[1]),
    .port_type       (port_type[1]),
    .port_agent      (port_agent[1]),
    .port_did        (port_did[1]),
    .dfr_free        (dfr_free[1]),
    .snp_free        (snp_free[1]),
    .snp_done_seen   (snp_done_seen[1]),
    .rsp_on_port     (),
    .ready_next      (ready_next[1]),
    .rsp_load        (rsp_load[1]),
    .rsp_load_did    (rsp_did),
    .rsp_load_agent  (rsp_agent),
    .rsp_load_result (rsp_result),
    .dfr_load        (dfr_port_load[1]),
    .dfr_load_did    (dfr_load_did[1]),
    .dfr_load_agent  (dfr_load_agent[1]),
    .snp_load        (snp_port_load[1]),
    .snp_load_addr   (snp_load_addr[1]),
    .snp_load_kind   (snp_load_kind[1])
  );

  // skid queues and arbiter
  logic [1:0]       head_valid;
  logic [1:0][29:0] head_addr;
  logic [1:0][3:0]  head_type;
  logic [1:0][1:0]  head_agent;
  logic [1:0][7:0]  head_did;
  logic [1:0]       grant;
  logic [1:0]       skid_ready;
  logic             sweep_busy;
  logic             bist_active;

  for (genvar b = 0; b < 2; b++) begin : g_skid
    sf_skid_queue u_skid (
      .clk        (core_clk),
      .flush      (core_reset || bus_reset[b]),
      .scan_en    (scan_en),
      .port_valid (port_valid[b]),
      .port_addr  (port_addr[b]),
      .port_type  (port_type[b]),
      .port_agent (port_agent[b]),
      .port_did   (port_did[b]),
      .grant      (grant[b]),
      .head_valid (head_valid[b]),
      .head_addr  (head_addr[b]),
      .head_type  (head_type[b]),
      .head_agent (head_agent[b]),
      .head_did   (head_did[b]),
      .ready_next (skid_ready[b])
    );

    assign ready_next[b] = skid_ready[b] && !core_reset && !sweep_busy && !bist_active && !bus_reset[b];
  end

  logic        issue_valid;
  logic        issue_bus;
  logic [29:0] issue_addr;
  logic [3:0]  issue_type;
  logic [1:0]  issue_agent;
  logic [7:0]  issue_did;
  logic [26:0] compare_line;

  sf_arbiter u_arbiter (
    .clk          (core_clk),
    .rst          (core_reset),
    .head_valid   (head_valid),
    .head_addr    (head_addr),
    .head_type    (head_type),
    .head_agent   (head_agent),
    .head_did     (head_did),
    .bus_reset    (bus_reset),
    .grant        (grant),
    .issue_valid  (issue_valid),
    .issue_bus    (issue_bus),
    .issue_addr   (issue_addr),
    .issue_type   (issue_type),
    .issue_agent  (issue_agent),
    .issue_did    (issue_did),
    .compare_line (compare_line)
  );

  // register file
  logic [7:0]  way_enable;
  logic [7:0]  way_enable_next;
  logic [5:0]  tracker_limit;
  logic [3:0]  corrected_count;
  logic [3:0]  uncorrectable_count;
  logic        uncorrectable_seen;
  logic [5:0]  tracker_in_use;
  logic        cfg_port_up;
  logic        cfg_req_level;
  logic        cfg_we;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        core_ack_level;
  logic [31:0] core_rdata;

  sf_reg_cfg u_reg_cfg (
    .clk       (cfg_clk),
    .rst_n     (rst_cfg_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .port_up   (cfg_port_up),
    .req_level (cfg_req_level),
    .we        (cfg_we),
    .addr      (cfg_addr),
    .wdata     (cfg_wdata),
    .ack_level (core_ack_level),
    .rdata     (core_rdata)
  );

  sf_regfile #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_regfile (
    .clk                 (core_clk),
    .rst                 (core_reset),
    .scan_en             (scan_en),
    .rst_cfg_n           (rst_cfg_n),
    .port_up             (cfg_port_up),
    .req_level           (cfg_req_level),
    .we                  (cfg_we),
    .addr                (cfg_addr),
    .wdata               (cfg_wdata),
    .ack_level           (core_ack_level),
    .rdata               (core_rdata),
    .way_enable          (way_enable),
    .way_enable_next     (way_enable_next),
    .tracker_limit       (tracker_limit),
    .err_uncorrectable   (err_uncorrectable),
    .corrected_count     (corrected_count),
    .uncorrectable_count (uncorrectable_count),
    .uncorrectable_seen  (uncorrectable_seen),
    .tracker_in_use      (tracker_in_use),
    .sweep_busy          (sweep_busy)
  );

  // initialization sweep
  logic                sweep_write;
  logic [SET_BITS-1:0] sweep_address;

  sf_init_sweep u_sweep (
    .clk   (core_clk),
    .rst   (core_reset),
    .busy  (sweep_busy),
    .write (sweep_write),
    .addr  (sweep_address)
  );

  // tracker
  logic                       l4_admitted;
  logic                       l4_refused;
  logic [3:2]                 younger_refused;
  logic                       l1_victim_met;
  logic                       l4_deferred;
  logic                       l4_cancelled;
  logic [ENTRY_BITS-1:0]      l4_entry;
  logic [TRACKER_ENTRIES-1:0] l4_wait;
  logic                       l4_retry;
  logic                       cross_snoop;
  logic [SET_BITS-1:0]        l3_set;
  logic [TAG_BITS-1:0]        merged_victim_tag;
  logic [TAG_BITS-1:0]        forwarded_victim_tag;
  logic                       victim_forwarded;
  logic [LINE_BITS-1:0]       victim_write_line;
  logic                       victim_hit;
  logic [ENTRY_BITS-1:0]      victim_entry;
  logic                       victim_candidate;
  logic [1:0]                 victim_present;
  logic [1:0]                 reply_held;
  logic [1:0]                 reply_transfer;
  logic [ENTRY_BITS-1:0]      reply_entry [2];
  logic [TRACKER_ENTRIES-1:0] snoop_done [2];
  logic [TRACKER_ENTRIES-1:0] drop_release;
  logic [TRACKER_ENTRIES-1:0] flush_release [2];
  logic [TRACKER_ENTRIES-1:0] retire;
  logic                       retire_any;
  logic [4:0]                 defer_free [2];
  logic [3:0]                 snoop_free [2];

  sf_tracker #(
    .ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk                  (core_clk),
    .rst                  (core_reset),
    .scan_en              (scan_en),
    .bus_reset            (bus_reset),
    .issue_valid          (issue_valid),
    .issue_bus            (issue_bus),
    .issue_type           (issue_type),
    .issue_line           ({issue_addr[29:12], issue_addr[8:0]}),
    .compare_line         (compare_line),
    .tracker_limit        (tracker_limit),
    .defer_free           (defer_free),
    .snoop_free           (snoop_free),
    .l4_admitted          (l4_admitted),
    .l4_refused           (l4_refused),
    .younger_refused      (younger_refused),
    .l1_victim_met        (l1_victim_met),
    .l4_deferred          (l4_deferred),
    .l4_cancelled         (l4_cancelled),
    .l4_entry             (l4_entry),
    .l4_wait              (l4_wait),
    .l4_retry             (l4_retry),
    .cross_snoop          (cross_snoop),
    .l3_set               (l3_set),
    .merged_victim_tag    (merged_victim_tag),
    .forwarded_victim_tag (forwarded_victim_tag),
    .victim_forwarded     (victim_forwarded),
    .victim_write_line    (victim_write_line),
    .victim_hit           (victim_hit),
    .victim_entry         (victim_entry),
    .victim_candidate     (victim_candidate),
    .victim_present       (victim_present),
    .mem_cpl_valid        (mem_cpl_valid),
    .mem_cpl_bus          (mem_cpl_bus),
    .mem_cpl_line         ({mem_cpl_addr[29:12], mem_cpl_addr[8:0]}),
    .reply_held           (reply_held),
    .reply_transfer       (reply_transfer),
    .reply_entry          (reply_entry),
    .snoop_done           (snoop_done),
    .drop_release         (drop_release),
    .flush_release        (flush_release),
    .retire               (retire),
    .retire_any           (retire_any),
    .in_use               (tracker_in_use)
  );

  // filter ways and pseudo-LRU
  logic [2:0]                     merge_select;
  logic                           forward;
  logic [DATA_BITS-1:0]           l3_words [WAYS];
  logic [DATA_BITS-1:0]           merged_words [WAYS];
  logic [DATA_BITS-1:0]           forward_words [WAYS];
  logic [WAYS-1:0]                corrected;
  logic [WAYS-1:0]                uncorrectable;
  logic [PLRU_BITS-1:0]           l3_tree;
  logic                           plru_error;
  logic [WAYS-1:0]                update_way;
  logic [DATA_BITS-1:0]           update_word;
  logic [WAYS-1:0]                update_write;
  logic [PLRU_BITS-1:0]           update_tree;
  logic                           plru_write;
  logic [SET_BITS-1:0]            update_set;
  logic                           update_valid;
  logic [WAYS-1:0][WORD_BITS-1:0] way_read_word;
  logic [15:0]                    plru_read_word;
  logic [WAYS:0]                  sram_bist_read;
  logic [WAYS:0]                  sram_bist_write;
  logic [SET_BITS-1:0]            sram_bist_addr;
  logic [WORD_BITS-1:0]           sram_bist_data;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [WORD_BITS-1:0] read_data;
    logic                 write_enable;
    logic [SET_BITS-1:0]  write_address;
    logic [WORD_BITS-1:0] write_data;

    sf_sram_way u_sram (
      .clk             (core_clk),
      .read_en         (issue_valid),
      .read_addr       (issue_addr[SET_BITS-1:0]),
      .read_data       (read_data),
      .write_en        (write_enable),
      .write_addr      (write_address),
      .write_data      (write_data),
      .bist_en         (bist_active),
      .bist_read_en    (sram_bist_read[w]),
      .bist_write_en   (sram_bist_write[w]),
      .bist_addr       (sram_bist_addr),
      .bist_write_data (sram_bist_data)
    );

    sf_way_slice u_slice (
      .clk           (core_clk),
      .rst           (core_reset),
      .read_data     (read_data),
      .read_word     (way_read_word[w]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .merge_select  (merge_select),
      .l3_word       (l3_words[w]),
      .forward       (forward),
      .merged_word   (merged_words[w]),
      .update_data   (forward_words[w]),
      .corrected     (corrected[w]),
      .uncorrectable (uncorrectable[w]),
      .update        (update_way[w]),
      .update_word   (update_word),
      .update_write  (update_write[w]),
      .update_set    (update_set),
      .update_valid  (update_valid),
      .sweep_write   (sweep_write),
      .sweep_address (sweep_address)
    );
  end

  logic [15:0]         plru_read_data;
  logic                plru_write_enable;
  logic [SET_BITS-1:0] plru_write_address;
  logic [15:0]         plru_write_data;

  sf_sram_plru u_plru_sram (
    .clk             (core_clk),
    .read_en         (issue_valid),
    .read_addr       (issue_addr[SET_BITS-1:0]),
    .read_data       (plru_read_data),
    .write_en        (plru_write_enable),
    .write_addr      (plru_write_address),
    .write_data      (plru_write_data),
    .bist_en         (bist_active),
    .bist_read_en    (sram_bist_read[WAYS]),
    .bist_write_en   (sram_bist_write[WAYS]),
    .bist_addr       (sram_bist_addr),
    .bist_write_data (sram_bist_data[15:0])
  );

  sf_plru_slice u_plru_slice (
    .clk           (core_clk),
    .rst           (core_reset),
    .read_data     (plru_read_data),
    .read_word     (plru_read_word),
    .write_enable  (plru_write_enable),
    .write_address (plru_write_address),
    .write_data    (plru_write_data),
    .merge_select  (merge_select),
    .l3_tree       (l3_tree),
    .parity_error  (plru_error),
    .update_tree   (update_tree),
    .update_write  (plru_write),
    .update_set    (update_set),
    .update_valid  (update_valid),
    .sweep_write   (sweep_write),
    .sweep_address (sweep_address)
  );

  // bist access
  sf_bist_access u_bist (
    .clk             (core_clk),
    .rst             (core_reset),
    .bist_en         (bist_en),
    .bist_sel        (bist_sel),
    .bist_we         (bist_we),
    .bist_re         (bist_re),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bist_rdata      (bist_rdata),
    .bist_active     (bist_active),
    .sram_read_en    (sram_bist_read),
    .sram_write_en   (sram_bist_write),
    .sram_addr       (sram_bist_addr),
    .sram_write_data (sram_bist_data),
    .way_read_data   (way_read_word),
    .plru_read_data  (plru_read_word)
  );

  // decision
  logic                  snoop_write;
  logic [1:0]            snoop_push;
  logic [LINE_BITS-1:0]  snoop_line;
  logic                  snoop_kind;
  logic [ENTRY_BITS-1:0] snoop_entry;
  logic [1:0]            defer_write;
  logic [1:0]            defer_push;
  logic [7:0]            defer_did;
  logic [1:0]            defer_agent;

  sf_decision #(
    .ENTRIES (TRACKER_ENTRIES)
  ) u_decision (
    .clk                  (core_clk),
    .rst                  (core_reset),
    .bus_reset            (bus_reset),
    .way_enable           (way_enable),
    .way_enable_next      (way_enable_next),
    .issue_valid          (issue_valid),
    .issue_bus            (issue_bus),
    .issue_type           (issue_type),
    .issue_line           ({issue_addr[29:12], issue_addr[8:0]}),
    .issue_agent          (issue_agent),
    .issue_did            (issue_did),
    .merge_select         (merge_select),
    .forward              (forward),
    .l3_words             (l3_words),
    .l3_tree              (l3_tree),
    .merged_words         (merged_words),
    .forward_words        (forward_words),
    .corrected            (corrected),
    .uncorrectable        (uncorrectable),
    .plru_error           (plru_error),
    .l4_admitted          (l4_admitted),
    .l4_refused           (l4_refused),
    .younger_refused      (younger_refused),
    .l1_victim_met        (l1_victim_met),
    .l4_deferred          (l4_deferred),
    .l4_cancelled         (l4_cancelled),
    .l4_entry             (l4_entry),
    .l4_retry             (l4_retry),
    .cross_snoop          (cross_snoop),
    .l3_set               (l3_set),
    .merged_victim_tag    (merged_victim_tag),
    .forwarded_victim_tag (forwarded_victim_tag),
    .victim_forwarded     (victim_forwarded),
    .victim_write_line    (victim_write_line),
    .victim_hit           (victim_hit),
    .victim_entry         (victim_entry),
    .victim_candidate     (victim_candidate),
    .victim_present       (victim_present),
    .drop_release         (drop_release),
    .update_way           (update_way),
    .update_word          (update_word),
    .update_write         (update_write),
    .update_tree          (update_tree),
    .plru_write           (plru_write),
    .update_set           (update_set),
    .update_valid         (update_valid),
    .rsp_load             (rsp_load),
    .rsp_did              (rsp_did),
    .rsp_agent            (rsp_agent),
    .rsp_result           (rsp_result),
    .snoop_write          (snoop_write),
    .snoop_push           (snoop_push),
    .snoop_line           (snoop_line),
    .snoop_kind           (snoop_kind),
    .snoop_entry          (snoop_entry),
    .defer_write          (defer_write),
    .defer_push           (defer_push),
    .defer_did            (defer_did),
    .defer_agent          (defer_agent),
    .corrected_count      (corrected_count),
    .uncorrectable_count  (uncorrectable_count),
    .uncorrectable_seen   (uncorrectable_seen)
  );

  // defer-reply and snoop queues
  for (genvar b = 0; b < 2; b++) begin : g_queue
    sf_defer_queue #(
      .TRACKER_ENTRIES (TRACKER_ENTRIES)
    ) u_defer (
      .clk            (core_clk),
      .rst            (core_reset),
      .flush          (bus_reset[b]),
      .scan_en        (scan_en),
      .write          (defer_write[b]),
      .push           (defer_push[b]),
      .commit         (update_valid),
      .push_did       (defer_did),
      .push_agent     (defer_agent),
      .push_wait      (l4_wait),
      .push_entry     (l4_entry),
      .retire         (retire),
      .retire_any     (retire_any),
      .dfr_free       (dfr_free[b]),
      .dfr_offer      (dfr_offer[b]),
      .dfr_load_did   (dfr_load_did[b]),
      .dfr_load_agent (dfr_load_agent[b]),
      .reply_held     (reply_held[b]),
      .reply_transfer (reply_transfer[b]),
      .reply_entry    (reply_entry[b]),
      .free_slots     (defer_free[b]),
      .flush_free     (flush_release[b])
    );

    sf_snoop_queue #(
      .TRACKER_ENTRIES (TRACKER_ENTRIES)
    ) u_snoop (
      .clk            (core_clk),
      .rst            (core_reset),
      .flush          (bus_reset[b]),
      .scan_en        (scan_en),
      .slice_id       (slice_id),
      .write          (snoop_write),
      .push           (snoop_push[b]),
      .commit         (update_valid),
      .push_line      (snoop_line),
      .push_kind      (snoop_kind),
      .push_entry     (snoop_entry),
      .snp_free       (snp_free[b]),
      .snp_done_seen  (snp_done_seen[b]),
      .snp_offer      (snp_offer[b]),
      .snp_load_addr  (snp_load_addr[b]),
      .snp_load_kind  (snp_load_kind[b]),
      .free_slots     (snoop_free[b]),
      .entry_done     (snoop_done[b])
    );
  end

  // scan chains are stitched in the flow
  assign scan_out = '0;

endmodule

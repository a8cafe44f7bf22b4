module sf_regfile #(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        rst_cfg_n,

  // handshake with the register port
  input  logic        port_up,
  input  logic        req_level,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic        ack_level,
  output logic [31:0] rdata,

  // controls
  output logic [7:0]  way_enable,
  output logic [7:0]  way_enable_next,
  output logic [5:0]  tracker_limit,
  output logic        err_uncorrectable,

  // status
  input  logic [3:0]  corrected_count,
  input  logic [3:0]  uncorrectable_count,
  input  logic        uncorrectable_seen,
  input  logic [5:0]  tracker_in_use,
  input  logic        sweep_busy
);

  localparam logic [5:0] ADDR_ID                = 6'h00;
  localparam logic [5:0] ADDR_WAY_ENABLE        = 6'h01;
  localparam logic [5:0] ADDR_TRACKER_LIMIT     = 6'h02;
  localparam logic [5:0] ADDR_ECC_CORRECTED     = 6'h03;
  localparam logic [5:0] ADDR_ECC_UNCORRECTABLE = 6'h04;
  localparam logic [5:0] ADDR_STATUS            = 6'h05;

  localparam logic [31:0] ID_VALUE = {16'h5346, 8'(TRACKER_ENTRIES), 8'h05};

  logic        req_sync;
  logic        port_reset;
  logic        port_up_sync;
  logic        hold;
  logic        access;
  logic        write;
  logic [5:0]  word;
  logic        write_way_enable;
  logic        write_tracker_limit;
  logic        clear_corrected;
  logic        clear_uncorrectable;
  logic        clear_sticky;
  logic        clear_corrected_seen;
  logic        corrected_seen;
  logic [5:0]  limit_written;
  logic [15:0] corrected_base;
  logic [15:0] uncorrectable_base;
  logic [16:0] corrected_sum;
  logic [16:0] uncorrectable_sum;
  logic [15:0] corrected;
  logic [15:0] uncorrectable;
  logic [31:0] read_value;
  logic        way_gclk;
  logic        limit_gclk;
  logic        corrected_gclk;
  logic        uncorrectable_gclk;
  logic        rdata_gclk;

  sf_sync_bit u_req_sync (
    .clk(clk),
    .d  (req_level),
    .q  (req_sync)
  );

  // The handshake is held while the core is in reset, while rst_cfg_n is
  // low and until the port's own reset has ended, because the port's flops
  // keep their power-up values until that reset has acted, which can be
  // long after the core has left reset. A request that meets the hold is
  // made when it ends.
  sf_reset_sync u_port_reset_sync (
    .clk     (clk),
    .rst_n_in(rst_cfg_n),
    .rst_out (port_reset)
  );

  sf_sync_bit u_port_up_sync (
    .clk(clk),
    .d  (port_up),
    .q  (port_up_sync)
  );

  assign hold = rst | port_reset | ~port_up_sync;

  // we, addr and wdata are held by the cfg side while req_level is high
  assign access = req_sync & ~ack_level & ~hold;
  assign write  = access & we;
  assign word   = addr[7:2];

  // A core reset keeps an acknowledge that is already high for as long as
  // the request stays high, so that the port, which may already have caught
  // it, answers it and the access is not made again: rdata then holds from
  // the access until the port has dropped the request. The acknowledge
  // cannot rise during the reset, and the port-side holds clear it.
  always_ff @(posedge clk) begin
    if (port_reset | ~port_up_sync) begin
      ack_level <= 1'b0;
    end else if (rst) begin
      ack_level <= ack_level & req_sync;
    end else begin
      ack_level <= req_sync;
    end
  end

  assign write_way_enable      = write && word == ADDR_WAY_ENABLE;
  assign write_tracker_limit   = write && word == ADDR_TRACKER_LIMIT;
  assign clear_corrected       = write && word == ADDR_ECC_CORRECTED;
  assign clear_uncorrectable   = write && word == ADDR_ECC_UNCORRECTABLE;
  assign clear_sticky          = write && word == ADDR_STATUS && wdata[0];
  assign clear_corrected_seen  = write && word == ADDR_STATUS && wdata[2];

  // way enables
  sf_clock_gate u_way_gate (
    .clk        (clk),
    .enable     (rst | write_way_enable),
    .test_enable(scan_en),
    .gclk       (way_gclk)
  );

  always_ff @(posedge way_gclk) begin
    if (rst) begin
      way_enable <= 8'hFF;
    end else begin
      way_enable <= wdata[7:0];
    end
  end

  // The value after this edge, for the fill choice made a cycle ahead. The
  // reset term is left out, because no lookup that reaches L4 is in flight
  // during a core reset, and it keeps the reset tree off the L3 paths.
  assign way_enable_next = write_way_enable ? wdata[7:0] : way_enable;

  // tracker limit
  sf_clock_gate u_limit_gate (
    .clk        (clk),
    .enable     (rst | write_tracker_limit),
    .test_enable(scan_en),
    .gclk       (limit_gclk)
  );

  always_ff @(posedge limit_gclk) begin
    if (rst) begin
      limit_written <= 6'(TRACKER_ENTRIES);
    end else begin
      limit_written <= wdata[5:0];
    end
  end

  assign tracker_limit = (limit_written > 6'(TRACKER_ENTRIES)) ? 6'(TRACKER_ENTRIES) : limit_written;

  // error counters
  // The counts arrive a cycle after their lookup, so a counter reads as its
  // base plus the count, which gives the same value at the same edge.
  assign corrected_sum     = {1'b0, corrected_base} + 17'(corrected_count);
  assign uncorrectable_sum = {1'b0, uncorrectable_base} + 17'(uncorrectable_count);
  assign corrected         = corrected_sum[16] ? '1 : corrected_sum[15:0];
  assign uncorrectable     = uncorrectable_sum[16] ? '1 : uncorrectable_sum[15:0];

  // a write clears a counter before the errors of its own cycle are added
  sf_clock_gate u_corrected_gate (
    .clk        (clk),
    .enable     (rst | clear_corrected | (|corrected_count)),
    .test_enable(scan_en),
    .gclk       (corrected_gclk)
  );

  always_ff @(posedge corrected_gclk) begin
    if (rst || clear_corrected) begin
      corrected_base <= '0;
    end else begin
      corrected_base <= corrected;
    end
  end

  sf_clock_gate u_uncorrectable_gate (
    .clk        (clk),
    .enable     (rst | clear_uncorrectable | (|uncorrectable_count)),
    .test_enable(scan_en),
    .gclk       (uncorrectable_gclk)
  );

  always_ff @(posedge uncorrectable_gclk) begin
    if (rst || clear_uncorrectable) begin
      uncorrectable_base <= '0;
    end else begin
      uncorrectable_base <= uncorrectable;
    end
  end

  // sticky error, set wins over a clear
  always_ff @(posedge clk) begin
    if (rst) begin
      err_uncorrectable <= 1'b0;
    end else if (uncorrectable_seen) begin
      err_uncorrectable <= 1'b1;
    end else if (clear_sticky) begin
      err_uncorrectable <= 1'b0;
    end
  end

  // sticky corrected error, set wins over a clear
  always_ff @(posedge clk) begin
    if (rst) begin
      corrected_seen <= 1'b0;
    end else if (|corrected_count) begin
      corrected_seen <= 1'b1;
    end else if (clear_corrected_seen) begin
      corrected_seen <= 1'b0;
    end
  end

  // read data
  always_comb begin
    case (word)
      ADDR_ID:                read_value = ID_VALUE;
      ADDR_WAY_ENABLE:        read_value = {24'd0, way_enable};
      ADDR_TRACKER_LIMIT:     read_value = {26'd0, limit_written};
      ADDR_ECC_CORRECTED:     read_value = {16'd0, corrected};
      ADDR_ECC_UNCORRECTABLE: read_value = {16'd0, uncorrectable};
      ADDR_STATUS:            read_value = {18'd0, tracker_in_use, 5'd0, corrected_seen, sweep_busy, err_uncorrectable};
      default:                read_value = '0;
    endcase
  end

  // rdata is loaded by an access alone and a core reset leaves it as it is,
  // so that the port answers a kept acknowledge with the access's word
  sf_clock_gate u_rdata_gate (
    .clk        (clk),
    .enable     (access),
    .test_enable(scan_en),
    .gclk       (rdata_gclk)
  );

  always_ff @(posedge rdata_gclk) begin
    rdata <= read_value;
  end

endmodule

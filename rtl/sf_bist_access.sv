module sf_bist_access (
  input  logic            clk,
  input  logic            rst,

  // bist pins
  input  logic            bist_en,
  input  logic [3:0]      bist_sel,
  input  logic            bist_we,
  input  logic            bist_re,
  input  logic [8:0]      bist_addr,
  input  logic [31:0]     bist_wdata,
  output logic [31:0]     bist_rdata,

  // sram bist ports, 0 to 7 the ways, 8 the pseudo-lru
  output logic            bist_active,
  output logic [8:0]      sram_read_en,
  output logic [8:0]      sram_write_en,
  output logic [8:0]      sram_addr,
  output logic [31:0]     sram_write_data,

  // read registers of the slices
  input  logic [7:0][31:0] way_read_data,
  input  logic [15:0]      plru_read_data
);

  logic [3:0] select;
  logic       read;
  logic       write;
  logic       read_stage1;
  logic       read_stage2;
  logic [3:0] select_stage1;
  logic [3:0] select_stage2;

  // pins, registered at edge k
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_active <= 1'b0;
      read        <= 1'b0;
      write       <= 1'b0;
    end else begin
      bist_active <= bist_en;
      read        <= bist_en & bist_re;
      write       <= bist_en & bist_we;
    end
  end

  always_ff @(posedge clk) begin
    select          <= bist_sel;
    sram_addr       <= bist_addr;
    sram_write_data <= bist_wdata;
  end

  // sram access at edge k+1
  for (genvar i = 0; i < 9; i++) begin : g_select
    assign sram_read_en[i]  = read & (select == 4'(i));
    assign sram_write_en[i] = write & (select == 4'(i));
  end

  // slice read registers at k+2, bist_rdata at k+3
  always_ff @(posedge clk) begin
    if (rst) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else begin
      read_stage1 <= read;
      read_stage2 <= read_stage1;
    end
  end

  always_ff @(posedge clk) begin
    select_stage1 <= select;
    select_stage2 <= select_stage1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_rdata <= '0;
    end else if (read_stage2) begin
      if (select_stage2 < 4'd8) begin
        bist_rdata <= way_read_data[select_stage2[2:0]];
      end else if (select_stage2 == 4'd8) begin
        bist_rdata <= {16'd0, plru_read_data};
      end else begin
        bist_rdata <= '0;
      end
    end
  end

endmodule

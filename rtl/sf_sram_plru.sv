module sf_sram_plru (
  input  logic        clk,

  // function
  input  logic        read_en,
  input  logic [8:0]  read_addr,
  output logic [15:0] read_data,
  input  logic        write_en,
  input  logic [8:0]  write_addr,
  input  logic [15:0] write_data,

  // bist
  input  logic        bist_en,
  input  logic        bist_read_en,
  input  logic        bist_write_en,
  input  logic [8:0]  bist_addr,
  input  logic [15:0] bist_write_data
);

  // port a reads and port b writes, in function and bist alike
  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (read_en),
    .A_WEN      (1'b0),
    .A_REN      (read_en),
    .A_ADDR     (read_addr),
    .A_DIN      ('0),
    .A_DLY      (1'b1),
    .A_DOUT     (read_data),
    .A_BM       ('1),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_en),
    .A_BIST_MEN (bist_read_en),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (bist_read_en),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN ('0),
    .A_BIST_BM  ('1),
    .B_CLK      (clk),
    .B_MEN      (write_en),
    .B_WEN      (write_en),
    .B_REN      (1'b0),
    .B_ADDR     (write_addr),
    .B_DIN      (write_data),
    .B_DLY      (1'b1),
    .B_DOUT     (),
    .B_BM       ('1),
    .B_BIST_CLK (clk),
    .B_BIST_EN  (bist_en),
    .B_BIST_MEN (bist_write_en),
    .B_BIST_WEN (bist_write_en),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR(bist_addr),
    .B_BIST_DIN (bist_write_data),
    .B_BIST_BM  ('1)
  );

endmodule

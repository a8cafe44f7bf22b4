module sf_plru_slice
  import sf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // sram
  input  logic [15:0]          read_data,
  output logic [15:0]          read_word,
  output logic                 write_enable,
  output logic [SET_BITS-1:0]  write_address,
  output logic [15:0]          write_data,

  // L3 merge
  input  logic [2:0]           merge_select,
  output logic [PLRU_BITS-1:0] l3_tree,

  // L4 flag
  output logic                 parity_error,

  // L4 update
  input  logic [PLRU_BITS-1:0] update_tree,
  input  logic                 update_write,
  input  logic [SET_BITS-1:0]  update_set,
  input  logic                 update_valid,

  // initialization sweep
  input  logic                 sweep_write,
  input  logic [SET_BITS-1:0]  sweep_address
);

  always_ff @(posedge clk) begin
    read_word <= read_data;
  end

  // parity check, a bad tree is taken as 0
  logic                 error;
  logic [PLRU_BITS-1:0] image;

  assign error = ^read_word[7:0];
  assign image = error ? '0 : read_word[PLRU_BITS-1:0];

  // merge of older updates
  logic [PLRU_BITS-1:0] update_q;
  logic [PLRU_BITS-1:0] history1;
  logic [PLRU_BITS-1:0] history2;
  logic [PLRU_BITS-1:0] merged;
  logic                 error_q;

  assign merged = merge_select[0] ? update_q
                : merge_select[1] ? history1
                : merge_select[2] ? history2
                : image;

  always_ff @(posedge clk) begin
    error_q <= error && merge_select == 3'b000;
  end

  assign l3_tree = merged;
  assign parity_error = error_q;

  // update register and history
  logic                update_write_q;
  logic [SET_BITS-1:0] update_set_q;

  always_ff @(posedge clk) begin
    update_q <= update_tree;
    update_set_q <= update_set;
    history1 <= update_q;
    history2 <= history1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update_write_q <= 1'b0;
    end else begin
      update_write_q <= update_write;
    end
  end

  // B port
  assign write_enable = sweep_write || (update_write_q && update_valid);
  assign write_address = sweep_write ? sweep_address : update_set_q;
  assign write_data = sweep_write ? '0 : plru_word(update_q);

endmodule

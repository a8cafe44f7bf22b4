module sf_way_slice
  import sf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // sram
  input  logic [WORD_BITS-1:0] read_data,
  output logic [WORD_BITS-1:0] read_word,
  output logic                 write_enable,
  output logic [SET_BITS-1:0]  write_address,
  output logic [WORD_BITS-1:0] write_data,

  // L3 merge
  input  logic [2:0]           merge_select,
  output logic [DATA_BITS-1:0] l3_word,

  // L4 images and flags
  input  logic                 forward,
  output logic [DATA_BITS-1:0] merged_word,
  output logic [DATA_BITS-1:0] update_data,
  output logic                 corrected,
  output logic                 uncorrectable,

  // L4 update
  input  logic                 update,
  input  logic [DATA_BITS-1:0] update_word,
  input  logic                 update_write,
  input  logic [SET_BITS-1:0]  update_set,
  input  logic                 update_valid,

  // initialization sweep
  input  logic                 sweep_write,
  input  logic [SET_BITS-1:0]  sweep_address
);

  // The read register takes DOUT directly, with no enable, because the SRAM
  // clock-to-output leaves no room for logic in front of it.
  always_ff @(posedge clk) begin
    read_word <= read_data;
  end

  // check and correction
  logic [4:0]           syndrome;
  logic                 parity;
  logic                 single_error;
  logic                 double_error;
  logic [DATA_BITS-1:0] fixed;
  logic [DATA_BITS-1:0] image;

  assign syndrome = secded_syndrome(read_word[26:0]);
  assign parity = ^read_word[27:0];
  assign double_error = (!parity && syndrome != 5'd0) || (parity && syndrome > 5'd27);
  assign single_error = parity && !double_error;
  assign fixed = secded_correct(read_word[DATA_BITS-1:0], syndrome);

  // state 3 is taken as OWNED and an uncorrectable word as INVALID
  assign image = double_error ? '0 : {fixed[21], fixed[20] && !fixed[21], fixed[19:0]};

  // merge of older updates
  logic [DATA_BITS-1:0] update_q;
  logic [DATA_BITS-1:0] history1;
  logic [DATA_BITS-1:0] history2;
  logic [DATA_BITS-1:0] merged;
  logic [DATA_BITS-1:0] merged_q;
  logic                 corrected_q;
  logic                 uncorrectable_q;

  assign merged = merge_select[0] ? update_q
                : merge_select[1] ? history1
                : merge_select[2] ? history2
                : image;

  always_ff @(posedge clk) begin
    merged_q <= merged;
    corrected_q <= single_error && merge_select == 3'b000;
    uncorrectable_q <= double_error && merge_select == 3'b000;
  end

  assign l3_word = merged;
  assign merged_word = merged_q;
  assign update_data = update_q;
  assign corrected = corrected_q;
  assign uncorrectable = uncorrectable_q;

  // update register and history
  logic                update_write_q;
  logic [SET_BITS-1:0] update_set_q;

  always_ff @(posedge clk) begin
    if (update) begin
      update_q <= update_word;
    end else if (forward) begin
      update_q <= update_q;
    end else begin
      update_q <= merged_q;
    end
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

  // B port. The write enable is qualified here with the registered outcome
  // of L4, so the late retry decision does not travel to every slice.
  assign write_enable = sweep_write || (update_write_q && update_valid);
  assign write_address = sweep_write ? sweep_address : update_set_q;
  assign write_data = sweep_write ? '0 : way_word(update_q);

endmodule

package sf_pkg;

  // request types
  localparam logic [3:0] TYPE_READ      = 4'd0;
  localparam logic [3:0] TYPE_READ_OWN  = 4'd1;
  localparam logic [3:0] TYPE_WRITEBACK = 4'd2;
  localparam logic [3:0] TYPE_EVICT     = 4'd3;

  // result codes
  localparam logic [1:0] RESULT_GO     = 2'd0;
  localparam logic [1:0] RESULT_SHARED = 2'd1;
  localparam logic [1:0] RESULT_DEFER  = 2'd2;
  localparam logic [1:0] RESULT_RETRY  = 2'd3;

  // filter states
  localparam logic [1:0] STATE_INVALID = 2'd0;
  localparam logic [1:0] STATE_SHARED  = 2'd1;
  localparam logic [1:0] STATE_OWNED   = 2'd2;

  // snoop kinds
  localparam logic SNOOP_SHARE      = 1'b0;
  localparam logic SNOOP_INVALIDATE = 1'b1;

  // filter geometry
  localparam int WAYS       = 8;
  localparam int SET_BITS   = 9;
  localparam int TAG_BITS   = 18;
  localparam int LINE_BITS  = TAG_BITS + SET_BITS;
  localparam int DATA_BITS  = 22;
  localparam int CHECK_BITS = 6;
  localparam int WORD_BITS  = 32;
  localparam int PLRU_BITS  = 7;

  // low bit of the state field in a way word
  localparam int FIELD_STATE = 20;

  typedef struct packed {
    logic [1:0]          state;
    logic [1:0]          present;
    logic [TAG_BITS-1:0] tag;
  } way_data_t;

  // Data bits d0 to d21 take the Hamming positions 3 to 27 that are not
  // powers of two, and the check bits are the XOR of the positions of the
  // data bits that are set.
  function automatic logic [4:0] hamming_bits(input logic [DATA_BITS-1:0] data);
    logic [4:0] check;
    int         d;
    check = '0;
    d = 0;
    for (int position = 3; position < 28; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (data[d]) begin
          check = check ^ 5'(position);
        end
        d = d + 1;
      end
    end
    return check;
  endfunction

  // c4..c0 and the overall parity c5
  function automatic logic [CHECK_BITS-1:0] secded_encode(input logic [DATA_BITS-1:0] data);
    logic [4:0] hamming;
    hamming = hamming_bits(data);
    return {^data ^ ^hamming, hamming};
  endfunction

  function automatic logic [WORD_BITS-1:0] way_word(input logic [DATA_BITS-1:0] data);
    return {4'b0000, secded_encode(data), data};
  endfunction

  function automatic logic [4:0] secded_syndrome(input logic [26:0] word);
    return word[26:22] ^ hamming_bits(word[21:0]);
  endfunction

  // flip the data bit that the syndrome names, if any
  function automatic logic [DATA_BITS-1:0] secded_correct(input logic [DATA_BITS-1:0] data,
                                                          input logic [4:0] syndrome);
    logic [DATA_BITS-1:0] corrected;
    int                   d;
    corrected = data;
    d = 0;
    for (int position = 3; position < 28; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (syndrome == 5'(position)) begin
          corrected[d] = !data[d];
        end
        d = d + 1;
      end
    end
    return corrected;
  endfunction

  // pseudo-LRU word with even parity in bit 7
  function automatic logic [15:0] plru_word(input logic [PLRU_BITS-1:0] tree);
    return {8'h00, ^tree, tree};
  endfunction

endpackage

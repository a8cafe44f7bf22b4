module sf_init_sweep (
  input  logic       clk,
  input  logic       rst,
  output logic       busy,
  output logic       write,
  output logic [8:0] addr
);

  // one set a cycle from the first edge out of reset, 512 in all
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b1;
      addr <= '0;
    end else if (busy) begin
      addr <= addr + 9'd1;
      if (addr == 9'd511) begin
        busy <= 1'b0;
      end
    end
  end

  assign write = busy & ~rst;

endmodule

// ----------------------------------------------------------------------
// fakeram7_2048x39.v: simulation model of the fakeram7_2048x39 macro
// ----------------------------------------------------------------------

// A write replaces the addressed word and the read port returns the word
// held before the edge. The output is unknown after a cycle without ce_in
// or with an unknown address. A write with an unknown enable or address
// spoils the whole array, and a read never does.
module fakeram7_2048x39 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg  [38:0] rd_out;
  input  wire [10:0] addr_in;
  input  wire        we_in;
  input  wire [38:0] wd_in;
  input  wire        clk;
  input  wire        ce_in;

  reg [38:0] memory [0:2047];

  integer index;

  always @(posedge clk)
    if (ce_in) begin
      if (we_in === 1'bx || (we_in && ^addr_in === 1'bx)) begin
        for (index = 0; index < 2048; index = index + 1)
          memory[index] <= {39{1'bx}};
        rd_out <= {39{1'bx}};
      end
      else if (^addr_in === 1'bx) begin
        rd_out <= {39{1'bx}};
      end
      else begin
        if (we_in)
          memory[addr_in] <= wd_in;
        rd_out <= memory[addr_in];
      end
    end
    else
      rd_out <= {39{1'bx}};

endmodule

// ----------------------------------------------------------------------
// enable_cover_free.v  Free 64-bit word in every cycle
// ----------------------------------------------------------------------

// Read with read_verilog -formal, because the SystemVerilog reader has no
// $anyseq and would tie an undriven word to x.
module enable_cover_free (
  output [63:0] value
);

  assign value = $anyseq;

endmodule

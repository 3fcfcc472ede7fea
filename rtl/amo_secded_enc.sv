// ----------------------------------------------------------------------
// amo_secded_enc.sv  SEC-DED check field of one data word
// ----------------------------------------------------------------------

module amo_secded_enc
  import amo_pkg::*;
(
  input  logic [63:0] data,
  output logic [7:0]  check
);

  for (genvar row = 0; row < 8; row++) begin : g_row
    localparam logic [63:0] MASK = secded_row(row);

    assign check[row] = ^(data & MASK);
  end

endmodule

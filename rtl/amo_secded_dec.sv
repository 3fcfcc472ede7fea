// ----------------------------------------------------------------------
// amo_secded_dec.sv  SEC-DED syndrome, correction and error flags
// ----------------------------------------------------------------------

module amo_secded_dec
  import amo_pkg::*;
(
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] corrected,
  output logic        single_error,
  output logic        double_error
);

  // Syndrome
  logic [7:0] syndrome;

  for (genvar row = 0; row < 8; row++) begin : g_row
    localparam logic [63:0] MASK = secded_row(row);

    assign syndrome[row] = check[row] ^ (^(data & MASK));
  end

  // Data bit match
  logic [63:0] flip;

  for (genvar index = 0; index < 64; index++) begin : g_bit
    localparam logic [7:0] COLUMN = secded_column(index);

    assign flip[index] = syndrome == COLUMN;
  end

  // Check bit match
  logic [7:0] check_flip;

  for (genvar row = 0; row < 8; row++) begin : g_check
    assign check_flip[row] = syndrome == 8'(1 << row);
  end

  // Flags
  logic syndrome_zero;

  assign syndrome_zero = syndrome == 8'h00;
  assign single_error = (|flip) | (|check_flip);
  assign double_error = ~syndrome_zero & ~single_error;
  assign corrected = data ^ flip;

endmodule

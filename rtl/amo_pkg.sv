// ----------------------------------------------------------------------
// amo_pkg.sv  Shared encodings, identities and check matrix
// ----------------------------------------------------------------------

package amo_pkg;

  // ======================================================================
  // Operator kinds (op[2:0]; op[3] selects 32-bit halves)
  // ======================================================================
  localparam logic [2:0] OP_ADD  = 3'd0;
  localparam logic [2:0] OP_AND  = 3'd1;
  localparam logic [2:0] OP_OR   = 3'd2;
  localparam logic [2:0] OP_XOR  = 3'd3;
  localparam logic [2:0] OP_SMIN = 3'd4;
  localparam logic [2:0] OP_SMAX = 3'd5;
  localparam logic [2:0] OP_UMIN = 3'd6;
  localparam logic [2:0] OP_UMAX = 3'd7;

  localparam int LANES_DEFAULT = 8;

  // ======================================================================
  // North message types
  // ======================================================================
  localparam logic [1:0] MSG_EVICT        = 2'd0;
  localparam logic [1:0] MSG_PROBE_ACK    = 2'd1;
  localparam logic [1:0] MSG_PROBE_NODATA = 2'd2;
  localparam logic [1:0] MSG_READ_HOME    = 2'd3;

  // ======================================================================
  // Operator identity
  // ======================================================================
  function automatic logic [63:0] amo_identity(input logic [3:0] op);
    logic [63:0] word;
    logic [31:0] half;

    case (op[2:0])
      OP_AND,
      OP_UMIN: begin
        word = 64'hFFFF_FFFF_FFFF_FFFF;
        half = 32'hFFFF_FFFF;
      end
      OP_SMIN: begin
        word = 64'h7FFF_FFFF_FFFF_FFFF;
        half = 32'h7FFF_FFFF;
      end
      OP_SMAX: begin
        word = 64'h8000_0000_0000_0000;
        half = 32'h8000_0000;
      end
      OP_ADD,
      OP_OR,
      OP_XOR,
      OP_UMAX: begin
        word = 64'h0000_0000_0000_0000;
        half = 32'h0000_0000;
      end
    endcase

    return op[3] ? {half, half} : word;
  endfunction

  // ======================================================================
  // SEC-DED check matrix
  // ======================================================================
  // Hsiao (72,64): data bit i < 56 takes the i-th weight-3 byte in ascending
  // order, and bit 56 + k takes 8'h1F rotated left by k, so every row covers 26.
  function automatic logic [7:0] secded_column(input int index);
    logic [7:0] column;
    int         found;
    int         weight;

    column = 8'h00;
    found = 0;

    if (index >= 56) begin
      column = (8'h1F << (index - 56)) | (8'h1F >> (64 - index));
    end
    else begin
      for (int value = 0; value < 256; value++) begin
        weight = 0;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          weight = weight + ((value >> bit_index) & 1);
        end
        if (weight == 3) begin
          if (found == index) begin
            column = 8'(value);
          end
          found = found + 1;
        end
      end
    end

    return column;
  endfunction

  function automatic logic [63:0] secded_row(input logic [2:0] row);
    logic [63:0] mask;
    logic [7:0]  column;

    for (int index = 0; index < 64; index++) begin
      column = secded_column(index);
      mask[index] = column[row];
    end

    return mask;
  endfunction

endpackage

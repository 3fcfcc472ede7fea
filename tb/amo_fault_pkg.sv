// ----------------------------------------------------------------------
// amo_fault_pkg.sv  Stored-word upsets for the SRAM models
// ----------------------------------------------------------------------

package amo_fault_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLOTS = 20;

  // Posted upsets
  string     pattern [SLOTS];
  bit [7:0]  address [SLOTS];
  bit [63:0] mask    [SLOTS];
  bit        armed   [SLOTS];
  int        waiting = 0;
  int        landed  = 0;

  // The macro whose instance name matches the pattern flips the mask's bits of
  // the stored word at its next clock edge, ahead of that edge's access.
  function automatic bit post(string instance_pattern, bit [7:0] word_address, bit [63:0] flips);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!armed[slot]) begin
        pattern[slot] = instance_pattern;
        address[slot] = word_address;
        mask[slot]    = flips;
        armed[slot]   = 1'b1;
        waiting++;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void clear();
    for (int slot = 0; slot < SLOTS; slot++) begin
      pattern[slot] = "";
      address[slot] = 8'd0;
      mask[slot]    = 64'd0;
      armed[slot]   = 1'b0;
    end
    waiting = 0;
    landed  = 0;
  endfunction

endpackage

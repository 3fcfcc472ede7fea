// ----------------------------------------------------------------------
// amo_lane.sv  Merge lane: combines a stored word with an operand
// ----------------------------------------------------------------------

module amo_lane
  import amo_pkg::*;
(
  input  logic [63:0] stored,
  input  logic [63:0] operand,
  input  logic [3:0]  op,
  input  logic [1:0]  half_enable,
  output logic [63:0] result
);

  logic        narrow;
  logic [2:0]  kind;
  logic        signed_compare;
  logic        minimum;
  logic        extreme;

  assign narrow = op[3];
  assign kind = op[2:0];
  assign signed_compare = ~kind[1];
  assign minimum = ~kind[0];
  assign extreme = kind[2];

  // Shared adder
  // A propagate bit between the halves carries into bit 32 for 64-bit adds.
  // For 32-bit adds it is zero, which kills the carry.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [64:0] sum_split;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] sum;

  assign sum_split = {stored[63:32], ~narrow, stored[31:0]} + {operand[63:32], 1'b0, operand[31:0]};
  assign sum = {sum_split[64:33], sum_split[31:0]};

  // Half comparators
  logic low_below;
  logic high_below;
  logic high_equal;
  logic low_signs_differ;
  logic high_signs_differ;

  assign low_below = stored[31:0] < operand[31:0];
  assign high_below = stored[63:32] < operand[63:32];
  assign high_equal = stored[63:32] == operand[63:32];
  assign low_signs_differ = stored[31] ^ operand[31];
  assign high_signs_differ = stored[63] ^ operand[63];

  // Stored below operand, per width
  // A signed compare is the unsigned one inverted when the sign bits differ.
  logic word_below;
  logic low_half_below;
  logic high_half_below;
  logic low_below_final;
  logic high_below_final;

  assign word_below = (high_below | (high_equal & low_below)) ^ (signed_compare & high_signs_differ);
  assign low_half_below = low_below ^ (signed_compare & low_signs_differ);
  assign high_half_below = high_below ^ (signed_compare & high_signs_differ);
  assign low_below_final = narrow ? low_half_below : word_below;
  assign high_below_final = narrow ? high_half_below : word_below;

  // Min and max choice
  logic low_take_operand;
  logic high_take_operand;

  assign low_take_operand = low_below_final ^ minimum;
  assign high_take_operand = high_below_final ^ minimum;

  // Half selects
  logic low_enable;
  logic high_enable;
  logic select_add;
  logic select_and;
  logic select_or;
  logic select_xor;

  assign low_enable = ~narrow | half_enable[0];
  assign high_enable = ~narrow | half_enable[1];
  assign select_add = kind == OP_ADD;
  assign select_and = kind == OP_AND;
  assign select_or = kind == OP_OR;
  assign select_xor = kind == OP_XOR;

  logic low_add;
  logic low_and;
  logic low_or;
  logic low_xor;
  logic low_operand;
  logic low_stored;
  logic high_add;
  logic high_and;
  logic high_or;
  logic high_xor;
  logic high_operand;
  logic high_stored;

  assign low_add = low_enable & select_add;
  assign low_and = low_enable & select_and;
  assign low_or = low_enable & select_or;
  assign low_xor = low_enable & select_xor;
  assign low_operand = low_enable & extreme & low_take_operand;
  assign low_stored = ~low_enable | (extreme & ~low_take_operand);

  assign high_add = high_enable & select_add;
  assign high_and = high_enable & select_and;
  assign high_or = high_enable & select_or;
  assign high_xor = high_enable & select_xor;
  assign high_operand = high_enable & extreme & high_take_operand;
  assign high_stored = ~high_enable | (extreme & ~high_take_operand);

  // Flat result mux
  logic [63:0] pick_add;
  logic [63:0] pick_and;
  logic [63:0] pick_or;
  logic [63:0] pick_xor;
  logic [63:0] pick_operand;
  logic [63:0] pick_stored;

  assign pick_add = {{32{high_add}}, {32{low_add}}};
  assign pick_and = {{32{high_and}}, {32{low_and}}};
  assign pick_or = {{32{high_or}}, {32{low_or}}};
  assign pick_xor = {{32{high_xor}}, {32{low_xor}}};
  assign pick_operand = {{32{high_operand}}, {32{low_operand}}};
  assign pick_stored = {{32{high_stored}}, {32{low_stored}}};

  assign result = (pick_add & sum)
                | (pick_and & stored & operand)
                | (pick_or & (stored | operand))
                | (pick_xor & (stored ^ operand))
                | (pick_operand & operand)
                | (pick_stored & stored);

endmodule

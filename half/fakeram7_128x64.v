// ----------------------------------------------------------------------
// fakeram7_128x64.v  Simulation model of the 128 x 64 SRAM macro
// ----------------------------------------------------------------------

module fakeram7_128x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [6:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] memory [0:127];

  // Upsets posted in amo_fault_pkg
  string  instance_name;
  integer slot;

  initial $sformat(instance_name, "%m");

  // Whole instance name against the pattern, '*' standing for any run of characters
  function automatic bit named(input string pattern);
    integer pattern_position;
    integer name_position;
    integer star;
    integer resume;

    pattern_position = 0;
    name_position = 0;
    star = -1;
    resume = 0;
    named = 1'b1;

    while (named && name_position < instance_name.len()) begin
      if (pattern_position < pattern.len() && pattern.getc(pattern_position) == "*") begin
        star = pattern_position;
        resume = name_position;
        pattern_position = pattern_position + 1;
      end else if (pattern_position < pattern.len() && pattern.getc(pattern_position) == instance_name.getc(name_position)) begin
        pattern_position = pattern_position + 1;
        name_position = name_position + 1;
      end else if (star >= 0) begin
        pattern_position = star + 1;
        resume = resume + 1;
        name_position = resume;
      end else begin
        named = 1'b0;
      end
    end
    while (pattern_position < pattern.len() && pattern.getc(pattern_position) == "*")
      pattern_position = pattern_position + 1;
    named = named && pattern_position == pattern.len();
  endfunction

  // Read before write; an edge without an access leaves the output unknown.
  // An upset lands ahead of the access: a read of the same edge sees it, a
  // write of the same word replaces it.
  always @(posedge clk) begin
    if (amo_fault_pkg::waiting != 0) begin
      for (slot = 0; slot < amo_fault_pkg::SLOTS; slot = slot + 1) begin
        // An upset posted beyond the last word stays armed, and never lands
        if (amo_fault_pkg::armed[slot] && amo_fault_pkg::address[slot] < 8'd128 && named(amo_fault_pkg::pattern[slot])) begin
          memory[amo_fault_pkg::address[slot][6:0]] = memory[amo_fault_pkg::address[slot][6:0]] ^ amo_fault_pkg::mask[slot];
          amo_fault_pkg::armed[slot] = 1'b0;
          amo_fault_pkg::waiting = amo_fault_pkg::waiting - 1;
          amo_fault_pkg::landed = amo_fault_pkg::landed + 1;
        end
      end
    end
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end else begin
      rd_out <= 64'bx;
    end
  end

endmodule

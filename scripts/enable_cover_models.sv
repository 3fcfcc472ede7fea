// ----------------------------------------------------------------------
// enable_cover_models.sv  Clock gate, SRAM and revision models for the proof
// ----------------------------------------------------------------------

// ======================================================================
// Clock gate
// ======================================================================
// Behaves as ICGx1_ASAP7_75t_L. The latch is open while the clock is low
// and holds through the high phase.
module amo_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic latched;

  always_latch begin
    if (!clk) begin
      latched = enable | test_enable;
    end
  end

  assign gated_clk = clk & latched;

endmodule

// ======================================================================
// SRAM macro
// ======================================================================
// The read word is free in every cycle, whatever the macro was last given.
module amo_sram (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  enable_cover_free u_free (
    .value (rdata)
  );

endmodule

// ======================================================================
// Revision cells
// ======================================================================
// The tie cells of the revision number, as the constant that they give
module amo_revision #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] revision
);

  assign revision = VALUE;

endmodule

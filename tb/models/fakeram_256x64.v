// ----------------------------------------------------------------------
// fakeram_256x64.v  Simulation model of the 256 x 64 SRAM macro
// ----------------------------------------------------------------------

module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] memory [0:255];

  // Read before write; an edge without an access leaves the output unknown
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end else begin
      rd_out <= 64'bx;
    end
  end

endmodule

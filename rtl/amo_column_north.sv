// ----------------------------------------------------------------------
// amo_column_north.sv  North slice of a column: home, eviction, outbound
// ----------------------------------------------------------------------

module amo_column_north (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [1:0]  home_load,
  input  logic [63:0] home_line_word,
  output logic [63:0] home_word [2],

  input  logic [1:0]  evict_load,
  input  logic [63:0] forward_word,

  input  logic        outbound_load,
  input  logic        outbound_entry,
  input  logic        outbound_data,
  output logic [63:0] outbound_word
);

  // ======================================================================
  // Home-line registers
  // ======================================================================
  // Loaded straight from the pins. The gate enable is the decoded valid
  // and snapshot index, which keeps the data path to one gate.
  for (genvar entry = 0; entry < 2; entry++) begin : g_home
    logic        home_clock;
    logic [63:0] word;

    amo_clock_gate u_gate_home (
      .clk         (clk),
      .enable      (home_load[entry] | reset),
      .test_enable (scan_en),
      .gated_clk   (home_clock)
    );

    always_ff @(posedge home_clock) begin
      if (reset) begin
        word <= 64'd0;
      end
      else begin
        word <= home_line_word;
      end
    end

    assign home_word[entry] = word;
  end

  // ======================================================================
  // Eviction entries
  // ======================================================================
  logic [63:0] evict_word [2];

  for (genvar entry = 0; entry < 2; entry++) begin : g_evict
    logic        evict_clock;
    logic [63:0] word;

    amo_clock_gate u_gate_evict (
      .clk         (clk),
      .enable      (evict_load[entry] | reset),
      .test_enable (scan_en),
      .gated_clk   (evict_clock)
    );

    always_ff @(posedge evict_clock) begin
      if (reset) begin
        word <= 64'd0;
      end
      else begin
        word <= forward_word;
      end
    end

    assign evict_word[entry] = word;
  end

  // ======================================================================
  // Outbound line slice
  // ======================================================================
  logic outbound_clock;

  amo_clock_gate u_gate_outbound (
    .clk         (clk),
    .enable      (outbound_load | reset),
    .test_enable (scan_en),
    .gated_clk   (outbound_clock)
  );

  // Messages without data carry a zero line
  always_ff @(posedge outbound_clock) begin
    if (reset) begin
      outbound_word <= 64'd0;
    end
    else if (outbound_data) begin
      outbound_word <= evict_word[outbound_entry];
    end
    else begin
      outbound_word <= 64'd0;
    end
  end

endmodule

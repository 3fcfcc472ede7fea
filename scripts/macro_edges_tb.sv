// ----------------------------------------------------------------------
// macro_edges_tb.sv  Clock edges at the macros, by slot kind
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module macro_edges;

  // Slot kinds at t0
  localparam int NONE        = 0;
  localparam int COMBINE     = 1;
  localparam int ALLOCATE    = 2;
  localparam int EVICT       = 3;
  localparam int OP_CHANGE   = 4;
  localparam int READ_HIT    = 5;
  localparam int READ_MISS   = 6;
  localparam int PROBE_HIT   = 7;
  localparam int PROBE_MISS  = 8;
  localparam int UNKNOWN     = 9;

  string file;
  int    out;

  // Rising edges at the macro clock pins
  int data_edges  [16];
  int check_edges [2];
  int tag_edges   [2];

  // Enables of the branch gate and the macro's own gate together
  logic [15:0] data_on;
  logic [1:0]  check_on;
  logic [1:0]  tag_on;

  for (genvar w = 0; w < 8; w++) begin : g_column
    always @(posedge amo_tb.dut.g_word[w].u_data_way0.clk) data_edges[2*w]++;
    always @(posedge amo_tb.dut.g_word[w].u_data_way1.clk) data_edges[2*w+1]++;

    assign data_on[2*w]   = amo_tb.dut.g_word[w].u_gate_column.enable & amo_tb.dut.g_word[w].u_gate_data_way0.enable;
    assign data_on[2*w+1] = amo_tb.dut.g_word[w].u_gate_column.enable & amo_tb.dut.g_word[w].u_gate_data_way1.enable;
  end

  always @(posedge amo_tb.dut.u_check_way0.clk) check_edges[0]++;
  always @(posedge amo_tb.dut.u_check_way1.clk) check_edges[1]++;
  always @(posedge amo_tb.dut.u_tag_way0.clk) tag_edges[0]++;
  always @(posedge amo_tb.dut.u_tag_way1.clk) tag_edges[1]++;

  assign check_on = {2{amo_tb.dut.u_gate_macros.enable}}
                  & {amo_tb.dut.u_gate_check_way1.enable, amo_tb.dut.u_gate_check_way0.enable};
  assign tag_on = {2{amo_tb.dut.u_gate_macros.enable}}
                & {amo_tb.dut.u_gate_tag_way1.enable, amo_tb.dut.u_gate_tag_way0.enable};

  // The operator test uses the looked-up way's operator, so that an
  // update that hits a line of another operator is told from a victim.
  function automatic int slot_kind();
    logic hit;
    logic other_op;
    if (amo_tb.dut.u_race.t0 !== 1'b1)
      return NONE;
    hit = amo_tb.dut.u_tag.lookup_hit;
    other_op = amo_tb.dut.u_tag.lookup_line_op != amo_tb.dut.u_race.a_op;
    if (amo_tb.dut.u_race.a_probe)
      return hit ? PROBE_HIT : PROBE_MISS;
    if (amo_tb.dut.u_race.a_read)
      return hit ? READ_HIT : READ_MISS;
    if (amo_tb.dut.u_tag.lookup_combine && hit && !other_op)
      return COMBINE;
    if (amo_tb.dut.u_tag.lookup_allocate && hit && other_op && amo_tb.dut.u_tag.lookup_evict)
      return OP_CHANGE;
    if (amo_tb.dut.u_tag.lookup_allocate && !hit && amo_tb.dut.u_tag.lookup_evict)
      return EVICT;
    if (amo_tb.dut.u_tag.lookup_allocate && !hit && !amo_tb.dut.u_tag.lookup_evict)
      return ALLOCATE;
    return UNKNOWN;
  endfunction

  // One line for each rising edge of core_clk. The state is sampled an
  // eighth of a period before the edge, after the bench has driven its
  // inputs at the falling edge, and the macro edges an eighth after it.
  initial begin
    int          kind;
    logic        t0;
    logic        t3;
    logic        start;
    logic [15:0] data_mask;
    logic [1:0]  check_mask;
    logic [1:0]  tag_mask;
    int          data_before  [16];
    int          check_before [2];
    int          tag_before   [2];
    logic [15:0] data_seen;
    logic [1:0]  check_seen;
    logic [1:0]  tag_seen;
    realtime     edge_time;

    if (!$value$plusargs("macro_edges_log=%s", file))
      $fatal(1, "macro_edges needs +macro_edges_log=FILE");
    out = $fopen(file, "w");
    if (out == 0)
      $fatal(1, "macro_edges cannot write %s", file);
    $fdisplay(out, "# edge_ns kind t0 t3 start data_seen check_seen tag_seen data_enabled check_enabled tag_enabled");

    wait (amo_tb.started);
    forever begin
      @(negedge amo_tb.core_clk);
      #(amo_tb.core_period * 0.375);
      kind = slot_kind();
      t0 = amo_tb.dut.u_race.t0 === 1'b1;
      t3 = amo_tb.dut.u_race.t3 === 1'b1;
      start = amo_tb.dut.u_race.start === 1'b1;
      data_mask = data_on;
      check_mask = check_on;
      tag_mask = tag_on;
      data_before = data_edges;
      check_before = check_edges;
      tag_before = tag_edges;

      @(posedge amo_tb.core_clk);
      edge_time = $realtime;
      #(amo_tb.core_period * 0.125);
      for (int m = 0; m < 16; m++)
        data_seen[m] = data_edges[m] != data_before[m];
      for (int m = 0; m < 2; m++) begin
        check_seen[m] = check_edges[m] != check_before[m];
        tag_seen[m] = tag_edges[m] != tag_before[m];
      end
      $fdisplay(out, "%0.3f %0d %0d %0d %0d %04h %0d %0d %04h %0d %0d", edge_time, kind, t0, t3, start,
                data_seen, check_seen, tag_seen, data_mask, check_mask, tag_mask);
    end
  end

  final begin
    if (out != 0)
      $fclose(out);
  end

endmodule

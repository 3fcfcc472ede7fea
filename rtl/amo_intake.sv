// ----------------------------------------------------------------------
// amo_intake.sv  Request skid buffer, probe buffer and slot order
// ----------------------------------------------------------------------

module amo_intake (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        active,

  input  logic        south_req_valid,
  output logic        south_req_ready,
  input  logic        south_req_read,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] south_req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0] south_req_operand,
  input  logic [3:0]  south_req_op,
  input  logic [3:0]  south_req_tag,

  input  logic        north_probe_valid,
  output logic        north_probe_ready,
  input  logic [41:0] north_probe_addr,

  output logic        next_valid,
  output logic        next_read,
  output logic        next_probe,
  output logic [41:0] next_line,
  output logic [2:0]  next_word,
  output logic        next_half,
  output logic [63:0] next_operand,
  output logic [3:0]  next_op,
  output logic [3:0]  next_tag,
  input  logic        take,

  output logic        clock_request
);

  // ======================================================================
  // Control state
  // ======================================================================
  logic       request_ready;
  logic       probe_ready;
  logic [1:0] count;
  logic       write_pointer;
  logic       read_pointer;
  logic       probe_valid;
  logic [1:0] probe_ahead;

  logic       request_accept;
  logic       probe_accept;
  logic       probe_first;
  logic       take_probe;
  logic       take_request;
  logic [1:0] count_next;
  logic       probe_valid_next;

  // Ready is forced low by the timed reset, so no transfer lands on an edge
  // at which the buffer is cleared.
  assign south_req_ready = request_ready & ~reset;
  assign north_probe_ready = probe_ready & ~reset;

  assign request_accept = south_req_valid & south_req_ready;
  assign probe_accept = north_probe_valid & north_probe_ready;

  assign probe_first = probe_valid & (probe_ahead == 2'd0);
  assign take_probe = take & probe_first;
  assign take_request = take & ~probe_first;

  assign count_next = count + {1'b0, request_accept} - {1'b0, take_request};
  assign probe_valid_next = probe_accept | (probe_valid & ~take_probe);

  always_ff @(posedge clk) begin
    if (reset) begin
      request_ready <= 1'b0;
      probe_ready <= 1'b0;
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      probe_valid <= 1'b0;
      probe_ahead <= 2'd0;
    end
    else begin
      request_ready <= active & (count_next != 2'd2);
      probe_ready <= active & ~probe_valid_next;
      count <= count_next;
      probe_valid <= probe_valid_next;

      if (request_accept) begin
        write_pointer <= ~write_pointer;
      end

      if (take_request) begin
        read_pointer <= ~read_pointer;
      end

      // A request accepted at the same edge as the probe goes first
      if (probe_accept) begin
        probe_ahead <= count_next;
      end
      else if (probe_valid && take_request) begin
        probe_ahead <= probe_ahead - 2'd1;
      end
    end
  end

  assign clock_request = south_req_valid
                       | north_probe_valid
                       | next_valid
                       | ~request_ready
                       | ~probe_ready;

  // ======================================================================
  // Request entries
  // ======================================================================
  logic        entry_read    [2];
  logic [41:0] entry_line    [2];
  logic [2:0]  entry_word    [2];
  logic        entry_half    [2];
  logic [63:0] entry_operand [2];
  logic [3:0]  entry_op      [2];
  logic [3:0]  entry_tag     [2];

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic        entry_clock;
    logic        entry_load;
    logic        read;
    logic [41:0] line;
    logic [2:0]  word;
    logic        half;
    logic [63:0] operand;
    logic [3:0]  op;
    logic [3:0]  tag;

    assign entry_load = request_accept & (write_pointer == 1'(entry));

    amo_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (entry_load | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (reset) begin
        read <= 1'b0;
        line <= 42'd0;
        word <= 3'd0;
        half <= 1'b0;
        operand <= 64'd0;
        op <= 4'd0;
        tag <= 4'd0;
      end
      else begin
        read <= south_req_read;
        line <= south_req_addr[47:6];
        word <= south_req_addr[5:3];
        half <= south_req_addr[2];
        operand <= south_req_operand;
        op <= south_req_op;
        tag <= south_req_tag;
      end
    end

    assign entry_read[entry] = read;
    assign entry_line[entry] = line;
    assign entry_word[entry] = word;
    assign entry_half[entry] = half;
    assign entry_operand[entry] = operand;
    assign entry_op[entry] = op;
    assign entry_tag[entry] = tag;
  end

  // ======================================================================
  // Probe entry
  // ======================================================================
  logic        probe_clock;
  logic [41:0] probe_line;

  amo_clock_gate u_gate_probe (
    .clk         (clk),
    .enable      (probe_accept | reset),
    .test_enable (scan_en),
    .gated_clk   (probe_clock)
  );

  always_ff @(posedge probe_clock) begin
    if (reset) begin
      probe_line <= 42'd0;
    end
    else begin
      probe_line <= north_probe_addr;
    end
  end

  // ======================================================================
  // Next operation in acceptance order
  // ======================================================================
  assign next_valid = probe_first | (count != 2'd0);
  assign next_probe = probe_first;
  assign next_read = ~probe_first & entry_read[read_pointer];
  assign next_line = probe_first ? probe_line : entry_line[read_pointer];
  assign next_word = entry_word[read_pointer];
  assign next_half = entry_half[read_pointer];
  assign next_operand = entry_operand[read_pointer];
  assign next_op = entry_op[read_pointer];
  assign next_tag = entry_tag[read_pointer];

endmodule

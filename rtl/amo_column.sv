// ----------------------------------------------------------------------
// amo_column.sv  One word column: decode, forward, lane feed, write
// ----------------------------------------------------------------------

module amo_column
  import amo_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [63:0] data_rdata_way0,
  input  logic [63:0] data_rdata_way1,
  input  logic [7:0]  check_field_way0,
  input  logic [7:0]  check_field_way1,
  input  logic        read_way,
  input  logic        word_load,
  input  logic        check_load,
  output logic        single_error,
  output logic        double_error,

  input  logic        forward_select,
  output logic [63:0] forward_word,

  input  logic        lane_prep,
  input  logic        prep_merge,
  input  logic        prep_owner,
  input  logic        prep_identity,
  input  logic        prep_forward,
  input  logic [3:0]  prep_op,
  input  logic [1:0]  prep_half,
  input  logic        prep_home,
  input  logic [63:0] update_operand,
  input  logic [63:0] home_word [2],
  output logic [63:0] lane_stored,
  output logic [63:0] lane_operand,
  output logic [3:0]  lane_op,
  output logic [1:0]  lane_half,
  output logic        lane_owner,
  input  logic [63:0] lane_result,

  input  logic        result_load,
  input  logic        write_enable,
  input  logic        keep_select,
  input  logic        inject_low,
  input  logic        inject_high,
  output logic [63:0] data_wdata,
  output logic [7:0]  check_wfield,

  input  logic [1:0]  snapshot_load,
  input  logic        merge_load,
  input  logic        presel_load,
  input  logic        presel_entry,
  input  logic        presel_snapshot,
  input  logic [3:0]  presel_op,
  input  logic        response_load,
  output logic [63:0] response_word
);

  // ======================================================================
  // Way select and decode
  // ======================================================================
  logic [63:0] raw_word;
  logic [7:0]  raw_check;
  logic [63:0] decoded_word;
  logic        decoded_single;
  logic        decoded_double;

  assign raw_word = read_way ? data_rdata_way1 : data_rdata_way0;
  assign raw_check = read_way ? check_field_way1 : check_field_way0;

  // A double error leaves the syndrome matching no column, so the decoder
  // passes the raw bits on, as reads, probes and evictions require.
  amo_secded_dec u_decoder (
    .data         (raw_word),
    .check        (raw_check),
    .corrected    (decoded_word),
    .single_error (decoded_single),
    .double_error (decoded_double)
  );

  // Corrected word
  logic        word_clock;
  logic [63:0] corrected_word;

  amo_clock_gate u_gate_word (
    .clk         (clk),
    .enable      (word_load | reset),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    if (reset) begin
      corrected_word <= 64'd0;
      single_error <= 1'b0;
      double_error <= 1'b0;
    end
    else begin
      corrected_word <= decoded_word;
      single_error <= decoded_single;
      double_error <= decoded_double;
    end
  end

  // Check field as read
  logic       check_clock;
  logic [7:0] check_field;

  amo_clock_gate u_gate_check (
    .clk         (clk),
    .enable      (check_load | reset),
    .test_enable (scan_en),
    .gated_clk   (check_clock)
  );

  always_ff @(posedge check_clock) begin
    if (reset) begin
      check_field <= 8'd0;
    end
    else begin
      check_field <= raw_check;
    end
  end

  // ======================================================================
  // Write register
  // ======================================================================
  logic        write_clock;
  logic [63:0] write_word;
  logic [7:0]  write_check;
  logic [63:0] result_word;
  logic [7:0]  result_check;

  amo_secded_enc u_encoder (
    .data  (result_word),
    .check (result_check)
  );

  amo_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (write_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  // Holds the clean word, because injected flips belong to the macro only
  always_ff @(posedge write_clock) begin
    if (reset) begin
      write_word <= 64'd0;
      write_check <= 8'd0;
    end
    else begin
      write_word <= result_word;
      write_check <= result_check;
    end
  end

  assign forward_word = forward_select ? write_word : corrected_word;

  // ======================================================================
  // Lane feed
  // ======================================================================
  logic        lane_clock;
  logic        lane_merge;
  logic        lane_identity;
  logic        lane_forward;
  logic        lane_home;
  logic [63:0] identity_word;
  logic [63:0] presel_word;

  amo_clock_gate u_gate_lane (
    .clk         (clk),
    .enable      (lane_prep | reset),
    .test_enable (scan_en),
    .gated_clk   (lane_clock)
  );

  always_ff @(posedge lane_clock) begin
    if (reset) begin
      lane_merge <= 1'b0;
      lane_owner <= 1'b0;
      lane_identity <= 1'b0;
      lane_forward <= 1'b0;
      lane_op <= 4'd0;
      lane_half <= 2'b00;
      lane_home <= 1'b0;
    end
    else begin
      lane_merge <= prep_merge;
      lane_owner <= prep_owner;
      lane_identity <= prep_identity;
      lane_forward <= prep_forward;
      lane_op <= prep_op;
      lane_half <= prep_half;
      lane_home <= prep_home;
    end
  end

  assign identity_word = amo_identity(lane_op);

  // Selects are registered a cycle ahead, so only data crosses the mux here
  always_comb begin
    if (lane_merge) begin
      lane_stored = presel_word;
    end
    else if (lane_identity) begin
      lane_stored = identity_word;
    end
    else if (lane_forward) begin
      lane_stored = write_word;
    end
    else begin
      lane_stored = corrected_word;
    end
  end

  assign lane_operand = lane_merge ? home_word[lane_home] : update_operand;

  // ======================================================================
  // Update result
  // ======================================================================
  logic result_clock;

  amo_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (result_load | reset),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  // An allocation fills the columns it does not update with the identity
  always_ff @(posedge result_clock) begin
    if (reset) begin
      result_word <= 64'd0;
    end
    else if (lane_identity && !lane_owner) begin
      result_word <= identity_word;
    end
    else begin
      result_word <= lane_result;
    end
  end

  assign data_wdata = result_word ^ {62'd0, inject_high, inject_low};
  assign check_wfield = write_enable ? result_check : (keep_select ? write_check : check_field);

  // ======================================================================
  // Snapshot entries
  // ======================================================================
  logic [63:0] snapshot_word [2];

  for (genvar entry = 0; entry < 2; entry++) begin : g_snapshot
    logic        snapshot_clock;
    logic [63:0] word;

    amo_clock_gate u_gate_snapshot (
      .clk         (clk),
      .enable      (snapshot_load[entry] | reset),
      .test_enable (scan_en),
      .gated_clk   (snapshot_clock)
    );

    always_ff @(posedge snapshot_clock) begin
      if (reset) begin
        word <= 64'd0;
      end
      else begin
        word <= forward_word;
      end
    end

    assign snapshot_word[entry] = word;
  end

  // ======================================================================
  // Merge path
  // ======================================================================
  // Preselected snapshot word. The identity stands in for a missing or
  // already included partial, so the lane returns the home word unchanged.
  logic presel_clock;

  amo_clock_gate u_gate_presel (
    .clk         (clk),
    .enable      (presel_load | reset),
    .test_enable (scan_en),
    .gated_clk   (presel_clock)
  );

  always_ff @(posedge presel_clock) begin
    if (reset) begin
      presel_word <= 64'd0;
    end
    else if (presel_snapshot) begin
      presel_word <= snapshot_word[presel_entry];
    end
    else begin
      presel_word <= amo_identity(presel_op);
    end
  end

  // Merge result
  logic        merge_clock;
  logic [63:0] merge_word;

  amo_clock_gate u_gate_merge (
    .clk         (clk),
    .enable      (merge_load | reset),
    .test_enable (scan_en),
    .gated_clk   (merge_clock)
  );

  always_ff @(posedge merge_clock) begin
    if (reset) begin
      merge_word <= 64'd0;
    end
    else begin
      merge_word <= lane_result;
    end
  end

  // Response slice
  logic response_clock;

  amo_clock_gate u_gate_response (
    .clk         (clk),
    .enable      (response_load | reset),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (reset) begin
      response_word <= 64'd0;
    end
    else begin
      response_word <= merge_word;
    end
  end

endmodule

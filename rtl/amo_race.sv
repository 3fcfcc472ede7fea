// ----------------------------------------------------------------------
// amo_race.sv  Race controller: slot schedule, forwarding, snapshots
// ----------------------------------------------------------------------

module amo_race
  import amo_pkg::*;
#(
  parameter int LANES = LANES_DEFAULT
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        next_valid,
  input  logic        next_read,
  input  logic        next_probe,
  input  logic [41:0] next_line,
  input  logic [2:0]  next_word,
  input  logic        next_half,
  input  logic [63:0] next_operand,
  input  logic [3:0]  next_op,
  input  logic [3:0]  next_tag,
  output logic        start,

  output logic        slot,
  output logic        slot_read,
  output logic        slot_probe,
  output logic [41:0] slot_line,
  output logic [3:0]  slot_op,

  input  logic        lookup_hit,
  input  logic        lookup_way,
  input  logic        lookup_combine,
  input  logic        lookup_allocate,
  input  logic        lookup_evict,
  input  logic        lookup_read_all,
  input  logic [41:0] lookup_evict_line,
  input  logic [3:0]  lookup_line_op,

  input  logic        evict_free,
  input  logic        evict_index,
  input  logic        fifo_room,
  output logic        message_pending,
  output logic        evict_allocate,
  output logic        enqueue,
  output logic [1:0]  enqueue_type,
  output logic [41:0] enqueue_line,
  output logic [3:0]  enqueue_op,
  output logic        enqueue_snap,
  output logic        enqueue_entry,

  output logic [7:0]  data_ce_way0,
  output logic [7:0]  data_ce_way1,
  output logic        check_ce_way0,
  output logic        check_ce_way1,
  output logic        data_we,
  output logic [7:0]  data_addr,

  output logic        read_way,
  output logic [7:0]  word_load,
  output logic        check_load,
  output logic [7:0]  forward_select,
  output logic        lane_prep,
  output logic [7:0]  prep_merge,
  output logic [7:0]  merge_load,
  output logic [7:0]  prep_owner,
  output logic        prep_identity,
  output logic [7:0]  prep_forward,
  output logic [3:0]  prep_op,
  output logic [1:0]  prep_half,
  output logic        prep_home,
  output logic [63:0] update_operand,
  output logic [7:0]  result_load,
  output logic [1:0]  snapshot_load,
  output logic [1:0]  evict_load,
  output logic [7:0]  write_enable,
  output logic [7:0]  keep_select,
  output logic [7:0]  inject_low,
  output logic [7:0]  inject_high,
  output logic        presel_load,
  output logic        presel_entry,
  output logic        presel_snapshot,
  output logic [3:0]  presel_op,
  output logic        response_load,
  input  logic [7:0]  single_error,
  input  logic [7:0]  double_error,

  input  logic        north_home_valid,
  input  logic        north_home_snap,
  input  logic        north_home_included,

  output logic        south_rsp_valid,
  output logic [3:0]  south_rsp_tag,

  input  logic        inject_data_arm,
  input  logic        inject_double,
  input  logic [2:0]  inject_word,
  output logic        inject_data_used,
  output logic [3:0]  corrected_count,
  output logic [3:0]  uncorrected_count,

  output logic        busy,
  output logic        column_busy,
  output logic        macro_busy
);

  // ======================================================================
  // Slot timing
  // ======================================================================
  // t0 tag lookup, t1 data out of the macros, t2 lane, t3 write data.
  logic t0;
  logic t1;
  logic t2;
  logic t3;

  // Snapshot entry state
  logic       snap_busy     [2];
  logic       snap_partial  [2];
  logic [3:0] snap_op       [2];
  logic [3:0] snap_tag      [2];
  logic       snap_pending  [2];
  logic       snap_included [2];
  logic       snapshot_available;
  logic       free_snapshot;

  assign snapshot_available = ~snap_busy[0] | ~snap_busy[1];
  assign free_snapshot = snap_busy[0];

  // ======================================================================
  // Slot start
  // ======================================================================
  // A slot never starts one or three edges after another, so tag macros
  // see reads on one edge parity and writes on the other, and the data
  // macros the reverse.
  logic spacing_ok;
  logic resource_ok;
  logic start_possible;

  assign spacing_ok = ~t0 & ~t2;
  assign resource_ok = next_read ? (snapshot_available & fifo_room) : (evict_free & fifo_room);
  assign start_possible = next_valid & spacing_ok;
  assign start = start_possible & resource_ok;

  always_ff @(posedge clk) begin
    if (reset) begin
      t0 <= 1'b0;
      t1 <= 1'b0;
      t2 <= 1'b0;
      t3 <= 1'b0;
    end
    else begin
      t0 <= start;
      t1 <= t0;
      t2 <= t1;
      t3 <= t2;
    end
  end

  // ======================================================================
  // Stage A: operation under lookup
  // ======================================================================
  logic        a_clock;
  logic        a_read;
  logic        a_probe;
  logic [41:0] a_line;
  logic [2:0]  a_word;
  logic        a_half;
  logic [63:0] a_operand;
  logic [3:0]  a_op;
  logic        a_snap;

  // Loads whenever a start is possible, which keeps the gate enable off
  // the resource checks. Stage A is idle outside t0.
  amo_clock_gate u_gate_stage_a (
    .clk         (clk),
    .enable      (start_possible | reset),
    .test_enable (scan_en),
    .gated_clk   (a_clock)
  );

  always_ff @(posedge a_clock) begin
    if (reset) begin
      a_read <= 1'b0;
      a_probe <= 1'b0;
      a_line <= 42'd0;
      a_word <= 3'd0;
      a_half <= 1'b0;
      a_operand <= 64'd0;
      a_op <= 4'd0;
      a_snap <= 1'b0;
    end
    else begin
      a_read <= next_read;
      a_probe <= next_probe;
      a_line <= next_line;
      a_word <= next_word;
      a_half <= next_half;
      a_operand <= next_operand;
      a_op <= next_op;
      a_snap <= free_snapshot;
    end
  end

  assign slot = t0;
  assign slot_read = a_read;
  assign slot_probe = a_probe;
  assign slot_line = a_line;
  assign slot_op = a_op;

  // ======================================================================
  // Lookup outcome
  // ======================================================================
  logic [7:0]  read_mask;
  logic        check_read;
  logic        take_entry;
  logic        message;
  logic [1:0]  message_type;
  logic [41:0] message_line;
  logic [3:0]  message_op;

  for (genvar column = 0; column < 8; column++) begin : g_read_mask
    assign read_mask[column] = lookup_read_all | (lookup_combine & (a_word == 3'(column)));
  end

  assign check_read = lookup_read_all | lookup_combine;
  assign take_entry = lookup_evict | (a_probe & lookup_hit);
  assign evict_allocate = t0 & take_entry;

  assign message = lookup_evict | a_read | a_probe;

  always_comb begin
    if (a_read) begin
      message_type = MSG_READ_HOME;
    end
    else if (a_probe) begin
      message_type = lookup_hit ? MSG_PROBE_ACK : MSG_PROBE_NODATA;
    end
    else begin
      message_type = MSG_EVICT;
    end
  end

  assign message_line = (a_read | a_probe) ? a_line : lookup_evict_line;
  assign message_op = take_entry ? lookup_line_op : 4'd0;

  // ======================================================================
  // Stage B: slot after lookup
  // ======================================================================
  logic        b_clock;
  logic        b_update;
  logic [7:0]  b_set;
  logic        b_way;
  logic [2:0]  b_word;
  logic        b_half;
  logic [3:0]  b_op;
  logic [63:0] b_operand;
  logic        b_combine;
  logic        b_allocate;
  logic [7:0]  b_read_mask;
  logic        b_check_read;
  logic [7:0]  b_match;
  logic        b_snapshot;
  logic        b_snap;
  logic        b_entry;
  logic        b_entry_index;
  logic        b_message;
  logic [1:0]  b_message_type;
  logic [41:0] b_message_line;
  logic [3:0]  b_message_op;

  logic [7:0]  written;
  logic [7:0]  match;

  amo_clock_gate u_gate_stage_b (
    .clk         (clk),
    .enable      (t0 | reset),
    .test_enable (scan_en),
    .gated_clk   (b_clock)
  );

  always_ff @(posedge b_clock) begin
    if (reset) begin
      b_update <= 1'b0;
      b_set <= 8'd0;
      b_way <= 1'b0;
      b_word <= 3'd0;
      b_half <= 1'b0;
      b_op <= 4'd0;
      b_operand <= 64'd0;
      b_combine <= 1'b0;
      b_allocate <= 1'b0;
      b_read_mask <= 8'd0;
      b_check_read <= 1'b0;
      b_match <= 8'd0;
      b_snapshot <= 1'b0;
      b_snap <= 1'b0;
      b_entry <= 1'b0;
      b_entry_index <= 1'b0;
      b_message <= 1'b0;
      b_message_type <= 2'd0;
      b_message_line <= 42'd0;
      b_message_op <= 4'd0;
    end
    else begin
      b_update <= ~a_read & ~a_probe;
      b_set <= a_line[7:0];
      b_way <= lookup_way;
      b_word <= a_word;
      b_half <= a_half;
      b_op <= a_op;
      b_operand <= a_operand;
      b_combine <= lookup_combine;
      b_allocate <= lookup_allocate;
      b_read_mask <= read_mask;
      b_check_read <= check_read;
      b_match <= match;
      b_snapshot <= a_read & lookup_hit;
      b_snap <= a_snap;
      b_entry <= take_entry;
      b_entry_index <= evict_index;
      b_message <= message;
      b_message_type <= message_type;
      b_message_line <= message_line;
      b_message_op <= message_op;
    end
  end

  // ======================================================================
  // Forwarding
  // ======================================================================
  // The slot in t2 writes its columns one edge after this slot reads
  // them. A double error drops the column from the written mask, so the
  // next slot then reads the untouched word from the macro.
  logic same_set;

  for (genvar column = 0; column < 8; column++) begin : g_written
    assign written[column] = b_allocate
                           | (b_combine
                              & (b_word == 3'(column))
                              & ~(double_error[column] & ~b_match[column]));
  end

  assign same_set = t2 & (a_line[7:0] == b_set);

  for (genvar column = 0; column < 8; column++) begin : g_match
    assign match[column] = same_set & (lookup_way == b_way) & written[column];
  end

  // ======================================================================
  // Write stage
  // ======================================================================
  logic       w_clock;
  logic [7:0] w_set;
  logic       w_way;
  logic [7:0] w_written;
  logic       w_check;
  logic [7:0] w_match;
  logic [7:0] w_inject;
  logic       w_inject_double;
  logic       inject_now;

  assign inject_now = t2 & inject_data_arm & written[inject_word];

  amo_clock_gate u_gate_stage_write (
    .clk         (clk),
    .enable      (t2 | reset),
    .test_enable (scan_en),
    .gated_clk   (w_clock)
  );

  always_ff @(posedge w_clock) begin
    if (reset) begin
      w_set <= 8'd0;
      w_way <= 1'b0;
      w_written <= 8'd0;
      w_check <= 1'b0;
      w_match <= 8'd0;
      w_inject <= 8'd0;
      w_inject_double <= 1'b0;
    end
    else begin
      w_set <= b_set;
      w_way <= b_way;
      w_written <= written;
      w_check <= |written;
      w_match <= b_match;
      w_inject <= inject_now ? (8'd1 << inject_word) : 8'd0;
      w_inject_double <= inject_double;
    end
  end

  // ======================================================================
  // Data and check macros
  // ======================================================================
  // The macro clock gates take these enables as well, so the tag compare
  // reaches the gate latches within its cycle.
  for (genvar column = 0; column < 8; column++) begin : g_data_enable
    assign data_ce_way0[column] = ~reset
                                & ((t0 & read_mask[column] & ~lookup_way)
                                   | (t3 & w_written[column] & ~w_way));
    assign data_ce_way1[column] = ~reset
                                & ((t0 & read_mask[column] & lookup_way)
                                   | (t3 & w_written[column] & w_way));
  end

  assign check_ce_way0 = ~reset & ((t0 & check_read & ~lookup_way) | (t3 & w_check & ~w_way));
  assign check_ce_way1 = ~reset & ((t0 & check_read & lookup_way) | (t3 & w_check & w_way));
  assign data_we = t3;
  assign data_addr = t3 ? w_set : a_line[7:0];

  // ======================================================================
  // Column control
  // ======================================================================
  assign read_way = b_way;
  assign word_load = {8{t1}} & b_read_mask;
  assign check_load = t1 & b_check_read;
  assign forward_select = b_match;
  assign update_operand = b_op[3] ? {b_operand[31:0], b_operand[31:0]} : b_operand;

  for (genvar column = 0; column < 8; column++) begin : g_result_load
    assign result_load[column] = t2 & (b_allocate | (b_combine & (b_word == 3'(column))));
  end

  assign snapshot_load[0] = t2 & b_snapshot & ~b_snap;
  assign snapshot_load[1] = t2 & b_snapshot & b_snap;
  assign evict_load[0] = t2 & b_entry & ~b_entry_index;
  assign evict_load[1] = t2 & b_entry & b_entry_index;

  assign write_enable = {8{t3}} & w_written;
  assign keep_select = w_match;
  assign inject_low = w_inject;
  assign inject_high = w_inject & {8{w_inject_double}};

  // ======================================================================
  // Outbound FIFO and eviction buffer
  // ======================================================================
  assign message_pending = t1 & b_message;
  assign enqueue = t2 & b_message;
  assign enqueue_type = b_message_type;
  assign enqueue_line = b_message_line;
  assign enqueue_op = b_message_op;
  assign enqueue_snap = b_snap & (b_message_type == MSG_READ_HOME);
  assign enqueue_entry = b_entry_index;

  // ======================================================================
  // Merge schedule
  // ======================================================================
  // The lanes belong to an update in its t2 cycle. A merge takes any other
  // cycle, one group of columns per cycle.
  localparam int GROUPS = (LANES == 8) ? 1 : 2;

  logic presel_valid;
  logic presel_index;
  logic merge_group;
  logic combine_active;
  /* verilator lint_off UNUSEDSIGNAL */
  logic combine_group;
  /* verilator lint_on UNUSEDSIGNAL */
  logic combine_last;
  logic result_pending;
  logic result_entry;

  logic lanes_free_next;
  logic combine_finishing;
  logic presel_free;
  logic select;
  logic select_entry;
  logic presel_valid_next;
  logic merge_entry_next;
  logic group_next;
  logic combine_next;

  assign lanes_free_next = ~(t1 & b_update);
  assign combine_finishing = combine_active & combine_last;
  assign presel_free = ~presel_valid | combine_finishing;
  assign select_entry = ~snap_pending[0];
  assign select = (snap_pending[0] | snap_pending[1]) & presel_free;
  assign presel_valid_next = select | (presel_valid & ~combine_finishing);
  assign merge_entry_next = select ? select_entry : presel_index;
  assign group_next = select ? 1'b0 : merge_group;
  assign combine_next = presel_valid_next & lanes_free_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      presel_valid <= 1'b0;
      presel_index <= 1'b0;
      merge_group <= 1'b0;
      combine_active <= 1'b0;
      combine_group <= 1'b0;
      combine_last <= 1'b0;
      result_pending <= 1'b0;
      result_entry <= 1'b0;
    end
    else begin
      presel_valid <= presel_valid_next;
      presel_index <= merge_entry_next;
      combine_active <= combine_next;
      combine_group <= group_next;
      combine_last <= (GROUPS == 1) | group_next;
      merge_group <= combine_next ? ~group_next : group_next;
      result_pending <= combine_finishing;
      if (combine_finishing) begin
        result_entry <= presel_index;
      end
    end
  end

  // Lane preparation for the next cycle
  logic update_next;

  assign update_next = t1 & b_update;
  assign lane_prep = update_next | combine_next;
  assign prep_identity = ~combine_next & b_allocate;
  assign prep_op = combine_next ? snap_op[merge_entry_next] : b_op;
  assign prep_home = merge_entry_next;

  always_comb begin
    if (combine_next) begin
      prep_half = 2'b11;
    end
    else if (b_op[3]) begin
      prep_half = b_half ? 2'b10 : 2'b01;
    end
    else begin
      prep_half = 2'b11;
    end
  end

  for (genvar column = 0; column < 8; column++) begin : g_prep
    if (GROUPS == 1) begin : g_one_group
      assign prep_merge[column] = combine_next;
      assign merge_load[column] = combine_active;
    end
    else begin : g_two_groups
      assign prep_merge[column] = combine_next & (group_next == 1'(column % 2));
      assign merge_load[column] = combine_active & (combine_group == 1'(column % 2));
    end

    assign prep_owner[column] = combine_next ? prep_merge[column] : (b_word == 3'(column));
    assign prep_forward[column] = ~combine_next & ~b_allocate & b_match[column];
  end

  // Snapshot word preselection
  assign presel_load = select;
  assign presel_entry = select_entry;
  assign presel_snapshot = snap_partial[select_entry] & ~snap_included[select_entry];
  assign presel_op = snap_op[select_entry];
  assign response_load = result_pending;

  // ======================================================================
  // Snapshot entries
  // ======================================================================
  logic take_read;

  assign take_read = start & next_read;

  for (genvar entry = 0; entry < 2; entry++) begin : g_snap
    logic home_here;

    assign home_here = north_home_valid & (north_home_snap == 1'(entry));

    always_ff @(posedge clk) begin
      if (reset) begin
        snap_busy[entry] <= 1'b0;
        snap_partial[entry] <= 1'b0;
        snap_op[entry] <= 4'd0;
        snap_tag[entry] <= 4'd0;
        snap_pending[entry] <= 1'b0;
        snap_included[entry] <= 1'b0;
      end
      else begin
        if (take_read && (free_snapshot == 1'(entry))) begin
          snap_busy[entry] <= 1'b1;
          snap_tag[entry] <= next_tag;
        end
        else if (result_pending && (result_entry == 1'(entry))) begin
          snap_busy[entry] <= 1'b0;
        end

        if (t0 && a_read && (a_snap == 1'(entry))) begin
          snap_partial[entry] <= lookup_hit;
          snap_op[entry] <= lookup_line_op;
        end

        if (home_here && snap_busy[entry]) begin
          snap_pending[entry] <= 1'b1;
          snap_included[entry] <= north_home_included;
        end
        else if (select && (select_entry == 1'(entry))) begin
          snap_pending[entry] <= 1'b0;
        end
      end
    end
  end

  // ======================================================================
  // Response control
  // ======================================================================
  logic response_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
      south_rsp_tag <= 4'd0;
    end
    else begin
      response_valid <= result_pending;
      if (result_pending) begin
        south_rsp_tag <= snap_tag[result_entry];
      end
    end
  end

  assign south_rsp_valid = response_valid & ~reset;

  // ======================================================================
  // Error events and injection
  // ======================================================================
  logic [7:0] used;
  logic [3:0] corrected_events;
  logic [3:0] uncorrected_events;

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [3:0] total;

    total = 4'd0;
    for (int index = 0; index < 8; index++) begin
      total = total + {3'd0, bits[index]};
    end

    return total;
  endfunction

  assign used = b_read_mask & ~b_match;
  assign corrected_events = count_ones(single_error & used);
  assign uncorrected_events = count_ones(double_error & used);

  always_ff @(posedge clk) begin
    if (reset) begin
      corrected_count <= 4'd0;
      uncorrected_count <= 4'd0;
      inject_data_used <= 1'b0;
    end
    else begin
      corrected_count <= t2 ? corrected_events : 4'd0;
      uncorrected_count <= t2 ? uncorrected_events : 4'd0;
      inject_data_used <= inject_now;
    end
  end

  // ======================================================================
  // Clock requests
  // ======================================================================
  logic merge_busy;

  assign merge_busy = snap_pending[0]
                    | snap_pending[1]
                    | presel_valid
                    | combine_active
                    | result_pending;

  assign busy = t0 | t1 | t2 | t3 | merge_busy | response_valid;
  assign column_busy = t0 | t1 | t2 | t3 | merge_busy;
  assign macro_busy = start_possible | t0 | t3;

endmodule

// ----------------------------------------------------------------------
// amo.sv  Update-only line cache and merge engine of an L2 slice
// ----------------------------------------------------------------------

module amo
  import amo_pkg::*;
#(
  parameter int LANES = LANES_DEFAULT
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_pclk,
  input  logic         apb_presetn,

  input  logic         south_req_valid,
  output logic         south_req_ready,
  input  logic         south_req_read,
  input  logic [47:0]  south_req_addr,
  input  logic [63:0]  south_req_operand,
  input  logic [3:0]   south_req_op,
  input  logic [3:0]   south_req_tag,
  output logic         south_rsp_valid,
  output logic [3:0]   south_rsp_tag,
  output logic [511:0] south_rsp_line,
  output logic [7:0]   south_rsp_poison,
  output logic         south_link_up,

  output logic         north_link_up,
  output logic         north_msg_valid,
  output logic [1:0]   north_msg_type,
  output logic [41:0]  north_msg_addr,
  output logic [3:0]   north_msg_op,
  output logic         north_msg_snap,
  output logic [511:0] north_msg_line,
  output logic [7:0]   north_msg_poison,
  input  logic         north_credit,
  input  logic         north_home_valid,
  input  logic         north_home_snap,
  input  logic         north_home_included,
  input  logic [511:0] north_home_line,
  input  logic         north_probe_valid,
  output logic         north_probe_ready,
  input  logic [41:0]  north_probe_addr,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  // ======================================================================
  // Resets
  // ======================================================================
  logic core_reset_n_sync;
  logic core_reset;
  logic apb_reset_n_sync;
  logic apb_reset;

  amo_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n_sync)
  );

  amo_reset_sync u_apb_reset_sync (
    .clk         (apb_pclk),
    .reset_in_n  (apb_presetn),
    .test_mode   (test_mode),
    .reset_out_n (apb_reset_n_sync)
  );

  // Timed resets
  always_ff @(posedge core_clk) begin
    core_reset <= ~core_reset_n_sync;
  end

  always_ff @(posedge apb_pclk) begin
    apb_reset <= ~apb_reset_n_sync;
  end

  // ======================================================================
  // Signals between units
  // ======================================================================
  // Intake to race
  logic        next_valid;
  logic        next_read;
  logic        next_probe;
  logic [41:0] next_line;
  logic [2:0]  next_word;
  logic        next_half;
  logic [63:0] next_operand;
  logic [3:0]  next_op;
  logic [3:0]  next_tag;
  logic        start;
  logic        intake_clock_request;

  // Race and tag lookup
  logic        slot;
  logic        slot_read;
  logic        slot_probe;
  logic [41:0] slot_line;
  logic [3:0]  slot_op;
  logic        lookup_hit;
  logic        lookup_way;
  logic        lookup_combine;
  logic        lookup_allocate;
  logic        lookup_evict;
  logic        lookup_read_all;
  logic [41:0] lookup_evict_line;
  logic [3:0]  lookup_line_op;
  logic        core_active;
  logic        tag_busy;

  // Race and eviction buffer
  logic        evict_free;
  logic        evict_index;
  logic        fifo_room;
  logic        message_pending;
  logic        evict_allocate;
  logic        enqueue;
  logic [1:0]  enqueue_type;
  logic [41:0] enqueue_line;
  logic [3:0]  enqueue_op;
  logic        enqueue_snap;
  logic        enqueue_entry;
  logic        outbound_load;
  logic        outbound_entry;
  logic        outbound_data;
  logic        evict_busy;

  // Macros
  logic [63:0] tag_rdata_way0;
  logic [63:0] tag_rdata_way1;
  logic        tag_ce_way0;
  logic        tag_ce_way1;
  logic        tag_we;
  logic [7:0]  tag_addr;
  logic [63:0] tag_wdata_way0;
  logic [63:0] tag_wdata_way1;
  logic [7:0]  data_ce_way0;
  logic [7:0]  data_ce_way1;
  logic        check_ce_way0;
  logic        check_ce_way1;
  logic        data_we;
  logic [7:0]  data_addr;
  logic [63:0] check_rdata_way0;
  logic [63:0] check_rdata_way1;
  logic [63:0] check_wdata;

  // Column control
  logic        read_way;
  logic [7:0]  word_load;
  logic        check_load;
  logic [7:0]  forward_select;
  logic        lane_prep;
  logic [7:0]  prep_merge;
  logic [7:0]  merge_load;
  logic [7:0]  prep_owner;
  logic        prep_identity;
  logic [7:0]  prep_forward;
  logic [3:0]  prep_op;
  logic [1:0]  prep_half;
  logic        prep_home;
  logic [63:0] update_operand;
  logic [7:0]  result_load;
  logic [1:0]  snapshot_load;
  logic [1:0]  evict_load;
  logic [7:0]  write_enable;
  logic [7:0]  keep_select;
  logic [7:0]  inject_low;
  logic [7:0]  inject_high;
  logic        presel_load;
  logic        presel_entry;
  logic        presel_snapshot;
  logic [3:0]  presel_op;
  logic        response_load;
  logic [7:0]  single_error;
  logic [7:0]  double_error;
  logic [1:0]  home_load;

  // Lanes
  logic [63:0] lane_stored  [8];
  logic [63:0] lane_operand [8];
  logic [3:0]  lane_op      [8];
  logic [1:0]  lane_half    [8];
  /* verilator lint_off UNUSEDSIGNAL */
  logic        lane_owner   [8];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] lane_result  [8];

  // Register block
  logic [3:0]  corrected_count;
  logic [3:0]  uncorrected_count;
  logic [1:0]  tag_parity_count;
  logic        inject_data_arm;
  logic        inject_double;
  logic [2:0]  inject_word;
  logic        inject_tag_arm;
  logic        inject_data_used;
  logic        inject_tag_used;

  // Clock requests
  logic        race_busy;
  logic        column_busy;
  logic        macro_busy;

  // ======================================================================
  // Branch clock gates
  // ======================================================================
  logic control_clock;
  logic intake_clock;
  logic macro_clock;
  logic column_enable;

  amo_clock_gate u_gate_control (
    .clk         (core_clk),
    .enable      (core_reset | next_valid | race_busy | evict_busy | tag_busy | north_home_valid),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  amo_clock_gate u_gate_intake (
    .clk         (core_clk),
    .enable      (core_reset | intake_clock_request),
    .test_enable (scan_en),
    .gated_clk   (intake_clock)
  );

  amo_clock_gate u_gate_macros (
    .clk         (core_clk),
    .enable      (macro_busy | tag_busy),
    .test_enable (scan_en),
    .gated_clk   (macro_clock)
  );

  // The home valid pin drives branch and leaf gate enables directly. A home
  // line has no back-pressure and must land on the edge at which it arrives.
  assign column_enable = core_reset | column_busy | north_home_valid | outbound_load;

  // ======================================================================
  // Request intake
  // ======================================================================
  amo_intake u_intake (
    .clk               (intake_clock),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .active            (core_active),
    .south_req_valid   (south_req_valid),
    .south_req_ready   (south_req_ready),
    .south_req_read    (south_req_read),
    .south_req_addr    (south_req_addr),
    .south_req_operand (south_req_operand),
    .south_req_op      (south_req_op),
    .south_req_tag     (south_req_tag),
    .north_probe_valid (north_probe_valid),
    .north_probe_ready (north_probe_ready),
    .north_probe_addr  (north_probe_addr),
    .next_valid        (next_valid),
    .next_read         (next_read),
    .next_probe        (next_probe),
    .next_line         (next_line),
    .next_word         (next_word),
    .next_half         (next_half),
    .next_operand      (next_operand),
    .next_op           (next_op),
    .next_tag          (next_tag),
    .take              (start),
    .clock_request     (intake_clock_request)
  );

  // ======================================================================
  // Tag lookup and replacement
  // ======================================================================
  amo_tag u_tag (
    .clk               (control_clock),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .start             (start),
    .start_set         (next_line[7:0]),
    .slot              (slot),
    .slot_read         (slot_read),
    .slot_probe        (slot_probe),
    .slot_line         (slot_line),
    .slot_op           (slot_op),
    .tag_rdata_way0    (tag_rdata_way0),
    .tag_rdata_way1    (tag_rdata_way1),
    .tag_ce_way0       (tag_ce_way0),
    .tag_ce_way1       (tag_ce_way1),
    .tag_we            (tag_we),
    .tag_addr          (tag_addr),
    .tag_wdata_way0    (tag_wdata_way0),
    .tag_wdata_way1    (tag_wdata_way1),
    .lookup_hit        (lookup_hit),
    .lookup_way        (lookup_way),
    .lookup_combine    (lookup_combine),
    .lookup_allocate   (lookup_allocate),
    .lookup_evict      (lookup_evict),
    .lookup_read_all   (lookup_read_all),
    .lookup_evict_line (lookup_evict_line),
    .lookup_line_op    (lookup_line_op),
    .inject_tag_arm    (inject_tag_arm),
    .inject_tag_used   (inject_tag_used),
    .tag_parity_count  (tag_parity_count),
    .core_active       (core_active),
    .busy              (tag_busy)
  );

  // Valid and link outputs fall with the timed reset, as the ready outputs do
  assign north_link_up = core_active & ~core_reset;
  assign south_link_up = core_active & ~core_reset;

  // ======================================================================
  // Race controller
  // ======================================================================
  amo_race #(
    .LANES (LANES)
  ) u_race (
    .clk                 (control_clock),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .next_valid          (next_valid),
    .next_read           (next_read),
    .next_probe          (next_probe),
    .next_line           (next_line),
    .next_word           (next_word),
    .next_half           (next_half),
    .next_operand        (next_operand),
    .next_op             (next_op),
    .next_tag            (next_tag),
    .start               (start),
    .slot                (slot),
    .slot_read           (slot_read),
    .slot_probe          (slot_probe),
    .slot_line           (slot_line),
    .slot_op             (slot_op),
    .lookup_hit          (lookup_hit),
    .lookup_way          (lookup_way),
    .lookup_combine      (lookup_combine),
    .lookup_allocate     (lookup_allocate),
    .lookup_evict        (lookup_evict),
    .lookup_read_all     (lookup_read_all),
    .lookup_evict_line   (lookup_evict_line),
    .lookup_line_op      (lookup_line_op),
    .evict_free          (evict_free),
    .evict_index         (evict_index),
    .fifo_room           (fifo_room),
    .message_pending     (message_pending),
    .evict_allocate      (evict_allocate),
    .enqueue             (enqueue),
    .enqueue_type        (enqueue_type),
    .enqueue_line        (enqueue_line),
    .enqueue_op          (enqueue_op),
    .enqueue_snap        (enqueue_snap),
    .enqueue_entry       (enqueue_entry),
    .data_ce_way0        (data_ce_way0),
    .data_ce_way1        (data_ce_way1),
    .check_ce_way0       (check_ce_way0),
    .check_ce_way1       (check_ce_way1),
    .data_we             (data_we),
    .data_addr           (data_addr),
    .read_way            (read_way),
    .word_load           (word_load),
    .check_load          (check_load),
    .forward_select      (forward_select),
    .lane_prep           (lane_prep),
    .prep_merge          (prep_merge),
    .merge_load          (merge_load),
    .prep_owner          (prep_owner),
    .prep_identity       (prep_identity),
    .prep_forward        (prep_forward),
    .prep_op             (prep_op),
    .prep_half           (prep_half),
    .prep_home           (prep_home),
    .update_operand      (update_operand),
    .result_load         (result_load),
    .snapshot_load       (snapshot_load),
    .evict_load          (evict_load),
    .write_enable        (write_enable),
    .keep_select         (keep_select),
    .inject_low          (inject_low),
    .inject_high         (inject_high),
    .presel_load         (presel_load),
    .presel_entry        (presel_entry),
    .presel_snapshot     (presel_snapshot),
    .presel_op           (presel_op),
    .response_load       (response_load),
    .single_error        (single_error),
    .double_error        (double_error),
    .north_home_valid    (north_home_valid),
    .north_home_snap     (north_home_snap),
    .north_home_included (north_home_included),
    .south_rsp_valid     (south_rsp_valid),
    .south_rsp_tag       (south_rsp_tag),
    .inject_data_arm     (inject_data_arm),
    .inject_double       (inject_double),
    .inject_word         (inject_word),
    .inject_data_used    (inject_data_used),
    .corrected_count     (corrected_count),
    .uncorrected_count   (uncorrected_count),
    .busy                (race_busy),
    .column_busy         (column_busy),
    .macro_busy          (macro_busy)
  );

  // ======================================================================
  // Eviction buffer and outbound FIFO
  // ======================================================================
  amo_evict u_evict (
    .clk             (control_clock),
    .root_clk        (core_clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .link_up         (core_active),
    .north_credit    (north_credit),
    .allocate        (evict_allocate),
    .entry_free      (evict_free),
    .free_index      (evict_index),
    .message_pending (message_pending),
    .fifo_room       (fifo_room),
    .enqueue         (enqueue),
    .enqueue_type    (enqueue_type),
    .enqueue_line    (enqueue_line),
    .enqueue_op      (enqueue_op),
    .enqueue_snap    (enqueue_snap),
    .enqueue_entry   (enqueue_entry),
    .outbound_load   (outbound_load),
    .outbound_entry  (outbound_entry),
    .outbound_data   (outbound_data),
    .north_msg_valid (north_msg_valid),
    .north_msg_type  (north_msg_type),
    .north_msg_addr  (north_msg_addr),
    .north_msg_op    (north_msg_op),
    .north_msg_snap  (north_msg_snap),
    .busy            (evict_busy)
  );

  // ======================================================================
  // Tag and check macros
  // ======================================================================
  logic tag_clock_way0;
  logic tag_clock_way1;
  logic check_clock_way0;
  logic check_clock_way1;

  amo_clock_gate u_gate_tag_way0 (
    .clk         (macro_clock),
    .enable      (tag_ce_way0),
    .test_enable (scan_en),
    .gated_clk   (tag_clock_way0)
  );

  amo_clock_gate u_gate_tag_way1 (
    .clk         (macro_clock),
    .enable      (tag_ce_way1),
    .test_enable (scan_en),
    .gated_clk   (tag_clock_way1)
  );

  amo_sram u_tag_way0 (
    .clk   (tag_clock_way0),
    .ce    (tag_ce_way0),
    .we    (tag_we),
    .addr  (tag_addr),
    .wdata (tag_wdata_way0),
    .rdata (tag_rdata_way0)
  );

  amo_sram u_tag_way1 (
    .clk   (tag_clock_way1),
    .ce    (tag_ce_way1),
    .we    (tag_we),
    .addr  (tag_addr),
    .wdata (tag_wdata_way1),
    .rdata (tag_rdata_way1)
  );

  amo_clock_gate u_gate_check_way0 (
    .clk         (macro_clock),
    .enable      (check_ce_way0),
    .test_enable (scan_en),
    .gated_clk   (check_clock_way0)
  );

  amo_clock_gate u_gate_check_way1 (
    .clk         (macro_clock),
    .enable      (check_ce_way1),
    .test_enable (scan_en),
    .gated_clk   (check_clock_way1)
  );

  amo_sram u_check_way0 (
    .clk   (check_clock_way0),
    .ce    (check_ce_way0),
    .we    (data_we),
    .addr  (data_addr),
    .wdata (check_wdata),
    .rdata (check_rdata_way0)
  );

  amo_sram u_check_way1 (
    .clk   (check_clock_way1),
    .ce    (check_ce_way1),
    .we    (data_we),
    .addr  (data_addr),
    .wdata (check_wdata),
    .rdata (check_rdata_way1)
  );

  // ======================================================================
  // Word columns
  // ======================================================================
  assign home_load[0] = north_home_valid & ~north_home_snap;
  assign home_load[1] = north_home_valid & north_home_snap;

  for (genvar w = 0; w < 8; w++) begin : g_word
    logic        column_clock;
    logic        data_clock_way0;
    logic        data_clock_way1;
    logic [63:0] data_rdata_way0;
    logic [63:0] data_rdata_way1;
    logic [63:0] data_wdata;
    logic [63:0] forward_word;
    logic [63:0] home_word [2];

    amo_clock_gate u_gate_column (
      .clk         (core_clk),
      .enable      (column_enable),
      .test_enable (scan_en),
      .gated_clk   (column_clock)
    );

    // Data macros
    amo_clock_gate u_gate_data_way0 (
      .clk         (column_clock),
      .enable      (data_ce_way0[w]),
      .test_enable (scan_en),
      .gated_clk   (data_clock_way0)
    );

    amo_clock_gate u_gate_data_way1 (
      .clk         (column_clock),
      .enable      (data_ce_way1[w]),
      .test_enable (scan_en),
      .gated_clk   (data_clock_way1)
    );

    amo_sram u_data_way0 (
      .clk   (data_clock_way0),
      .ce    (data_ce_way0[w]),
      .we    (data_we),
      .addr  (data_addr),
      .wdata (data_wdata),
      .rdata (data_rdata_way0)
    );

    amo_sram u_data_way1 (
      .clk   (data_clock_way1),
      .ce    (data_ce_way1[w]),
      .we    (data_we),
      .addr  (data_addr),
      .wdata (data_wdata),
      .rdata (data_rdata_way1)
    );

    // Middle band
    amo_column u_column (
      .clk              (column_clock),
      .reset            (core_reset),
      .scan_en          (scan_en),
      .data_rdata_way0  (data_rdata_way0),
      .data_rdata_way1  (data_rdata_way1),
      .check_field_way0 (check_rdata_way0[8*w +: 8]),
      .check_field_way1 (check_rdata_way1[8*w +: 8]),
      .read_way         (read_way),
      .word_load        (word_load[w]),
      .check_load       (check_load),
      .single_error     (single_error[w]),
      .double_error     (double_error[w]),
      .forward_select   (forward_select[w]),
      .forward_word     (forward_word),
      .lane_prep        (lane_prep),
      .prep_merge       (prep_merge[w]),
      .prep_owner       (prep_owner[w]),
      .prep_identity    (prep_identity),
      .prep_forward     (prep_forward[w]),
      .prep_op          (prep_op),
      .prep_half        (prep_half),
      .prep_home        (prep_home),
      .update_operand   (update_operand),
      .home_word        (home_word),
      .lane_stored      (lane_stored[w]),
      .lane_operand     (lane_operand[w]),
      .lane_op          (lane_op[w]),
      .lane_half        (lane_half[w]),
      .lane_owner       (lane_owner[w]),
      .lane_result      (lane_result[w]),
      .result_load      (result_load[w]),
      .write_enable     (write_enable[w]),
      .keep_select      (keep_select[w]),
      .inject_low       (inject_low[w]),
      .inject_high      (inject_high[w]),
      .data_wdata       (data_wdata),
      .check_wfield     (check_wdata[8*w +: 8]),
      .snapshot_load    (snapshot_load),
      .merge_load       (merge_load[w]),
      .presel_load      (presel_load),
      .presel_entry     (presel_entry),
      .presel_snapshot  (presel_snapshot),
      .presel_op        (presel_op),
      .response_load    (response_load),
      .response_word    (south_rsp_line[64*w +: 64])
    );

    // North band
    amo_column_north u_column_north (
      .clk            (column_clock),
      .reset          (core_reset),
      .scan_en        (scan_en),
      .home_load      (home_load),
      .home_line_word (north_home_line[64*w +: 64]),
      .home_word      (home_word),
      .evict_load     (evict_load),
      .forward_word   (forward_word),
      .outbound_load  (outbound_load),
      .outbound_entry (outbound_entry),
      .outbound_data  (outbound_data),
      .outbound_word  (north_msg_line[64*w +: 64])
    );
  end

  // ======================================================================
  // Merge lanes
  // ======================================================================
  // With four lanes, lane j serves words 2j and 2j+1 and takes the odd
  // word's inputs in a cycle that the odd column owns.
  if (LANES == 8) begin : g_eight_lanes
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      amo_lane u_lane (
        .stored      (lane_stored[lane]),
        .operand     (lane_operand[lane]),
        .op          (lane_op[lane]),
        .half_enable (lane_half[lane]),
        .result      (lane_result[lane])
      );
    end
  end
  else begin : g_four_lanes
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic        odd;
      logic [63:0] result;

      assign odd = lane_owner[2*lane+1];

      amo_lane u_lane (
        .stored      (odd ? lane_stored[2*lane+1] : lane_stored[2*lane]),
        .operand     (odd ? lane_operand[2*lane+1] : lane_operand[2*lane]),
        .op          (odd ? lane_op[2*lane+1] : lane_op[2*lane]),
        .half_enable (odd ? lane_half[2*lane+1] : lane_half[2*lane]),
        .result      (result)
      );

      assign lane_result[2*lane] = result;
      assign lane_result[2*lane+1] = result;
    end
  end

  // ======================================================================
  // Register block
  // ======================================================================
  amo_apb u_apb (
    .apb_pclk          (apb_pclk),
    .apb_timed_reset   (apb_reset),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .core_clk          (core_clk),
    .core_timed_reset  (core_reset),
    .core_active       (core_active),
    .corrected_count   (corrected_count),
    .uncorrected_count (uncorrected_count),
    .tag_parity_count  (tag_parity_count),
    .inject_data_arm   (inject_data_arm),
    .inject_double     (inject_double),
    .inject_word       (inject_word),
    .inject_tag_arm    (inject_tag_arm),
    .inject_data_used  (inject_data_used),
    .inject_tag_used   (inject_tag_used)
  );

  // ======================================================================
  // Tied outputs
  // ======================================================================
  // Poison stays low until the late change drives it from the double-error
  // flags; scan insertion connects the chains.
  assign south_rsp_poison = 8'd0;
  assign north_msg_poison = 8'd0;
  assign scan_out = 9'd0;

endmodule

// ----------------------------------------------------------------------
// enable_cover.sv  Macros loaded at t1 were enabled at t0
// ----------------------------------------------------------------------

module enable_cover (
  input  logic         clock,
  input  logic         core_rst_n,
  input  logic         apb_presetn,

  input  logic         south_req_valid,
  input  logic         south_req_read,
  input  logic [47:0]  south_req_addr,
  input  logic [63:0]  south_req_operand,
  input  logic [3:0]   south_req_op,
  input  logic [3:0]   south_req_tag,

  input  logic         north_credit,
  input  logic         north_home_valid,
  input  logic         north_home_snap,
  input  logic         north_home_included,
  input  logic [511:0] north_home_line,
  input  logic         north_probe_valid,
  input  logic [41:0]  north_probe_addr,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [8:0]   scan_in
);

  // ======================================================================
  // Block
  // ======================================================================
  // The APB clock is tied to the core clock. Its domain reaches no enable
  // of the property, so its own timing does not matter here.
  amo u_amo (
    .core_clk            (clock),
    .core_rst_n          (core_rst_n),
    .apb_pclk            (clock),
    .apb_presetn         (apb_presetn),
    .south_req_valid     (south_req_valid),
    .south_req_ready     (),
    .south_req_read      (south_req_read),
    .south_req_addr      (south_req_addr),
    .south_req_operand   (south_req_operand),
    .south_req_op        (south_req_op),
    .south_req_tag       (south_req_tag),
    .south_rsp_valid     (),
    .south_rsp_tag       (),
    .south_rsp_line      (),
    .south_rsp_poison    (),
    .south_link_up       (),
    .north_link_up       (),
    .north_msg_valid     (),
    .north_msg_type      (),
    .north_msg_addr      (),
    .north_msg_op        (),
    .north_msg_snap      (),
    .north_msg_line      (),
    .north_msg_poison    (),
    .north_credit        (north_credit),
    .north_home_valid    (north_home_valid),
    .north_home_snap     (north_home_snap),
    .north_home_included (north_home_included),
    .north_home_line     (north_home_line),
    .north_probe_valid   (north_probe_valid),
    .north_probe_ready   (),
    .north_probe_addr    (north_probe_addr),
    .apb_paddr           (apb_paddr),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (),
    .apb_pready          (),
    .apb_pslverr         (),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            ()
  );

  // ======================================================================
  // Reset at the start
  // ======================================================================
  // The check starts after the first edge at which the timed reset is
  // high. Before it every register holds any value, and one without a
  // reset keeps that value.
  logic first_cycle = 1'b1;
  logic armed = 1'b0;

  always_ff @(posedge clock) begin
    first_cycle <= 1'b0;
    armed <= armed | u_amo.core_reset;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!core_rst_n);
    end
  end

  // ======================================================================
  // Enables at t0
  // ======================================================================
  // Registered on the ungated clock, so each holds the previous cycle.
  logic [7:0] data_open_way0;
  logic [7:0] data_open_way1;
  logic [1:0] check_open;

  // Edges that reached each macro
  logic [7:0] data_toggle_way0;
  logic [7:0] data_toggle_way1;
  logic [1:0] check_toggle;
  logic [7:0] data_toggle_way0_last;
  logic [7:0] data_toggle_way1_last;
  logic [1:0] check_toggle_last;

  for (genvar column = 0; column < 8; column++) begin : g_column
    logic column_open;
    logic way0_open;
    logic way1_open;

    assign column_open = u_amo.g_word[column].u_gate_column.enable
                       | u_amo.g_word[column].u_gate_column.test_enable;
    assign way0_open = u_amo.g_word[column].u_gate_data_way0.enable
                     | u_amo.g_word[column].u_gate_data_way0.test_enable;
    assign way1_open = u_amo.g_word[column].u_gate_data_way1.enable
                     | u_amo.g_word[column].u_gate_data_way1.test_enable;

    always_ff @(posedge clock) begin
      data_open_way0[column] <= column_open & way0_open & u_amo.g_word[column].u_data_way0.ce;
      data_open_way1[column] <= column_open & way1_open & u_amo.g_word[column].u_data_way1.ce;
    end

    always_ff @(posedge u_amo.g_word[column].u_data_way0.clk) begin
      data_toggle_way0[column] <= ~data_toggle_way0[column];
    end

    always_ff @(posedge u_amo.g_word[column].u_data_way1.clk) begin
      data_toggle_way1[column] <= ~data_toggle_way1[column];
    end
  end

  logic       macros_open;
  logic [1:0] check_way_open;

  assign macros_open = u_amo.u_gate_macros.enable | u_amo.u_gate_macros.test_enable;
  assign check_way_open[0] = u_amo.u_gate_check_way0.enable | u_amo.u_gate_check_way0.test_enable;
  assign check_way_open[1] = u_amo.u_gate_check_way1.enable | u_amo.u_gate_check_way1.test_enable;

  always_ff @(posedge clock) begin
    check_open[0] <= macros_open & check_way_open[0] & u_amo.u_check_way0.ce;
    check_open[1] <= macros_open & check_way_open[1] & u_amo.u_check_way1.ce;
  end

  always_ff @(posedge u_amo.u_check_way0.clk) begin
    check_toggle[0] <= ~check_toggle[0];
  end

  always_ff @(posedge u_amo.u_check_way1.clk) begin
    check_toggle[1] <= ~check_toggle[1];
  end

  always_ff @(posedge clock) begin
    data_toggle_way0_last <= data_toggle_way0;
    data_toggle_way1_last <= data_toggle_way1;
    check_toggle_last <= check_toggle;
  end

  // ======================================================================
  // Loads at t1
  // ======================================================================
  (* keep *) logic [7:0] data_load_way0;
  (* keep *) logic [7:0] data_load_way1;
  (* keep *) logic [1:0] check_load;

  assign data_load_way0 = u_amo.u_race.word_load & {8{~u_amo.u_race.read_way}};
  assign data_load_way1 = u_amo.u_race.word_load & {8{u_amo.u_race.read_way}};
  assign check_load[0] = u_amo.u_race.check_load & ~u_amo.u_race.read_way;
  assign check_load[1] = u_amo.u_race.check_load & u_amo.u_race.read_way;

  logic [7:0] data_clocked_way0;
  logic [7:0] data_clocked_way1;
  logic [1:0] check_clocked;

  assign data_clocked_way0 = data_toggle_way0 ^ data_toggle_way0_last;
  assign data_clocked_way1 = data_toggle_way1 ^ data_toggle_way1_last;
  assign check_clocked = check_toggle ^ check_toggle_last;

  // ======================================================================
  // Slot spacing
  // ======================================================================
  (* keep *) logic slot_start;
  (* keep *) logic slot_t0;
  (* keep *) logic slot_t1;
  (* keep *) logic slot_t2;
  (* keep *) logic slot_t3;

  assign slot_start = u_amo.u_race.start;
  assign slot_t0 = u_amo.u_race.t0;
  assign slot_t1 = u_amo.u_race.t1;
  assign slot_t2 = u_amo.u_race.t2;
  assign slot_t3 = u_amo.u_race.t3;

  // ======================================================================
  // Property
  // ======================================================================
`ifdef ENABLE_COVER_REACH
  // ENABLE_COVER_REACH is the index of one slot kind in the script's list.
  // The run must fail here, which shows a trace from reset through the tag
  // initialisation in which t1 loads for a slot of that kind. Scan is held
  // off so that the trace is a functional one.
  logic [4:0] reach_kind;
  logic [4:0] reach_loaded;
  logic [7:0] word_load;
  logic       one_word;
  logic       whole_line;
  (* keep *) logic reached;

  // Combine, victim eviction, operator eviction, read hit, probe hit
  always_ff @(posedge clock) begin
    reach_kind[0] <= u_amo.u_tag.lookup_combine;
    reach_kind[1] <= u_amo.u_tag.lookup_evict & ~u_amo.u_tag.lookup_hit;
    reach_kind[2] <= u_amo.u_tag.lookup_evict & u_amo.u_tag.lookup_hit;
    reach_kind[3] <= u_amo.u_race.t0 & u_amo.u_race.a_read & u_amo.u_tag.lookup_hit;
    reach_kind[4] <= u_amo.u_race.t0 & u_amo.u_race.a_probe & u_amo.u_tag.lookup_hit;
  end

  assign word_load = u_amo.u_race.word_load;
  assign one_word = (word_load != 8'd0) & ((word_load & (word_load - 8'd1)) == 8'd0) & u_amo.u_race.check_load;
  assign whole_line = (&word_load) & u_amo.u_race.check_load;
  assign reach_loaded = reach_kind & {{4{whole_line}}, one_word};
  assign reached = armed & reach_loaded[`ENABLE_COVER_REACH];

  always_comb begin
    assume (!scan_en && !test_mode);
    nothing_loaded: assert (!reached);
  end
`else
  // The first assertion of each pair holds the named gate enables and ce,
  // the second the edge that reached the macro pin.
  for (genvar column = 0; column < 8; column++) begin : g_assert
    always_comb begin
      if (armed && data_load_way0[column]) begin
        data_way0_enabled: assert (data_open_way0[column]);
        data_way0_clocked: assert (data_clocked_way0[column]);
      end
      if (armed && data_load_way1[column]) begin
        data_way1_enabled: assert (data_open_way1[column]);
        data_way1_clocked: assert (data_clocked_way1[column]);
      end
    end
  end

  for (genvar way = 0; way < 2; way++) begin : g_assert_check
    always_comb begin
      if (armed && check_load[way]) begin
        check_way_enabled: assert (check_open[way]);
        check_way_clocked: assert (check_clocked[way]);
      end
    end
  end

  // A start one edge after a slot would read the tags at its tag write, and
  // three edges after it the data and check macros at its t3 write.
  always_comb begin
    if (armed) begin
      no_start_at_t0: assert (!(slot_start && slot_t0));
      no_start_at_t2: assert (!(slot_start && slot_t2));
      no_t0_at_t3: assert (!(slot_t0 && slot_t3));
    end
  end
`endif

  // ======================================================================
  // Lookup as seen at t0
  // ======================================================================
  // Kept for the counterexample report only.
  (* keep *) logic       look_slot;
  (* keep *) logic       look_read;
  (* keep *) logic       look_probe;
  (* keep *) logic [2:0] look_word;
  (* keep *) logic [1:0] look_valid;
  (* keep *) logic [1:0] look_parity_ok;
  (* keep *) logic [1:0] look_tag_equal;
  (* keep *) logic [1:0] look_op_equal;
  (* keep *) logic       look_nru;
  (* keep *) logic       look_hit;
  (* keep *) logic       look_way;
  (* keep *) logic       look_evict;
  (* keep *) logic       look_combine;
  (* keep *) logic       look_allocate;
  (* keep *) logic [7:0] look_data_ce_way0;
  (* keep *) logic [7:0] look_data_ce_way1;
  (* keep *) logic [1:0] look_check_ce;
  (* keep *) logic       look_scan_en;

  assign look_slot = u_amo.u_race.t0;
  assign look_read = u_amo.u_race.a_read;
  assign look_probe = u_amo.u_race.a_probe;
  assign look_word = u_amo.u_race.a_word;
  assign look_nru = u_amo.u_tag.nru_bits[u_amo.u_tag.slot_set];
  assign look_hit = u_amo.u_tag.lookup_hit;
  assign look_way = u_amo.u_tag.lookup_way;
  assign look_evict = u_amo.u_tag.lookup_evict;
  assign look_combine = u_amo.u_tag.lookup_combine;
  assign look_allocate = u_amo.u_tag.lookup_allocate;
  assign look_check_ce = {u_amo.u_check_way1.ce, u_amo.u_check_way0.ce};
  assign look_scan_en = scan_en;

  for (genvar column = 0; column < 8; column++) begin : g_look_column
    assign look_data_ce_way0[column] = u_amo.g_word[column].u_data_way0.ce;
    assign look_data_ce_way1[column] = u_amo.g_word[column].u_data_way1.ce;
  end

  for (genvar way = 0; way < 2; way++) begin : g_look
    assign look_valid[way] = u_amo.u_tag.way_valid[way];
    assign look_parity_ok[way] = u_amo.u_tag.parity_ok[way];
    assign look_tag_equal[way] = u_amo.u_tag.way_tag[way] == u_amo.u_tag.slot_tag;
    assign look_op_equal[way] = u_amo.u_tag.way_op[way] == u_amo.u_tag.slot_op;
  end

endmodule

// ----------------------------------------------------------------------
// amo_tb.sv  Top-level testbench of the amo block
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module amo_tb;

  import amo_ref_pkg::*;
  import amo_tb_pkg::*;

  // ----------------------------------------------------------------------
  // Clocks, resets and ports
  // ----------------------------------------------------------------------

  realtime       core_period;
  logic          core_clk;
  logic          core_rst_n;
  logic          apb_pclk;
  logic          apb_presetn;

  logic          south_req_valid;
  logic          south_req_ready;
  logic          south_req_read;
  logic [47:0]   south_req_addr;
  logic [63:0]   south_req_operand;
  logic [3:0]    south_req_op;
  logic [3:0]    south_req_tag;
  logic          south_rsp_valid;
  logic [3:0]    south_rsp_tag;
  logic [511:0]  south_rsp_line;
  logic [7:0]    south_rsp_poison;
  logic          south_link_up;

  logic          north_link_up;
  logic          north_msg_valid;
  logic [1:0]    north_msg_type;
  logic [41:0]   north_msg_addr;
  logic [3:0]    north_msg_op;
  logic          north_msg_snap;
  logic [511:0]  north_msg_line;
  logic [7:0]    north_msg_poison;
  logic          north_credit;
  logic          north_home_valid;
  logic          north_home_snap;
  logic          north_home_included;
  logic [511:0]  north_home_line;
  logic          north_probe_valid;
  logic          north_probe_ready;
  logic [41:0]   north_probe_addr;

  logic [11:0]   apb_paddr;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [31:0]   apb_pwdata;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;

  logic          test_mode;
  logic          scan_en;
  logic [8:0]    scan_in;
  logic [8:0]    scan_out;

  // The lane count is a define rather than a parameter, because the netlist
  // that gate-level runs put in place of amo has no LANES parameter.
`ifdef AMO_LANES
  amo #(
    .LANES (`AMO_LANES)
  ) dut (
`else
  amo dut (
`endif
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .apb_pclk            (apb_pclk),
    .apb_presetn         (apb_presetn),
    .south_req_valid     (south_req_valid),
    .south_req_ready     (south_req_ready),
    .south_req_read      (south_req_read),
    .south_req_addr      (south_req_addr),
    .south_req_operand   (south_req_operand),
    .south_req_op        (south_req_op),
    .south_req_tag       (south_req_tag),
    .south_rsp_valid     (south_rsp_valid),
    .south_rsp_tag       (south_rsp_tag),
    .south_rsp_line      (south_rsp_line),
    .south_rsp_poison    (south_rsp_poison),
    .south_link_up       (south_link_up),
    .north_link_up       (north_link_up),
    .north_msg_valid     (north_msg_valid),
    .north_msg_type      (north_msg_type),
    .north_msg_addr      (north_msg_addr),
    .north_msg_op        (north_msg_op),
    .north_msg_snap      (north_msg_snap),
    .north_msg_line      (north_msg_line),
    .north_msg_poison    (north_msg_poison),
    .north_credit        (north_credit),
    .north_home_valid    (north_home_valid),
    .north_home_snap     (north_home_snap),
    .north_home_included (north_home_included),
    .north_home_line     (north_home_line),
    .north_probe_valid   (north_probe_valid),
    .north_probe_ready   (north_probe_ready),
    .north_probe_addr    (north_probe_addr),
    .apb_paddr           (apb_paddr),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // ----------------------------------------------------------------------
  // Bench state
  // ----------------------------------------------------------------------

  amo_environment env;
  apb_master      apb;
  string          test_name;
  int             seed;
  bit             started;
  bit             apb_checking;
  logic           core_rst_n_seen;
  logic           apb_presetn_seen;
  bit             core_reset_last_edge;
  bit             core_reset_edge_before;
  int             core_reset_edges;
  longint         core_release_edges;
  bit             apb_reset_last_edge;
  longint         watchdog_cycles;
  bench_sequencer sequencer;

  initial begin
    core_clk               = 1'b0;
    apb_pclk               = 1'b0;
    core_rst_n             = 1'b1;
    apb_presetn            = 1'b1;
    started                = 1'b0;
    apb_checking           = 1'b0;
    core_rst_n_seen        = 1'b1;
    apb_presetn_seen       = 1'b1;
    core_reset_last_edge   = 1'b0;
    core_reset_edge_before = 1'b0;
    core_reset_edges       = 0;
    core_release_edges     = 0;
    apb_reset_last_edge    = 1'b0;
    test_mode              = 1'b0;
    scan_en                = 1'b0;
    scan_in                = 9'd0;
    south_req_valid        = 1'b0;
    south_req_read         = 1'b0;
    south_req_addr         = 48'd0;
    south_req_operand      = 64'd0;
    south_req_op           = 4'd0;
    south_req_tag          = 4'd0;
    north_credit           = 1'b0;
    north_home_valid       = 1'b0;
    north_home_snap        = 1'b0;
    north_home_included    = 1'b0;
    north_home_line        = '0;
    north_probe_valid      = 1'b0;
    north_probe_addr       = 42'd0;
    apb_paddr              = 12'd0;
    apb_psel               = 1'b0;
    apb_penable            = 1'b0;
    apb_pwrite             = 1'b0;
    apb_pwdata             = 32'd0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.176;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    case (test_name)
      "idle":       watchdog_cycles = 5000;
      "core_reset": watchdog_cycles = 14000;
      "apb_reset":  watchdog_cycles = 14000;
      "upsets":     watchdog_cycles = 120000;
      default:      watchdog_cycles = 9000;
    endcase
    env = new(seed);
    apb = new(env.report, APB_PERIOD / 2.0);
    sequencer = new(env, apb, test_name, seed);
`ifdef AMO_LANES
    sequencer.lanes = `AMO_LANES;
    $display("amo built with %0d lanes", `AMO_LANES);
`endif
    started = 1'b1;
  end

  // Clocks
  initial begin
    wait (started);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    wait (started);
    #(1.3);
    forever #(APB_PERIOD / 2.0) apb_pclk = ~apb_pclk;
  end

  // Resets as the clock edges see them
  // Each copy follows its reset port in the nonblocking region, as the
  // synchroniser's output does in the design. A reset that changes in the
  // time step of a rising edge is then seen at the next edge, whichever
  // process the simulator runs first (Interface, section 9).
  always @(core_rst_n)
    core_rst_n_seen <= core_rst_n;

  always @(apb_presetn)
    apb_presetn_seen <= apb_presetn;

  always @(posedge core_clk) begin
    core_reset_edge_before <= core_reset_last_edge;
    core_reset_last_edge   <= !core_rst_n_seen;
    core_reset_edges       <= core_rst_n_seen ? 0 : core_reset_edges + 1;
    core_release_edges     <= core_rst_n_seen ? core_release_edges + 1 : 0;
  end

  always @(posedge apb_pclk)
    apb_reset_last_edge <= !apb_presetn_seen;

  // ----------------------------------------------------------------------
  // Core cycle: drive after the falling edge, sample before the rising edge
  // ----------------------------------------------------------------------

  initial begin
    pins_t pins;
    wait (started);
    forever begin
      @(negedge core_clk);
      south_req_valid     = env.slice.valid;
      south_req_read      = env.slice.current.read;
      south_req_addr      = env.slice.current.address;
      south_req_operand   = env.slice.current.operand;
      south_req_op        = env.slice.current.op;
      south_req_tag       = env.slice.current_tag;
      north_credit        = env.agent.credit;
      north_home_valid    = env.agent.home_valid;
      north_home_snap     = env.agent.home_snap;
      north_home_included = env.agent.home_included;
      north_home_line     = env.agent.home_line;
      north_probe_valid   = env.agent.probe_valid;
      north_probe_addr    = env.agent.probe_address;

      #(core_period / 4.0);
      pins.south_req_ready   = south_req_ready;
      pins.south_rsp_valid   = south_rsp_valid;
      pins.south_rsp_tag     = south_rsp_tag;
      pins.south_rsp_line    = south_rsp_line;
      pins.south_rsp_poison  = south_rsp_poison;
      pins.south_link_up     = south_link_up;
      pins.north_link_up     = north_link_up;
      pins.north_msg_valid   = north_msg_valid;
      pins.north_msg_type    = north_msg_type;
      pins.north_msg_addr    = north_msg_addr;
      pins.north_msg_op      = north_msg_op;
      pins.north_msg_snap    = north_msg_snap;
      pins.north_msg_line    = north_msg_line;
      pins.north_msg_poison  = north_msg_poison;
      pins.north_probe_ready = north_probe_ready;
      pins.reset_now         = !core_rst_n_seen;
      pins.reset_last_edge   = core_reset_last_edge;
      pins.reset_edge_before = core_reset_edge_before;
      pins.test_mode           = test_mode;
      pins.edges_since_release = core_release_edges;
      env.step(pins);
      if (env.report.failures >= FAILURES_PRINTED)
        sequencer.finish_run();
      if (env.cycle > watchdog_cycles) begin
        env.fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        sequencer.finish_run();
      end
      -> sequencer.core_sampled;
    end
  end

  // ----------------------------------------------------------------------
  // APB cycle
  // ----------------------------------------------------------------------

  initial begin
    wait (started);
    forever begin
      @(negedge apb_pclk);
      apb_psel    = apb.psel;
      apb_penable = apb.penable;
      apb_pwrite  = apb.pwrite;
      apb_paddr   = apb.paddr;
      apb_pwdata  = apb.pwdata;

      #(APB_SAMPLE);
      if (apb_checking && apb_reset_last_edge && apb_pready)
        env.fail("apb_pready high one edge after apb_presetn was sampled low");
      apb.step(apb_pready, apb_prdata, apb_pslverr, $realtime, APB_SAMPLE);
      -> sequencer.apb_sampled;
    end
  end

  // ----------------------------------------------------------------------
  // Reset sequences
  // ----------------------------------------------------------------------

  task automatic startup();
    #(1.0);
    core_rst_n  = 1'b0;
    apb_presetn = 1'b0;
    repeat (10) @(posedge core_clk);
    env.checking = 1'b1;
    apb_checking = 1'b1;
    @(posedge apb_pclk);
    #(0.9);
    apb_presetn = 1'b1;
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    sequencer.wait_link("startup");
    sequencer.apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    sequencer.wait_status(1'b1, "startup");
  endtask

  task automatic core_reset_pulse(int length);
    core_rst_n = 1'b0;
    wait (core_reset_edges == length);
    #(core_period * 0.4);
    core_rst_n = 1'b1;
    sequencer.cycles(3);
    if (env.link_up)
      env.fail($sformatf("north_link_up still high after a core reset of %0d cycles", length));
  endtask

  task automatic core_reset(realtime phase, int length);
    @(posedge core_clk);
    #(phase * core_period);
    core_reset_pulse(length);
  endtask

  // ----------------------------------------------------------------------
  // Run core_reset
  // ----------------------------------------------------------------------

  // Reset that falls in the time step of a rising edge, taken at the next edge
  task automatic core_reset_on_edge(int length);
    sequencer.wait_quiet("core reset on an edge");
    @(sequencer.core_sampled);
    if (!south_req_ready || !north_probe_ready)
      env.fail("core reset on an edge: a ready output is low before the reset");
    @(posedge core_clk);
    fork
      core_reset_pulse(length);
    join_none
    @(sequencer.core_sampled);
    if (!south_req_ready || !north_probe_ready)
      env.fail("core reset that fell on a rising edge was taken at that edge: a ready output fell");
    @(sequencer.core_sampled);
    if (south_req_ready || north_probe_ready)
      env.fail("core reset that fell on a rising edge was not taken at the next edge: a ready output is high");
    wait (core_rst_n == 1'b1);
    sequencer.wait_link("core reset on an edge");
  endtask

  // Core resets in traffic with test_mode high
  // The bypass changes only the release, so the block leaves reset two edges
  // earlier and the link check in the environment expects that.
  task automatic core_resets_bypassed();
    int first_transfers;

    test_mode                     = 1'b1;
    env.slice.traffic             = 1'b1;
    env.slice.request_percent     = 100;
    env.agent.probe_traffic       = 1'b1;
    env.agent.probe_percent       = 40;
    env.agent.hold_probe_in_reset = 1'b1;
    first_transfers = env.first_ready_transfers;
    for (int i = 0; i < 2; i++) begin
      sequencer.cycles(90 + 11 * i);
      core_reset(0.3 + 0.4 * i, 1 + 2 * i);
      sequencer.wait_link("core reset with test_mode high");
      sequencer.cycles(40);
    end
    env.slice.traffic             = 1'b0;
    env.agent.probe_traffic       = 1'b0;
    env.agent.hold_probe_in_reset = 1'b0;
    sequencer.wait_quiet("core reset with test_mode high");
    if (env.first_ready_transfers - first_transfers != 2)
      env.fail($sformatf("test_mode high: only %0d of 2 resets saw a request transferred in the first cycle with south_req_ready high",
                         env.first_ready_transfers - first_transfers));
    test_mode = 1'b0;
  endtask

  // APB access to INJECT with a core reset pulse started a given time after its setup edge
  task automatic apb_against_core_reset(bit write, realtime delay, int length);
    bit [31:0] held_value;
    bit [31:0] written;
    bit [31:0] rdata;
    bit [31:0] after;
    bit        slverr;
    realtime   fall;
    bit        during_access;
    bit        early_error;
    realtime   setup_edge;
    realtime   end_edge;
    bit [31:0] early_data;

    held_value  = 32'h0000_0162;
    written = 32'h0000_0011;
    sequencer.wait_status(1'b1, "core reset during APB");
    sequencer.write_inject(held_value);

    fork
      begin
        sequencer.apb_access(write, REG_INJECT, written, rdata, slverr);
        setup_edge = apb.setup_edge;
        end_edge   = apb.end_edge;
      end
      begin
        @(sequencer.apb_sampled);
        while (apb.phase != 2)
          @(sequencer.apb_sampled);
        #(apb.setup_edge - $realtime + delay);
        fall = $realtime;
        core_reset_pulse(length);
      end
    join

    // An access that starts while the core initialises has no effect
    if (!env.link_up) begin
      sequencer.apb_access(1'b1, REG_INJECT, written, early_data, early_error);
      if (!env.link_up && !early_error)
        env.fail("APB write of INJECT while the core initialises: apb_pslverr low");
    end

    sequencer.wait_link("core reset during APB");
    sequencer.wait_status(1'b1, "core reset during APB");
    sequencer.apb_read(REG_INJECT, after);

    // The synchroniser lets a reset in the last 25 ns of an access go either way
    during_access = fall >= setup_edge && fall <= end_edge - 25.0;
    $display("core reset of %0d cycles %.1f ns after the setup edge of an APB %s of INJECT, which ended %.1f ns after it: pslverr %0d",
             length, fall - setup_edge, write ? "write" : "read", end_edge - setup_edge, slverr);
    // A reset within two core cycles of the setup edge comes before the request can cross
    if (fall <= setup_edge + 2.0 * core_period)
      during_access = 1'b1;
    if (during_access && !slverr)
      env.fail($sformatf("APB %s of INJECT: core reset %.1f ns after the setup edge and %.1f ns before pready, but apb_pslverr low",
                         write ? "write" : "read", fall - setup_edge, end_edge - fall));
    if (!write && !slverr && rdata != held_value)
      env.fail($sformatf("APB read of INJECT during a core reset: %h without apb_pslverr, the register held %h", rdata, held_value));
    if ((after & INJECT_MASK) != 32'h0)
      env.fail($sformatf("INJECT reads %h after a core reset of %0d cycles at %.1f ns into a %s (pslverr %0d): an access took effect after the reset",
                         after, length, delay, write ? "write" : "read", slverr));
  endtask

  task automatic test_core_reset();
    line_address_t line;
    line_address_t held;
    realtime       phases[4];
    realtime       delays[10];
    int            lost_reads;
    int            first_transfers;

    // Traffic before the first reset
    sequencer.clear_traffic();
    sequencer.add_lines(env.slice.hot, 120, 8, 0, 3);
    sequencer.add_lines(env.slice.cold, 130, 16, 0, 2);
    env.slice.request_percent = 80;
    env.slice.read_percent    = 20;
    env.slice.traffic         = 1'b1;
    sequencer.probe_everything();
    env.agent.probe_traffic   = 1'b1;
    env.agent.probe_percent   = 5;
    sequencer.cycles(400);
    env.slice.traffic       = 1'b0;
    env.agent.probe_traffic = 1'b0;
    sequencer.wait_quiet("core reset, warm-up");

    // READ_HOME, a probe and every credit outstanding
    line = sequencer.line_of(140, 1);
    held = sequencer.line_of(141, 1);
    sequencer.issue_update(line, 2, 1'b0, 4'd0, 64'd77);
    sequencer.issue_update(held, 3, 1'b0, 4'd3, 64'hABC);
    sequencer.wait_quiet("core reset, partials");
    env.agent.withhold  = 1'b1;
    env.agent.hold_home = 1'b1;
    sequencer.issue_read(line);
    for (int i = 0; i < 12; i++)
      sequencer.issue_update(sequencer.line_of(142, 2 + i), 0, 1'b0, 4'd0, 64'(i));
    sequencer.issue_probe(held, 30);
    for (int waited = 0; waited < 400 && !(env.agent.credits_held == 0 && env.agent.probe_script.size() == 0 &&
                                            !env.agent.probe_valid && env.model.expected.size() > 1); waited++)
      sequencer.cycles(1);
    if (env.agent.credits_held != 0 || env.agent.pending.size() != 1)
      env.fail($sformatf("core reset setup: %0d credits held by the block, %0d home lines pending, expected 0 and 1",
                         env.agent.credits_held, env.agent.pending.size()));
    sequencer.cycles(10);
    lost_reads = env.slice.cancelled_reads;
    fork
      core_reset(0.45, 3);
    join_none
    wait (core_rst_n == 1'b0);
    sequencer.issue_read(line);
    wait (core_rst_n == 1'b1);
    sequencer.cycles(4);
    env.agent.withhold  = 1'b0;
    env.agent.hold_home = 1'b0;
    sequencer.wait_link("core reset with every credit outstanding");
    sequencer.wait_quiet("core reset, read after the reset");
    if (env.slice.cancelled_reads == lost_reads)
      env.fail("core reset with a READ_HOME outstanding cancelled no read");
    sequencer.check_registers("core reset, after the first reset");

    // Reset asserted between edges with valid high on the request and probe ports
    phases[0] = 0.10;
    phases[1] = 0.35;
    phases[2] = 0.60;
    phases[3] = 0.85;
    env.slice.traffic              = 1'b1;
    env.slice.request_percent      = 100;
    env.agent.probe_traffic        = 1'b1;
    env.agent.probe_percent        = 40;
    env.agent.hold_probe_in_reset  = 1'b1;
    first_transfers = env.first_ready_transfers;
    foreach (phases[i]) begin
      sequencer.cycles(120 + 7 * i);
      core_reset(phases[i], 2 + i);
      sequencer.wait_link("core reset between edges");
      sequencer.cycles(60);
    end
    env.slice.traffic             = 1'b0;
    env.agent.probe_traffic       = 1'b0;
    env.agent.hold_probe_in_reset = 1'b0;
    sequencer.wait_quiet("core reset, between edges");
    if (env.first_ready_transfers - first_transfers != 4)
      env.fail($sformatf("only %0d of 4 resets saw a request transferred in the first cycle with south_req_ready high",
                         env.first_ready_transfers - first_transfers));

    // Core register access with a core reset pulse of 1 to 8 cycles
    delays[0] = 0.0;
    delays[1] = 1.7;
    delays[2] = 3.9;
    delays[3] = 6.3;
    delays[4] = 8.8;
    delays[5] = 11.4;
    delays[6] = 14.1;
    delays[7] = 18.6;
    delays[8] = 23.2;
    delays[9] = 31.5;
    foreach (delays[i])
      apb_against_core_reset(i % 2 == 0, delays[i], (i % 8) + 1);

    core_reset_on_edge(2);
    core_resets_bypassed();

    sequencer.write_inject(32'h0);
    sequencer.conserve("core reset");
    sequencer.check_registers("core reset, end");
  endtask

  // ----------------------------------------------------------------------
  // Run apb_reset
  // ----------------------------------------------------------------------

  // APB reset released just before the falling edge that drives the next setup phase
  task automatic apb_reset_then_access(bit [11:0] address, int length, output bit [31:0] rdata, output bit slverr, output bit answered);
    int waited;
    apb_presetn = 1'b0;
    apb.abort();
    repeat (length) @(sequencer.apb_sampled);
    apb.start(1'b0, address, 32'h0);
    #(APB_PERIOD - APB_SAMPLE - 0.5);
    apb_presetn = 1'b1;
    waited = 0;
    while (!apb.done && waited < 40) begin
      @(sequencer.apb_sampled);
      waited++;
    end
    answered = apb.done;
    rdata    = apb.rdata;
    slverr   = apb.slverr;
    // The domain's registers act from the edge after it leaves reset
    if (answered && address == REG_ID && apb.wait_states != (test_mode ? 1 : 3))
      env.fail($sformatf("APB read of ID with its setup phase at the first edge after apb_presetn rose, test_mode %0d: %0d wait states, expected %0d",
                         test_mode, apb.wait_states, test_mode ? 1 : 3));
    if (!answered) begin
      env.fail($sformatf("APB read of %h with its setup phase at the first edge after apb_presetn rose: no apb_pready in %0d cycles",
                         address, waited));
      apb.abort();
    end
  endtask

  // Bus of a master that is itself in reset
  // Select and enable stay low. Bit 8 of the write data is always high, so a
  // command field taken from this bus instead of the abandoned write would
  // arm the tag injection.
  function automatic void scramble_apb_bus(random_source garbage);
    apb.abort();
    apb.pwrite  = 1'(garbage.below(2));
    apb.paddr   = 12'(garbage.next());
    apb.pwdata  = 32'(garbage.next()) | 32'h0000_0100;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = apb.pwrite;
    apb_paddr   = apb.paddr;
    apb_pwdata  = apb.pwdata;
  endfunction

  // Write of INJECT abandoned by an APB reset a given time after its setup edge
  task automatic apb_reset_against_inject_write(random_source garbage, realtime delay, int length, ref int taken, ref int dropped);
    bit [31:0] previous;
    bit [31:0] written;
    bit [31:0] after;

    previous = env.model.inject_value();
    written  = {25'd0, 3'(garbage.below(8)), 4'b0001};
    if (written == previous)
      written = written ^ 32'h0000_0010;

    fork
      sequencer.apb_write(REG_INJECT, written);
      begin
        @(sequencer.apb_sampled);
        while (apb.phase != 2)
          @(sequencer.apb_sampled);
        #(apb.setup_edge - $realtime + delay);
        apb_presetn = 1'b0;
        scramble_apb_bus(garbage);
      end
    join
    if (!apb.aborted)
      env.fail($sformatf("APB write of %h to INJECT ended before the APB reset %.1f ns after its setup edge", written, delay));

    repeat (length) begin
      @(sequencer.apb_sampled);
      scramble_apb_bus(garbage);
    end
    #(APB_PERIOD / 2.0);
    apb_presetn = 1'b1;
    repeat (6) @(sequencer.apb_sampled);

    // Either value, never a mix
    sequencer.apb_read(REG_INJECT, after);
    after = after & INJECT_MASK;
    if (after == written) begin
      env.model.write_inject(written);
      taken++;
    end else if (after == previous) begin
      dropped++;
    end else begin
      env.fail($sformatf("INJECT reads %h after an APB reset %.1f ns from the setup edge of a write of %h over %h: neither value%s",
                         after, delay, written, previous, (after[8] && !written[8] && !previous[8]) ? ", with a tag arm that neither had" : ""));
    end
  endtask

  task automatic test_apb_reset();
    line_address_t line;
    bit [31:0]     rdata;
    bit            slverr;
    bit            answered;
    int            rises;
    random_source  garbage;
    realtime       delay;
    int            taken;
    int            dropped;

    // A counted single error, to see that the core keeps its registers
    sequencer.write_inject(32'h0000_0041);
    line = sequencer.line_of(150, 1);
    sequencer.issue_update(line, 4, 1'b0, 4'd0, 64'd9);
    sequencer.wait_quiet("apb reset, error setup");
    sequencer.issue_read(line);
    sequencer.wait_quiet("apb reset, error count");
    sequencer.check_registers("apb reset, before");

    sequencer.clear_traffic();
    sequencer.add_lines(env.slice.hot, 160, 8, 0, 3);
    sequencer.add_lines(env.slice.cold, 170, 32, 0, 2);
    env.slice.request_percent = 70;
    env.slice.read_percent    = 20;
    env.slice.traffic         = 1'b1;
    sequencer.probe_everything();
    env.agent.probe_traffic   = 1'b1;
    env.agent.probe_percent   = 5;
    rises = env.link_rises;
    sequencer.cycles(100);

    // Reset while APB is idle
    @(sequencer.apb_sampled);
    apb_reset_then_access(REG_ID, 3, rdata, slverr, answered);
    if (answered && (slverr || rdata != ID_VALUE))
      env.fail($sformatf("first access after an APB reset: ID %h, pslverr %0d", rdata, slverr));
    sequencer.apb_expect(REG_ECC_CORR, 32'(env.model.corrected), 32'hFFFF, "ECC_CORR after an APB reset");

    // Reset in the middle of a core register write
    fork
      sequencer.apb_write(REG_INJECT, 32'h0000_0050);
      begin
        @(sequencer.apb_sampled);
        @(sequencer.apb_sampled);
        #(0.8);
        apb_presetn = 1'b0;
        apb.abort();
      end
    join
    // The core-active flag passes its synchroniser after the APB reset, so a core
    // register access in the first cycle may answer pslverr without effect.
    apb_reset_then_access(REG_INJECT, 4, rdata, slverr, answered);
    if (answered && !slverr && (rdata & INJECT_MASK) != env.model.inject_value() && (rdata & INJECT_MASK) != 32'h50)
      env.fail($sformatf("INJECT after an abandoned write: %h, expected %h or %h", rdata, env.model.inject_value(), 32'h50));
    sequencer.apb_read(REG_INJECT, rdata);
    if ((rdata & INJECT_MASK) != env.model.inject_value() && (rdata & INJECT_MASK) != 32'h50)
      env.fail($sformatf("INJECT after an abandoned write: %h, expected %h or %h", rdata, env.model.inject_value(), 32'h50));
    sequencer.write_inject(32'h0);
    sequencer.apb_expect(REG_ECC_CORR, 32'(env.model.corrected), 32'hFFFF, "ECC_CORR after an APB reset during a write");

    // Reset in the middle of a core register read and of an APB register read
    for (int i = 0; i < 6; i++) begin
      fork
        begin
          bit [31:0] ignored;
          bit        error;
          sequencer.apb_access(1'b0, (i % 2 == 0) ? REG_ECC_CORR : REG_ID, 32'h0, ignored, error);
        end
        begin
          @(sequencer.apb_sampled);
          repeat (i / 2) @(sequencer.apb_sampled);
          #(0.3 + 0.9 * i);
          apb_presetn = 1'b0;
          apb.abort();
        end
      join
      apb_reset_then_access((i % 2 == 0) ? REG_ID : REG_ECC_CORR, 2 + i, rdata, slverr, answered);
      if (answered && i % 2 == 0 && (slverr || rdata != ID_VALUE))
        env.fail($sformatf("first access after APB reset %0d: ID reads %h, pslverr %0d", i, rdata, slverr));
      if (answered && i % 2 == 1 && !slverr && rdata[15:0] != 16'(env.model.corrected))
        env.fail($sformatf("first access after APB reset %0d: ECC_CORR reads %h, the core counted %0d", i, rdata, env.model.corrected));
      sequencer.apb_expect(REG_ECC_CORR, 32'(env.model.corrected), 32'hFFFF, "ECC_CORR after an APB reset");
      sequencer.cycles(30);
    end

    sequencer.cycles(200);
    env.slice.traffic       = 1'b0;
    env.agent.probe_traffic = 1'b0;
    if (env.link_rises != rises)
      env.fail("north_link_up fell during an APB reset");
    sequencer.conserve("apb reset");
    sequencer.check_registers("apb reset, end");

    // APB resets with test_mode high, the core carrying on
    test_mode               = 1'b1;
    env.slice.traffic       = 1'b1;
    env.agent.probe_traffic = 1'b1;
    rises = env.link_rises;
    for (int i = 0; i < 2; i++) begin
      @(sequencer.apb_sampled);
      apb_reset_then_access(i == 0 ? REG_ID : REG_ECC_CORR, 2 + i, rdata, slverr, answered);
      if (answered && i == 0 && (slverr || rdata != ID_VALUE))
        env.fail($sformatf("first access after an APB reset with test_mode high: ID reads %h, pslverr %0d", rdata, slverr));
      if (answered && i == 1 && !slverr && rdata[15:0] != 16'(env.model.corrected))
        env.fail($sformatf("first access after an APB reset with test_mode high: ECC_CORR reads %h, the core counted %0d",
                           rdata, env.model.corrected));
      sequencer.apb_expect(REG_ECC_CORR, 32'(env.model.corrected), 32'hFFFF, "ECC_CORR after an APB reset with test_mode high");
      sequencer.cycles(30);
    end
    env.slice.traffic       = 1'b0;
    env.agent.probe_traffic = 1'b0;
    if (env.link_rises != rises)
      env.fail("north_link_up fell during an APB reset with test_mode high");
    test_mode = 1'b0;
    sequencer.conserve("apb reset with test_mode high");

    // Writes of INJECT abandoned with garbage on the bus
    garbage = new(seed * 11 + 5);
    taken   = 0;
    dropped = 0;
    // Every ninth reset falls in the setup phase, before the setup edge
    for (int i = 0; i < 72; i++) begin
      delay = (i % 9 == 8) ? -0.6 : 0.1 * real'(garbage.between(1, 48));
      apb_reset_against_inject_write(garbage, delay, garbage.between(1, 4), taken, dropped);
    end
    $display("writes of INJECT abandoned by an APB reset: %0d took effect, %0d did not", taken, dropped);

    // No tag arm surfaces in later allocations
    sequencer.clear_traffic();
    sequencer.add_lines(env.slice.hot, 200, 16, 4, 2);
    sequencer.add_lines(env.slice.cold, 216, 32, 4, 2);
    env.slice.request_percent = 70;
    env.slice.read_percent    = 20;
    env.slice.traffic         = 1'b1;
    sequencer.probe_everything();
    env.agent.probe_traffic   = 1'b1;
    env.agent.probe_percent   = 5;
    sequencer.cycles(400);
    env.slice.traffic       = 1'b0;
    env.agent.probe_traffic = 1'b0;
    sequencer.conserve("apb reset, after abandoned writes");
    sequencer.apb_expect(REG_TAG_PARITY, 32'(env.model.parity_errors), 32'hFFFF, "TAG_PARITY after writes of INJECT abandoned by APB resets");
    sequencer.check_registers("apb reset, after abandoned writes");
  endtask

  // ----------------------------------------------------------------------
  // Run selection
  // ----------------------------------------------------------------------

  initial begin
    wait (started);
    startup();
    case (test_name)
      "workload":        sequencer.test_workload();
      "reads":           sequencer.test_reads();
      "idle":            sequencer.test_idle();
      "probes":          sequencer.test_probes();
      "operators":       sequencer.test_operators();
      "ecc":             sequencer.test_ecc();
      "core_reset":      test_core_reset();
      "apb_reset":       test_apb_reset();
      "directed":        sequencer.test_directed();
      "upsets":          sequencer.test_upsets();
      "counterexamples": sequencer.test_counterexamples();
      default:           env.fail($sformatf("unknown test %s", test_name));
    endcase
    sequencer.finish_run();
  end

endmodule

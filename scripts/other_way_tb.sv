// ----------------------------------------------------------------------
// other_way_tb.sv  Upsets in the way not looked up stay unseen
// ----------------------------------------------------------------------

`timescale 1ns/1ps

package other_way_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import amo_ref_pkg::*;
  import amo_tb_pkg::*;

  localparam bit [3:0] OP_ADD64 = 4'd0;
  localparam bit [3:0] OP_XOR64 = 4'd3;
  localparam bit [3:0] OP_ADD32 = 4'd8;
  localparam int       SETTLE_LIMIT = 3000;
  localparam int       OWN_LIMIT    = 40;

  // Upsets of line B, by column. Singles in columns 0, 2, 4 and 7, doubles in
  // 1, 3, 5 and 6, in data bits, check bits or one of each.
  localparam word_t    DATA_FLIPS  [WORDS] = '{64'd1 << 5, (64'd1 << 2) | (64'd1 << 40), 64'd0, 64'd1 << 9,
                                               64'd1 << 63, 64'd0, (64'd1 << 31) | (64'd1 << 32), 64'd0};
  localparam bit [7:0] CHECK_FLIPS [WORDS] = '{8'h00, 8'h00, 8'h08, 8'h01, 8'h00, 8'h42, 8'h00, 8'h80};
  localparam bit [7:0] DOUBLE_WORDS = 8'b0110_1010;
  localparam int       SINGLES = 4;
  localparam int       DOUBLES = 4;

  typedef struct {
    bit [1:0]      kind;
    line_address_t address;
    bit [3:0]      op;
    line_t         line;
    bit [7:0]      poison;
  } message_seen_t;

  typedef struct {
    line_t    line;
    bit [7:0] poison;
  } response_seen_t;

  function automatic word_t word_of(line_t line, int w);
    return line[64*w +: 64];
  endfunction

  // Own arithmetic of the operators used here
  function automatic word_t add_word(bit halves, word_t a, word_t b);
    if (halves)
      return {a[63:32] + b[63:32], a[31:0] + b[31:0]};
    return a + b;
  endfunction

  function automatic line_t to_line(word_t words [WORDS]);
    line_t line;
    for (int w = 0; w < WORDS; w++)
      line[64*w +: 64] = words[w];
    return line;
  endfunction

  class other_way_test;
    bench_sequencer bench;
    amo_environment env;
    int             failures;
    string          first_failure;
    int             watchdog_cycles;
    bit             finished;

    // Seen at the ports
    message_seen_t  messages[$];
    response_seen_t responses[$];
    line_t          homes[$];

    // Own image of lines A and B
    line_address_t  line_a;
    line_address_t  line_b;
    word_t          words_a [WORDS];
    word_t          words_b [WORDS];
    bit [3:0]       op_a;

    function new(bench_sequencer bench_in, int watchdog_in);
      bench           = bench_in;
      env             = bench_in.env;
      failures        = 0;
      first_failure   = "";
      watchdog_cycles = watchdog_in;
      finished        = 1'b0;
    endfunction

    function void fail(string text);
      failures++;
      if (first_failure == "")
        first_failure = text;
      $error("other way: %s", text);
      if (failures >= OWN_LIMIT)
        finish();
    endfunction

    function void finish();
      int total;
      if (finished)
        return;
      finished = 1'b1;
      total = failures + env.report.failures;
      $display("checks done after %0d cycles: %0d own mismatches, %0d bench mismatches",
               env.cycle, failures, env.report.failures);
      if (total == 0) begin
        $display("OTHER WAY PASS");
      end else begin
        if (first_failure == "")
          first_failure = "the bench environment found mismatches, see the BENCH FAIL lines";
        if (failures == 0)
          $error("other way: %0d bench mismatches", env.report.failures);
        $display("OTHER WAY FAIL: %0d mismatches, first: %s", total, first_failure);
      end
      $finish;
    endfunction

    function int mismatches();
      return failures + env.report.failures;
    endfunction

    function string outcome(int first);
      if (mismatches() == first)
        return "exact";
      return $sformatf("%0d mismatches", mismatches() - first);
    endfunction

    function void abandon(string text);
      fail(text);
      finish();
    endfunction

    // ----------------------------------------------------------------------
    // Waits
    // ----------------------------------------------------------------------

    task cycles(int count);
      bench.cycles(count);
    endtask

    task wait_link(string where);
      for (int waited = 0; !env.link_up; waited++) begin
        if (waited > 2000)
          abandon($sformatf("%s: north_link_up still low after %0d cycles", where, waited));
        cycles(1);
      end
    endtask

    task settle(string where);
      for (int waited = 0; !env.quiet(); waited++) begin
        if (waited > SETTLE_LIMIT)
          abandon($sformatf("%s: the block did not drain in %0d cycles, %0d messages still expected",
                            where, SETTLE_LIMIT, env.model.expected.size()));
        cycles(1);
      end
      cycles(16);
    endtask

    // ----------------------------------------------------------------------
    // Port checks
    // ----------------------------------------------------------------------

    function void forget_ports();
      messages.delete();
      responses.delete();
      homes.delete();
    endfunction

    function void expect_messages(string where, int count);
      if (messages.size() != count)
        fail($sformatf("%s: %0d messages, expected %0d", where, messages.size(), count));
    endfunction

    // No poison bit on any message or response of A
    function void expect_clean(string where);
      foreach (messages[i])
        if (messages[i].poison != 8'd0)
          fail($sformatf("%s: north_msg_poison %h on %s", where, messages[i].poison, message_name(messages[i].kind)));
      foreach (responses[i])
        if (responses[i].poison != 8'd0)
          fail($sformatf("%s: south_rsp_poison %h", where, responses[i].poison));
    endfunction

    function void expect_read_home(string where, line_address_t address);
      foreach (messages[i])
        if (messages[i].kind == MSG_READ_HOME && messages[i].address == address)
          return;
      fail($sformatf("%s: no READ_HOME for line %h", where, address));
    endfunction

    function void expect_data_message(string where, bit [1:0] kind, line_address_t address, bit [3:0] op, line_t line,
                                      bit [7:0] poison);
      message_seen_t seen;
      foreach (messages[i]) begin
        if (messages[i].kind != kind)
          continue;
        seen = messages[i];
        if (seen.address != address)
          fail($sformatf("%s: %s for line %h, expected line %h", where, message_name(kind), seen.address, address));
        if (seen.op != op)
          fail($sformatf("%s: north_msg_op %0d, expected %0d", where, seen.op, op));
        if (seen.line != line)
          fail($sformatf("%s: north_msg_line differs:%s", where, line_difference(seen.line, line)));
        if (seen.poison != poison)
          fail($sformatf("%s: north_msg_poison %h, expected %h", where, seen.poison, poison));
        return;
      end
      fail($sformatf("%s: no %s", where, message_name(kind)));
    endfunction

    // The home line is taken as driven, and the partial merged with it here
    function void expect_response(string where, line_t partial, bit halves, bit xor_merge, bit [7:0] poison);
      line_t expected;
      word_t home_word;
      if (responses.size() != 1 || homes.size() != 1) begin
        fail($sformatf("%s: %0d responses and %0d home lines, expected one each", where, responses.size(), homes.size()));
        return;
      end
      for (int w = 0; w < WORDS; w++) begin
        home_word = word_of(homes[0], w);
        if (poison[w])
          expected[64*w +: 64] = home_word;
        else if (xor_merge)
          expected[64*w +: 64] = home_word ^ word_of(partial, w);
        else
          expected[64*w +: 64] = add_word(halves, home_word, word_of(partial, w));
      end
      if (responses[0].line != expected)
        fail($sformatf("%s: south_rsp_line differs:%s", where, line_difference(responses[0].line, expected)));
      if (responses[0].poison != poison)
        fail($sformatf("%s: south_rsp_poison %h, expected %h", where, responses[0].poison, poison));
    endfunction

    task expect_register(string where, bit [11:0] address, string name, bit [31:0] expected, bit [31:0] mask);
      bit [31:0] value;
      bench.apb_read(address, value);
      if ((value & mask) != (expected & mask))
        fail($sformatf("%s: %s reads %h, expected %h", where, name, value & mask, expected & mask));
    endtask

    task expect_errors(string where, int corrected, int uncorrected, bit [2:0] sticky);
      expect_register(where, REG_ECC_CORR, "ECC_CORR", 32'(corrected), 32'h0000_FFFF);
      expect_register(where, REG_ECC_UNCORR, "ECC_UNCORR", 32'(uncorrected), 32'h0000_FFFF);
      expect_register(where, REG_STICKY, "ERR_STICKY", 32'(sticky), 32'h0000_0007);
    endtask

    // ----------------------------------------------------------------------
    // Operations on A, with the own image kept up to date
    // ----------------------------------------------------------------------

    function void update_a(int w, bit half, bit [3:0] op, word_t operand);
      word_t addend;

      // An operator change starts the line again from the identity, 0 for add
      if (op != op_a) begin
        foreach (words_a[c])
          words_a[c] = 64'd0;
        op_a = op;
      end
      if (op[3])
        addend = half ? {operand[31:0], 32'd0} : {32'd0, operand[31:0]};
      else
        addend = operand;
      words_a[w] = add_word(op[3], words_a[w], addend);
      bench.issue_update(line_a, w, half, op, operand);
    endfunction

    task combine_a(string where, int w, bit half, bit [3:0] op, word_t operand);
      forget_ports();
      update_a(w, half, op, operand);
      settle(where);
      expect_messages(where, 0);
      expect_clean(where);
    endtask

    task read_a(string where);
      forget_ports();
      bench.issue_read(line_a);
      settle(where);
      expect_messages(where, 1);
      expect_read_home(where, line_a);
      expect_response(where, to_line(words_a), op_a[3], 1'b0, 8'h00);
      expect_clean(where);
    endtask

    // The line goes home as EVICT and is allocated again with the new operator
    task evict_a(string where, int w, bit half, bit [3:0] op, word_t operand);
      line_t    evicted;
      bit [3:0] evicted_op;
      evicted    = to_line(words_a);
      evicted_op = op_a;
      forget_ports();
      update_a(w, half, op, operand);
      settle(where);
      expect_messages(where, 1);
      expect_data_message(where, MSG_EVICT, line_a, evicted_op, evicted, 8'h00);
      expect_clean(where);
    endtask

    task probe_a(string where);
      forget_ports();
      bench.issue_probe(line_a);
      settle(where);
      expect_messages(where, 1);
      expect_data_message(where, MSG_ACK_DATA, line_a, op_a, to_line(words_a), 8'h00);
      expect_clean(where);
    endtask

    // ----------------------------------------------------------------------
    // Lines A and B
    // ----------------------------------------------------------------------

    function void build_a();
      op_a = OP_ADD64;
      foreach (words_a[w])
        words_a[w] = 64'd0;
      update_a(1, 1'b0, OP_ADD64, 64'h1111_0000_0000_1111);
      update_a(1, 1'b0, OP_ADD64, 64'h0000_2222_2222_0000);
      update_a(4, 1'b0, OP_ADD64, 64'h0404_0404_0404_0404);
      update_a(6, 1'b0, OP_ADD64, 64'hFFFF_FFFF_FFFF_FFF0);
    endfunction

    // Every word of B set, so that a corrected word differs from the identity
    function void build_b(int set);
      for (int w = 0; w < WORDS; w++) begin
        words_b[w] = mix64(64'h0B00 + 64'(16 * set + w));
        bench.issue_update(line_b, w, 1'b0, OP_XOR64, words_b[w]);
      end
    endfunction

    function void post_upsets(int set, int way);
      word_t check_flips;
      check_flips = 64'd0;
      for (int w = 0; w < WORDS; w++) begin
        if (DATA_FLIPS[w] != 64'd0)
          bench.upset_data(set, way, w, DATA_FLIPS[w]);
        check_flips[8*w +: 8] = CHECK_FLIPS[w];
      end
      bench.upset_check(set, way, check_flips);
    endfunction

    function int upsets_per_case();
      int count;
      count = 1;
      foreach (DATA_FLIPS[w])
        if (DATA_FLIPS[w] != 64'd0)
          count++;
      return count;
    endfunction

    // Probed B: corrected singles, raw data bits of the doubles
    function line_t raw_b();
      word_t words [WORDS];
      for (int w = 0; w < WORDS; w++)
        words[w] = DOUBLE_WORDS[w] ? words_b[w] ^ DATA_FLIPS[w] : words_b[w];
      return to_line(words);
    endfunction

    // ----------------------------------------------------------------------
    // One set, A in the given way
    // ----------------------------------------------------------------------

    task run_case(int set, int way_a, bit exact_reads);
      string where;
      int    way_b;
      int    posted;
      int    landed_early;
      int    first;

      way_b  = 1 - way_a;
      line_a = bench.line_of(set, 1);
      line_b = bench.line_of(set, 2);
      where  = $sformatf("set %0d, A in way %0d", set, way_a);

      // Build
      bench.clear_error_counters();
      amo_fault_pkg::clear();
      if (way_a == 0) begin
        build_a();
        build_b(set);
      end else begin
        build_b(set);
        build_a();
      end
      settle({where, ", build"});
      if (env.model.way_of(line_a) != way_a || env.model.way_of(line_b) != way_b)
        abandon($sformatf("%s: the model holds A in way %0d and B in way %0d", where, env.model.way_of(line_a),
                          env.model.way_of(line_b)));

      // Upsets in the way of B
      post_upsets(set, way_b);
      posted = upsets_per_case();
      first  = mismatches();

      // A through the slots that read both ways
      combine_a({where, ", update of word 1"}, 1, 1'b0, OP_ADD64, 64'h10);
      combine_a({where, ", update of word 4"}, 4, 1'b0, OP_ADD64, 64'h5);
      read_a({where, ", read of the 64-bit line"});
      evict_a({where, ", update with a 32-bit operator"}, 6, 1'b1, OP_ADD32, 64'h7);
      combine_a({where, ", 32-bit update of word 6"}, 6, 1'b1, OP_ADD32, 64'h0000_0000_FFFF_FFFF);
      combine_a({where, ", 32-bit update of word 0"}, 0, 1'b0, OP_ADD32, 64'hDEAD_0000_8000_0001);
      combine_a({where, ", 32-bit update of word 2"}, 2, 1'b0, OP_ADD32, 64'h0000_0000_0000_0202);
      combine_a({where, ", 32-bit update of word 3"}, 3, 1'b1, OP_ADD32, 64'h0000_0000_0303_0000);
      combine_a({where, ", 32-bit update of word 5"}, 5, 1'b1, OP_ADD32, 64'h0000_0000_0000_0505);
      combine_a({where, ", 32-bit update of word 7"}, 7, 1'b0, OP_ADD32, 64'h0000_0000_7777_7777);
      read_a({where, ", read of the 32-bit line"});
      probe_a({where, ", probe"});
      expect_errors({where, ", after the operations on A"}, 0, 0, 3'b000);

      landed_early = amo_fault_pkg::landed;
      if (exact_reads && landed_early != 0)
        fail($sformatf("%s: %0d of %0d upsets landed while A was read, so the way of B was read",
                       where, landed_early, posted));
      $display("case %s: operations on A, %s, %0d of %0d upsets landed by then", where, outcome(first), landed_early, posted);
      first = mismatches();

      // Positive control: B sees every upset
      forget_ports();
      bench.issue_read(line_b);
      settle({where, ", read of B"});
      expect_messages({where, ", read of B"}, 1);
      expect_read_home({where, ", read of B"}, line_b);
      expect_response({where, ", read of B"}, to_line(words_b), 1'b0, 1'b1, DOUBLE_WORDS);
      expect_errors({where, ", after the read of B"}, SINGLES, DOUBLES, 3'b011);

      forget_ports();
      bench.issue_probe(line_b);
      settle({where, ", probe of B"});
      expect_messages({where, ", probe of B"}, 1);
      expect_data_message({where, ", probe of B"}, MSG_ACK_DATA, line_b, OP_XOR64, raw_b(), DOUBLE_WORDS);
      expect_errors({where, ", after the probe of B"}, 2 * SINGLES, 2 * DOUBLES, 3'b011);

      if (amo_fault_pkg::waiting != 0 || amo_fault_pkg::landed != posted)
        fail($sformatf("%s: %0d of %0d upsets reached their macro", where, amo_fault_pkg::landed, posted));
      $display("case %s: read and probe of B with %0d single and %0d double errors, %s, %0d of %0d upsets landed",
               where, SINGLES, DOUBLES, outcome(first), amo_fault_pkg::landed, posted);
    endtask
  endclass

endpackage

module other_way_tb;

  import amo_ref_pkg::*;
  import amo_tb_pkg::*;
  import other_way_pkg::*;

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

  amo dut (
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
  bench_sequencer sequencer;
  other_way_test  test;
  int             seed;
  bit             exact_reads;
  bit             started;
  logic           core_rst_n_seen;
  bit             core_reset_last_edge;
  bit             core_reset_edge_before;
  longint         core_release_edges;

  initial begin
    core_clk               = 1'b0;
    apb_pclk               = 1'b0;
    core_rst_n             = 1'b1;
    apb_presetn            = 1'b1;
    started                = 1'b0;
    core_rst_n_seen        = 1'b1;
    core_reset_last_edge   = 1'b0;
    core_reset_edge_before = 1'b0;
    core_release_edges     = 0;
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
      core_period = 1.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    exact_reads = $test$plusargs("exact_reads");
    env       = new(seed);
    apb       = new(env.report, APB_PERIOD / 2.0);
    sequencer = new(env, apb, "other_way", seed);
    test      = new(sequencer, 10000);
    $display("other way test: core period %.3f ns, APB period %.1f ns, seed %0d%s", core_period, APB_PERIOD, seed,
             exact_reads ? ", no upset may land while A is read" : "");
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

  // Reset as the clock edges see it
  always @(core_rst_n)
    core_rst_n_seen <= core_rst_n;

  always @(posedge core_clk) begin
    core_reset_edge_before <= core_reset_last_edge;
    core_reset_last_edge   <= !core_rst_n_seen;
    core_release_edges     <= core_rst_n_seen ? core_release_edges + 1 : 0;
  end

  // ----------------------------------------------------------------------
  // Core cycle: drive after the falling edge, sample before the rising edge
  // ----------------------------------------------------------------------

  initial begin
    pins_t          pins;
    message_seen_t  message;
    response_seen_t response;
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
      pins.south_req_ready     = south_req_ready;
      pins.south_rsp_valid     = south_rsp_valid;
      pins.south_rsp_tag       = south_rsp_tag;
      pins.south_rsp_line      = south_rsp_line;
      pins.south_rsp_poison    = south_rsp_poison;
      pins.south_link_up       = south_link_up;
      pins.north_link_up       = north_link_up;
      pins.north_msg_valid     = north_msg_valid;
      pins.north_msg_type      = north_msg_type;
      pins.north_msg_addr      = north_msg_addr;
      pins.north_msg_op        = north_msg_op;
      pins.north_msg_snap      = north_msg_snap;
      pins.north_msg_line      = north_msg_line;
      pins.north_msg_poison    = north_msg_poison;
      pins.north_probe_ready   = north_probe_ready;
      pins.reset_now           = !core_rst_n_seen;
      pins.reset_last_edge     = core_reset_last_edge;
      pins.reset_edge_before   = core_reset_edge_before;
      pins.test_mode           = test_mode;
      pins.edges_since_release = core_release_edges;

      // The bench samples into two-state fields, where an unknown bit reads 0
      if ($isunknown({south_rsp_valid, north_msg_valid, south_req_ready, north_probe_ready, north_link_up}) && env.checking)
        test.fail($sformatf("cycle %0d: a valid, ready or link output is unknown", env.cycle + 1));
      if (north_msg_valid === 1'b1 && $isunknown({north_msg_type, north_msg_addr, north_msg_op, north_msg_snap, north_msg_line,
                                                  north_msg_poison}))
        test.fail($sformatf("cycle %0d: a message field or north_msg_poison is unknown", env.cycle + 1));
      if (south_rsp_valid === 1'b1 && $isunknown({south_rsp_tag, south_rsp_line, south_rsp_poison}))
        test.fail($sformatf("cycle %0d: a response field or south_rsp_poison is unknown", env.cycle + 1));

      // Own record of the ports
      if (north_home_valid && north_link_up)
        test.homes.push_back(north_home_line);
      if (pins.north_msg_valid) begin
        message.kind    = pins.north_msg_type;
        message.address = pins.north_msg_addr;
        message.op      = pins.north_msg_op;
        message.line    = pins.north_msg_line;
        message.poison  = pins.north_msg_poison;
        test.messages.push_back(message);
      end
      if (pins.south_rsp_valid) begin
        response.line   = pins.south_rsp_line;
        response.poison = pins.south_rsp_poison;
        test.responses.push_back(response);
      end

      env.step(pins);
      if (env.report.failures >= FAILURES_PRINTED)
        test.finish();
      if (env.cycle > test.watchdog_cycles)
        test.abandon($sformatf("watchdog: still running after %0d cycles", test.watchdog_cycles));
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
      if (apb_psel && apb_penable && apb_pready === 1'b1 && $isunknown({apb_prdata, apb_pslverr}))
        test.fail($sformatf("APB access to %h: apb_prdata or apb_pslverr is unknown", apb_paddr));
      apb.step(apb_pready, apb_prdata, apb_pslverr, $realtime, APB_SAMPLE);
      -> sequencer.apb_sampled;
    end
  end

  // ----------------------------------------------------------------------
  // Reset, initialisation and the two cases
  // ----------------------------------------------------------------------

  task automatic startup();
    bit [31:0] value;
    #(1.0);
    core_rst_n  = 1'b0;
    apb_presetn = 1'b0;
    repeat (10) @(posedge core_clk);
    env.checking = 1'b1;
    @(posedge apb_pclk);
    #(0.9);
    apb_presetn = 1'b1;
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    test.wait_link("startup");
    test.expect_register("startup", REG_ID, "ID", ID_VALUE, 32'hFFFF_FFFF);
    for (int i = 0; i < 40; i++) begin
      sequencer.apb_read(REG_STATUS, value);
      if (value[0])
        break;
    end
    if (!value[0])
      test.abandon("startup: STATUS bit 0 never read 1");
  endtask

  initial begin
    wait (started);
    startup();
    test.run_case(93, 1, exact_reads);
    test.run_case(94, 0, exact_reads);
    test.finish();
  end

endmodule

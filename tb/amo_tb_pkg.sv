// ----------------------------------------------------------------------
// amo_tb_pkg.sv  Slice, home agent and APB models of the amo testbench
// ----------------------------------------------------------------------

package amo_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import amo_ref_pkg::*;

  localparam int CREDIT_LIMIT     = 8;
  localparam int MERGE_LIMIT      = 8;
  localparam int QUIET_WINDOW     = 8;
  localparam int FAILURES_PRINTED = 40;

  localparam bit [11:0] REG_ID         = 12'h000;
  localparam bit [11:0] REG_STATUS     = 12'h004;
  localparam bit [11:0] REG_ECC_CORR   = 12'h010;
  localparam bit [11:0] REG_ECC_UNCORR = 12'h014;
  localparam bit [11:0] REG_TAG_PARITY = 12'h018;
  localparam bit [11:0] REG_STICKY     = 12'h01C;
  localparam bit [11:0] REG_INJECT     = 12'h020;

  localparam bit [31:0] ID_VALUE       = 32'h414D_4F01;
  localparam bit [31:0] INJECT_MASK    = 32'h0000_0173;
  localparam realtime   APB_PERIOD     = 5.0;
  localparam realtime   APB_SAMPLE     = 1.25;

  localparam int        STREAM_SETS      = 8;
  localparam int        STREAM_FIRST_SET = 40;
  localparam word_t     TAG_PARITY_FLIP  = 64'd1 << 39;

  // ----------------------------------------------------------------------
  // Port samples and requests
  // ----------------------------------------------------------------------

  typedef struct packed {
    bit         south_req_ready;
    bit         south_rsp_valid;
    bit [3:0]   south_rsp_tag;
    bit [511:0] south_rsp_line;
    bit [7:0]   south_rsp_poison;
    bit         south_link_up;
    bit         north_link_up;
    bit         north_msg_valid;
    bit [1:0]   north_msg_type;
    bit [41:0]  north_msg_addr;
    bit [3:0]   north_msg_op;
    bit         north_msg_snap;
    bit [511:0] north_msg_line;
    bit [7:0]   north_msg_poison;
    bit         north_probe_ready;
    bit         reset_now;
    bit         reset_last_edge;
    bit         reset_edge_before;
    bit         test_mode;
    longint     edges_since_release;
  } pins_t;

  typedef struct packed {
    bit        read;
    bit [47:0] address;
    word_t     operand;
    bit [3:0]  op;
    longint    not_before;
  } request_t;

  function automatic string message_name(bit [1:0] kind);
    case (kind)
      2'd0:    return "EVICT";
      2'd1:    return "PROBE_ACK with data";
      2'd2:    return "PROBE_ACK without data";
      default: return "READ_HOME";
    endcase
  endfunction

  function automatic string line_difference(line_t actual, line_t expected);
    string text;
    text = "";
    for (int w = 0; w < WORDS; w++)
      if (actual[64*w +: 64] != expected[64*w +: 64])
        text = {text, $sformatf(" word %0d %h (expected %h)", w, actual[64*w +: 64], expected[64*w +: 64])};
    return text;
  endfunction

  // ----------------------------------------------------------------------
  // Failure reporting
  // ----------------------------------------------------------------------

  class bench_reporter;
    int     failures;
    longint cycle;

    function new();
      failures = 0;
      cycle    = 0;
    endfunction

    function void fail(string text);
      failures++;
      if (failures <= FAILURES_PRINTED)
        $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $realtime, text);
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // L2 slice
  // ----------------------------------------------------------------------

  class slice_model;
    bench_reporter report;
    random_source  random;
    int            seed;

    request_t      script[$];

    // Random traffic
    bit            traffic;
    int            request_percent;
    int            read_percent;
    int            hot_percent;
    int            op_change_percent;
    int            fixed_op;
    int            word_limit;
    line_address_t hot[$];
    line_address_t cold[$];

    // Request on the port
    bit            valid;
    request_t      current;
    bit [3:0]      current_tag;
    bit [3:0]      next_tag;

    read_record    outstanding[$];
    int            accepted_updates;
    int            accepted_reads;
    int            cancelled_reads;
    int            responses;

    function new(bench_reporter report_in, int seed_in);
      report            = report_in;
      seed              = seed_in;
      random            = new(seed_in * 3 + 1);
      traffic           = 1'b0;
      request_percent   = 100;
      read_percent      = 0;
      hot_percent       = 50;
      op_change_percent = 0;
      fixed_op          = -1;
      word_limit        = WORDS;
      valid             = 1'b0;
      current           = '0;
      current_tag       = 4'd0;
      next_tag          = 4'd0;
      accepted_updates  = 0;
      accepted_reads    = 0;
      cancelled_reads   = 0;
      responses         = 0;
    endfunction

    function bit [3:0] line_op(line_address_t line);
      word_t hash;
      if (fixed_op >= 0)
        return 4'(fixed_op);
      hash = mix64({22'd0, line} ^ word_t'(seed));
      return hash[3:0];
    endfunction

    function word_t random_operand();
      case (random.below(12))
        0:       return 64'h0;
        1:       return 64'hFFFF_FFFF_FFFF_FFFF;
        2:       return 64'h8000_0000_0000_0000;
        3:       return 64'h7FFF_FFFF_FFFF_FFFF;
        4:       return {32'h0, 32'h8000_0000 ^ 32'(random.below(4))};
        5:       return 64'(random.below(16));
        default: return random.next();
      endcase
    endfunction

    function request_t random_request(longint cycle);
      request_t      request;
      line_address_t line;
      int            w;
      bit            use_hot;

      use_hot = hot.size() > 0 && (cold.size() == 0 || random.percent(hot_percent));
      line    = use_hot ? hot[random.below(hot.size())] : cold[random.below(cold.size())];
      w       = random.below(word_limit);

      request.read       = random.percent(read_percent);
      request.address    = {line, 3'(w), 1'(random.below(2)), 2'(random.below(4))};
      request.operand    = random_operand();
      request.op         = random.percent(op_change_percent) ? 4'(random.below(16)) : line_op(line);
      request.not_before = cycle;
      return request;
    endfunction

    function bit tag_busy(bit [3:0] tag);
      foreach (outstanding[i])
        if (outstanding[i].tag == tag)
          return 1'b1;
      return 1'b0;
    endfunction

    function void present(request_t request);
      valid   = 1'b1;
      current = request;
      if (request.read) begin
        while (tag_busy(next_tag))
          next_tag++;
        current_tag = next_tag;
        next_tag++;
      end
    endfunction

    // Drives for the next rising edge
    function void prepare(longint next_edge);
      request_t request;
      if (valid)
        return;
      if (script.size() > 0) begin
        if (script[0].not_before > next_edge)
          return;
        if (script[0].read && outstanding.size() >= 2)
          return;
        present(script.pop_front());
      end else if (traffic && hot.size() + cold.size() > 0 && random.percent(request_percent)) begin
        request = random_request(next_edge);
        if (request.read && outstanding.size() >= 2)
          request.read = 1'b0;
        present(request);
      end
    endfunction

    function request_t take();
      valid = 1'b0;
      return current;
    endfunction

    function read_record find(bit [3:0] tag);
      foreach (outstanding[i])
        if (outstanding[i].tag == tag)
          return outstanding[i];
      return null;
    endfunction

    function void remove(read_record record);
      foreach (outstanding[i])
        if (outstanding[i] == record) begin
          outstanding.delete(i);
          return;
        end
    endfunction

    // The slice cancels its reads while the link is down and issues them again later
    function void cancel_reads();
      request_t again;
      cancelled_reads += outstanding.size();
      foreach (outstanding[i]) begin
        again.read       = 1'b1;
        again.address    = outstanding[i].address;
        again.operand    = 64'd0;
        again.op         = 4'd0;
        again.not_before = 0;
        script.push_front(again);
      end
      outstanding.delete();
    endfunction

    function bit idle();
      return !valid && script.size() == 0 && outstanding.size() == 0;
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // Coherence agent (the home)
  // ----------------------------------------------------------------------

  class pending_home;
    read_record read;
    line_t      base;
    longint     due;
    bit         later_partial;
    bit         holds_credit;
  endclass

  // How the home answers a READ_HOME once it has taken a later EVICT or
  // PROBE_ACK with data of the same line
  typedef enum int {
    HOME_RANDOM,
    HOME_IN_ORDER,
    HOME_MERGED_FIRST
  } home_rule_t;

  class home_agent;
    bench_reporter report;
    random_source  random;
    amo_model      model;
    int            seed;
    line_t         memory[line_address_t];

    // Credits
    int            credits_held;
    longint        credit_due[$];
    bit            withhold;
    int            credit_delay_min;
    int            credit_delay_max;
    bit            credit;
    int            credit_limit;
    bit            hold_read_credit;
    int            read_credits_held;

    // Home lines
    pending_home   pending[$];
    bit            hold_home;
    int            home_delay_min;
    int            home_delay_max;
    int            included_percent;
    home_rule_t    home_rule;
    int            release_order;
    read_record    snap_owner[2];
    bit            home_valid;
    bit            home_snap;
    bit            home_included;
    line_t         home_line;
    read_record    home_read;

    // Probes
    line_address_t probe_script[$];
    longint        probe_not_before[$];
    bit            probe_traffic;
    int            probe_percent;
    line_address_t probe_pool[$];
    bit            hold_probe_in_reset;
    bit            probe_valid;
    line_address_t probe_address;

    // Second block, whose partial the home folds in before it answers
    line_t         other_partial[line_address_t];

    // Data messages taken, by line
    line_t         data_taken[line_address_t];
    int            data_count[line_address_t];

    int            messages[4];
    int            home_lines_sent;
    int            home_lines_adjacent;
    int            included_folded;
    int            included_later;
    longint        last_home_cycle;

    function new(bench_reporter report_in, amo_model model_in, int seed_in);
      report              = report_in;
      model               = model_in;
      seed                = seed_in;
      random              = new(seed_in * 5 + 2);
      credits_held        = 0;
      withhold            = 1'b0;
      credit_delay_min    = 1;
      credit_delay_max    = 4;
      credit              = 1'b0;
      credit_limit        = CREDIT_LIMIT;
      hold_read_credit    = 1'b0;
      read_credits_held   = 0;
      hold_home           = 1'b0;
      home_delay_min      = 2;
      home_delay_max      = 16;
      included_percent    = 0;
      home_rule           = HOME_RANDOM;
      release_order       = 0;
      snap_owner[0]       = null;
      snap_owner[1]       = null;
      home_valid          = 1'b0;
      home_snap           = 1'b0;
      home_included       = 1'b0;
      home_line           = '0;
      home_read           = null;
      probe_traffic       = 1'b0;
      probe_percent       = 0;
      hold_probe_in_reset = 1'b0;
      probe_valid         = 1'b0;
      probe_address       = '0;
      home_lines_sent     = 0;
      home_lines_adjacent = 0;
      included_folded     = 0;
      included_later      = 0;
      last_home_cycle     = -2;
      foreach (messages[i])
        messages[i] = 0;
    endfunction

    function line_t memory_line(line_address_t line);
      if (!memory.exists(line))
        memory[line] = initial_line(seed, line);
      return memory[line];
    endfunction

    // Credits at the block, on the port, due back or kept with a READ_HOME
    function int circulating();
      return credits_held + int'(credit) + credit_due.size() + read_credits_held;
    endfunction

    function void restore_credits(longint cycle);
      credit_limit = CREDIT_LIMIT;
      while (circulating() < credit_limit)
        credit_due.push_back(cycle);
    endfunction

    // Link transitions
    function void link_rise(longint cycle);
      credits_held = 0;
      read_credits_held = 0;
      credit_due.delete();
      for (int i = 0; i < credit_limit; i++)
        credit_due.push_back(cycle);
    endfunction

    function void link_down();
      credits_held = 0;
      read_credits_held = 0;
      credit_due.delete();
      pending.delete();
      snap_owner[0] = null;
      snap_owner[1] = null;
      credit        = 1'b0;
      home_valid    = 1'b0;
      if (!hold_probe_in_reset)
        probe_valid = 1'b0;
    endfunction

    // Message taken by the home, after the check against the model
    function void take(bit [1:0] kind, line_address_t address, bit [3:0] op, line_t line, bit snap, read_record read, longint cycle);
      pending_home entry;
      bit          keep_credit;

      messages[kind]++;
      credits_held--;
      if (credits_held < 0) begin
        report.fail($sformatf("%s for line %h sent without a credit", message_name(kind), address));
        credits_held = 0;
      end

      // Credit return, unless the grant shrinks or a READ_HOME keeps it
      keep_credit = 1'b0;
      if (circulating() < credit_limit) begin
        if (kind == MSG_READ_HOME && read != null && hold_read_credit)
          keep_credit = 1'b1;
        else
          credit_due.push_back(cycle + random.between(credit_delay_min, credit_delay_max));
      end

      case (kind)
        2'd0, 2'd1: begin
          data_taken[address] = line;
          data_count[address] = data_count.exists(address) ? data_count[address] + 1 : 1;
          memory[address] = merge_line(op, memory_line(address), line);
          foreach (pending[i])
            if (pending[i].read.line_address == address)
              pending[i].later_partial = 1'b1;
        end
        2'd3: begin
          if (read != null) begin
            if (snap_owner[snap] != null)
              report.fail($sformatf("READ_HOME for line %h uses snapshot %0d, still held by the read of line %h (tag %0d)",
                                    address, snap, snap_owner[snap].line_address, snap_owner[snap].tag));
            snap_owner[snap] = read;
            read.snap        = snap;
            entry            = new();
            entry.read       = read;
            entry.base       = memory_line(address);
            entry.due        = cycle + random.between(home_delay_min, home_delay_max);
            entry.later_partial = 1'b0;
            entry.holds_credit  = keep_credit;
            if (keep_credit)
              read_credits_held++;
            pending.push_back(entry);
          end
        end
        default: ;
      endcase
    endfunction

    // Probe answer of the second block, taken by the home before the home line
    function void fold_other_block(pending_home entry);
      line_address_t line;
      line = entry.read.line_address;
      if (!other_partial.exists(line))
        return;
      memory[line] = merge_line(4'd0, memory_line(line), other_partial[line]);
      entry.base   = merge_line(4'd0, entry.base, other_partial[line]);
      other_partial.delete(line);
    endfunction

    function int pick_home(longint next_edge);
      int chosen;
      chosen = -1;
      foreach (pending[i]) begin
        if (pending[i].due > next_edge)
          continue;
        if (chosen < 0)
          chosen = i;
        else if (release_order == 1 && pending[i].read.snap < pending[chosen].read.snap)
          chosen = i;
        else if (release_order == 2 && pending[i].read.snap > pending[chosen].read.snap)
          chosen = i;
        else if (release_order == 0 && random.percent(50))
          chosen = i;
      end
      return chosen;
    endfunction

    // Drives for the next rising edge
    function void prepare(longint next_edge, bit link_up);
      int          chosen;
      pending_home entry;
      read_record  read;

      credit     = 1'b0;
      home_valid = 1'b0;
      home_read  = null;

      if (!link_up) begin
        if (!hold_probe_in_reset)
          probe_valid = 1'b0;
        return;
      end

      // Credit return
      if (!withhold && credits_held < CREDIT_LIMIT) begin
        foreach (credit_due[i])
          if (credit_due[i] <= next_edge) begin
            credit = 1'b1;
            credit_due.delete(i);
            break;
          end
      end

      // Home line
      if (!hold_home) begin
        chosen = pick_home(next_edge);
        if (chosen >= 0) begin
          entry = pending[chosen];
          pending.delete(chosen);
          read = entry.read;
          fold_other_block(entry);
          if (entry.holds_credit) begin
            read_credits_held--;
            credit_due.push_back(next_edge + random.between(credit_delay_min, credit_delay_max));
          end

          case (home_rule)
            HOME_IN_ORDER:     read.home_included = 1'b0;
            HOME_MERGED_FIRST: read.home_included = entry.later_partial;
            default:           read.home_included = random.percent(included_percent);
          endcase

          // An included home line carries either a later EVICT or PROBE_ACK of the
          // line, as the home now holds it, or the snapshot folded in by the home.
          if (read.home_included && entry.later_partial) begin
            read.home_line    = memory_line(read.line_address);
            read.golden_known = 1'b0;
            included_later++;
          end else if (read.home_included && read.has_partial) begin
            read.home_line = merge_line(read.op, entry.base, read.snapshot);
            included_folded++;
          end else begin
            read.home_line = entry.base;
          end
          if (read.home_included || !read.has_partial)
            read.expected = read.home_line;
          else
            read.expected = merge_line(read.op, read.home_line, read.snapshot);
          home_valid    = 1'b1;
          home_snap     = 1'(read.snap);
          home_included = read.home_included;
          home_line     = read.home_line;
          home_read     = read;
        end
      end

      // Probe
      if (!probe_valid) begin
        if (probe_script.size() > 0) begin
          if (probe_not_before[0] <= next_edge) begin
            probe_valid   = 1'b1;
            probe_address = probe_script.pop_front();
            void'(probe_not_before.pop_front());
          end
        end else if (probe_traffic && probe_pool.size() > 0 && random.percent(probe_percent)) begin
          probe_valid   = 1'b1;
          probe_address = probe_pool[random.below(probe_pool.size())];
        end
      end
    endfunction

    function bit idle();
      return !probe_valid && probe_script.size() == 0 && pending.size() == 0;
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // APB3 master
  // ----------------------------------------------------------------------

  class apb_master;
    bench_reporter report;

    bit         psel;
    bit         penable;
    bit         pwrite;
    bit [11:0]  paddr;
    bit [31:0]  pwdata;

    int         phase;
    bit         done;
    bit         aborted;
    bit [31:0]  rdata;
    bit         slverr;
    int         wait_states;
    realtime    setup_edge;
    realtime    end_edge;
    realtime    half_period;

    function new(bench_reporter report_in, realtime half_period_in);
      report      = report_in;
      half_period = half_period_in;
      psel        = 1'b0;
      penable     = 1'b0;
      pwrite      = 1'b0;
      paddr       = 12'd0;
      pwdata      = 32'd0;
      phase       = 0;
      done        = 1'b0;
      aborted     = 1'b0;
      rdata       = 32'd0;
      slverr      = 1'b0;
      wait_states = 0;
      setup_edge  = 0;
      end_edge    = 0;
    endfunction

    function void start(bit write, bit [11:0] address, bit [31:0] data);
      psel        = 1'b1;
      penable     = 1'b0;
      pwrite      = write;
      paddr       = address;
      pwdata      = write ? data : 32'h0;
      phase       = 1;
      done        = 1'b0;
      aborted     = 1'b0;
      wait_states = 0;
    endfunction

    // Called between the falling and the rising edge, after the drives settled
    function void step(bit pready, bit [31:0] prdata, bit pslverr, realtime now, realtime to_edge);
      case (phase)
        1: begin
          setup_edge = now + to_edge;
          penable    = 1'b1;
          phase      = 2;
        end
        2: begin
          if (pready) begin
            rdata    = prdata;
            slverr   = pslverr;
            end_edge = now + to_edge;
            done     = 1'b1;
            phase    = 0;
            psel     = 1'b0;
            penable  = 1'b0;
          end else begin
            wait_states++;
          end
        end
        default: ;
      endcase
    endfunction

    function void abort();
      psel    = 1'b0;
      penable = 1'b0;
      if (phase != 0) begin
        aborted = 1'b1;
        done    = 1'b1;
      end
      phase = 0;
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // Scoreboard and cycle loop
  // ----------------------------------------------------------------------

  class activity_mark;
    longint     cycle;
    read_record read;
  endclass

  class amo_environment;
    bench_reporter   report;
    amo_model        model;
    slice_model      slice;
    home_agent       agent;

    longint          cycle;
    bit              checking;
    bit              link_up;
    longint          cycles_since_release;
    int              link_rises;
    bit              awaiting_ready;
    int              first_ready_transfers;
    int              first_ready_chances;

    // Throughput window
    bit              measuring;
    longint          window_first;
    longint          window_last;
    int              window_updates;

    // Slot start predicted for the last accepted operation
    longint          last_slot;
    longint          last_accept;
    bit              schedule_known;
    int              forward_doubts;

    // Read merges
    read_record      read_log[$];
    activity_mark    activity[$];
    int              merges;
    int              quiet_merges;
    int              longest_quiet_merge;
    int              longest_merge;

    function new(int seed);
      report                = new();
      model                 = new(seed);
      slice                 = new(report, seed);
      agent                 = new(report, model, seed);
      cycle                 = 0;
      checking              = 1'b0;
      link_up               = 1'b0;
      cycles_since_release  = 0;
      link_rises            = 0;
      awaiting_ready        = 1'b1;
      first_ready_transfers = 0;
      first_ready_chances   = 0;
      measuring             = 1'b0;
      window_first          = 0;
      window_last           = 0;
      window_updates        = 0;
      last_slot             = -16;
      last_accept           = -16;
      schedule_known        = 1'b1;
      forward_doubts        = 0;
      merges                = 0;
      quiet_merges          = 0;
      longest_quiet_merge   = -1;
      longest_merge         = -1;
    endfunction

    function void fail(string text);
      report.fail(text);
    endfunction

    function void mark(read_record read);
      activity_mark entry;
      entry       = new();
      entry.cycle = cycle;
      entry.read  = read;
      activity.push_back(entry);
      while (activity.size() > 0 && activity[0].cycle < cycle - 64)
        void'(activity.pop_front());
    endfunction

    // A merge is uncontended when, from QUIET_WINDOW edges before its home line up to
    // its response, no other request or probe was accepted and no other home line arrived.
    function bit uncontended(read_record read);
      foreach (activity[i])
        if (activity[i].cycle >= read.home_cycle - QUIET_WINDOW && activity[i].read != read)
          return 1'b0;
      return 1'b1;
    endfunction

    // A slot starts one edge after its acceptance at the earliest, after the
    // slots ahead of it, and two or at least four edges after the previous
    // one. Waits for an eviction entry or FIFO room are not predicted. They
    // need the block short of credits, so the prediction is dropped then and
    // taken up again once the block has been idle with credits.
    function void follow_schedule();
      if (agent.credits_held < 2)
        schedule_known = 1'b0;
      else if (!schedule_known && cycle - last_accept > 12 && model.expected.size() == 0)
        schedule_known = 1'b1;
      model.schedule_known = schedule_known;
    endfunction

    function bit slot_adjacent();
      longint start;
      last_accept = cycle;
      start = cycle + 1;
      if (start < last_slot + 2)
        start = last_slot + 2;
      if (start == last_slot + 3)
        start = last_slot + 4;
      slot_adjacent = (start == last_slot + 2);
      last_slot     = start;
    endfunction

    function bit quiet();
      return slice.idle() && agent.idle() && model.expected.size() == 0;
    endfunction

    // ----------------------------------------------------------------------
    // Checks of the outbound messages and responses
    // ----------------------------------------------------------------------

    function void check_message(pins_t pins);
      expected_message expect_message;
      string           where;

      where = $sformatf("%s for line %h", message_name(pins.north_msg_type), pins.north_msg_addr);
      if (model.expected.size() == 0) begin
        fail($sformatf("%s arrived, but the model expects no message", where));
        agent.take(pins.north_msg_type, pins.north_msg_addr, pins.north_msg_op, pins.north_msg_line, pins.north_msg_snap, null, cycle);
        return;
      end
      expect_message = model.expected.pop_front();

      if (pins.north_msg_type != expect_message.kind || pins.north_msg_addr != expect_message.address) begin
        fail($sformatf("%s arrived, expected %s for line %h (messages leave in operation order)",
                       where, message_name(expect_message.kind), expect_message.address));
      end else if (expect_message.kind == MSG_EVICT || expect_message.kind == MSG_ACK_DATA) begin
        if (pins.north_msg_op != expect_message.op)
          fail($sformatf("%s: north_msg_op %0d, expected %0d", where, pins.north_msg_op, expect_message.op));
        if (pins.north_msg_line != expect_message.line)
          fail($sformatf("%s op %0d: north_msg_line differs:%s", where, expect_message.op,
                         line_difference(pins.north_msg_line, expect_message.line)));
        if (pins.north_msg_snap != 1'b0)
          fail($sformatf("%s: north_msg_snap is 1, must be 0", where));
      end else begin
        if (pins.north_msg_op != 4'd0)
          fail($sformatf("%s: north_msg_op %0d, must be 0", where, pins.north_msg_op));
        if (pins.north_msg_line != '0)
          fail($sformatf("%s: north_msg_line is not zero", where));
        if (expect_message.kind == MSG_ACK_EMPTY && pins.north_msg_snap != 1'b0)
          fail($sformatf("%s: north_msg_snap is 1, must be 0", where));
      end

      agent.take(pins.north_msg_type, pins.north_msg_addr, pins.north_msg_op, pins.north_msg_line, pins.north_msg_snap,
                 (pins.north_msg_type == MSG_READ_HOME) ? expect_message.read : null, cycle);
    endfunction

    function void check_response(pins_t pins);
      read_record read;
      int         latency;

      read = slice.find(pins.south_rsp_tag);
      if (read == null) begin
        fail($sformatf("south_rsp_valid with tag %0d, which no outstanding read holds", pins.south_rsp_tag));
        return;
      end
      if (!read.home_sent) begin
        fail($sformatf("response to the read of line %h (tag %0d) before its home line", read.line_address, read.tag));
      end else begin
        if (pins.south_rsp_line != read.expected)
          fail($sformatf("response to the read of line %h (tag %0d, %s, included %0d, op %0d) differs:%s",
                         read.line_address, read.tag, read.has_partial ? "hit" : "miss", read.home_included, read.op,
                         line_difference(pins.south_rsp_line, read.expected)));
        else if (read.golden_known && pins.south_rsp_line != read.golden)
          fail($sformatf("response to the read of line %h (tag %0d) differs from the accumulated updates:%s",
                         read.line_address, read.tag, line_difference(pins.south_rsp_line, read.golden)));

        latency = int'(cycle - read.home_cycle);
        merges++;
        if (latency > longest_merge)
          longest_merge = latency;
        if (uncontended(read)) begin
          quiet_merges++;
          if (latency > longest_quiet_merge)
            longest_quiet_merge = latency;
          if (latency > MERGE_LIMIT)
            fail($sformatf("read merge of line %h took %0d cycles without contention, limit %0d",
                           read.line_address, latency, MERGE_LIMIT));
        end
      end
      read.responded      = 1'b1;
      read.response_line  = pins.south_rsp_line;
      read.response_cycle = cycle;
      slice.responses++;
      slice.remove(read);
      if (read.snap >= 0 && agent.snap_owner[read.snap] == read)
        agent.snap_owner[read.snap] = null;
    endfunction

    // ----------------------------------------------------------------------
    // One rising edge, seen a quarter period before it
    // ----------------------------------------------------------------------

    function void step(pins_t pins);
      request_t   request;
      read_record read;

      cycle++;
      report.cycle = cycle;

      if (pins.reset_now)
        cycles_since_release = 0;
      else
        cycles_since_release++;

      if (!checking)
        return;

      // Rules of every cycle
      if (pins.south_link_up != pins.north_link_up)
        fail($sformatf("south_link_up %0d differs from north_link_up %0d", pins.south_link_up, pins.north_link_up));
      if (pins.reset_last_edge && pins.south_req_ready)
        fail("south_req_ready high one edge after core_rst_n was sampled low (logic held in reset)");
      if (pins.reset_last_edge && pins.north_probe_ready)
        fail("north_probe_ready high one edge after core_rst_n was sampled low (logic held in reset)");
      if (pins.reset_last_edge && pins.reset_edge_before && pins.north_link_up)
        fail("north_link_up high two edges into a core reset");
      if (pins.south_req_ready && !pins.south_link_up)
        fail("south_req_ready high while south_link_up is low");
      if (pins.north_probe_ready && !pins.north_link_up)
        fail("north_probe_ready high while north_link_up is low");

      // Link transitions
      if (link_up && !pins.north_link_up) begin
        model.core_reset();
        slice.cancel_reads();
        agent.link_down();
        awaiting_ready = 1'b1;
      end
      if (!link_up && pins.north_link_up) begin
        link_rises++;
        // Out of reset at the third edge after the release, or at the first
        // through the test_mode bypass, then 256 edges of tag initialisation
        if (cycles_since_release < 256)
          fail($sformatf("north_link_up rose %0d cycles after core_rst_n, the tag initialisation takes 256", cycles_since_release));
        if (pins.edges_since_release != (pins.test_mode ? 1 : 3) + 256)
          fail($sformatf("north_link_up rose after edge %0d from the release of core_rst_n with test_mode %0d, expected %0d",
                         pins.edges_since_release, pins.test_mode, (pins.test_mode ? 1 : 3) + 256));
        agent.link_rise(cycle);
      end
      link_up = pins.north_link_up;

      follow_schedule();

      // First cycle with ready high after a reset
      if (pins.south_req_ready && awaiting_ready) begin
        first_ready_chances++;
        if (slice.valid)
          first_ready_transfers++;
        awaiting_ready = 1'b0;
      end

      // Request first, then probe
      if (slice.valid && pins.south_req_ready) begin
        request = slice.take();
        model.next_adjacent = slot_adjacent();
        if (request.read) begin
          read = model.read(request.address, slice.current_tag);
          read_log.push_back(read);
          slice.outstanding.push_back(read);
          slice.accepted_reads++;
          mark(read);
        end else begin
          model.update(request.address, request.op, request.operand);
          slice.accepted_updates++;
          if (measuring) begin
            if (window_updates == 0)
              window_first = cycle;
            window_last = cycle;
            window_updates++;
          end
          mark(null);
        end
      end
      if (agent.probe_valid && pins.north_probe_ready) begin
        model.next_adjacent = slot_adjacent();
        model.probe(agent.probe_address);
        agent.probe_valid = 1'b0;
        mark(null);
      end
      if (model.forward_doubts != forward_doubts) begin
        fail("an injected error waits in a column of the slot ahead, but after a wait for credits the bench cannot tell whether the next slot forwards it");
        forward_doubts = model.forward_doubts;
      end

      // Outbound message
      if (pins.north_msg_valid) begin
        if (!pins.north_link_up)
          fail($sformatf("%s for line %h while north_link_up is low", message_name(pins.north_msg_type), pins.north_msg_addr));
        else begin
          if (pins.north_msg_poison != 8'd0)
            fail($sformatf("north_msg_poison %h, tied low before the late change", pins.north_msg_poison));
          check_message(pins);
        end
      end

      // Home line and credit driven at this edge
      if (agent.home_valid && pins.north_link_up) begin
        agent.home_read.home_sent  = 1'b1;
        agent.home_read.home_cycle = cycle;
        agent.home_lines_sent++;
        if (agent.last_home_cycle == cycle - 1)
          agent.home_lines_adjacent++;
        agent.last_home_cycle = cycle;
        mark(agent.home_read);
      end
      if (agent.credit && pins.north_link_up)
        agent.credits_held++;

      // Read response
      if (pins.south_rsp_valid) begin
        if (!pins.south_link_up)
          fail($sformatf("south_rsp_valid (tag %0d) while south_link_up is low", pins.south_rsp_tag));
        else begin
          if (pins.south_rsp_poison != 8'd0)
            fail($sformatf("south_rsp_poison %h, tied low before the late change", pins.south_rsp_poison));
          check_response(pins);
        end
      end

      slice.prepare(cycle + 1);
      agent.prepare(cycle + 1, link_up);
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // Test sequences
  // ----------------------------------------------------------------------

  typedef enum int {
    SLOT_SINGLE,
    SLOT_DOUBLE,
    SLOT_PARITY
  } error_slot_t;

  // Timed helpers are class tasks because the simulator inlines module tasks
  // into every process that calls them.
  class bench_sequencer;
    amo_environment env;
    apb_master      apb;
    string          test_name;
    int             seed;
    event           core_sampled;
    event           apb_sampled;
    int             upsets_posted;
    int             lanes;
    bit [3:0]       stream_op[STREAM_SETS];
    int             stream_slots;

    function new(amo_environment env_in, apb_master apb_in, string test_name_in, int seed_in);
      env           = env_in;
      apb           = apb_in;
      test_name     = test_name_in;
      seed          = seed_in;
      upsets_posted = 0;
      lanes         = 8;
      stream_slots  = 0;
      foreach (stream_op[i])
        stream_op[i] = 4'd0;
      amo_fault_pkg::clear();
    endfunction

    function line_address_t line_of(int set, int tag_number);
      return {34'h0_4000_0000 + 34'(tag_number) * 34'h0_0000_1001, 8'(set)};
    endfunction

    function bit [47:0] byte_address(line_address_t line, int w, bit half);
      return {line, 3'(w), half, 2'b00};
    endfunction

    function void issue_update(line_address_t line, int w, bit half, bit [3:0] op, word_t operand, int delay = 0);
      request_t request;
      request.read       = 1'b0;
      request.address    = byte_address(line, w, half);
      request.operand    = operand;
      request.op         = op;
      request.not_before = env.cycle + 1 + delay;
      env.slice.script.push_back(request);
    endfunction

    function void issue_read(line_address_t line, int delay = 0);
      request_t request;
      request.read       = 1'b1;
      request.address    = byte_address(line, 0, 1'b0);
      request.operand    = env.slice.random.next();
      request.op         = 4'(env.slice.random.below(16));
      request.not_before = env.cycle + 1 + delay;
      env.slice.script.push_back(request);
    endfunction

    function void issue_probe(line_address_t line, int delay = 0);
      env.agent.probe_script.push_back(line);
      env.agent.probe_not_before.push_back(env.cycle + 1 + delay);
    endfunction

    task cycles(int count);
      repeat (count) @(core_sampled);
    endtask

    task wait_link(string where);
      int waited;
      waited = 0;
      while (!env.link_up) begin
        @(core_sampled);
        waited++;
        if (waited > 2000) begin
          env.fail($sformatf("%s: north_link_up still low after %0d cycles", where, waited));
          finish_run();
        end
      end
    endtask

    task wait_quiet(string where, int limit = 6000);
      int waited;
      waited = 0;
      while (!env.quiet()) begin
        @(core_sampled);
        waited++;
        if (waited > limit) begin
          env.fail($sformatf("%s: the block did not drain in %0d cycles (%0d messages expected, %0d reads outstanding, %0d home lines pending, request valid %0d, probe valid %0d)",
                             where, limit, env.model.expected.size(), env.slice.outstanding.size(), env.agent.pending.size(),
                             env.slice.valid, env.agent.probe_valid));
          finish_run();
        end
      end
      cycles(16);
    endtask

    task wait_reads(int count);
      int waited;
      waited = 0;
      while (env.agent.pending.size() < count) begin
        @(core_sampled);
        waited++;
        if (waited > 400) begin
          env.fail($sformatf("expected %0d READ_HOME messages to be held, saw %0d", count, env.agent.pending.size()));
          return;
        end
      end
    endtask

    task apb_access(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] rdata, output bit slverr);
      int waited;
      @(apb_sampled);
      apb.start(write, address, data);
      waited = 0;
      while (!apb.done) begin
        @(apb_sampled);
        waited++;
        if (waited > 400) begin
          env.fail($sformatf("APB %s of %h: no apb_pready in %0d cycles", write ? "write" : "read", address, waited));
          apb.abort();
          break;
        end
      end
      rdata  = apb.rdata;
      slverr = apb.slverr;
    endtask

    task apb_write(bit [11:0] address, bit [31:0] data, bit expect_error = 1'b0);
      bit [31:0] rdata;
      bit        slverr;
      apb_access(1'b1, address, data, rdata, slverr);
      if (!apb.aborted && slverr != expect_error)
        env.fail($sformatf("APB write of %h to %h: apb_pslverr %0d, expected %0d", data, address, slverr, expect_error));
    endtask

    task apb_read(bit [11:0] address, output bit [31:0] rdata, input bit expect_error = 1'b0);
      bit slverr;
      apb_access(1'b0, address, 32'h0, rdata, slverr);
      if (!apb.aborted && slverr != expect_error)
        env.fail($sformatf("APB read of %h: apb_pslverr %0d, expected %0d", address, slverr, expect_error));
    endtask

    task apb_expect(bit [11:0] address, bit [31:0] expected, bit [31:0] mask, string name);
      bit [31:0] rdata;
      apb_read(address, rdata);
      if ((rdata & mask) != (expected & mask))
        env.fail($sformatf("%s reads %h, expected %h", name, rdata & mask, expected & mask));
    endtask

    task check_registers(string where);
      apb_expect(REG_ECC_CORR,   32'(env.model.corrected),     32'h0000_FFFF, {where, ": ECC_CORR"});
      apb_expect(REG_ECC_UNCORR, 32'(env.model.uncorrected),   32'h0000_FFFF, {where, ": ECC_UNCORR"});
      apb_expect(REG_TAG_PARITY, 32'(env.model.parity_errors), 32'h0000_FFFF, {where, ": TAG_PARITY"});
      apb_expect(REG_STICKY,     32'(env.model.sticky),        32'h0000_0007, {where, ": ERR_STICKY"});
      apb_expect(REG_INJECT,     env.model.inject_value(),     INJECT_MASK,   {where, ": INJECT"});
    endtask

    task write_inject(bit [31:0] value);
      apb_write(REG_INJECT, value);
      env.model.write_inject(value);
    endtask

    // ----------------------------------------------------------------------
    // Upsets in the SRAM arrays
    // ----------------------------------------------------------------------

    function void post_upset(string macro, int set, word_t flips);
      if (!amo_fault_pkg::post(macro, 8'(set), flips))
        env.fail($sformatf("no free upset slot for %s, set %0d", macro, set));
      upsets_posted++;
    endfunction

    function void upset_data(int set, int way, int w, word_t flips);
      post_upset($sformatf("*g_word[%0d].u_data_way%0d.u_ram", w, way), set, flips);
      env.model.upset(set, way, w, flips, 8'd0);
    endfunction

    // Field w of the check word belongs to column w
    function void upset_check(int set, int way, word_t flips);
      post_upset($sformatf("*u_check_way%0d.u_ram", way), set, flips);
      for (int w = 0; w < WORDS; w++)
        env.model.upset(set, way, w, 64'd0, flips[8*w +: 8]);
    endfunction

    function void upset_tag(int set, int way, word_t flips);
      post_upset($sformatf("*u_tag_way%0d.u_ram", way), set, flips);
      env.model.upset_tag(set, way, flips);
    endfunction

    function void expect_landed(string where);
      if (amo_fault_pkg::waiting != 0 || amo_fault_pkg::landed != upsets_posted)
        env.fail($sformatf("%s: %0d of %0d upsets reached their macro", where, amo_fault_pkg::landed, upsets_posted));
    endfunction

    task wait_status(bit active, string where);
      bit [31:0] value;
      for (int i = 0; i < 40; i++) begin
        apb_read(REG_STATUS, value);
        if (value[0] == active)
          return;
      end
      env.fail($sformatf("%s: STATUS bit 0 never read %0d", where, active));
    endtask

    // Probe every line the block still holds, then compare the home with the
    // initial memory combined with every accepted update.
    task conserve(string where);
      line_address_t held[$];
      int            checked;
      int            lost;

      wait_quiet({where, " before the closing probes"});
      env.model.held_lines(held);
      foreach (held[i])
        issue_probe(held[i], 0);
      wait_quiet({where, " closing probes"});

      checked = 0;
      lost    = 0;
      foreach (env.model.golden[line]) begin
        if (env.model.lost.exists(line)) begin
          lost++;
          continue;
        end
        checked++;
        if (env.agent.memory_line(line) != env.model.golden[line])
          env.fail($sformatf("home line %h differs from the initial memory combined with every accepted update:%s",
                             line, line_difference(env.agent.memory_line(line), env.model.golden[line])));
      end
      $display("conservation: %0d lines checked, %0d lines with a partial lost by reset or error", checked, lost);
    endtask

    function void finish_run();
      $display("run %s seed %0d: %0d cycles, %0d updates, %0d reads (%0d cancelled), %0d probes, messages %0d/%0d/%0d/%0d, %0d home lines",
               test_name, seed, env.cycle, env.slice.accepted_updates, env.slice.accepted_reads, env.slice.cancelled_reads,
               env.agent.messages[1] + env.agent.messages[2], env.agent.messages[0], env.agent.messages[1],
               env.agent.messages[2], env.agent.messages[3], env.agent.home_lines_sent);
      if (env.merges > 0) begin
        $display("read merges: %0d, %0d without contention, longest %0d cycles; home lines in consecutive cycles %0d, included %0d folded and %0d after a later partial",
                 env.merges, env.quiet_merges, env.longest_merge, env.agent.home_lines_adjacent, env.agent.included_folded, env.agent.included_later);
        if (env.quiet_merges > 0)
          $display("FIGURE read_merge_cycles %0d", env.longest_quiet_merge);
      end
      if (test_name == "reads" && env.quiet_merges == 0)
        env.fail("no read merge met the no-contention condition, so read_merge_cycles was not measured");
      if (env.report.failures > 0) begin
        $display("BENCH FAIL %0d mismatches in test %s", env.report.failures, test_name);
        $error("test %s: %0d mismatches", test_name, env.report.failures);
      end else begin
        $display("BENCH PASS");
      end
      $finish;
    endfunction

    // ----------------------------------------------------------------------
    // Traffic pools
    // ----------------------------------------------------------------------

    function void clear_traffic();
      env.slice.traffic           = 1'b0;
      env.slice.hot.delete();
      env.slice.cold.delete();
      env.slice.read_percent      = 0;
      env.slice.request_percent   = 100;
      env.slice.op_change_percent = 0;
      env.slice.fixed_op          = -1;
      env.slice.word_limit        = WORDS;
      env.agent.probe_traffic     = 1'b0;
      env.agent.probe_pool.delete();
    endfunction

    function void add_lines(ref line_address_t pool[$], input int first_set, int sets, int first_tag, int tags);
      for (int t = 0; t < tags; t++)
        for (int s = 0; s < sets; s++)
          pool.push_back(line_of((first_set + s) % SETS, first_tag + t));
    endfunction

    function void probe_everything();
      foreach (env.slice.hot[i])
        env.agent.probe_pool.push_back(env.slice.hot[i]);
      foreach (env.slice.cold[i])
        env.agent.probe_pool.push_back(env.slice.cold[i]);
    endfunction

    // ----------------------------------------------------------------------
    // Run workload: sustained updates over more lines than the block holds
    // ----------------------------------------------------------------------

    task test_workload();
      realtime window_start;
      realtime window_end;
      real     interval;

      clear_traffic();
      add_lines(env.slice.hot, 0, 64, 0, 2);
      add_lines(env.slice.cold, 0, 256, 2, 6);
      env.slice.hot_percent       = 40;
      env.slice.op_change_percent = 2;
      env.slice.traffic           = 1'b1;
      env.agent.credit_delay_min  = 1;
      env.agent.credit_delay_max  = 3;

      while (env.slice.accepted_updates < 150)
        cycles(1);
      env.measuring = 1'b1;
      window_start  = $realtime;
      while (env.slice.accepted_updates < 2150)
        cycles(1);
      env.measuring = 1'b0;
      window_end    = $realtime;
      env.slice.traffic = 1'b0;

      interval = real'(env.window_last - env.window_first) / real'(env.window_updates - 1);
      $display("FIGURE update_interval_cycles %.3f", interval);
      $display("FIGURE workload_start_ns %.1f", window_start);
      $display("FIGURE workload_end_ns %.1f", window_end);
      if (interval > 2.0)
        env.fail($sformatf("sustained update interval %.3f cycles, one update every 2 cycles required", interval));

      conserve("workload");
      check_registers("workload");
    endtask

    // ----------------------------------------------------------------------
    // Run reads: local reads mixed with updates
    // ----------------------------------------------------------------------

    task two_home_lines_back_to_back(int order, bit with_stream);
      line_address_t first;
      line_address_t second;

      first  = line_of(200, 40 + order);
      second = line_of(201, 40 + order);
      wait_quiet("home lines back to back");
      issue_update(first, 1, 1'b0, 4'd0, 64'd11);
      issue_update(second, 6, 1'b1, 4'd8, 64'd22);
      wait_quiet("home lines back to back, partials");

      env.agent.hold_home     = 1'b1;
      env.agent.release_order = order;
      issue_read(first);
      issue_read(second, 1);
      wait_reads(2);
      if (with_stream) begin
        clear_traffic();
        add_lines(env.slice.hot, 202, 4, 40, 2);
        env.slice.traffic = 1'b1;
        cycles(7);
      end
      foreach (env.agent.pending[i])
        env.agent.pending[i].due = 0;
      env.agent.hold_home = 1'b0;
      cycles(20);
      env.slice.traffic = 1'b0;
      env.agent.release_order = 0;
      wait_quiet("home lines back to back, responses");
    endtask

    task test_reads();
      line_address_t line;

      // Mixed traffic
      clear_traffic();
      add_lines(env.slice.hot, 8, 8, 0, 3);
      add_lines(env.slice.cold, 40, 32, 0, 2);
      env.slice.request_percent   = 55;
      env.slice.read_percent      = 30;
      env.slice.hot_percent       = 70;
      env.slice.op_change_percent = 3;
      env.slice.traffic           = 1'b1;
      probe_everything();
      env.agent.probe_traffic     = 1'b1;
      env.agent.probe_percent     = 2;
      env.agent.home_delay_min    = 1;
      env.agent.home_delay_max    = 14;
      env.agent.included_percent  = 15;
      cycles(2500);
      env.slice.traffic       = 1'b0;
      env.agent.probe_traffic = 1'b0;
      wait_quiet("reads, mixed traffic");

      // Two home lines in consecutive cycles, in both orders, with and without updates
      two_home_lines_back_to_back(1, 1'b0);
      two_home_lines_back_to_back(2, 1'b0);
      two_home_lines_back_to_back(1, 1'b1);
      two_home_lines_back_to_back(2, 1'b1);

      // A second core already folded this block's partial: the home line comes back unmerged
      env.agent.included_percent = 100;
      line = line_of(210, 5);
      issue_update(line, 2, 1'b0, 4'd0, 64'd5);
      issue_update(line, 3, 1'b0, 4'd0, 64'd7);
      issue_read(line, 4);
      wait_quiet("reads, included home line");
      issue_update(line, 2, 1'b0, 4'd0, 64'd9);
      issue_read(line, 2);
      issue_read(line_of(211, 5), 3);
      wait_quiet("reads, included home line on a miss");
      env.agent.included_percent = 0;

      // Isolated reads for the merge latency
      env.agent.home_delay_min = 3;
      env.agent.home_delay_max = 7;
      for (int i = 0; i < 24; i++) begin
        line = env.slice.hot[i % env.slice.hot.size()];
        if (i % 3 != 0)
          issue_update(line, i % 8, 1'b0, env.slice.line_op(line), 64'(i * 3 + 1));
        issue_read(line, 12);
        cycles(40);
      end
      wait_quiet("reads, isolated reads");

      conserve("reads");
      check_registers("reads");
    endtask

    // ----------------------------------------------------------------------
    // Run idle
    // ----------------------------------------------------------------------

    task test_idle();
      line_address_t line;
      cycles(20);
      $display("FIGURE idle_start_ns %.1f", $realtime);
      cycles(3000);
      $display("FIGURE idle_end_ns %.1f", $realtime);

      line = line_of(77, 3);
      issue_update(line, 4, 1'b0, 4'd0, 64'd123);
      issue_probe(line, 20);
      wait_quiet("idle");
      conserve("idle");
      check_registers("idle");
    endtask

    // ----------------------------------------------------------------------
    // Run probes: probes and races on one line, one set, one word
    // ----------------------------------------------------------------------

    // Withhold credits and spend the block's own on probes of untouched lines
    task use_credits();
      env.agent.withhold = 1'b1;
      for (int i = 0; i < CREDIT_LIMIT; i++)
        issue_probe(line_of(34, 60 + i), 0);
      for (int waited = 0; waited < 200 && env.agent.credits_held > 0; waited++)
        cycles(1);
      if (env.agent.credits_held > 0)
        env.fail($sformatf("the block still holds %0d credits after %0d messages", env.agent.credits_held, CREDIT_LIMIT));
    endtask

    task read_probe_order(bit read_first);
      line_address_t line;
      line = line_of(33, 9);
      wait_quiet("read and probe order");
      issue_update(line, 0, 1'b0, 4'd0, 64'd5);
      wait_quiet("read and probe order, partial");
      use_credits();
      if (read_first) begin
        issue_read(line);
        issue_probe(line, 2);
      end else begin
        issue_probe(line);
        issue_read(line, 2);
      end
      issue_update(line, 0, 1'b0, 4'd0, 64'd100, 6);
      cycles(40);
      env.agent.withhold = 1'b0;
      wait_quiet("read and probe order, release");
    endtask

    task test_probes();
      line_address_t one;

      one = line_of(5, 1);

      // One word of one line, with two set mates
      clear_traffic();
      env.slice.hot.push_back(one);
      env.slice.hot.push_back(line_of(5, 2));
      env.slice.hot.push_back(line_of(5, 3));
      env.slice.hot_percent       = 100;
      env.slice.word_limit        = 1;
      env.slice.request_percent   = 70;
      env.slice.read_percent      = 25;
      env.slice.op_change_percent = 4;
      env.slice.traffic           = 1'b1;
      probe_everything();
      env.agent.probe_traffic     = 1'b1;
      env.agent.probe_percent     = 25;
      env.agent.home_delay_min    = 1;
      env.agent.home_delay_max    = 10;
      env.agent.included_percent  = 10;

      for (int round = 0; round < 6; round++) begin
        cycles(250);
        env.agent.withhold = 1'b1;
        cycles(60);
        env.agent.withhold = 1'b0;
        if (round == 2)
          env.slice.word_limit = WORDS;
      end
      env.slice.traffic       = 1'b0;
      env.agent.probe_traffic = 1'b0;
      wait_quiet("probes, races");

      // Probe against every position of a short update train
      for (int gap = 0; gap < 6; gap++) begin
        for (int k = 0; k < 4; k++)
          issue_update(one, 0, 1'b0, env.slice.line_op(one), 64'(k + 1));
        issue_probe(one, gap);
        wait_quiet("probes, update train");
      end

      // READ_HOME and PROBE_ACK leave in slot order while credits are withheld
      read_probe_order(1'b1);
      read_probe_order(1'b0);

      conserve("probes");
      check_registers("probes");
    endtask

    // ----------------------------------------------------------------------
    // Run operators
    // ----------------------------------------------------------------------

    task test_operators();
      line_address_t line;
      word_t         special[6];

      special[0] = 64'h8000_0000_0000_0000;
      special[1] = 64'h7FFF_FFFF_FFFF_FFFF;
      special[2] = 64'hFFFF_FFFF_FFFF_FFFF;
      special[3] = 64'h0000_0000_8000_0000;
      special[4] = 64'h0000_0000_7FFF_FFFF;
      special[5] = 64'h0;

      for (int op = 0; op < 16; op++) begin
        line = line_of(16 + op, 1);
        issue_update(line, 0, 1'b0, 4'(op), env.slice.random.next());
        issue_update(line, 3, 1'b1, 4'(op), env.slice.random.next());
        issue_update(line, 3, 1'b0, 4'(op), env.slice.random.next());
        issue_update(line, 5, 1'b1, 4'(op), special[op % 6]);
        issue_update(line, 7, 1'b0, 4'(op), special[(op + 1) % 6]);
        issue_update(line, 7, 1'b1, 4'(op), special[(op + 2) % 6]);
        issue_update(line, 7, 1'b0, 4'(op), special[(op + 3) % 6]);
        issue_read(line, 2);
        issue_update(line, 0, 1'b1, 4'(op), env.slice.random.next(), 3);
        issue_probe(line, 30);
        wait_quiet($sformatf("operator %0d", op));
        issue_read(line);
        wait_quiet($sformatf("operator %0d, read of the home line", op));
      end

      // Operator change on a held line, every code in turn
      line = line_of(60, 2);
      for (int i = 0; i < 16; i++) begin
        issue_update(line, i % 8, 1'(i / 8), 4'((i * 7) % 16), env.slice.random.next());
        issue_update(line, (i + 3) % 8, 1'b0, 4'((i * 7) % 16), special[i % 6]);
        if (i % 4 == 3)
          issue_read(line, 1);
      end
      wait_quiet("operator change");

      // Random operators on few lines
      clear_traffic();
      add_lines(env.slice.hot, 100, 4, 0, 3);
      env.slice.op_change_percent = 50;
      env.slice.read_percent      = 15;
      env.slice.request_percent   = 80;
      env.slice.traffic           = 1'b1;
      cycles(600);
      env.slice.traffic = 1'b0;

      conserve("operators");
      check_registers("operators");
    endtask

    // ----------------------------------------------------------------------
    // Run ecc: injected single, double and tag parity errors
    // ----------------------------------------------------------------------

    task test_ecc();
      line_address_t line;
      bit [11:0]     unmapped[7];
      bit [31:0]     value;

      unmapped[0] = 12'h008;
      unmapped[1] = 12'h00C;
      unmapped[2] = 12'h024;
      unmapped[3] = 12'h100;
      unmapped[4] = 12'hFFC;
      unmapped[5] = 12'h011;
      unmapped[6] = 12'h022;

      env.agent.home_delay_min = 2;
      env.agent.home_delay_max = 6;

      // Single error written by an allocation, found by a read hit and an eviction
      write_inject(32'h0000_0021);
      check_registers("ecc, data arm set");
      line = line_of(90, 1);
      issue_update(line, 5, 1'b0, 4'd0, 64'd50);
      wait_quiet("ecc, single error allocation");
      check_registers("ecc, data arm used");
      issue_read(line);
      wait_quiet("ecc, single error read");
      check_registers("ecc, single error read");
      issue_read(line);
      wait_quiet("ecc, single error read again");

      // Single error written by an update hit, found by the next update and a probe
      write_inject(32'h0000_0051);
      issue_update(line, 5, 1'b0, 4'd0, 64'd7);
      wait_quiet("ecc, single error on a hit");
      issue_update(line, 5, 1'b0, 4'd0, 64'd1);
      wait_quiet("ecc, corrected word updated");
      issue_probe(line);
      wait_quiet("ecc, single error probe");
      check_registers("ecc, single errors");

      // Counters clear on write, sticky bits clear on one
      apb_write(REG_ECC_CORR, 32'h0);
      env.model.corrected = 0;
      apb_write(REG_STICKY, 32'h0000_0002);
      env.model.clear_sticky(32'h2);
      check_registers("ecc, sticky bit 1 written");
      apb_write(REG_STICKY, 32'h0000_0001);
      env.model.clear_sticky(32'h1);
      check_registers("ecc, counters cleared");

      // Double error, then back-to-back updates to that word
      write_inject(32'h0000_0033);
      line = line_of(91, 1);
      issue_update(line, 3, 1'b0, 4'd2, 64'h0F0);
      wait_quiet("ecc, double error allocation");
      issue_update(line, 3, 1'b0, 4'd2, 64'h100);
      issue_update(line, 3, 1'b0, 4'd2, 64'h200);
      issue_update(line, 3, 1'b0, 4'd2, 64'h400);
      wait_quiet("ecc, updates meet a double error");
      check_registers("ecc, double error updates");
      issue_read(line);
      wait_quiet("ecc, double error read");
      issue_update(line, 4, 1'b0, 4'd2, 64'h800);
      issue_read(line);
      wait_quiet("ecc, double error read again");
      check_registers("ecc, double error reads");

      // Eviction of the poisoned line by two set mates
      issue_update(line_of(91, 2), 0, 1'b0, 4'd0, 64'd1);
      issue_update(line_of(91, 3), 0, 1'b0, 4'd0, 64'd1);
      wait_quiet("ecc, double error eviction");
      check_registers("ecc, double error eviction");

      // Tag parity found by the next update to the line
      write_inject(32'h0000_0100);
      line = line_of(92, 1);
      issue_update(line, 1, 1'b0, 4'd0, 64'd1000);
      wait_quiet("ecc, tag parity allocation");
      check_registers("ecc, tag arm used");
      issue_update(line, 2, 1'b0, 4'd0, 64'd2000);
      wait_quiet("ecc, tag parity found by an update");
      check_registers("ecc, tag parity on update");
      issue_probe(line);
      wait_quiet("ecc, probe after tag parity");

      // Tag parity found by a probe and by a read
      write_inject(32'h0000_0100);
      line = line_of(93, 1);
      issue_update(line, 6, 1'b0, 4'd7, 64'd3000);
      wait_quiet("ecc, tag parity allocation for a probe");
      issue_probe(line);
      wait_quiet("ecc, tag parity found by a probe");
      write_inject(32'h0000_0100);
      line = line_of(94, 1);
      issue_update(line, 6, 1'b0, 4'd0, 64'd4000);
      wait_quiet("ecc, tag parity allocation for a read");
      issue_read(line);
      wait_quiet("ecc, tag parity found by a read");
      check_registers("ecc, tag parity");

      // Both arms together, single error and tag parity on one allocation
      write_inject(32'h0000_0171);
      line = line_of(96, 1);
      issue_update(line, 2, 1'b0, 4'd1, 64'hFF00);
      wait_quiet("ecc, both arms");
      issue_probe(line);
      wait_quiet("ecc, both arms probe");
      check_registers("ecc, both arms");

      // Counters cleared by a write of any value
      apb_write(REG_ECC_UNCORR, 32'hFFFF_FFFF);
      env.model.uncorrected = 0;
      apb_write(REG_TAG_PARITY, 32'h0000_1234);
      env.model.parity_errors = 0;
      check_registers("ecc, counters cleared by writes");

      // Register map: ID and STATUS ignore writes, other addresses fail without effect
      apb_write(REG_ID, 32'h0);
      apb_write(REG_STATUS, 32'h0);
      apb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
      apb_expect(REG_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after a write");
      write_inject(32'h0000_0040);
      foreach (unmapped[i]) begin
        apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
        apb_read(unmapped[i], value, 1'b1);
        if (value != 32'h0)
          env.fail($sformatf("read of unmapped address %h returned %h, expected 0", unmapped[i], value));
      end
      check_registers("ecc, after accesses to unmapped addresses");
      write_inject(32'h0);

      conserve("ecc");
      check_registers("ecc, end");
    endtask

    // ----------------------------------------------------------------------
    // Run upsets: stored-word errors at every bit of every column, and the
    // error counters at their limit
    // ----------------------------------------------------------------------

    function void fill_line(line_address_t line, int delay = 0);
      for (int w = 0; w < WORDS; w++)
        issue_update(line, w, 1'b0, 4'd3, env.slice.random.next(), (w == 0) ? delay : 0);
    endfunction

    // Column w takes bit (position + 9w) mod 72 of its word, bits 64 to 71
    // being its check field, so one read meets data and check bits together.
    task single_upsets(line_address_t line, int way);
      int    set;
      int    index;
      word_t check_flips;
      string where;

      set = int'(line[7:0]);
      for (int position = 0; position < 72; position++) begin
        where = $sformatf("upsets, way %0d, position %0d", way, position);
        check_flips = 64'd0;
        for (int w = 0; w < WORDS; w++) begin
          index = (position + 9 * w) % 72;
          if (index < 64)
            upset_data(set, way, w, 64'd1 << index);
          else
            check_flips[8 * w + index - 64] = 1'b1;
        end
        if (check_flips != 64'd0)
          upset_check(set, way, check_flips);

        // Read or probe, then rewrite
        if (position % 4 == 3) begin
          issue_probe(line);
          fill_line(line, 4);
        end else begin
          issue_read(line);
          for (int w = 0; w < WORDS; w++)
            issue_update(line, w, 1'b0, 4'd3, env.slice.random.next());
        end
        wait_quiet(where);

        expect_landed(where);
        if (env.model.way_of(line) != way)
          env.fail($sformatf("%s: line %h is held in way %0d", where, line, env.model.way_of(line)));
        apb_expect(REG_ECC_CORR, 32'(env.model.corrected), 32'h0000_FFFF, {where, ": ECC_CORR"});
        if (position % 9 == 8) begin
          check_registers(where);
          apb_write(REG_STICKY, 32'h0000_0001);
          env.model.clear_sticky(32'h1);
        end
      end
    endtask

    task test_upsets();
      line_address_t lines[3];
      int            set;
      int            victim;
      word_t         flips;

      env.agent.home_delay_min = 2;
      env.agent.home_delay_max = 6;
      set = 120;
      for (int i = 0; i < 3; i++)
        lines[i] = line_of(set, 1 + i);

      // Way 0, then way 1
      fill_line(lines[0]);
      fill_line(lines[1]);
      wait_quiet("upsets, lines filled");
      for (int way = 0; way < WAYS; way++)
        if (env.model.way_of(lines[way]) != way)
          env.fail($sformatf("upsets: line %h allocated in way %0d, expected %0d", lines[way], env.model.way_of(lines[way]), way));

      // Every bit of every column
      for (int way = 0; way < WAYS; way++)
        single_upsets(lines[way], way);
      check_registers("upsets, single errors");

      // Two data bits, flipped back
      flips = (64'd1 << 7) | (64'd1 << 51);
      upset_data(set, 0, 2, flips);
      upset_data(set, 0, 5, 64'd1 << 33);
      issue_update(lines[0], 2, 1'b0, 4'd3, 64'h0123_4567_89AB_CDEF);
      issue_update(lines[0], 2, 1'b0, 4'd3, 64'hFEDC_BA98_7654_3210);
      issue_read(lines[0]);
      wait_quiet("upsets, two data bits");
      expect_landed("upsets, two data bits");
      check_registers("upsets, two data bits");
      upset_data(set, 0, 2, flips);
      issue_read(lines[0]);
      issue_update(lines[0], 5, 1'b0, 4'd3, 64'h5555_AAAA_5555_AAAA);
      wait_quiet("upsets, two data bits flipped back");
      expect_landed("upsets, two data bits flipped back");
      check_registers("upsets, two data bits flipped back");

      // Data and check bit, probe
      upset_data(set, 1, 6, 64'd1 << 13);
      upset_check(set, 1, 64'd1 << (8 * 6 + 4));
      issue_update(lines[1], 6, 1'b0, 4'd3, 64'h0F0F_0F0F_0F0F_0F0F);
      issue_probe(lines[1], 2);
      fill_line(lines[1], 8);
      wait_quiet("upsets, data and check bit");
      expect_landed("upsets, data and check bit");
      check_registers("upsets, data and check bit");

      // Double errors in an eviction
      victim = int'(env.model.nru[set]);
      upset_check(set, victim, (64'd1 << 0) | (64'd1 << 7));
      upset_data(set, victim, 7, 64'h3 << 62);
      issue_update(lines[2], 4, 1'b0, 4'd3, 64'h1357_9BDF_0246_8ACE);
      wait_quiet("upsets, eviction");
      expect_landed("upsets, eviction");
      check_registers("upsets, eviction");

      saturate_counters();

      conserve("upsets");
      check_registers("upsets, end");
    endtask

    // ----------------------------------------------------------------------
    // Error counters at their limit
    // ----------------------------------------------------------------------

    // Every bit of the counters, and the zero bits above them
    task expect_counters(string where);
      apb_expect(REG_ECC_CORR,   32'(env.model.corrected),     32'hFFFF_FFFF, {where, ": ECC_CORR"});
      apb_expect(REG_ECC_UNCORR, 32'(env.model.uncorrected),   32'hFFFF_FFFF, {where, ": ECC_UNCORR"});
      apb_expect(REG_TAG_PARITY, 32'(env.model.parity_errors), 32'hFFFF_FFFF, {where, ": TAG_PARITY"});
    endtask

    function void expect_model(string name, int counted, int expected, string where);
      if (counted != expected)
        env.fail($sformatf("%s: the model counted %0d for %s, the sequence was to reach %0d", where, counted, name, expected));
    endfunction

    function int slots_to_limit(int counted, int per_slot);
      return (COUNTER_LIMIT - counted + per_slot - 1) / per_slot;
    endfunction

    // Line line_of(s, 1) of each stream set is placed in way 0, way 1 stays invalid
    task stream_setup();
      for (int i = 0; i < STREAM_SETS; i++)
        issue_update(line_of(STREAM_FIRST_SET + i, 1), 0, 1'b0, stream_op[i], env.slice.random.next());
      wait_quiet("counters, stream lines placed");
    endtask

    // One update per slot, the stream sets in turn. A single or double slot
    // flips one or two bits in every check field of way 0 and the parity bit
    // of the invalid way 1, then changes the operator, so the eviction
    // decodes eight words (+8) and the lookup finds one bad way (+1). A
    // parity slot flips the parity bit of both ways (+2) and allocates way 0
    // again. The upsets of a slot are posted once the request ahead of it is
    // on the port. At most three requests then wait ahead of it, so the last
    // slot on its set, eight requests back, has written its tag and check
    // words, and the upsets land after those writes and before its lookup.
    task error_slots(error_slot_t kind, int count);
      int            index;
      int            set;
      int            bit_index;
      bit [7:0]      field;
      line_address_t line;

      for (int k = 0; k < count; k++) begin
        while (env.slice.script.size() > 0)
          cycles(1);

        index     = stream_slots % STREAM_SETS;
        set       = STREAM_FIRST_SET + index;
        line      = line_of(set, 1);
        bit_index = (stream_slots / STREAM_SETS) % 8;
        case (kind)
          SLOT_SINGLE: field = 8'd1 << bit_index;
          SLOT_DOUBLE: field = (8'd1 << bit_index) | (8'd1 << ((bit_index + 3) % 8));
          default:     field = 8'd0;
        endcase

        if (kind == SLOT_PARITY) begin
          upset_tag(set, 0, TAG_PARITY_FLIP);
          upset_tag(set, 1, TAG_PARITY_FLIP);
        end else begin
          upset_check(set, 0, {8{field}});
          upset_tag(set, 1, TAG_PARITY_FLIP);
          stream_op[index] = (stream_op[index] == 4'd0) ? 4'd3 : 4'd0;
        end
        issue_update(line, bit_index, 1'b0, stream_op[index], env.slice.random.next());
        stream_slots++;
      end
      wait_quiet($sformatf("counters, %0d slots", count));
    endtask

    // Each counter is driven to 0xFFFF, held there by more events, cleared by
    // a write of a nonzero value and counted again. The single and double
    // slots add to TAG_PARITY as well, so the parity slots come last. The
    // block is quiet at each clearing write, so no event falls in its cycle.
    task saturate_counters();
      int slots;

      stream_setup();

      // ECC_CORR
      slots = slots_to_limit(env.model.corrected, 8);
      error_slots(SLOT_SINGLE, slots);
      expect_model("ECC_CORR", env.model.corrected, COUNTER_LIMIT, "counters, single errors");
      expect_counters($sformatf("counters, %0d single error slots", slots));
      $display("counters: %0d single error slots bring ECC_CORR to %0d in the model at cycle %0d", slots, env.model.corrected, env.cycle);
      error_slots(SLOT_SINGLE, 4);
      expect_counters("counters, ECC_CORR held at its limit");

      // ECC_UNCORR
      slots = slots_to_limit(env.model.uncorrected, 8);
      error_slots(SLOT_DOUBLE, slots);
      expect_model("ECC_UNCORR", env.model.uncorrected, COUNTER_LIMIT, "counters, double errors");
      expect_counters($sformatf("counters, %0d double error slots", slots));
      $display("counters: %0d double error slots bring ECC_UNCORR to %0d in the model at cycle %0d", slots, env.model.uncorrected, env.cycle);
      error_slots(SLOT_DOUBLE, 4);
      expect_counters("counters, ECC_UNCORR held at its limit");

      // TAG_PARITY
      slots = slots_to_limit(env.model.parity_errors, 2);
      error_slots(SLOT_PARITY, slots);
      expect_model("TAG_PARITY", env.model.parity_errors, COUNTER_LIMIT, "counters, parity errors");
      expect_counters($sformatf("counters, %0d parity slots", slots));
      $display("counters: %0d parity slots bring TAG_PARITY to %0d in the model at cycle %0d", slots, env.model.parity_errors, env.cycle);
      error_slots(SLOT_PARITY, 4);
      expect_counters("counters, TAG_PARITY held at its limit");
      check_registers("counters, all three at their limit");
      expect_landed("counters, at their limit");

      // Clear by writes of any value
      apb_write(REG_ECC_CORR, 32'h0000_FFFF);
      env.model.corrected = 0;
      expect_counters("counters, ECC_CORR cleared");
      apb_write(REG_ECC_UNCORR, 32'h8000_0001);
      env.model.uncorrected = 0;
      expect_counters("counters, ECC_UNCORR cleared");
      apb_write(REG_TAG_PARITY, 32'h1234_5678);
      env.model.parity_errors = 0;
      expect_counters("counters, TAG_PARITY cleared");

      // Counting again
      error_slots(SLOT_SINGLE, 3);
      error_slots(SLOT_DOUBLE, 2);
      error_slots(SLOT_PARITY, 5);
      expect_model("ECC_CORR", env.model.corrected, 24, "counters, after the clears");
      expect_model("ECC_UNCORR", env.model.uncorrected, 16, "counters, after the clears");
      expect_model("TAG_PARITY", env.model.parity_errors, 15, "counters, after the clears");
      expect_counters("counters, counting after the clears");
      expect_landed("counters, after the clears");
    endtask

    // ----------------------------------------------------------------------
    // Run directed: forwarding, counter stream and poisoned words
    // ----------------------------------------------------------------------

    task test_directed();
      line_address_t a;
      line_address_t b;
      line_address_t c;

      env.agent.home_delay_min = 2;
      env.agent.home_delay_max = 9;

      // Allocation then hit on the same line, over a victim whose word 5 is 900
      a = line_of(180, 1);
      b = line_of(180, 2);
      c = line_of(180, 3);
      issue_update(b, 5, 1'b0, 4'd0, 64'd900);
      issue_update(c, 5, 1'b0, 4'd0, 64'd40);
      wait_quiet("directed, victims");
      issue_update(b, 1, 1'b0, 4'd0, 64'd1);
      wait_quiet("directed, victim order");
      issue_update(a, 5, 1'b0, 4'd0, 64'd1);
      issue_update(a, 5, 1'b0, 4'd0, 64'd1);
      issue_update(a, 4, 1'b0, 4'd0, 64'd1);
      issue_update(a, 5, 1'b0, 4'd0, 64'd1);
      issue_probe(a, 20);
      wait_quiet("directed, allocation then hit");

      // Update, probe, update to one word
      for (int gap = 0; gap < 3; gap++) begin
        issue_update(a, 0, 1'b0, 4'd0, 64'd1);
        issue_probe(a, gap);
        issue_update(a, 0, 1'b0, 4'd0, 64'd1);
        wait_quiet("directed, update probe update");
      end

      // Read then update, update then read
      issue_update(a, 2, 1'b0, 4'd0, 64'd10);
      wait_quiet("directed, read then update setup");
      issue_read(a);
      issue_update(a, 2, 1'b0, 4'd0, 64'd20);
      issue_update(a, 2, 1'b0, 4'd0, 64'd30);
      issue_read(a);
      wait_quiet("directed, read then update");

      // Low then high half, high then low half
      issue_update(b, 6, 1'b0, 4'd8, 64'h1111_1111_0000_0001);
      issue_update(b, 6, 1'b1, 4'd8, 64'h2222_2222_0000_0002);
      issue_update(b, 6, 1'b1, 4'd8, 64'h3333_3333_0000_0003);
      issue_update(b, 6, 1'b0, 4'd8, 64'h4444_4444_0000_0004);
      issue_read(b, 1);
      issue_probe(b, 14);
      wait_quiet("directed, both halves");

      // Probe right after an update
      for (int gap = 0; gap < 3; gap++) begin
        issue_update(c, 1, 1'b0, 4'd3, 64'h5A5A);
        issue_probe(c, gap);
        wait_quiet("directed, probe after update");
      end

      // Back-to-back updates to one word, one line and one set
      for (int i = 0; i < 12; i++)
        issue_update(a, 7, 1'b0, 4'd0, 64'(i + 1));
      for (int i = 0; i < 12; i++)
        issue_update(a, i % 8, i % 2 == 1, 4'd8, 64'(i * 5));
      for (int i = 0; i < 12; i++)
        issue_update((i % 2 == 0) ? b : c, i % 3, 1'b0, (i % 2 == 0) ? 4'd8 : 4'd3, 64'(i + 100));
      for (int i = 0; i < 12; i++)
        issue_update(line_of(180, 4 + i % 3), 0, 1'b0, 4'd0, 64'(i));
      wait_quiet("directed, back-to-back updates");

      // Counter stream with local reads, home lines in both phases of the slot
      env.agent.home_delay_min = 1;
      env.agent.home_delay_max = 8;
      c = line_of(181, 1);
      for (int i = 0; i < 80; i++) begin
        issue_update(c, 0, 1'b0, 4'd0, 64'd1);
        if (i % 7 == 3)
          issue_read(c);
      end
      wait_quiet("directed, counter stream");
      for (int i = 0; i < 16; i++) begin
        env.agent.home_delay_min = 2 + i % 2;
        env.agent.home_delay_max = 2 + i % 2;
        issue_read(c, 1);
        for (int k = 0; k < 6; k++)
          issue_update(c, 0, 1'b0, 4'd0, 64'd1);
        cycles(5);
      end
      wait_quiet("directed, counter stream with fixed home delays");

      // Poisoned word: a read with a delayed home line
      env.agent.home_delay_min = 30;
      env.agent.home_delay_max = 30;
      write_inject(32'h0000_0043);
      a = line_of(185, 1);
      issue_update(a, 4, 1'b0, 4'd0, 64'd1234);
      wait_quiet("directed, poisoned word for a read");
      issue_read(a);
      wait_quiet("directed, poisoned word read");
      env.agent.home_delay_min = 2;
      env.agent.home_delay_max = 9;

      // Poisoned word: an update, then an eviction
      write_inject(32'h0000_0063);
      b = line_of(186, 1);
      issue_update(b, 6, 1'b0, 4'd6, 64'd555);
      wait_quiet("directed, poisoned word for an eviction");
      issue_update(b, 6, 1'b0, 4'd6, 64'd444);
      issue_update(line_of(186, 2), 0, 1'b0, 4'd0, 64'd1);
      issue_update(line_of(186, 3), 0, 1'b0, 4'd0, 64'd1);
      wait_quiet("directed, poisoned word eviction");

      // Poisoned word: a probe
      write_inject(32'h0000_0013);
      c = line_of(187, 1);
      issue_update(c, 1, 1'b0, 4'd13, 64'h7000_0000);
      wait_quiet("directed, poisoned word for a probe");
      issue_probe(c);
      wait_quiet("directed, poisoned word probe");
      check_registers("directed, poisoned words");

      conserve("directed");
      check_registers("directed, end");
    endtask

    // ----------------------------------------------------------------------
    // Run counterexamples: the traces of the message and pipeline models
    // ----------------------------------------------------------------------

    // Home value of a line that neither the block nor the home has touched
    function void set_home_word(line_address_t line, int w, word_t value);
      line_t home;
      home = env.agent.memory_line(line);
      home[64*w +: 64] = value;
      env.agent.memory[line] = home;
      env.model.golden[line] = home;
    endfunction

    // Partial of the second block, which the home takes before it answers
    function void other_block_update(line_address_t line, int w, word_t operand);
      line_t partial;
      line_t image;
      partial = '0;
      partial[64*w +: 64] = operand;
      env.agent.other_partial[line] = partial;
      image = env.model.golden_line(line);
      image[64*w +: 64] = image[64*w +: 64] + operand;
      env.model.golden[line] = image;
    endfunction

    function void release_homes();
      foreach (env.agent.pending[i])
        env.agent.pending[i].due = 0;
      env.agent.hold_home = 1'b0;
    endfunction

    function int data_seen(line_address_t line);
      return env.agent.data_count.exists(line) ? env.agent.data_count[line] : 0;
    endfunction

    function read_record logged_read(int index, string where);
      if (index < env.read_log.size())
        return env.read_log[index];
      env.fail($sformatf("%s: read %0d was never accepted", where, index));
      return null;
    endfunction

    task wait_accepted();
      while (env.slice.valid || env.slice.script.size() > 0)
        cycles(1);
    endtask

    task wait_data(line_address_t line, int count, string where);
      for (int waited = 0; data_seen(line) < count; waited++) begin
        if (waited > 400) begin
          env.fail($sformatf("%s: no EVICT or PROBE_ACK with data for line %h in %0d cycles", where, line, waited));
          return;
        end
        cycles(1);
      end
    endtask

    task clear_error_counters();
      apb_write(REG_ECC_CORR, 32'h0);
      apb_write(REG_ECC_UNCORR, 32'h0);
      apb_write(REG_STICKY, 32'h0000_0007);
      env.model.corrected   = 0;
      env.model.uncorrected = 0;
      env.model.clear_sticky(32'h0000_0007);
    endtask

    // Checks against the values the specification gives
    function void expect_data_word(line_address_t line, int w, word_t value, string where);
      if (!env.agent.data_taken.exists(line))
        env.fail($sformatf("%s: the home took no data message for line %h", where, line));
      else if (env.agent.data_taken[line][64*w +: 64] != value)
        env.fail($sformatf("%s: word %0d of the last data message for line %h is %h, the specification gives %h",
                           where, w, line, env.agent.data_taken[line][64*w +: 64], value));
    endfunction

    function void expect_response(read_record read, word_t home, bit included, word_t value, string where);
      if (read == null)
        return;
      if (read.home_line[63:0] != home || read.home_included != included)
        env.fail($sformatf("%s: the agent answered word 0 %0d with north_home_included %0d, the test needs %0d with %0d",
                           where, read.home_line[63:0], read.home_included, home, included));
      if (!read.responded)
        env.fail($sformatf("%s: no response to the read (tag %0d)", where, read.tag));
      else if (read.response_line[63:0] != value)
        env.fail($sformatf("%s: south_rsp_line word 0 is %0d (tag %0d, cycle %0d), the specification gives %0d",
                           where, read.response_line[63:0], read.tag, read.response_cycle, value));
    endfunction

    // Both blocks read one line. The home holds word 0 = 10 and the second
    // block a partial of 2, folded in by the home before it answers.
    task both_blocks_read(line_address_t line, bit included);
      string where;
      int    first;
      int    acks;

      where = $sformatf("both blocks read line %h, north_home_included %0d", line, included);
      set_home_word(line, 0, 64'd10);
      other_block_update(line, 0, 64'd2);
      env.agent.home_rule = included ? HOME_MERGED_FIRST : HOME_IN_ORDER;
      env.agent.hold_home = included;
      first = env.read_log.size();
      acks  = data_seen(line);

      issue_update(line, 0, 1'b0, 4'd0, 64'd1);
      issue_read(line);

      // Probe answered while the READ_HOME waits
      if (included) begin
        wait_reads(1);
        issue_probe(line);
        wait_data(line, acks + 1, where);
        expect_data_word(line, 0, 64'd1, where);
        release_homes();
      end
      wait_quiet(where);
      expect_response(logged_read(first, where), included ? 64'd13 : 64'd12, included, 64'd13, where);

      if (!included) begin
        issue_probe(line);
        wait_quiet({where, ", probe"});
        expect_data_word(line, 0, 64'd1, {where, ", probe"});
      end
      env.agent.home_rule = HOME_RANDOM;
    endtask

    // Own update after a read, then an operator change that sends EVICT
    // with word 0 = 2. Either home answer is correct.
    task own_update_after_read(line_address_t line, bit merged_first, ref bit [1:0] outcomes);
      string      answer;
      string      where;
      int         first;
      int         evicts;
      read_record read;

      if (merged_first)
        answer = "EVICT merged first";
      else
        answer = "read answered first";
      where = $sformatf("own update after a read of line %h, %s", line, answer);
      set_home_word(line, 0, 64'd10);
      env.agent.home_rule = merged_first ? HOME_MERGED_FIRST : HOME_IN_ORDER;
      env.agent.hold_home = merged_first;
      first  = env.read_log.size();
      evicts = data_seen(line);

      issue_update(line, 0, 1'b0, 4'd0, 64'd1);
      issue_read(line);
      issue_update(line, 0, 1'b0, 4'd0, 64'd1);
      issue_update(line, 3, 1'b0, 4'd2, 64'h40);
      wait_data(line, evicts + 1, where);
      expect_data_word(line, 0, 64'd2, where);
      if (merged_first)
        release_homes();
      wait_quiet(where);

      read = logged_read(first, where);
      if (read == null)
        return;
      if (!read.responded)
        env.fail($sformatf("%s: no response to the read (tag %0d)", where, read.tag));
      else if (read.response_line[63:0] == 64'd11 && !read.home_included)
        outcomes[0] = 1'b1;
      else if (read.response_line[63:0] == 64'd12 && read.home_included)
        outcomes[1] = 1'b1;
      else
        env.fail($sformatf("%s: south_rsp_line word 0 is %0d with north_home_included %0d (tag %0d, cycle %0d), the specification allows 11 with 0 or 12 with 1",
                           where, read.response_line[63:0], read.home_included, read.tag, read.response_cycle));
      env.agent.home_rule = HOME_RANDOM;
    endtask

    // Three credits in circulation, two of them kept with the READ_HOMEs,
    // so the PROBE_ACK must leave on the third
    task credits_kept_by_reads(line_address_t line);
      string where;
      int    first;
      int    acks;

      where = $sformatf("credits kept by two READ_HOMEs of line %h", line);
      wait_quiet(where);

      // Shrink the grant to three credits
      env.agent.credit_limit = 3;
      for (int i = 0; i < CREDIT_LIMIT - 3; i++)
        issue_probe(line_of(int'(line[7:0]) + 1, 70 + i));
      wait_quiet({where, ", credits returned"});
      if (env.agent.circulating() != 3 || env.agent.credits_held != 3)
        env.fail($sformatf("%s: the block holds %0d credits of %0d in circulation, expected 3 of 3",
                           where, env.agent.credits_held, env.agent.circulating()));

      set_home_word(line, 0, 64'd20);
      env.agent.hold_read_credit = 1'b1;
      env.agent.hold_home        = 1'b1;
      env.agent.home_rule        = HOME_MERGED_FIRST;
      first = env.read_log.size();
      acks  = data_seen(line);

      issue_update(line, 0, 1'b0, 4'd0, 64'd1);
      issue_read(line);
      issue_read(line, 1);
      wait_reads(2);
      issue_probe(line);
      wait_data(line, acks + 1, where);
      if (env.agent.read_credits_held != 2 || env.agent.pending.size() != 2)
        env.fail($sformatf("%s: PROBE_ACK taken with %0d credits kept and %0d home lines held, expected 2 and 2",
                           where, env.agent.read_credits_held, env.agent.pending.size()));
      expect_data_word(line, 0, 64'd1, where);

      release_homes();
      wait_quiet(where);
      for (int r = 0; r < 2; r++)
        expect_response(logged_read(first + r, where), 64'd21, 1'b1, 64'd21, $sformatf("%s, read %0d", where, r));

      env.agent.hold_read_credit = 1'b0;
      env.agent.home_rule        = HOME_RANDOM;
      env.agent.restore_credits(env.cycle);
      wait_quiet({where, ", credits restored"});
    endtask

    // Injected error in a column that the next slot forwards
    task injected_error_forwarded(line_address_t line, bit double_error);
      string where;

      where = $sformatf("injected %s error forwarded, line %h", double_error ? "double" : "single", line);
      clear_error_counters();
      write_inject(double_error ? 32'h0000_0003 : 32'h0000_0001);
      issue_update(line, 1, 1'b0, 4'd0, 64'd7);
      issue_update(line, 0, 1'b0, 4'd0, 64'd5);
      wait_accepted();
      issue_probe(line);
      wait_quiet(where);

      expect_data_word(line, 0, 64'd5, where);
      expect_data_word(line, 1, 64'd7, where);
      apb_expect(REG_ECC_CORR, 32'h0, 32'hFFFF, {where, ": ECC_CORR"});
      apb_expect(REG_ECC_UNCORR, 32'h0, 32'hFFFF, {where, ": ECC_UNCORR"});
      check_registers(where);
    endtask

    // Double error met by an update, whose column the next update must read
    // from the macro again
    task double_error_not_forwarded(line_address_t y, line_address_t x);
      string where;

      where = $sformatf("double error column left out of forwarding, lines %h and %h", y, x);
      clear_error_counters();
      write_inject(32'h0000_0003);
      issue_update(y, 0, 1'b0, 4'd0, 64'd1);
      issue_update(x, 0, 1'b0, 4'd0, 64'd5);
      issue_update(y, 0, 1'b0, 4'd0, 64'd1);
      issue_update(y, 0, 1'b0, 4'd0, 64'd1);
      wait_accepted();
      issue_probe(y);
      wait_quiet(where);

      // Identity 0 plus 1, with bits 0 and 1 flipped in the macro
      expect_data_word(y, 0, 64'h2, where);
      apb_expect(REG_ECC_UNCORR, 32'd3, 32'hFFFF, {where, ": ECC_UNCORR"});
      apb_expect(REG_ECC_CORR, 32'h0, 32'hFFFF, {where, ": ECC_CORR"});
      check_registers(where);
    endtask

    // Two home lines in consecutive cycles while a stream of updates holds the lanes
    task home_lines_around_updates(line_address_t line, int offset, bit snapshot_one_first);
      string      where;
      int         first;
      int         quiet_before;
      int         limit;
      read_record reads[2];

      where = $sformatf("home lines around updates, offset %0d, snapshot %0d first", offset, snapshot_one_first);
      issue_update(line, 1, 1'b0, 4'd0, 64'd1);
      wait_quiet(where);
      first        = env.read_log.size();
      quiet_before = env.quiet_merges;

      env.agent.hold_home = 1'b1;
      issue_read(line);
      issue_read(line, 1);
      wait_reads(2);
      for (int i = 0; i < 16; i++)
        issue_update(line, 1, 1'b0, 4'd0, 64'd1);
      cycles(6 + offset);
      foreach (env.agent.pending[i])
        env.agent.pending[i].due = (env.agent.pending[i].read.snap == int'(snapshot_one_first)) ? 0 : env.cycle + 3;
      env.agent.hold_home = 1'b0;
      wait_quiet(where);

      // The merge of the second home line waits for the first and is not held
      // to the interface's limit. Each lane group past the first adds a lane
      // cycle to both merges, and between the updates a lane cycle takes two.
      for (int r = 0; r < 2; r++) begin
        reads[r] = logged_read(first + r, where);
        if (reads[r] == null)
          return;
        limit = (reads[r].snap == int'(snapshot_one_first)) ? MERGE_LIMIT : MERGE_LIMIT + 4 * (8 / lanes - 1);
        if (!reads[r].responded)
          env.fail($sformatf("%s: no response to read %0d (tag %0d)", where, r, reads[r].tag));
        else if (reads[r].response_cycle - reads[r].home_cycle > limit)
          env.fail($sformatf("%s: read %0d (snapshot %0d) answered %0d cycles after its home line, limit %0d",
                             where, r, reads[r].snap, reads[r].response_cycle - reads[r].home_cycle, limit));
      end
      if (reads[0].home_cycle - reads[1].home_cycle != 1 && reads[1].home_cycle - reads[0].home_cycle != 1)
        env.fail($sformatf("%s: home lines at cycles %0d and %0d, not consecutive", where, reads[0].home_cycle, reads[1].home_cycle));
      if (env.quiet_merges != quiet_before)
        env.fail($sformatf("%s: a merge met no contention by the bench's rule and entered read_merge_cycles", where));
    endtask

    // One home line while a stream of updates holds every other lane cycle.
    // The preselect does not wait for the lanes, so the combine takes the
    // first free lane cycle after it and the latency depends on the phase.
    task home_line_in_update_stream(line_address_t line, int offset, ref bit [1:0] phases);
      string      where;
      int         first;
      int         fastest;
      int         latency;
      read_record read;

      where = $sformatf("one home line in an update stream, offset %0d", offset);
      issue_update(line, 1, 1'b0, 4'd0, 64'd1);
      wait_quiet(where);
      first = env.read_log.size();

      env.agent.hold_home = 1'b1;
      issue_read(line);
      wait_reads(1);
      for (int i = 0; i < 16; i++)
        issue_update(line, 1, 1'b0, 4'd0, 64'd1);
      cycles(6 + offset);
      release_homes();
      wait_quiet(where);

      // Four cycles with free lanes, one more when an update takes the lane
      // cycle after the preselect. Each lane group past the first waits for
      // a free lane cycle of its own, two cycles apart in the stream.
      read = logged_read(first, where);
      if (read == null)
        return;
      fastest = 4 + 2 * (8 / lanes - 1);
      latency = int'(read.response_cycle - read.home_cycle);
      if (!read.responded)
        env.fail($sformatf("%s: no response to the read (tag %0d)", where, read.tag));
      else if (latency == fastest)
        phases[0] = 1'b1;
      else if (latency == fastest + 1)
        phases[1] = 1'b1;
      else
        env.fail($sformatf("%s: answered %0d cycles after its home line, the merge schedule gives %0d or %0d",
                           where, latency, fastest, fastest + 1));
    endtask

    task test_counterexamples();
      bit [1:0] outcomes;
      bit [1:0] phases;

      env.agent.home_delay_min = 2;
      env.agent.home_delay_max = 6;

      // Pipeline model: injected errors and forwarding
      injected_error_forwarded(line_of(224, 1), 1'b0);
      injected_error_forwarded(line_of(225, 1), 1'b1);
      double_error_not_forwarded(line_of(226, 1), line_of(226, 2));

      // Message model: reads against EVICT and PROBE_ACK
      both_blocks_read(line_of(228, 1), 1'b1);
      both_blocks_read(line_of(229, 1), 1'b0);
      outcomes = 2'b00;
      own_update_after_read(line_of(230, 1), 1'b0, outcomes);
      own_update_after_read(line_of(231, 1), 1'b1, outcomes);
      if (outcomes != 2'b11)
        env.fail($sformatf("own update after a read: 11 with included low seen %0d, 12 with included high seen %0d, each was to be seen once",
                           outcomes[0], outcomes[1]));
      credits_kept_by_reads(line_of(232, 1));

      // Pipeline model: merges in both phases of an update stream
      for (int offset = 0; offset < 4; offset++) begin
        home_lines_around_updates(line_of(236, 1), offset, 1'b1);
        home_lines_around_updates(line_of(236, 1), offset, 1'b0);
      end

      // Pipeline model: one merge in both phases of an update stream
      phases = 2'b00;
      for (int offset = 0; offset < 4; offset++)
        home_line_in_update_stream(line_of(237, 1), offset, phases);
      if (phases != 2'b11)
        env.fail($sformatf("one home line in an update stream: free lane cycle seen %0d, lane cycle taken by an update seen %0d, each was to be seen",
                           phases[0], phases[1]));

      conserve("counterexamples");
      check_registers("counterexamples, end");
    endtask
  endclass

endpackage

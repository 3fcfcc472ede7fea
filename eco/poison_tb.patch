--- /dev/null
+++ b/tb/amo_poison_pkg.sv
@@ -0,0 +1,782 @@
+// ----------------------------------------------------------------------
+// amo_poison_pkg.sv  Poisoned-word run of the amo testbench
+// ----------------------------------------------------------------------
+
+package amo_poison_pkg;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  import amo_ref_pkg::*;
+  import amo_tb_pkg::*;
+
+  // INJECT values that arm column w for a double or a single error
+  function automatic bit [31:0] double_error_in(int w);
+    return {25'd0, 3'(w), 4'b0011};
+  endfunction
+
+  function automatic bit [31:0] single_error_in(int w);
+    return {25'd0, 3'(w), 4'b0001};
+  endfunction
+
+  function automatic word_t word_of(line_t line, int w);
+    return line[64*w +: 64];
+  endfunction
+
+  class poison_sequencer;
+    bench_sequencer bench;
+    amo_environment env;
+    int             reset_cycles_checked;
+    int             reset_cycles_high;
+    bit             reset_watch_done;
+
+    function new(bench_sequencer bench_in);
+      bench                = bench_in;
+      env                  = bench_in.env;
+      reset_cycles_checked = 0;
+      reset_cycles_high    = 0;
+      reset_watch_done     = 1'b0;
+    endfunction
+
+    // ----------------------------------------------------------------------
+    // Checks against the values of the interface
+    // ----------------------------------------------------------------------
+
+    function void expect_response(read_record read, bit [7:0] poison, line_t line, string where);
+      if (read == null)
+        return;
+      if (!read.responded) begin
+        env.fail($sformatf("%s: no response to the read (tag %0d)", where, read.tag));
+        return;
+      end
+      if (read.response_poison != poison)
+        env.fail($sformatf("%s: south_rsp_poison %h, the interface gives %h", where, read.response_poison, poison));
+      if (read.response_line != line)
+        env.fail($sformatf("%s: south_rsp_line differs from the interface's value:%s", where,
+                           line_difference(read.response_line, line)));
+    endfunction
+
+    function bit data_taken(line_address_t line, string where);
+      if (env.agent.data_taken.exists(line))
+        return 1'b1;
+      env.fail($sformatf("%s: the home took no data message for line %h", where, line));
+      return 1'b0;
+    endfunction
+
+    function void expect_data_poison(line_address_t line, bit [7:0] poison, string where);
+      if (data_taken(line, where) && env.agent.poison_taken[line] != poison)
+        env.fail($sformatf("%s: north_msg_poison of the last data message for line %h is %h, the interface gives %h",
+                           where, line, env.agent.poison_taken[line], poison));
+    endfunction
+
+    function void expect_data_word(line_address_t line, int w, word_t value, string where);
+      if (data_taken(line, where) && word_of(env.agent.data_taken[line], w) != value)
+        env.fail($sformatf("%s: word %0d of the last data message for line %h is %h, the interface gives %h",
+                           where, w, line, word_of(env.agent.data_taken[line], w), value));
+    endfunction
+
+    function void expect_home_word(line_address_t line, int w, word_t value, string where);
+      if (word_of(env.agent.memory_line(line), w) != value)
+        env.fail($sformatf("%s: the agent holds word %0d of line %h as %h, expected %h", where, w, line,
+                           word_of(env.agent.memory_line(line), w), value));
+    endfunction
+
+    task expect_uncorrected(int count, string where);
+      bench.apb_expect(REG_ECC_UNCORR, 32'(count), 32'h0000_FFFF, {where, ": ECC_UNCORR"});
+    endtask
+
+    // Line with word w stored with bits 0 and 1 flipped, after an add of operand
+    task plant_double_error(line_address_t line, int w, word_t operand, string where);
+      bench.write_inject(double_error_in(w));
+      bench.issue_update(line, w, 1'b0, 4'd0, operand);
+      bench.wait_quiet(where);
+    endtask
+
+    // ----------------------------------------------------------------------
+    // Local read, updates to the poisoned word, eviction
+    // ----------------------------------------------------------------------
+
+    task local_read(line_address_t line);
+      string      where;
+      int         first;
+      line_t      expected;
+      read_record read;
+
+      where = $sformatf("poisoned word 4 of line %h, read with a delayed home line", line);
+      bench.clear_error_counters();
+      plant_double_error(line, 4, 64'd1234, where);
+      bench.issue_update(line, 2, 1'b0, 4'd0, 64'd5);
+      bench.wait_quiet(where);
+
+      first = env.read_log.size();
+      env.agent.home_rule = HOME_IN_ORDER;
+      env.agent.hold_home = 1'b1;
+      bench.issue_read(line);
+      bench.wait_reads(1);
+      bench.issue_update(line, 0, 1'b0, 4'd0, 64'd1);
+      bench.issue_update(line, 0, 1'b0, 4'd0, 64'd1);
+      bench.issue_update(line, 4, 1'b0, 4'd0, 64'd1);
+      bench.cycles(30);
+      bench.release_homes();
+      bench.wait_quiet(where);
+
+      // Word 4 is the home word with its bit set, the others are merged, and
+      // the updates after the read change neither the snapshot nor its bit
+      read = bench.logged_read(first, where);
+      if (read != null) begin
+        expected = read.home_line;
+        expected[64*2 +: 64] = word_of(read.home_line, 2) + 64'd5;
+        expect_response(read, 8'h10, expected, where);
+      end
+      expect_uncorrected(2, where);
+
+      // Updates to the word are dropped, another word takes its update
+      where = $sformatf("updates meet poisoned word 4 of line %h", line);
+      bench.issue_update(line, 4, 1'b0, 4'd0, 64'd7);
+      bench.issue_update(line, 4, 1'b0, 4'd0, 64'd8);
+      bench.issue_update(line, 2, 1'b0, 4'd0, 64'd1);
+      bench.issue_read(line);
+      bench.wait_quiet(where);
+      read = bench.logged_read(first + 1, where);
+      if (read != null) begin
+        expected = read.home_line;
+        expected[64*0 +: 64] = word_of(read.home_line, 0) + 64'd2;
+        expected[64*2 +: 64] = word_of(read.home_line, 2) + 64'd6;
+        expect_response(read, 8'h10, expected, where);
+      end
+      expect_uncorrected(5, where);
+      env.agent.home_rule = HOME_RANDOM;
+    endtask
+
+    // Two set mates evict the line. The agent leaves word 4 out of its home
+    // copy, so the next read misses and returns the old home word unpoisoned.
+    task eviction(line_address_t line);
+      string      where;
+      int         first;
+      line_t      home;
+      read_record read;
+
+      where = $sformatf("poisoned word 4 of line %h, eviction", line);
+      home = env.agent.memory_line(line);
+      bench.issue_update(bench.line_of(int'(line[7:0]), 2), 0, 1'b0, 4'd0, 64'd1);
+      bench.issue_update(bench.line_of(int'(line[7:0]), 3), 0, 1'b0, 4'd0, 64'd1);
+      bench.wait_quiet(where);
+
+      // Identity 0 plus 1234, with bits 0 and 1 flipped
+      expect_data_poison(line, 8'h10, where);
+      expect_data_word(line, 4, 64'd1233, where);
+      expect_data_word(line, 2, 64'd6, where);
+      expect_home_word(line, 4, word_of(home, 4), where);
+      expect_home_word(line, 2, word_of(home, 2) + 64'd6, where);
+      expect_uncorrected(6, where);
+
+      where = $sformatf("line %h read after its poisoned eviction", line);
+      first = env.read_log.size();
+      bench.issue_read(line);
+      bench.issue_read(bench.line_of(int'(line[7:0]), 2), 1);
+      bench.wait_quiet(where);
+      read = bench.logged_read(first, where);
+      expect_response(read, 8'h00, env.agent.memory_line(line), where);
+      read = bench.logged_read(first + 1, where);
+      if (read != null && read.response_poison != 8'h00)
+        env.fail($sformatf("%s: the set mate's response has poison %h", where, read.response_poison));
+      expect_uncorrected(6, where);
+    endtask
+
+    // ----------------------------------------------------------------------
+    // Probe and single error
+    // ----------------------------------------------------------------------
+
+    task probe(line_address_t line);
+      string      where;
+      int         first;
+      read_record read;
+
+      where = $sformatf("poisoned word 1 of line %h, probe", line);
+      bench.clear_error_counters();
+      plant_double_error(line, 1, 64'd40, where);
+      bench.issue_update(line, 6, 1'b0, 4'd0, 64'd3);
+      bench.issue_probe(line, 4);
+      bench.wait_quiet(where);
+      expect_data_poison(line, 8'h02, where);
+      expect_data_word(line, 1, 64'd43, where);
+      expect_data_word(line, 6, 64'd3, where);
+      expect_uncorrected(1, where);
+
+      // The probe took the line, so a read misses
+      first = env.read_log.size();
+      bench.issue_read(line);
+      bench.wait_quiet(where);
+      read = bench.logged_read(first, where);
+      expect_response(read, 8'h00, env.agent.memory_line(line), {where, ", read after it"});
+    endtask
+
+    task single_error(line_address_t line);
+      string      where;
+      int         first;
+      line_t      expected;
+      read_record read;
+
+      where = $sformatf("single error in word 3 of line %h", line);
+      bench.clear_error_counters();
+      bench.write_inject(single_error_in(3));
+      bench.issue_update(line, 3, 1'b0, 4'd0, 64'd9);
+      bench.wait_quiet(where);
+
+      first = env.read_log.size();
+      bench.issue_read(line);
+      bench.wait_quiet(where);
+      read = bench.logged_read(first, where);
+      if (read != null) begin
+        expected = read.home_line;
+        expected[64*3 +: 64] = word_of(read.home_line, 3) + 64'd9;
+        expect_response(read, 8'h00, expected, where);
+      end
+
+      bench.issue_probe(line);
+      bench.wait_quiet(where);
+      expect_data_poison(line, 8'h00, where);
+      expect_data_word(line, 3, 64'd9, where);
+      bench.apb_expect(REG_ECC_CORR, 32'd2, 32'h0000_FFFF, {where, ": ECC_CORR"});
+      expect_uncorrected(0, where);
+    endtask
+
+    // Every column through both snapshot entries and both eviction entries.
+    // Two reads and two probes in consecutive slots take entry 0 and then
+    // entry 1, because the first entry is still busy.
+    task column_sweep();
+      string         where;
+      int            first;
+      line_address_t lines[2];
+      read_record    read;
+
+      bench.clear_error_counters();
+      for (int w = 0; w < WORDS; w++) begin
+        where = $sformatf("poisoned word %0d through both entries", w);
+        lines[0] = bench.line_of(60 + w, 1);
+        lines[1] = bench.line_of(70 + w, 1);
+        foreach (lines[i])
+          plant_double_error(lines[i], w, 64'(w + 16), where);
+
+        first = env.read_log.size();
+        bench.issue_read(lines[0]);
+        bench.issue_read(lines[1]);
+        bench.wait_quiet(where);
+        for (int r = 0; r < 2; r++) begin
+          read = bench.logged_read(first + r, where);
+          if (read != null && read.response_poison != 8'(1 << w))
+            env.fail($sformatf("%s: response to the read of line %h has poison %h, the interface gives %h",
+                               where, read.line_address, read.response_poison, 8'(1 << w)));
+        end
+
+        bench.issue_probe(lines[0]);
+        bench.issue_probe(lines[1]);
+        bench.wait_quiet(where);
+        foreach (lines[i]) begin
+          expect_data_poison(lines[i], 8'(1 << w), where);
+          expect_data_word(lines[i], w, 64'(w + 16) ^ 64'd3, where);
+        end
+      end
+      expect_uncorrected(4 * WORDS, "poisoned words through both entries");
+    endtask
+
+    // ----------------------------------------------------------------------
+    // Forwarded words
+    // ----------------------------------------------------------------------
+
+    // A read in the slot right after the allocation forwards every column
+    // and sees the clean word. Only a later read finds the error.
+    task read_after_allocation(line_address_t line);
+      string      where;
+      int         first;
+      line_t      expected;
+      read_record read;
+
+      where = $sformatf("injected double error in word 0 of line %h, read in the next slot", line);
+      bench.clear_error_counters();
+      bench.write_inject(double_error_in(0));
+      first = env.read_log.size();
+      bench.issue_update(line, 1, 1'b0, 4'd0, 64'd7);
+      bench.issue_read(line);
+      bench.wait_quiet(where);
+      read = bench.logged_read(first, where);
+      if (read != null) begin
+        expected = read.home_line;
+        expected[64*1 +: 64] = word_of(read.home_line, 1) + 64'd7;
+        expect_response(read, 8'h00, expected, where);
+      end
+      expect_uncorrected(0, where);
+
+      where = $sformatf("injected double error in word 0 of line %h, later read", line);
+      bench.issue_read(line);
+      bench.wait_quiet(where);
+      read = bench.logged_read(first + 1, where);
+      if (read != null) begin
+        expected = read.home_line;
+        expected[64*1 +: 64] = word_of(read.home_line, 1) + 64'd7;
+        expect_response(read, 8'h01, expected, where);
+      end
+      expect_uncorrected(1, where);
+    endtask
+
+    // An operator change rewrites the line, and the read or probe in the next
+    // slot forwards column 0 while its macro copy still holds the double
+    // error. The decoder flag of that column must not poison the word.
+    task forwarded_over_error(line_address_t line, bit use_probe);
+      string      next_slot;
+      string      where;
+      int         first;
+      line_t      expected;
+      read_record read;
+
+      if (use_probe)
+        next_slot = "probe";
+      else
+        next_slot = "read";
+      where = $sformatf("operator change on line %h with a bad word 0, %s in the next slot", line, next_slot);
+      bench.clear_error_counters();
+      bench.write_inject(double_error_in(0));
+      bench.issue_update(line, 1, 1'b0, 4'd0, 64'd7);
+      bench.wait_quiet(where);
+
+      first = env.read_log.size();
+      bench.issue_update(line, 1, 1'b0, 4'd2, 64'd1);
+      if (use_probe)
+        bench.issue_probe(line);
+      else
+        bench.issue_read(line);
+      bench.wait_quiet(where);
+
+      if (use_probe) begin
+        expect_data_poison(line, 8'h00, where);
+        expect_data_word(line, 0, 64'd0, where);
+        expect_data_word(line, 1, 64'd1, where);
+      end else begin
+        expect_data_poison(line, 8'h01, where);
+        expect_data_word(line, 0, 64'd3, where);
+        read = bench.logged_read(first, where);
+        if (read != null) begin
+          expected = read.home_line;
+          expected[64*1 +: 64] = word_of(read.home_line, 1) | 64'd1;
+          expect_response(read, 8'h00, expected, where);
+        end
+      end
+
+      // The EVICT of the operator change is the only read of the bad word
+      expect_uncorrected(1, where);
+    endtask
+
+    // ----------------------------------------------------------------------
+    // Home lines that already include the partial
+    // ----------------------------------------------------------------------
+
+    // The agent takes the PROBE_ACK while the READ_HOME waits and answers
+    // with north_home_included high. Word 4 keeps its bit on the response.
+    task included_after_probe(line_address_t line);
+      string      where;
+      int         first;
+      int         acks;
+      line_t      home;
+      read_record read;
+
+      where = $sformatf("poisoned word 4 of line %h, home line including a later PROBE_ACK", line);
+      bench.clear_error_counters();
+      plant_double_error(line, 4, 64'd1234, where);
+      bench.issue_update(line, 2, 1'b0, 4'd0, 64'd5);
+      bench.wait_quiet(where);
+      home = env.agent.memory_line(line);
+
+      env.agent.home_rule = HOME_MERGED_FIRST;
+      env.agent.hold_home = 1'b1;
+      first = env.read_log.size();
+      acks  = bench.data_seen(line);
+      bench.issue_read(line);
+      bench.wait_reads(1);
+      bench.issue_probe(line);
+      bench.wait_data(line, acks + 1, where);
+      expect_data_poison(line, 8'h10, where);
+      expect_data_word(line, 4, 64'd1233, where);
+      bench.release_homes();
+      bench.wait_quiet(where);
+      env.agent.home_rule = HOME_RANDOM;
+
+      expect_home_word(line, 4, word_of(home, 4), where);
+      expect_home_word(line, 2, word_of(home, 2) + 64'd5, where);
+      read = bench.logged_read(first, where);
+      if (read != null && !read.home_included)
+        env.fail($sformatf("%s: the agent answered with north_home_included low", where));
+      expect_response(read, 8'h10, env.agent.memory_line(line), where);
+      expect_uncorrected(2, where);
+    endtask
+
+    // The agent folds the snapshot into the home line itself, without the
+    // poisoned word, and answers with north_home_included high.
+    task included_folded(line_address_t line);
+      string      where;
+      int         first;
+      line_t      expected;
+      read_record read;
+
+      where = $sformatf("poisoned word 5 of line %h, home line with the partial folded in", line);
+      bench.clear_error_counters();
+      plant_double_error(line, 5, 64'd99, where);
+      bench.issue_update(line, 0, 1'b0, 4'd0, 64'd1);
+      bench.wait_quiet(where);
+
+      env.agent.included_percent = 100;
+      first = env.read_log.size();
+      bench.issue_read(line);
+      bench.wait_quiet(where);
+      env.agent.included_percent = 0;
+
+      read = bench.logged_read(first, where);
+      if (read != null) begin
+        if (!read.home_included)
+          env.fail($sformatf("%s: the agent answered with north_home_included low", where));
+        expected = env.agent.memory_line(line);
+        expected[64*0 +: 64] = word_of(expected, 0) + 64'd1;
+        expect_response(read, 8'h20, expected, where);
+      end
+
+      bench.issue_probe(line);
+      bench.wait_quiet(where);
+      expect_data_poison(line, 8'h20, where);
+      expect_data_word(line, 5, 64'd99 ^ 64'd3, where);
+      expect_uncorrected(2, where);
+    endtask
+
+    // The snapshot holds word w clean, either forwarded from the update in
+    // the slot ahead or read before the update that upsets it, and the line
+    // then goes home with word w poisoned by a PROBE_ACK or an EVICT. The
+    // included home line lacks that word, so the response must poison it.
+    // With queued set, the credits are spent first, so the READ_HOME and the
+    // data message wait in the FIFO and leave in consecutive cycles. Whether a
+    // slot forwards is then free, so the word is upset after the read, and an
+    // update of another set stands between that upset and the next slot of
+    // the line.
+    task included_after_poisoned_send(int set, int w, int entry, bit upset_later, int route, bit queued = 1'b0);
+      string         how;
+      string         where;
+      int            first;
+      int            sent;
+      line_address_t line;
+      read_record    read;
+
+      line = bench.line_of(set, 1);
+      case (route)
+        0:       how = "PROBE_ACK";
+        1:       how = "EVICT on a conflict miss";
+        default: how = "EVICT on an operator change";
+      endcase
+      where = $sformatf("word %0d of line %h %s in snapshot %0d, sent home poisoned by %s%s", w, line,
+                        upset_later ? "upset after the read" : "forwarded clean", entry, how,
+                        queued ? " right behind the READ_HOME" : "");
+      bench.clear_error_counters();
+      bench.issue_update(line, (w + 1) % WORDS, 1'b0, 4'd0, 64'd7);
+      bench.wait_quiet(where);
+
+      env.agent.home_rule = HOME_MERGED_FIRST;
+      env.agent.hold_home = 1'b1;
+      first = env.read_log.size();
+      sent  = bench.data_seen(line);
+      if (entry == 1) begin
+        bench.issue_read(bench.line_of(set + 16, 1));
+        bench.wait_reads(1);
+      end
+      if (queued)
+        bench.use_credits();
+      if (upset_later) begin
+        bench.issue_read(line);
+        if (queued)
+          bench.wait_accepted();
+        else
+          bench.wait_reads(entry + 1);
+        bench.write_inject(double_error_in(w));
+        bench.issue_update(line, w, 1'b0, 4'd0, 64'h10F);
+        if (queued)
+          bench.issue_update(bench.line_of(set + 32, 1), 0, 1'b0, 4'd0, 64'd1);
+      end else begin
+        bench.write_inject(double_error_in(w));
+        bench.issue_update(line, w, 1'b0, 4'd0, 64'h10F);
+        bench.issue_read(line);
+        bench.wait_reads(entry + 1);
+      end
+      bench.wait_accepted();
+      bench.cycles(8);
+
+      case (route)
+        0: bench.issue_probe(line);
+        1: begin
+          bench.issue_update(bench.line_of(set, 2), 0, 1'b0, 4'd0, 64'd1);
+          bench.issue_update(bench.line_of(set, 3), 0, 1'b0, 4'd0, 64'd1);
+        end
+        default: bench.issue_update(line, (w + 2) % WORDS, 1'b0, 4'd2, 64'd1);
+      endcase
+      if (queued) begin
+        bench.wait_accepted();
+        bench.cycles(20);
+        env.agent.withhold = 1'b0;
+      end
+      bench.wait_data(line, sent + 1, where);
+      expect_data_poison(line, 8'(1 << w), where);
+      bench.release_homes();
+      bench.wait_quiet(where);
+      env.agent.home_rule = HOME_RANDOM;
+
+      read = bench.logged_read(first + entry, where);
+      if (read != null) begin
+        if (read.snap != entry)
+          env.fail($sformatf("%s: the read took snapshot %0d", where, read.snap));
+        if (!read.home_included)
+          env.fail($sformatf("%s: the agent answered with north_home_included low", where));
+        if (read.poison != 8'd0)
+          env.fail($sformatf("%s: the snapshot read word %0d poisoned, the case needs it clean", where, w));
+      end
+      expect_response(read, 8'(1 << w), read == null ? '0 : read.home_line, where);
+      expect_uncorrected(1, where);
+    endtask
+
+    // Each way of sending the line home, through both snapshot entries and
+    // with the word clean in the snapshot for either reason, over all columns
+    task included_after_poisoned_sends();
+      int number;
+      number = 0;
+      for (int route = 0; route < 3; route++)
+        for (int entry = 0; entry < 2; entry++)
+          for (int upset_later = 0; upset_later < 2; upset_later++) begin
+            included_after_poisoned_send(80 + number, (3 * number + 1) % WORDS, entry, 1'(upset_later), route);
+            number++;
+          end
+      for (int route = 0; route < 2; route++)
+        for (int entry = 0; entry < 2; entry++) begin
+          included_after_poisoned_send(80 + number, (3 * number + 1) % WORDS, entry, 1'b1, route, 1'b1);
+          number++;
+        end
+    endtask
+
+    // The edges of that rule: a poisoned message of another line, an agent
+    // that answers with north_home_included low, and a clean message of the
+    // line after its poisoned one
+    task poisoned_send_rules(int set);
+      string         where;
+      int            first;
+      int            sent;
+      line_address_t line;
+      line_address_t other;
+      line_t         expected;
+      read_record    read;
+
+      line  = bench.line_of(set, 1);
+      other = bench.line_of(set + 1, 1);
+      where = $sformatf("word 3 of line %h sent home poisoned while the read of line %h waits", other, line);
+      bench.clear_error_counters();
+      bench.issue_update(line, 0, 1'b0, 4'd0, 64'd7);
+      plant_double_error(other, 3, 64'd5, where);
+      env.agent.home_rule = HOME_MERGED_FIRST;
+      env.agent.hold_home = 1'b1;
+      first = env.read_log.size();
+      sent  = bench.data_seen(line);
+      bench.issue_read(line);
+      bench.wait_reads(1);
+      bench.issue_probe(other);
+      bench.issue_probe(line, 4);
+      bench.wait_data(line, sent + 1, where);
+      expect_data_poison(other, 8'h08, where);
+      expect_data_poison(line, 8'h00, where);
+      bench.release_homes();
+      bench.wait_quiet(where);
+      read = bench.logged_read(first, where);
+      if (read != null && !read.home_included)
+        env.fail($sformatf("%s: the agent answered with north_home_included low", where));
+      expect_response(read, 8'h00, env.agent.memory_line(line), where);
+      expect_uncorrected(1, where);
+
+      line  = bench.line_of(set + 2, 1);
+      where = $sformatf("word 6 of line %h sent home poisoned while the read waits, north_home_included low", line);
+      bench.clear_error_counters();
+      bench.issue_update(line, 0, 1'b0, 4'd0, 64'd7);
+      bench.wait_quiet(where);
+      env.agent.home_rule = HOME_IN_ORDER;
+      env.agent.hold_home = 1'b1;
+      first = env.read_log.size();
+      sent  = bench.data_seen(line);
+      bench.issue_read(line);
+      bench.wait_reads(1);
+      bench.write_inject(double_error_in(6));
+      bench.issue_update(line, 6, 1'b0, 4'd0, 64'h10F);
+      bench.wait_accepted();
+      bench.cycles(8);
+      bench.issue_probe(line);
+      bench.wait_data(line, sent + 1, where);
+      expect_data_poison(line, 8'h40, where);
+      bench.release_homes();
+      bench.wait_quiet(where);
+      read = bench.logged_read(first, where);
+      if (read != null) begin
+        if (read.home_included)
+          env.fail($sformatf("%s: the agent answered with north_home_included high", where));
+        expected = read.home_line;
+        expected[64*0 +: 64] = word_of(read.home_line, 0) + 64'd7;
+        expect_response(read, 8'h00, expected, where);
+      end
+      expect_uncorrected(1, where);
+
+      line  = bench.line_of(set + 4, 1);
+      where = $sformatf("read of line %h misses, word 1 then allocated and sent home poisoned, north_home_included low",
+                        line);
+      bench.clear_error_counters();
+      env.agent.home_rule = HOME_IN_ORDER;
+      env.agent.hold_home = 1'b1;
+      first = env.read_log.size();
+      sent  = bench.data_seen(line);
+      bench.issue_read(line);
+      bench.wait_reads(1);
+      bench.write_inject(double_error_in(1));
+      bench.issue_update(line, 1, 1'b0, 4'd0, 64'h10F);
+      bench.wait_accepted();
+      bench.cycles(8);
+      bench.issue_probe(line);
+      bench.wait_data(line, sent + 1, where);
+      expect_data_poison(line, 8'h02, where);
+      bench.release_homes();
+      bench.wait_quiet(where);
+      read = bench.logged_read(first, where);
+      if (read != null) begin
+        if (read.home_included || read.has_partial)
+          env.fail($sformatf("%s: included %0d, partial %0d, the case needs both low", where, read.home_included,
+                             read.has_partial));
+        expect_response(read, 8'h00, read.home_line, where);
+      end
+      expect_uncorrected(1, where);
+
+      line  = bench.line_of(set + 3, 1);
+      where = $sformatf("word 2 of line %h sent home poisoned and then clean while the read waits", line);
+      bench.clear_error_counters();
+      bench.issue_update(line, 0, 1'b0, 4'd0, 64'd7);
+      bench.wait_quiet(where);
+      env.agent.home_rule = HOME_MERGED_FIRST;
+      env.agent.hold_home = 1'b1;
+      first = env.read_log.size();
+      sent  = bench.data_seen(line);
+      bench.issue_read(line);
+      bench.wait_reads(1);
+      bench.write_inject(double_error_in(2));
+      bench.issue_update(line, 2, 1'b0, 4'd0, 64'h10F);
+      bench.wait_accepted();
+      bench.cycles(8);
+      bench.issue_probe(line);
+      bench.wait_data(line, sent + 1, where);
+      expect_data_poison(line, 8'h04, where);
+      bench.issue_update(line, 5, 1'b0, 4'd0, 64'd3);
+      bench.wait_accepted();
+      bench.cycles(8);
+      bench.issue_probe(line);
+      bench.wait_data(line, sent + 2, where);
+      expect_data_poison(line, 8'h00, where);
+      bench.release_homes();
+      bench.wait_quiet(where);
+      env.agent.home_rule = HOME_RANDOM;
+      read = bench.logged_read(first, where);
+      if (read != null && !read.home_included)
+        env.fail($sformatf("%s: the agent answered with north_home_included low", where));
+      expect_response(read, 8'h04, env.agent.memory_line(line), where);
+      expect_uncorrected(1, where);
+    endtask
+
+    // ----------------------------------------------------------------------
+    // Core reset
+    // ----------------------------------------------------------------------
+
+    // A poisoned response and a poisoned PROBE_ACK leave both poison
+    // registers set, and a read with a poisoned word waits for its home line.
+    task before_core_reset(line_address_t line, line_address_t probed);
+      string where;
+      int    acks;
+
+      where = $sformatf("core reset with a poisoned read of line %h waiting", line);
+      plant_double_error(line, 6, 64'd3, where);
+      bench.issue_read(line);
+      bench.wait_quiet(where);
+      plant_double_error(probed, 6, 64'd3, where);
+
+      env.agent.hold_home = 1'b1;
+      acks = bench.data_seen(probed);
+      bench.issue_read(line);
+      bench.wait_reads(1);
+      bench.issue_probe(probed);
+      bench.wait_data(probed, acks + 1, where);
+      expect_data_poison(probed, 8'h40, where);
+      expect_data_word(probed, 6, 64'd3 ^ 64'd3, where);
+      bench.cycles(4);
+      if (env.sampled.south_rsp_poison != 8'h40 || env.sampled.north_msg_poison != 8'h40)
+        env.fail($sformatf("%s: poison outputs %h and %h before the reset, the last response and message set 40",
+                           where, env.sampled.south_rsp_poison, env.sampled.north_msg_poison));
+      fork
+        watch_core_reset();
+      join_none
+    endtask
+
+    // Both poison outputs are low from the second edge of the reset until
+    // the first response or message after it
+    task watch_core_reset();
+      while (!env.sampled.reset_now)
+        bench.cycles(1);
+      bench.cycles(2);
+      while (!(env.link_up && (env.sampled.south_rsp_valid || env.sampled.north_msg_valid))) begin
+        if (reset_cycles_high == 0 && (env.sampled.south_rsp_poison != 8'h00 || env.sampled.north_msg_poison != 8'h00))
+          env.fail($sformatf("poison outputs %h and %h after a core reset, before any response or message",
+                             env.sampled.south_rsp_poison, env.sampled.north_msg_poison));
+        if (env.sampled.south_rsp_poison != 8'h00 || env.sampled.north_msg_poison != 8'h00)
+          reset_cycles_high++;
+        reset_cycles_checked++;
+        bench.cycles(1);
+      end
+      reset_watch_done = 1'b1;
+    endtask
+
+    task after_core_reset();
+      string where;
+
+      where = "poisoned words after a core reset";
+      env.agent.hold_home = 1'b0;
+      bench.wait_link(where);
+      bench.wait_quiet(where);
+      if (!reset_watch_done || reset_cycles_checked < 256)
+        env.fail($sformatf("%s: poison outputs checked low in %0d cycles after the reset, up to the first message %0d",
+                           where, reset_cycles_checked, reset_watch_done));
+      if (env.slice.cancelled_reads == 0)
+        env.fail($sformatf("%s: the waiting read was not cancelled", where));
+      bench.conserve(where);
+      bench.check_registers(where);
+      $display("poison outputs checked in %0d cycles after the core reset, %0d of them high", reset_cycles_checked,
+               reset_cycles_high);
+    endtask
+
+    // ----------------------------------------------------------------------
+    // Run poison
+    // ----------------------------------------------------------------------
+
+    task run();
+      env.agent.home_delay_min = 2;
+      env.agent.home_delay_max = 6;
+
+      local_read(bench.line_of(40, 1));
+      eviction(bench.line_of(40, 1));
+      probe(bench.line_of(41, 1));
+      single_error(bench.line_of(42, 1));
+      column_sweep();
+      read_after_allocation(bench.line_of(43, 1));
+      forwarded_over_error(bench.line_of(44, 1), 1'b0);
+      forwarded_over_error(bench.line_of(45, 1), 1'b1);
+      included_after_probe(bench.line_of(46, 1));
+      included_folded(bench.line_of(47, 1));
+      included_after_poisoned_sends();
+      poisoned_send_rules(50);
+
+      bench.conserve("poison");
+      bench.check_registers("poison");
+      before_core_reset(bench.line_of(48, 1), bench.line_of(49, 1));
+    endtask
+  endclass
+
+endpackage
--- a/tb/amo_ref_pkg.sv
+++ b/tb/amo_ref_pkg.sv
@@ -99,6 +99,16 @@
     return result;
   endfunction
 
+  // A poisoned word of the partial is left out and keeps the home word
+  function automatic line_t merge_clean(bit [3:0] op, line_t home, line_t partial, bit [7:0] poison);
+    line_t result;
+    result = merge_line(op, home, partial);
+    for (int w = 0; w < WORDS; w++)
+      if (poison[w])
+        result[64*w +: 64] = home[64*w +: 64];
+    return result;
+  endfunction
+
   // ----------------------------------------------------------------------
   // Seeded patterns
   // ----------------------------------------------------------------------
@@ -167,6 +177,7 @@
     bit            has_partial;
     bit [3:0]      op;
     line_t         snapshot;
+    bit [7:0]      poison;
     line_t         golden;
     bit            golden_known;
 
@@ -174,13 +185,16 @@
     int            snap;
     bit            home_sent;
     bit            home_included;
+    bit [7:0]      later_poison;
     line_t         home_line;
     line_t         expected;
+    bit [7:0]      expected_poison;
     longint        home_cycle;
 
     // Filled in by the response
     bit            responded;
     line_t         response_line;
+    bit [7:0]      response_poison;
     longint        response_cycle;
 
     function new(int number_in);
@@ -191,6 +205,7 @@
       has_partial   = 1'b0;
       op            = 4'd0;
       snapshot      = '0;
+      poison        = 8'd0;
       golden        = '0;
       golden_known  = 1'b0;
       snap          = -1;
@@ -200,9 +215,12 @@
       expected      = '0;
       home_cycle    = 0;
 
-      responded      = 1'b0;
-      response_line  = '0;
-      response_cycle = 0;
+      later_poison    = 8'd0;
+      expected_poison = 8'd0;
+      responded       = 1'b0;
+      response_line   = '0;
+      response_poison = 8'd0;
+      response_cycle  = 0;
     endfunction
   endclass
 
@@ -211,14 +229,17 @@
     line_address_t address;
     bit [3:0]      op;
     line_t         line;
+    bit [7:0]      poison;
     read_record    read;
 
-    function new(message_type_t kind_in, line_address_t address_in, bit [3:0] op_in, line_t line_in, read_record read_in);
+    function new(message_type_t kind_in, line_address_t address_in, bit [3:0] op_in, line_t line_in, read_record read_in,
+                 bit [7:0] poison_in);
       kind    = kind_in;
       address = address_in;
       op      = op_in;
       line    = line_in;
       read    = read_in;
+      poison  = poison_in;
     endfunction
   endclass
 
@@ -238,6 +259,7 @@
     word_t         data_error [SETS][WAYS][WORDS];
     bit [7:0]      check_error[SETS][WAYS][WORDS];
     bit            nru        [SETS];
+    bit [7:0]      read_poison;
 
     // Registers
     int            corrected;
@@ -466,9 +488,11 @@
       next_adjacent = 1'b0;
     endfunction
 
-    // Whole-line read through the decoders
+    // Whole-line read through the decoders. A word read with a double error
+    // is poisoned, and one forwarded from the slot ahead is not.
     function line_t read_line(int set, int way, bit [7:0] bypass);
       line_t result;
+      read_poison = 8'd0;
       for (int w = 0; w < WORDS; w++) begin
         if (bypass[w]) begin
           result[64*w +: 64] = data[set][way][w];
@@ -481,6 +505,7 @@
           end
           FAULT_DOUBLE: begin
             count_uncorrected();
+            read_poison[w]     = 1'b1;
             result[64*w +: 64] = data[set][way][w] ^ data_error[set][way][w];
           end
           default: result[64*w +: 64] = data[set][way][w];
@@ -509,16 +534,17 @@
       inject_tag           = 1'b0;
     endfunction
 
-    function void expect_message(message_type_t kind, line_address_t address, bit [3:0] line_op, line_t line, read_record read);
+    function void expect_message(message_type_t kind, line_address_t address, bit [3:0] line_op, line_t line, read_record read,
+                                 bit [7:0] poison = 8'd0);
       expected_message entry;
-      entry = new(kind, address, line_op, line, read);
+      entry = new(kind, address, line_op, line, read, poison);
       expected.push_back(entry);
     endfunction
 
     function void evict(int set, int way, bit [7:0] bypass);
       line_t line;
       line = read_line(set, way, bypass);
-      expect_message(MSG_EVICT, {tag[set][way], 8'(set)}, op[set][way], line, null);
+      expect_message(MSG_EVICT, {tag[set][way], 8'(set)}, op[set][way], line, null, read_poison);
     endfunction
 
     function void allocate(int set, int way, bit [33:0] line_tag, bit [3:0] line_op, int w, bit half, word_t operand);
@@ -615,6 +641,7 @@
         record.has_partial = 1'b1;
         record.op          = op[set][hit];
         record.snapshot    = read_line(set, hit, forwarded(set, hit));
+        record.poison      = read_poison;
         nru[set]           = (hit == 0);
       end
       slot_done(set, (hit >= 0) ? hit : 0, 8'd0);
@@ -623,13 +650,15 @@
     endfunction
 
     function void probe(line_address_t line);
-      int set;
-      int hit;
+      int    set;
+      int    hit;
+      line_t partial;
 
       set = int'(line[7:0]);
       hit = lookup(set, line[41:8]);
       if (hit >= 0) begin
-        expect_message(MSG_ACK_DATA, line, op[set][hit], read_line(set, hit, forwarded(set, hit)), null);
+        partial = read_line(set, hit, forwarded(set, hit));
+        expect_message(MSG_ACK_DATA, line, op[set][hit], partial, null, read_poison);
         clear_entry(set, hit);
       end else begin
         expect_message(MSG_ACK_EMPTY, line, 4'd0, '0, null);
--- a/tb/amo_tb.sv
+++ b/tb/amo_tb.sv
@@ -8,6 +8,7 @@
 
   import amo_ref_pkg::*;
   import amo_tb_pkg::*;
+  import amo_poison_pkg::*;
 
   // ----------------------------------------------------------------------
   // Clocks, resets and ports
@@ -807,6 +808,21 @@
   endtask
 
   // ----------------------------------------------------------------------
+  // Run poison
+  // ----------------------------------------------------------------------
+
+  // The run's last case needs a core reset, which only the module drives.
+  // The run is longer than the default watchdog allows.
+  task automatic test_poison();
+    poison_sequencer poison;
+    watchdog_cycles = 20000;
+    poison = new(sequencer);
+    poison.run();
+    core_reset(0.45, 3);
+    poison.after_core_reset();
+  endtask
+
+  // ----------------------------------------------------------------------
   // Run selection
   // ----------------------------------------------------------------------
 
@@ -825,6 +841,7 @@
       "directed":        sequencer.test_directed();
       "upsets":          sequencer.test_upsets();
       "counterexamples": sequencer.test_counterexamples();
+      "poison":          test_poison();
       default:           env.fail($sformatf("unknown test %s", test_name));
     endcase
     sequencer.finish_run();
--- a/tb/amo_tb_pkg.sv
+++ b/tb/amo_tb_pkg.sv
@@ -342,6 +342,7 @@
 
     // Data messages taken, by line
     line_t         data_taken[line_address_t];
+    bit [7:0]      poison_taken[line_address_t];
     int            data_count[line_address_t];
 
     int            messages[4];
@@ -431,7 +432,8 @@
     endfunction
 
     // Message taken by the home, after the check against the model
-    function void take(bit [1:0] kind, line_address_t address, bit [3:0] op, line_t line, bit snap, read_record read, longint cycle);
+    function void take(bit [1:0] kind, line_address_t address, bit [3:0] op, line_t line, bit snap, read_record read, longint cycle,
+                       bit [7:0] poison);
       pending_home entry;
       bit          keep_credit;
 
@@ -454,11 +456,14 @@
       case (kind)
         2'd0, 2'd1: begin
           data_taken[address] = line;
+          poison_taken[address] = poison;
           data_count[address] = data_count.exists(address) ? data_count[address] + 1 : 1;
-          memory[address] = merge_line(op, memory_line(address), line);
+          memory[address] = merge_clean(op, memory_line(address), line, poison);
           foreach (pending[i])
-            if (pending[i].read.line_address == address)
-              pending[i].later_partial = 1'b1;
+            if (pending[i].read.line_address == address) begin
+              pending[i].later_partial      = 1'b1;
+              pending[i].read.later_poison |= poison;
+            end
         end
         2'd3: begin
           if (read != null) begin
@@ -563,7 +568,7 @@
             read.golden_known = 1'b0;
             included_later++;
           end else if (read.home_included && read.has_partial) begin
-            read.home_line = merge_line(read.op, entry.base, read.snapshot);
+            read.home_line = merge_clean(read.op, entry.base, read.snapshot, read.poison);
             included_folded++;
           end else begin
             read.home_line = entry.base;
@@ -571,7 +576,12 @@
           if (read.home_included || !read.has_partial)
             read.expected = read.home_line;
           else
-            read.expected = merge_line(read.op, read.home_line, read.snapshot);
+            read.expected = merge_clean(read.op, read.home_line, read.snapshot, read.poison);
+          // A word that went home poisoned after the READ_HOME is missing from
+          // an included home line, so it keeps its bit
+          read.expected_poison = read.has_partial ? read.poison : 8'd0;
+          if (read.home_included)
+            read.expected_poison |= read.later_poison;
           home_valid    = 1'b1;
           home_snap     = 1'(read.snap);
           home_included = read.home_included;
@@ -732,6 +742,7 @@
     int              quiet_merges;
     int              longest_quiet_merge;
     int              longest_merge;
+    pins_t           sampled;
 
     function new(int seed);
       report                = new();
@@ -823,7 +834,8 @@
       where = $sformatf("%s for line %h", message_name(pins.north_msg_type), pins.north_msg_addr);
       if (model.expected.size() == 0) begin
         fail($sformatf("%s arrived, but the model expects no message", where));
-        agent.take(pins.north_msg_type, pins.north_msg_addr, pins.north_msg_op, pins.north_msg_line, pins.north_msg_snap, null, cycle);
+        agent.take(pins.north_msg_type, pins.north_msg_addr, pins.north_msg_op, pins.north_msg_line, pins.north_msg_snap, null, cycle,
+                   pins.north_msg_poison);
         return;
       end
       expect_message = model.expected.pop_front();
@@ -839,7 +851,11 @@
                          line_difference(pins.north_msg_line, expect_message.line)));
         if (pins.north_msg_snap != 1'b0)
           fail($sformatf("%s: north_msg_snap is 1, must be 0", where));
+        if (pins.north_msg_poison != expect_message.poison)
+          fail($sformatf("%s: north_msg_poison %h, expected %h", where, pins.north_msg_poison, expect_message.poison));
       end else begin
+        if (pins.north_msg_poison != 8'd0)
+          fail($sformatf("%s: north_msg_poison %h, must be 0", where, pins.north_msg_poison));
         if (pins.north_msg_op != 4'd0)
           fail($sformatf("%s: north_msg_op %0d, must be 0", where, pins.north_msg_op));
         if (pins.north_msg_line != '0)
@@ -849,7 +865,7 @@
       end
 
       agent.take(pins.north_msg_type, pins.north_msg_addr, pins.north_msg_op, pins.north_msg_line, pins.north_msg_snap,
-                 (pins.north_msg_type == MSG_READ_HOME) ? expect_message.read : null, cycle);
+                 (pins.north_msg_type == MSG_READ_HOME) ? expect_message.read : null, cycle, pins.north_msg_poison);
     endfunction
 
     function void check_response(pins_t pins);
@@ -871,6 +887,9 @@
         else if (read.golden_known && pins.south_rsp_line != read.golden)
           fail($sformatf("response to the read of line %h (tag %0d) differs from the accumulated updates:%s",
                          read.line_address, read.tag, line_difference(pins.south_rsp_line, read.golden)));
+        if (pins.south_rsp_poison != read.expected_poison)
+          fail($sformatf("response to the read of line %h (tag %0d, included %0d): south_rsp_poison %h, expected %h",
+                         read.line_address, read.tag, read.home_included, pins.south_rsp_poison, read.expected_poison));
 
         latency = int'(cycle - read.home_cycle);
         merges++;
@@ -885,9 +904,10 @@
                            read.line_address, latency, MERGE_LIMIT));
         end
       end
-      read.responded      = 1'b1;
-      read.response_line  = pins.south_rsp_line;
-      read.response_cycle = cycle;
+      read.responded       = 1'b1;
+      read.response_line   = pins.south_rsp_line;
+      read.response_poison = pins.south_rsp_poison;
+      read.response_cycle  = cycle;
       slice.responses++;
       slice.remove(read);
       if (read.snap >= 0 && agent.snap_owner[read.snap] == read)
@@ -904,6 +924,7 @@
 
       cycle++;
       report.cycle = cycle;
+      sampled      = pins;
 
       if (pins.reset_now)
         cycles_since_release = 0;
@@ -994,11 +1015,8 @@
       if (pins.north_msg_valid) begin
         if (!pins.north_link_up)
           fail($sformatf("%s for line %h while north_link_up is low", message_name(pins.north_msg_type), pins.north_msg_addr));
-        else begin
-          if (pins.north_msg_poison != 8'd0)
-            fail($sformatf("north_msg_poison %h, tied low before the late change", pins.north_msg_poison));
+        else
           check_message(pins);
-        end
       end
 
       // Home line and credit driven at this edge
@@ -1018,11 +1036,8 @@
       if (pins.south_rsp_valid) begin
         if (!pins.south_link_up)
           fail($sformatf("south_rsp_valid (tag %0d) while south_link_up is low", pins.south_rsp_tag));
-        else begin
-          if (pins.south_rsp_poison != 8'd0)
-            fail($sformatf("south_rsp_poison %h, tied low before the late change", pins.south_rsp_poison));
+        else
           check_response(pins);
-        end
       end
 
       slice.prepare(cycle + 1);

// ----------------------------------------------------------------------
// amo_ref_pkg.sv  Transaction-level reference model of the amo block
// ----------------------------------------------------------------------

package amo_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef bit [511:0] line_t;
  typedef bit [63:0]  word_t;
  typedef bit [41:0]  line_address_t;

  typedef enum bit [1:0] {
    MSG_EVICT     = 2'd0,
    MSG_ACK_DATA  = 2'd1,
    MSG_ACK_EMPTY = 2'd2,
    MSG_READ_HOME = 2'd3
  } message_type_t;

  localparam int SETS          = 256;
  localparam int WAYS          = 2;
  localparam int WORDS         = 8;
  localparam int COUNTER_LIMIT = 65535;

  localparam bit [2:0] FAULT_CLEAN  = 3'd0;
  localparam bit [2:0] FAULT_SINGLE = 3'd1;
  localparam bit [2:0] FAULT_DOUBLE = 3'd2;

  // ----------------------------------------------------------------------
  // Operators
  // ----------------------------------------------------------------------

  function automatic bit [31:0] identity32(bit [2:0] kind);
    case (kind)
      3'd1, 3'd6: return 32'hFFFF_FFFF;
      3'd4:       return 32'h7FFF_FFFF;
      3'd5:       return 32'h8000_0000;
      default:    return 32'h0000_0000;
    endcase
  endfunction

  function automatic word_t identity(bit [3:0] op);
    if (op[3])
      return {2{identity32(op[2:0])}};
    case (op[2:0])
      3'd1, 3'd6: return 64'hFFFF_FFFF_FFFF_FFFF;
      3'd4:       return 64'h7FFF_FFFF_FFFF_FFFF;
      3'd5:       return 64'h8000_0000_0000_0000;
      default:    return 64'h0;
    endcase
  endfunction

  function automatic bit [31:0] combine32(bit [2:0] kind, bit [31:0] a, bit [31:0] b);
    case (kind)
      3'd0:    return a + b;
      3'd1:    return a & b;
      3'd2:    return a | b;
      3'd3:    return a ^ b;
      3'd4:    return ($signed(a) < $signed(b)) ? a : b;
      3'd5:    return ($signed(a) > $signed(b)) ? a : b;
      3'd6:    return (a < b) ? a : b;
      default: return (a > b) ? a : b;
    endcase
  endfunction

  function automatic word_t combine64(bit [2:0] kind, word_t a, word_t b);
    case (kind)
      3'd0:    return a + b;
      3'd1:    return a & b;
      3'd2:    return a | b;
      3'd3:    return a ^ b;
      3'd4:    return ($signed(a) < $signed(b)) ? a : b;
      3'd5:    return ($signed(a) > $signed(b)) ? a : b;
      3'd6:    return (a < b) ? a : b;
      default: return (a > b) ? a : b;
    endcase
  endfunction

  // A 32-bit operator merges both halves of a word independently
  function automatic word_t merge_word(bit [3:0] op, word_t a, word_t b);
    if (op[3])
      return {combine32(op[2:0], a[63:32], b[63:32]), combine32(op[2:0], a[31:0], b[31:0])};
    return combine64(op[2:0], a, b);
  endfunction

  function automatic word_t update_word(bit [3:0] op, word_t stored, word_t operand, bit half);
    if (!op[3])
      return combine64(op[2:0], stored, operand);
    if (half)
      return {combine32(op[2:0], stored[63:32], operand[31:0]), stored[31:0]};
    return {stored[63:32], combine32(op[2:0], stored[31:0], operand[31:0])};
  endfunction

  function automatic line_t merge_line(bit [3:0] op, line_t home, line_t partial);
    line_t result;
    for (int w = 0; w < WORDS; w++)
      result[64*w +: 64] = merge_word(op, home[64*w +: 64], partial[64*w +: 64]);
    return result;
  endfunction

  // ----------------------------------------------------------------------
  // Seeded patterns
  // ----------------------------------------------------------------------

  function automatic word_t mix64(word_t value);
    word_t x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic word_t initial_word(int seed, line_address_t line, int w);
    return mix64({seed[15:0], line, w[2:0], 3'b101});
  endfunction

  function automatic line_t initial_line(int seed, line_address_t line);
    line_t result;
    for (int w = 0; w < WORDS; w++)
      result[64*w +: 64] = initial_word(seed, line, w);
    return result;
  endfunction

  class random_source;
    word_t state;

    function new(int seed);
      state = mix64(word_t'(seed) + 64'd7);
      if (state == 0)
        state = 64'd1;
    endfunction

    function word_t next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      word_t value;
      if (limit <= 1)
        return 0;
      value = next();
      return int'(value[62:31] % 32'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // Records
  // ----------------------------------------------------------------------

  class read_record;
    int            number;
    bit [3:0]      tag;
    bit [47:0]     address;
    line_address_t line_address;
    bit            has_partial;
    bit [3:0]      op;
    line_t         snapshot;
    line_t         golden;
    bit            golden_known;

    // Filled in as the read travels through the home
    int            snap;
    bit            home_sent;
    bit            home_included;
    line_t         home_line;
    line_t         expected;
    longint        home_cycle;

    // Filled in by the response
    bit            responded;
    line_t         response_line;
    longint        response_cycle;

    function new(int number_in);
      number        = number_in;
      tag           = 4'd0;
      address       = 48'd0;
      line_address  = 42'd0;
      has_partial   = 1'b0;
      op            = 4'd0;
      snapshot      = '0;
      golden        = '0;
      golden_known  = 1'b0;
      snap          = -1;
      home_sent     = 1'b0;
      home_included = 1'b0;
      home_line     = '0;
      expected      = '0;
      home_cycle    = 0;

      responded      = 1'b0;
      response_line  = '0;
      response_cycle = 0;
    endfunction
  endclass

  class expected_message;
    message_type_t kind;
    line_address_t address;
    bit [3:0]      op;
    line_t         line;
    read_record    read;

    function new(message_type_t kind_in, line_address_t address_in, bit [3:0] op_in, line_t line_in, read_record read_in);
      kind    = kind_in;
      address = address_in;
      op      = op_in;
      line    = line_in;
      read    = read_in;
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // Block model
  // ----------------------------------------------------------------------

  class amo_model;
    int            seed;

    // Tag and data arrays
    bit            valid      [SETS][WAYS];
    bit [33:0]     tag        [SETS][WAYS];
    bit [3:0]      op         [SETS][WAYS];
    bit            parity_bad [SETS][WAYS];
    word_t         data       [SETS][WAYS][WORDS];
    word_t         data_error [SETS][WAYS][WORDS];
    bit [7:0]      check_error[SETS][WAYS][WORDS];
    bit            nru        [SETS];

    // Registers
    int            corrected;
    int            uncorrected;
    int            parity_errors;
    bit [2:0]      sticky;
    bit            inject_data;
    bit            inject_double;
    bit [2:0]      inject_column;
    bit            inject_tag;

    // Slot ahead, whose written columns the next slot may forward
    bit            schedule_known;
    int            forward_doubts;
    bit            next_adjacent;
    int            ahead_set;
    int            ahead_way;
    bit [7:0]      ahead_written;

    // Outbound order and end-to-end image
    expected_message expected[$];
    line_t         golden[line_address_t];
    bit            lost[line_address_t];
    int            reads_seen;
    int            resets_seen;

    function new(int seed_in);
      seed           = seed_in;
      forward_doubts = 0;
      reads_seen     = 0;
      resets_seen    = 0;
      clear_state();
    endfunction

    function void clear_state();
      for (int s = 0; s < SETS; s++) begin
        nru[s] = 1'b0;
        for (int v = 0; v < WAYS; v++) begin
          valid[s][v]      = 1'b0;
          tag[s][v]        = 34'd0;
          op[s][v]         = 4'd0;
          parity_bad[s][v] = 1'b0;
          for (int w = 0; w < WORDS; w++) begin
            data[s][v][w]        = 64'd0;
            data_error[s][v][w]  = 64'd0;
            check_error[s][v][w] = 8'd0;
          end
        end
      end
      corrected     = 0;
      uncorrected   = 0;
      parity_errors = 0;
      sticky        = 3'd0;
      inject_data   = 1'b0;
      inject_double = 1'b0;
      inject_column = 3'd0;
      inject_tag    = 1'b0;

      schedule_known = 1'b1;
      next_adjacent  = 1'b0;
      ahead_set      = -1;
      ahead_way      = 0;
      ahead_written  = 8'd0;
      expected.delete();
    endfunction

    // Core reset discards every partial line and queued message
    function void core_reset();
      for (int s = 0; s < SETS; s++)
        for (int v = 0; v < WAYS; v++)
          if (valid[s][v])
            mark_lost({tag[s][v], 8'(s)});
      foreach (expected[i])
        if (expected[i].kind == MSG_EVICT || expected[i].kind == MSG_ACK_DATA)
          mark_lost(expected[i].address);
      clear_state();
      resets_seen++;
    endfunction

    // Counters
    function void count_corrected();
      if (corrected < COUNTER_LIMIT)
        corrected++;
      sticky[0] = 1'b1;
    endfunction

    function void count_uncorrected();
      if (uncorrected < COUNTER_LIMIT)
        uncorrected++;
      sticky[1] = 1'b1;
    endfunction

    function void count_parity();
      if (parity_errors < COUNTER_LIMIT)
        parity_errors++;
      sticky[2] = 1'b1;
    endfunction

    // Registers written over APB
    function void write_inject(bit [31:0] value);
      inject_data   = value[0];
      inject_double = value[1];
      inject_column = value[6:4];
      inject_tag    = value[8];
    endfunction

    function bit [31:0] inject_value();
      return {23'd0, inject_tag, 1'b0, inject_column, 2'b00, inject_double, inject_data};
    endfunction

    function void clear_sticky(bit [31:0] value);
      sticky = sticky & ~value[2:0];
    endfunction

    // End-to-end image
    function void mark_lost(line_address_t line);
      lost[line] = 1'b1;
    endfunction

    function line_t golden_line(line_address_t line);
      if (!golden.exists(line))
        golden[line] = initial_line(seed, line);
      return golden[line];
    endfunction

    function bit holds(line_address_t line);
      return way_of(line) >= 0;
    endfunction

    function int way_of(line_address_t line);
      int set;
      set = int'(line[7:0]);
      for (int v = 0; v < WAYS; v++)
        if (valid[set][v] && !parity_bad[set][v] && tag[set][v] == line[41:8])
          return v;
      return -1;
    endfunction

    // An invalidated entry is written as zero
    function void clear_entry(int set, int way);
      valid[set][way]      = 1'b0;
      tag[set][way]        = 34'd0;
      op[set][way]         = 4'd0;
      parity_bad[set][way] = 1'b0;
    endfunction

    // Tag lookup, which counts and drops every way with bad parity. The
    // block checks both ways at each slot, so an invalid way counts as well.
    function int lookup(int set, bit [33:0] line_tag);
      int hit;
      hit = -1;
      for (int v = 0; v < WAYS; v++) begin
        if (parity_bad[set][v]) begin
          count_parity();
          if (valid[set][v])
            mark_lost({tag[set][v], 8'(set)});
          clear_entry(set, v);
          continue;
        end
        if (valid[set][v] && tag[set][v] == line_tag)
          hit = v;
      end
      return hit;
    endfunction

    // Stored tag entry: tag, valid, operator and even parity over all three
    function word_t tag_entry(int set, int way);
      bit parity;
      parity = (^{op[set][way], valid[set][way], tag[set][way]}) ^ parity_bad[set][way];
      return {24'd0, parity, op[set][way], valid[set][way], tag[set][way]};
    endfunction

    // Upset of a stored tag entry. Bits above the parity bit are not modelled.
    function void upset_tag(int set, int way, word_t flips);
      word_t entry;
      entry = tag_entry(set, way) ^ flips;
      if (valid[set][way] && flips[39:0] != 40'd0)
        mark_lost({tag[set][way], 8'(set)});
      tag[set][way]        = entry[33:0];
      valid[set][way]      = entry[34];
      op[set][way]         = entry[38:35];
      parity_bad[set][way] = ^entry[39:0];
    endfunction

    // Bits flipped in the array since the word was written: one is corrected,
    // two are detected. The bench never leaves more than two in a word.
    function bit [2:0] fault(int set, int way, int w);
      case ($countones(data_error[set][way][w]) + $countones(check_error[set][way][w]))
        0:       return FAULT_CLEAN;
        1:       return FAULT_SINGLE;
        default: return FAULT_DOUBLE;
      endcase
    endfunction

    // Upset of a stored word, in its data macro or its field of the check macro
    function void upset(int set, int way, int w, word_t data_flips, bit [7:0] check_flips);
      data_error[set][way][w]  ^= data_flips;
      check_error[set][way][w] ^= check_flips;
      if (fault(set, way, w) == FAULT_DOUBLE && valid[set][way])
        mark_lost({tag[set][way], 8'(set)});
    endfunction

    // Forwarding
    // The slot that starts two edges after the slot ahead, on the same set and
    // way, takes the columns that slot wrote from the write registers. These
    // hold the word as it was meant to be written, so an injected flip that
    // reached the macro is neither seen nor counted.
    function bit [7:0] forwarded(int set, int way);
      bit [7:0] errors;
      if (set != ahead_set || way != ahead_way)
        return 8'd0;
      if (!schedule_known) begin
        for (int w = 0; w < WORDS; w++)
          errors[w] = fault(set, way, w) != FAULT_CLEAN;
        if ((errors & ahead_written) != 8'd0)
          forward_doubts++;
        return 8'd0;
      end
      return next_adjacent ? ahead_written : 8'd0;
    endfunction

    function void slot_done(int set, int way, bit [7:0] written);
      ahead_set     = set;
      ahead_way     = way;
      ahead_written = written;
      next_adjacent = 1'b0;
    endfunction

    // Whole-line read through the decoders
    function line_t read_line(int set, int way, bit [7:0] bypass);
      line_t result;
      for (int w = 0; w < WORDS; w++) begin
        if (bypass[w]) begin
          result[64*w +: 64] = data[set][way][w];
          continue;
        end
        case (fault(set, way, w))
          FAULT_SINGLE: begin
            count_corrected();
            result[64*w +: 64] = data[set][way][w];
          end
          FAULT_DOUBLE: begin
            count_uncorrected();
            result[64*w +: 64] = data[set][way][w] ^ data_error[set][way][w];
          end
          default: result[64*w +: 64] = data[set][way][w];
        endcase
      end
      return result;
    endfunction

    function void write_word(int set, int way, int w, word_t value);
      data[set][way][w]        = value;
      data_error[set][way][w]  = 64'd0;
      check_error[set][way][w] = 8'd0;
      if (inject_data && inject_column == 3'(w)) begin
        data_error[set][way][w] = inject_double ? 64'h3 : 64'h1;
        inject_data = 1'b0;
        if (inject_double)
          mark_lost({tag[set][way], 8'(set)});
      end
    endfunction

    function void write_tag(int set, int way, bit [33:0] line_tag, bit [3:0] line_op);
      valid[set][way]      = 1'b1;
      tag[set][way]        = line_tag;
      op[set][way]         = line_op;
      parity_bad[set][way] = inject_tag;
      inject_tag           = 1'b0;
    endfunction

    function void expect_message(message_type_t kind, line_address_t address, bit [3:0] line_op, line_t line, read_record read);
      expected_message entry;
      entry = new(kind, address, line_op, line, read);
      expected.push_back(entry);
    endfunction

    function void evict(int set, int way, bit [7:0] bypass);
      line_t line;
      line = read_line(set, way, bypass);
      expect_message(MSG_EVICT, {tag[set][way], 8'(set)}, op[set][way], line, null);
    endfunction

    function void allocate(int set, int way, bit [33:0] line_tag, bit [3:0] line_op, int w, bit half, word_t operand);
      write_tag(set, way, line_tag, line_op);
      for (int c = 0; c < WORDS; c++) begin
        if (c == w)
          write_word(set, way, c, update_word(line_op, identity(line_op), operand, half));
        else
          write_word(set, way, c, identity(line_op));
      end
      nru[set] = (way == 0);
    endfunction

    // ----------------------------------------------------------------------
    // Operations, in the order the ports accepted them
    // ----------------------------------------------------------------------

    function void update(bit [47:0] address, bit [3:0] update_op, word_t operand);
      int            set;
      int            w;
      int            hit;
      int            victim;
      bit            half;
      bit [7:0]      bypass;
      bit [7:0]      written;
      bit [33:0]     line_tag;
      line_address_t line;
      line_t         image;

      set      = int'(address[13:6]);
      w        = int'(address[5:3]);
      half     = address[2];
      line_tag = address[47:14];
      line     = address[47:6];

      image = golden_line(line);
      image[64*w +: 64] = update_word(update_op, image[64*w +: 64], operand, half);
      golden[line] = image;

      hit = lookup(set, line_tag);
      if (hit >= 0 && op[set][hit] == update_op) begin
        bypass  = forwarded(set, hit);
        written = 8'd1 << w;
        case (bypass[w] ? FAULT_CLEAN : fault(set, hit, w))
          FAULT_DOUBLE: begin
            count_uncorrected();
            written = 8'd0;
          end
          FAULT_SINGLE: begin
            count_corrected();
            write_word(set, hit, w, update_word(update_op, data[set][hit][w], operand, half));
          end
          default: write_word(set, hit, w, update_word(update_op, data[set][hit][w], operand, half));
        endcase
        nru[set] = (hit == 0);
        slot_done(set, hit, written);
      end else if (hit >= 0) begin
        evict(set, hit, forwarded(set, hit));
        allocate(set, hit, line_tag, update_op, w, half, operand);
        slot_done(set, hit, 8'hFF);
      end else begin
        if (!valid[set][0])
          victim = 0;
        else if (!valid[set][1])
          victim = 1;
        else
          victim = int'(nru[set]);
        if (valid[set][victim])
          evict(set, victim, forwarded(set, victim));
        allocate(set, victim, line_tag, update_op, w, half, operand);
        slot_done(set, victim, 8'hFF);
      end
    endfunction

    function read_record read(bit [47:0] address, bit [3:0] read_tag);
      read_record record;
      int         set;
      int         hit;
      line_address_t line;

      set  = int'(address[13:6]);
      line = address[47:6];

      record              = new(reads_seen);
      reads_seen++;
      record.tag          = read_tag;
      record.address      = address;
      record.line_address = line;
      record.golden       = golden_line(line);

      hit = lookup(set, address[47:14]);
      record.golden_known = !lost.exists(line);
      if (hit >= 0) begin
        record.has_partial = 1'b1;
        record.op          = op[set][hit];
        record.snapshot    = read_line(set, hit, forwarded(set, hit));
        nru[set]           = (hit == 0);
      end
      slot_done(set, (hit >= 0) ? hit : 0, 8'd0);
      expect_message(MSG_READ_HOME, line, 4'd0, '0, record);
      return record;
    endfunction

    function void probe(line_address_t line);
      int set;
      int hit;

      set = int'(line[7:0]);
      hit = lookup(set, line[41:8]);
      if (hit >= 0) begin
        expect_message(MSG_ACK_DATA, line, op[set][hit], read_line(set, hit, forwarded(set, hit)), null);
        clear_entry(set, hit);
      end else begin
        expect_message(MSG_ACK_EMPTY, line, 4'd0, '0, null);
      end
      slot_done(set, (hit >= 0) ? hit : 0, 8'd0);
    endfunction

    // Lines the block holds, for the closing probes
    function void held_lines(ref line_address_t lines[$]);
      for (int s = 0; s < SETS; s++)
        for (int v = 0; v < WAYS; v++)
          if (valid[s][v])
            lines.push_back({tag[s][v], 8'(s)});
    endfunction
  endclass

endpackage

// ----------------------------------------------------------------------
// amo_tag.sv  Tag lookup, parity, replacement and tag initialisation
// ----------------------------------------------------------------------

module amo_tag (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        start,
  input  logic [7:0]  start_set,
  input  logic        slot,
  input  logic        slot_read,
  input  logic        slot_probe,
  input  logic [41:0] slot_line,
  input  logic [3:0]  slot_op,

  input  logic [63:0] tag_rdata_way0,
  input  logic [63:0] tag_rdata_way1,
  output logic        tag_ce_way0,
  output logic        tag_ce_way1,
  output logic        tag_we,
  output logic [7:0]  tag_addr,
  output logic [63:0] tag_wdata_way0,
  output logic [63:0] tag_wdata_way1,

  output logic        lookup_hit,
  output logic        lookup_way,
  output logic        lookup_combine,
  output logic        lookup_allocate,
  output logic        lookup_evict,
  output logic        lookup_read_all,
  output logic [41:0] lookup_evict_line,
  output logic [3:0]  lookup_line_op,

  input  logic        inject_tag_arm,
  output logic        inject_tag_used,
  output logic [1:0]  tag_parity_count,

  output logic        core_active,
  output logic        busy
);

  // ======================================================================
  // Tag entry layout
  // ======================================================================
  localparam int TAG_LSB    = 0;
  localparam int VALID_BIT  = 34;
  localparam int OP_LSB     = 35;
  localparam int PARITY_BIT = 39;

  logic [33:0] slot_tag;
  logic [7:0]  slot_set;

  assign slot_tag = slot_line[41:8];
  assign slot_set = slot_line[7:0];

  // ======================================================================
  // Initialisation
  // ======================================================================
  logic       init_active;
  logic [7:0] init_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_active <= 1'b1;
      init_set <= 8'd0;
      core_active <= 1'b0;
    end
    else if (init_active) begin
      init_set <= init_set + 8'd1;
      if (init_set == 8'hFF) begin
        init_active <= 1'b0;
        core_active <= 1'b1;
      end
    end
  end

  // ======================================================================
  // Not-recently-used bits
  // ======================================================================
  logic         nru_write;
  logic [7:0]   nru_set;
  logic         nru_value;
  logic [255:0] nru_bits;
  logic         nru_clock;

  amo_clock_gate u_gate_nru (
    .clk         (clk),
    .enable      (nru_write | reset),
    .test_enable (scan_en),
    .gated_clk   (nru_clock)
  );

  always_ff @(posedge nru_clock) begin
    if (reset) begin
      nru_bits <= '0;
    end
    else begin
      nru_bits[nru_set] <= nru_value;
    end
  end

  // ======================================================================
  // Compare and parity
  // ======================================================================
  logic [33:0] way_tag    [2];
  logic        way_valid  [2];
  logic [3:0]  way_op     [2];
  logic        parity_ok  [2];
  logic        live       [2];
  logic        match      [2];

  assign way_tag[0] = tag_rdata_way0[TAG_LSB +: 34];
  assign way_tag[1] = tag_rdata_way1[TAG_LSB +: 34];
  assign way_valid[0] = tag_rdata_way0[VALID_BIT];
  assign way_valid[1] = tag_rdata_way1[VALID_BIT];
  assign way_op[0] = tag_rdata_way0[OP_LSB +: 4];
  assign way_op[1] = tag_rdata_way1[OP_LSB +: 4];
  assign parity_ok[0] = ~(^tag_rdata_way0[PARITY_BIT:0]);
  assign parity_ok[1] = ~(^tag_rdata_way1[PARITY_BIT:0]);

  // A way with bad parity counts as invalid: it never hits and is never evicted
  for (genvar way = 0; way < 2; way++) begin : g_way
    assign live[way] = way_valid[way] & parity_ok[way];
    assign match[way] = live[way] & (way_tag[way] == slot_tag);
  end

  // ======================================================================
  // Hit and victim
  // ======================================================================
  logic       slot_update;
  logic       victim_way;
  logic       way;
  logic [3:0] line_op;
  logic       same_op;

  assign slot_update = slot & ~slot_read & ~slot_probe;

  assign lookup_hit = match[0] | match[1];
  assign victim_way = ~live[0] ? 1'b0 : (~live[1] ? 1'b1 : nru_bits[slot_set]);
  assign way = lookup_hit ? ~match[0] : victim_way;
  assign line_op = way ? way_op[1] : way_op[0];
  assign same_op = line_op == slot_op;

  assign lookup_way = way;
  assign lookup_line_op = line_op;
  assign lookup_evict_line = {(way ? way_tag[1] : way_tag[0]), slot_set};

  // ======================================================================
  // Slot decision
  // ======================================================================
  assign lookup_combine = slot_update & lookup_hit & same_op;
  assign lookup_allocate = slot_update & ~(lookup_hit & same_op);
  assign lookup_evict = lookup_allocate & (lookup_hit | (live[0] & live[1]));
  assign lookup_read_all = lookup_evict | (slot & (slot_read | slot_probe) & lookup_hit);

  // ======================================================================
  // Tag writes
  // ======================================================================
  logic [1:0]  allocate_write;
  logic [1:0]  invalidate;
  logic        new_parity;
  logic [63:0] new_entry;

  assign allocate_write[0] = lookup_allocate & ~way;
  assign allocate_write[1] = lookup_allocate & way;

  for (genvar way_index = 0; way_index < 2; way_index++) begin : g_invalidate
    assign invalidate[way_index] = slot
                                 & ~allocate_write[way_index]
                                 & (~parity_ok[way_index] | (slot_probe & match[way_index]));
  end

  // Even parity over tag, valid and operator, flipped by the tag arm
  assign new_parity = (^{slot_op, 1'b1, slot_tag}) ^ inject_tag_arm;
  assign new_entry = {24'd0, new_parity, slot_op, 1'b1, slot_tag};

  // Reads at the slot start, writes in the lookup cycle, and the whole
  // array during initialisation.
  assign tag_ce_way0 = ~reset & (init_active | start | allocate_write[0] | invalidate[0]);
  assign tag_ce_way1 = ~reset & (init_active | start | allocate_write[1] | invalidate[1]);
  assign tag_we = init_active | slot;
  assign tag_addr = init_active ? init_set : (slot ? slot_set : start_set);
  assign tag_wdata_way0 = allocate_write[0] ? new_entry : 64'd0;
  assign tag_wdata_way1 = allocate_write[1] ? new_entry : 64'd0;

  // ======================================================================
  // Registered side effects
  // ======================================================================
  logic [1:0] parity_errors;

  assign parity_errors = {1'b0, slot & ~parity_ok[0]} + {1'b0, slot & ~parity_ok[1]};

  always_ff @(posedge clk) begin
    if (reset) begin
      nru_write <= 1'b0;
      nru_set <= 8'd0;
      nru_value <= 1'b0;
      inject_tag_used <= 1'b0;
      tag_parity_count <= 2'd0;
    end
    else begin
      nru_write <= slot_update | (slot & slot_read & lookup_hit);
      inject_tag_used <= lookup_allocate & inject_tag_arm;
      tag_parity_count <= parity_errors;
      if (slot) begin
        nru_set <= slot_set;
        nru_value <= ~way;
      end
    end
  end

  assign busy = init_active | nru_write;

endmodule

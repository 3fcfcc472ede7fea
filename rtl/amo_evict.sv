// ----------------------------------------------------------------------
// amo_evict.sv  Eviction entries, outbound FIFO, credits and message
// ----------------------------------------------------------------------

module amo_evict
  import amo_pkg::*;
(
  input  logic        clk,
  input  logic        root_clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        link_up,

  input  logic        north_credit,

  input  logic        allocate,
  output logic        entry_free,
  output logic        free_index,

  input  logic        message_pending,
  output logic        fifo_room,
  input  logic        enqueue,
  input  logic [1:0]  enqueue_type,
  input  logic [41:0] enqueue_line,
  input  logic [3:0]  enqueue_op,
  input  logic        enqueue_snap,
  input  logic        enqueue_entry,

  output logic        outbound_load,
  output logic        outbound_entry,
  output logic        outbound_data,

  output logic        north_msg_valid,
  output logic [1:0]  north_msg_type,
  output logic [41:0] north_msg_addr,
  output logic [3:0]  north_msg_op,
  output logic        north_msg_snap,

  output logic        busy
);

  localparam int DEPTH = 4;

  // ======================================================================
  // Credits
  // ======================================================================
  // The credit pulse is sampled on the free-running clock, because the
  // control branch may be stopped when it arrives.
  logic       credit_return;
  logic [3:0] credit;

  always_ff @(posedge root_clk) begin
    if (reset) begin
      credit_return <= 1'b0;
    end
    else begin
      credit_return <= north_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= 4'd0;
    end
    else begin
      credit <= credit + {3'd0, credit_return} - {3'd0, outbound_load};
    end
  end

  // ======================================================================
  // Outbound FIFO
  // ======================================================================
  logic [1:0]  fifo_type  [DEPTH];
  logic [41:0] fifo_line  [DEPTH];
  logic [3:0]  fifo_op    [DEPTH];
  logic        fifo_snap  [DEPTH];
  logic        fifo_entry [DEPTH];

  logic [2:0]  count;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;

  for (genvar index = 0; index < DEPTH; index++) begin : g_fifo
    logic        fifo_clock;
    logic [1:0]  type_field;
    logic [41:0] line;
    logic [3:0]  op;
    logic        snap;
    logic        entry;

    amo_clock_gate u_gate_fifo (
      .clk         (clk),
      .enable      ((enqueue & (write_pointer == 2'(index))) | reset),
      .test_enable (scan_en),
      .gated_clk   (fifo_clock)
    );

    always_ff @(posedge fifo_clock) begin
      if (reset) begin
        type_field <= 2'd0;
        line <= 42'd0;
        op <= 4'd0;
        snap <= 1'b0;
        entry <= 1'b0;
      end
      else begin
        type_field <= enqueue_type;
        line <= enqueue_line;
        op <= enqueue_op;
        snap <= enqueue_snap;
        entry <= enqueue_entry;
      end
    end

    assign fifo_type[index] = type_field;
    assign fifo_line[index] = line;
    assign fifo_op[index] = op;
    assign fifo_snap[index] = snap;
    assign fifo_entry[index] = entry;
  end

  // Room for the slot about to start, the pending enqueue counted in
  assign fifo_room = ({1'b0, count} + {3'd0, message_pending}) < 4'(DEPTH);

  assign outbound_load = (count != 3'd0) & (credit != 4'd0) & link_up;
  assign outbound_entry = fifo_entry[read_pointer];
  assign outbound_data = (fifo_type[read_pointer] == MSG_EVICT)
                       | (fifo_type[read_pointer] == MSG_PROBE_ACK);

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 3'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end
    else begin
      count <= count + {2'd0, enqueue} - {2'd0, outbound_load};
      if (enqueue) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (outbound_load) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  // ======================================================================
  // Eviction entries
  // ======================================================================
  // An entry sent at this edge counts as free, so a stream of evicting
  // updates keeps its two-cycle rate on two entries.
  logic [1:0] entry_busy;
  logic [1:0] release_now;
  logic [1:0] free_now;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    assign release_now[entry] = outbound_load & outbound_data & (outbound_entry == 1'(entry));
    assign free_now[entry] = ~entry_busy[entry] | release_now[entry];

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_busy[entry] <= 1'b0;
      end
      else if (allocate && (free_index == 1'(entry))) begin
        entry_busy[entry] <= 1'b1;
      end
      else if (release_now[entry]) begin
        entry_busy[entry] <= 1'b0;
      end
    end
  end

  assign entry_free = free_now[0] | free_now[1];
  assign free_index = ~free_now[0];

  // ======================================================================
  // Outbound message register
  // ======================================================================
  logic message_clock;

  amo_clock_gate u_gate_message (
    .clk         (clk),
    .enable      (outbound_load | reset),
    .test_enable (scan_en),
    .gated_clk   (message_clock)
  );

  always_ff @(posedge message_clock) begin
    if (reset) begin
      north_msg_type <= 2'd0;
      north_msg_addr <= 42'd0;
      north_msg_op <= 4'd0;
      north_msg_snap <= 1'b0;
    end
    else begin
      north_msg_type <= fifo_type[read_pointer];
      north_msg_addr <= fifo_line[read_pointer];
      north_msg_op <= fifo_op[read_pointer];
      north_msg_snap <= fifo_snap[read_pointer];
    end
  end

  logic message_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      message_valid <= 1'b0;
    end
    else begin
      message_valid <= outbound_load;
    end
  end

  assign north_msg_valid = message_valid & ~reset;
  assign busy = outbound_load | message_valid | credit_return;

endmodule

// ----------------------------------------------------------------------
// amo_apb.sv  APB register slave and core-register crossing
// ----------------------------------------------------------------------

module amo_apb (
  input  logic        apb_pclk,
  input  logic        apb_timed_reset,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_clk,
  input  logic        core_timed_reset,
  input  logic        core_active,
  input  logic [3:0]  corrected_count,
  input  logic [3:0]  uncorrected_count,
  input  logic [1:0]  tag_parity_count,
  output logic        inject_data_arm,
  output logic        inject_double,
  output logic [2:0]  inject_word,
  output logic        inject_tag_arm,
  input  logic        inject_data_used,
  input  logic        inject_tag_used
);

  // ======================================================================
  // Register map
  // ======================================================================
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_STATUS     = 12'h004;
  localparam logic [11:0] ADDR_ECC_CORR   = 12'h010;
  localparam logic [11:0] ADDR_ECC_UNCORR = 12'h014;
  localparam logic [11:0] ADDR_TAG_PARITY = 12'h018;
  localparam logic [11:0] ADDR_ERR_STICKY = 12'h01C;
  localparam logic [11:0] ADDR_INJECT     = 12'h020;

  localparam logic [31:0] ID_VALUE        = 32'h414D_4F01;

  // ======================================================================
  // Crossings
  // ======================================================================
  logic        request;
  logic        held_write;
  logic [3:0]  held_word;
  logic [2:0]  held_bits;
  logic [2:0]  held_column;
  logic        held_tag_arm;

  logic        core_request;
  logic        core_write;
  logic [3:0]  core_word;
  logic [2:0]  core_bits;
  logic [2:0]  core_column;
  logic        core_tag_arm;
  logic        core_acknowledge;
  logic        core_flag;
  logic [15:0] core_read_data;

  logic        acknowledge_seen;
  logic        active_seen;
  logic [15:0] read_data_seen;

  amo_sync #(.WIDTH(1)) u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (core_request)
  );

  amo_sync #(.WIDTH(12)) u_command_sync (
    .clk (core_clk),
    .d   ({held_write, held_word, held_bits, held_column, held_tag_arm}),
    .q   ({core_write, core_word, core_bits, core_column, core_tag_arm})
  );

  amo_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk (apb_pclk),
    .d   (core_acknowledge),
    .q   (acknowledge_seen)
  );

  amo_sync #(.WIDTH(1)) u_active_sync (
    .clk (apb_pclk),
    .d   (core_flag),
    .q   (active_seen)
  );

  amo_sync #(.WIDTH(16)) u_read_data_sync (
    .clk (apb_pclk),
    .d   (core_read_data),
    .q   (read_data_seen)
  );

  // ======================================================================
  // Core-domain registers
  // ======================================================================
  amo_apb_core u_core_side (
    .clk               (core_clk),
    .timed_reset       (core_timed_reset),
    .core_active       (core_active),
    .request           (core_request),
    .write             (core_write),
    .word_index        (core_word),
    .write_bits        (core_bits),
    .write_column      (core_column),
    .write_tag_arm     (core_tag_arm),
    .acknowledge       (core_acknowledge),
    .active_flag       (core_flag),
    .read_data         (core_read_data),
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
  // Access decode
  // ======================================================================
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_START,
    STATE_WAIT,
    STATE_CHECK,
    STATE_RESPOND
  } state_type;

  state_type state;

  logic setup;
  logic address_id;
  logic address_status;
  logic address_core;

  // An access may begin while this side is still in reset and then wait in
  // its access phase, so the idle state starts on psel whatever penable is.
  assign setup = (state == STATE_IDLE) & apb_psel & ~apb_timed_reset;
  assign address_id = apb_paddr == ADDR_ID;
  assign address_status = apb_paddr == ADDR_STATUS;
  assign address_core = (apb_paddr == ADDR_ECC_CORR)
                      | (apb_paddr == ADDR_ECC_UNCORR)
                      | (apb_paddr == ADDR_TAG_PARITY)
                      | (apb_paddr == ADDR_ERR_STICKY)
                      | (apb_paddr == ADDR_INJECT);

  // Held command
  // Loaded in the setup phase, a cycle before the request rises, so the fields
  // have settled in the core synchroniser when the request arrives. They take
  // no reset because the core may still sample them after an APB reset.
  always_ff @(posedge apb_pclk) begin
    if (setup) begin
      held_write <= apb_pwrite;
      held_word <= apb_paddr[5:2];
      held_bits <= apb_pwdata[2:0];
      held_column <= apb_pwdata[6:4];
      held_tag_arm <= apb_pwdata[8];
    end
  end

  // Settling after reset
  // New requests wait three cycles after an APB reset, because the
  // acknowledge of an abandoned request can still be in its synchroniser.
  logic [1:0] settle_count;
  logic       settled;

  assign settled = settle_count == 2'd3;

  always_ff @(posedge apb_pclk) begin
    if (apb_timed_reset) begin
      settle_count <= 2'd0;
    end
    else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  // ======================================================================
  // Access sequence
  // ======================================================================
  logic        response_ready;
  logic        response_error;
  logic [31:0] response_data;

  // The acknowledge can rise in the core cycle before the flag falls, and the
  // two synchronisers may differ by one cycle. The check state waits that
  // cycle before an access is failed.
  always_ff @(posedge apb_pclk) begin
    if (apb_timed_reset) begin
      state <= STATE_IDLE;
      request <= 1'b0;
      response_ready <= 1'b0;
      response_error <= 1'b0;
      response_data <= 32'h0000_0000;
    end
    else begin
      case (state)
        STATE_IDLE: begin
          if (setup) begin
            if (address_core) begin
              state <= STATE_START;
            end
            else begin
              state <= STATE_RESPOND;
              response_ready <= 1'b1;
              response_error <= ~(address_id | address_status);
              if (address_id) begin
                response_data <= ID_VALUE;
              end
              else if (address_status) begin
                response_data <= {31'd0, active_seen};
              end
              else begin
                response_data <= 32'h0000_0000;
              end
            end
          end
        end

        STATE_START: begin
          if (!active_seen) begin
            state <= STATE_RESPOND;
            response_ready <= 1'b1;
            response_error <= 1'b1;
            response_data <= 32'h0000_0000;
          end
          else if (!acknowledge_seen && settled) begin
            state <= STATE_WAIT;
            request <= 1'b1;
          end
        end

        STATE_WAIT: begin
          if (acknowledge_seen) begin
            state <= STATE_RESPOND;
            request <= 1'b0;
            response_ready <= 1'b1;
            response_data <= {16'd0, read_data_seen};
          end
          else if (!active_seen) begin
            state <= STATE_CHECK;
          end
        end

        STATE_CHECK: begin
          state <= STATE_RESPOND;
          request <= 1'b0;
          response_ready <= 1'b1;
          if (acknowledge_seen) begin
            response_data <= {16'd0, read_data_seen};
          end
          else begin
            response_error <= 1'b1;
            response_data <= 32'h0000_0000;
          end
        end

        STATE_RESPOND: begin
          state <= STATE_IDLE;
          response_ready <= 1'b0;
          response_error <= 1'b0;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign apb_pready = response_ready & ~apb_timed_reset;
  assign apb_pslverr = response_error;
  assign apb_prdata = response_data;

endmodule

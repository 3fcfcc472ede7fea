// ----------------------------------------------------------------------
// amo_apb_core.sv  Core-domain registers and crossing responder
// ----------------------------------------------------------------------

module amo_apb_core (
  input  logic        clk,
  input  logic        timed_reset,
  input  logic        core_active,

  input  logic        request,
  input  logic        write,
  input  logic [3:0]  word_index,
  input  logic [2:0]  write_bits,
  input  logic [2:0]  write_column,
  input  logic        write_tag_arm,
  output logic        acknowledge,
  output logic        active_flag,
  output logic [15:0] read_data,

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
  // Register word indexes (byte address / 4)
  // ======================================================================
  localparam logic [3:0] WORD_ECC_CORR   = 4'h4;
  localparam logic [3:0] WORD_ECC_UNCORR = 4'h5;
  localparam logic [3:0] WORD_TAG_PARITY = 4'h6;
  localparam logic [3:0] WORD_ERR_STICKY = 4'h7;
  localparam logic [3:0] WORD_INJECT     = 4'h8;

  // ======================================================================
  // Request handshake
  // ======================================================================
  logic armed;
  logic captured;
  logic capture;
  logic apply;

  // Request seen low since reset
  always_ff @(posedge clk) begin
    if (timed_reset) begin
      armed <= 1'b0;
    end
    else if (!request) begin
      armed <= 1'b1;
    end
  end

  // The flag also waits for the request to be seen low, so a request left
  // high from before a reset keeps it clear until the APB side fails it.
  always_ff @(posedge clk) begin
    if (timed_reset) begin
      active_flag <= 1'b0;
    end
    else begin
      active_flag <= core_active & armed;
    end
  end

  // Read data is registered one cycle ahead of the acknowledge, so it has
  // settled in the APB synchroniser by the time the acknowledge arrives.
  assign capture = active_flag & request & ~acknowledge & ~captured & ~timed_reset;
  assign apply = captured & request & ~timed_reset;

  always_ff @(posedge clk) begin
    if (timed_reset) begin
      captured <= 1'b0;
    end
    else begin
      captured <= capture;
    end
  end

  // The acknowledge is not cleared by the core reset. It falls only with the
  // request, so an access applied just before a reset still ends without error.
  always_ff @(posedge clk) begin
    if (!request) begin
      acknowledge <= 1'b0;
    end
    else if (apply) begin
      acknowledge <= 1'b1;
    end
  end

  // Write strobes
  logic write_applied;
  logic clear_corrected;
  logic clear_uncorrected;
  logic clear_tag_parity;
  logic write_sticky;
  logic write_inject;

  assign write_applied = apply & write;
  assign clear_corrected = write_applied & (word_index == WORD_ECC_CORR);
  assign clear_uncorrected = write_applied & (word_index == WORD_ECC_UNCORR);
  assign clear_tag_parity = write_applied & (word_index == WORD_TAG_PARITY);
  assign write_sticky = write_applied & (word_index == WORD_ERR_STICKY);
  assign write_inject = write_applied & (word_index == WORD_INJECT);

  // ======================================================================
  // Error counters
  // ======================================================================
  logic [15:0] corrected_total;
  logic [15:0] uncorrected_total;
  logic [15:0] tag_parity_total;
  logic [16:0] corrected_sum;
  logic [16:0] uncorrected_sum;
  logic [16:0] tag_parity_sum;

  assign corrected_sum = {1'b0, corrected_total} + 17'(corrected_count);
  assign uncorrected_sum = {1'b0, uncorrected_total} + 17'(uncorrected_count);
  assign tag_parity_sum = {1'b0, tag_parity_total} + 17'(tag_parity_count);

  // A clearing write keeps the events of its own cycle, so none is lost.
  always_ff @(posedge clk) begin
    if (timed_reset) begin
      corrected_total <= 16'h0000;
      uncorrected_total <= 16'h0000;
      tag_parity_total <= 16'h0000;
    end
    else begin
      if (clear_corrected) begin
        corrected_total <= 16'(corrected_count);
      end
      else if (corrected_sum[16]) begin
        corrected_total <= 16'hFFFF;
      end
      else begin
        corrected_total <= corrected_sum[15:0];
      end

      if (clear_uncorrected) begin
        uncorrected_total <= 16'(uncorrected_count);
      end
      else if (uncorrected_sum[16]) begin
        uncorrected_total <= 16'hFFFF;
      end
      else begin
        uncorrected_total <= uncorrected_sum[15:0];
      end

      if (clear_tag_parity) begin
        tag_parity_total <= 16'(tag_parity_count);
      end
      else if (tag_parity_sum[16]) begin
        tag_parity_total <= 16'hFFFF;
      end
      else begin
        tag_parity_total <= tag_parity_sum[15:0];
      end
    end
  end

  // ======================================================================
  // Sticky error bits
  // ======================================================================
  logic [2:0] sticky;
  logic [2:0] error_seen;

  assign error_seen = {|tag_parity_count, |uncorrected_count, |corrected_count};

  // New events win over a clearing write
  always_ff @(posedge clk) begin
    if (timed_reset) begin
      sticky <= 3'b000;
    end
    else if (write_sticky) begin
      sticky <= (sticky & ~write_bits) | error_seen;
    end
    else begin
      sticky <= sticky | error_seen;
    end
  end

  // ======================================================================
  // Error injection
  // ======================================================================
  // A write that arms wins over a used pulse in the same cycle
  always_ff @(posedge clk) begin
    if (timed_reset) begin
      inject_data_arm <= 1'b0;
      inject_double <= 1'b0;
      inject_word <= 3'd0;
      inject_tag_arm <= 1'b0;
    end
    else if (write_inject) begin
      inject_data_arm <= write_bits[0];
      inject_double <= write_bits[1];
      inject_word <= write_column;
      inject_tag_arm <= write_tag_arm;
    end
    else begin
      if (inject_data_used) begin
        inject_data_arm <= 1'b0;
      end
      if (inject_tag_used) begin
        inject_tag_arm <= 1'b0;
      end
    end
  end

  // ======================================================================
  // Read data
  // ======================================================================
  logic [15:0] register_value;

  always_comb begin
    case (word_index)
      WORD_ECC_CORR:   register_value = corrected_total;
      WORD_ECC_UNCORR: register_value = uncorrected_total;
      WORD_TAG_PARITY: register_value = tag_parity_total;
      WORD_ERR_STICKY: register_value = {13'd0, sticky};
      WORD_INJECT:     register_value = {7'd0, inject_tag_arm, 1'b0, inject_word, 2'b00, inject_double, inject_data_arm};
      default:         register_value = 16'h0000;
    endcase
  end

  // Held with the acknowledge, so it takes no reset
  always_ff @(posedge clk) begin
    if (capture) begin
      read_data <= register_value;
    end
  end

endmodule

// ----------------------------------------------------------------------
// scan_shift_tb.sv  Shifts a pattern through every scan chain
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int    CHAINS       = 9;
  localparam int    MAX_CYCLES   = 8192;
  localparam real   SHIFT_PERIOD = 10.0;

  // ----------------------------------------------------------------------
  // Ports of the block
  // ----------------------------------------------------------------------

  logic         core_clk;
  logic         core_rst_n;
  logic         apb_pclk;
  logic         apb_presetn;

  logic         south_req_valid;
  logic         south_req_ready;
  logic         south_req_read;
  logic [47:0]  south_req_addr;
  logic [63:0]  south_req_operand;
  logic [3:0]   south_req_op;
  logic [3:0]   south_req_tag;
  logic         south_rsp_valid;
  logic [3:0]   south_rsp_tag;
  logic [511:0] south_rsp_line;
  logic [7:0]   south_rsp_poison;
  logic         south_link_up;

  logic         north_link_up;
  logic         north_msg_valid;
  logic [1:0]   north_msg_type;
  logic [41:0]  north_msg_addr;
  logic [3:0]   north_msg_op;
  logic         north_msg_snap;
  logic [511:0] north_msg_line;
  logic [7:0]   north_msg_poison;
  logic         north_credit;
  logic         north_home_valid;
  logic         north_home_snap;
  logic         north_home_included;
  logic [511:0] north_home_line;
  logic         north_probe_valid;
  logic         north_probe_ready;
  logic [41:0]  north_probe_addr;

  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         test_mode;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  amo dut (.*);

  // ----------------------------------------------------------------------
  // Pattern and samples
  // ----------------------------------------------------------------------

  int          cycles;
  logic [31:0] lfsr;
  logic [8:0]  pattern [MAX_CYCLES];
  logic [8:0]  sample  [MAX_CYCLES];
  int          failures;
  int          length;
  int          errors;
  int          first_error;
  logic        expected;

  initial begin
    if (!$value$plusargs("shift_cycles=%d", cycles))
      cycles = 3072;
    if (cycles > MAX_CYCLES)
      $fatal(1, "shift_cycles %0d exceeds %0d", cycles, MAX_CYCLES);

    // Pseudo-random bits, a different stream for each chain
    lfsr = 32'h1ACE_B00C;
    for (int c = 0; c < cycles; c++) begin
      for (int i = 0; i < CHAINS; i++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[c][i] = lfsr[0];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------

  // Both domains shift on one tester clock. Inputs change and scan_out is
  // sampled at the falling edge, halfway between shift edges.
  initial begin
    core_clk            = 1'b0;
    apb_pclk            = 1'b0;
    core_rst_n          = 1'b1;
    apb_presetn         = 1'b1;
    test_mode           = 1'b1;
    scan_en             = 1'b1;
    scan_in             = '0;
    south_req_valid     = 1'b0;
    south_req_read      = 1'b0;
    south_req_addr      = '0;
    south_req_operand   = '0;
    south_req_op        = '0;
    south_req_tag       = '0;
    north_credit        = 1'b0;
    north_home_valid    = 1'b0;
    north_home_snap     = 1'b0;
    north_home_included = 1'b0;
    north_home_line     = '0;
    north_probe_valid   = 1'b0;
    north_probe_addr    = '0;
    apb_paddr           = '0;
    apb_psel            = 1'b0;
    apb_penable         = 1'b0;
    apb_pwrite          = 1'b0;
    apb_pwdata          = '0;

    #(SHIFT_PERIOD / 2.0);
    for (int c = 0; c < cycles; c++) begin
      sample[c] = scan_out;
      scan_in   = pattern[c];
      #(SHIFT_PERIOD / 2.0);
      core_clk = 1'b1;
      apb_pclk = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      core_clk = 1'b0;
      apb_pclk = 1'b0;
    end

    // ----------------------------------------------------------------------
    // Compare
    // ----------------------------------------------------------------------

    // Every flop starts unknown, so the first known bit at scan_out gives the
    // chain length. Each SDFH flop inverts, so the pattern comes out inverted
    // behind a chain of odd length.
    failures = 0;
    for (int i = 0; i < CHAINS; i++) begin
      length = -1;
      for (int c = 0; c < cycles && length < 0; c++)
        if (!$isunknown(sample[c][i]))
          length = c;
      if (length <= 0) begin
        $display("chain %0d  no known bit at scan_out[%0d] in %0d cycles", i, i, cycles);
        failures++;
        continue;
      end

      errors      = 0;
      first_error = -1;
      for (int c = length; c < cycles; c++) begin
        expected = pattern[c - length][i] ^ length[0];
        if (sample[c][i] !== expected) begin
          if (errors == 0)
            first_error = c;
          errors++;
        end
      end
      if (errors > 0) begin
        $display("chain %0d  length %0d  %0d of %0d bits wrong, first at cycle %0d",
                 i, length, errors, cycles - length, first_error);
        failures++;
      end else begin
        $display("chain %0d  length %0d  %0d bits checked  %s",
                 i, length, cycles - length, length[0] ? "inverted" : "true");
      end
    end

    if (failures > 0)
      $display("SCAN FAIL %0d chains", failures);
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule

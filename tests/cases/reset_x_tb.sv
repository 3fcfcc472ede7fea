// ----------------------------------------------------------------------
// reset_x_tb.sv  Control outputs known after both resets
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD  = 1.176;
  localparam real APB_PERIOD   = 5.0;
  localparam int  RESET_CYCLES = 16;
  localparam int  RUN_CYCLES   = 800;
  localparam int  ID_ADDRESS   = 12'h000;
  localparam int  ECC_ADDRESS  = 12'h010;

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
  // Clocks and inputs
  // ----------------------------------------------------------------------

  // Data inputs stay unknown while their valid is low, so that no control
  // output can owe its value to data that the ports do not qualify.
  initial begin
    core_clk            = 1'b0;
    apb_pclk            = 1'b0;
    core_rst_n          = 1'b1;
    apb_presetn         = 1'b1;
    test_mode           = 1'b0;
    scan_en             = 1'b0;
    scan_in             = 'x;
    south_req_valid     = 1'b0;
    south_req_read      = 1'bx;
    south_req_addr      = 'x;
    south_req_operand   = 'x;
    south_req_op        = 'x;
    south_req_tag       = 'x;
    north_credit        = 1'b0;
    north_home_valid    = 1'b0;
    north_home_snap     = 1'bx;
    north_home_included = 1'bx;
    north_home_line     = 'x;
    north_probe_valid   = 1'b0;
    north_probe_addr    = 'x;
    apb_paddr           = 'x;
    apb_psel            = 1'b0;
    apb_penable         = 1'b0;
    apb_pwrite          = 1'bx;
    apb_pwdata          = 'x;
  end

  initial begin
    #(CORE_PERIOD / 2.0);
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(1.3);
    forever #(APB_PERIOD / 2.0) apb_pclk = ~apb_pclk;
  end

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  bit core_checking;
  bit apb_checking;
  int failures;

  task automatic expect_known(string name, logic value);
    if ($isunknown(value)) begin
      if (failures < 20)
        $display("RESET FAIL %.3f ns: %s is %b", $realtime, name, value);
      failures++;
    end
  endtask

  always @(posedge core_clk) begin
    if (core_checking) begin
      expect_known("south_req_ready", south_req_ready);
      expect_known("south_rsp_valid", south_rsp_valid);
      expect_known("south_link_up", south_link_up);
      expect_known("north_link_up", north_link_up);
      expect_known("north_msg_valid", north_msg_valid);
      expect_known("north_probe_ready", north_probe_ready);
    end
  end

  always @(posedge apb_pclk) begin
    if (apb_checking) begin
      expect_known("apb_pready", apb_pready);
      expect_known("apb_pslverr", apb_pslverr);
    end
  end

  // ----------------------------------------------------------------------
  // APB read
  // ----------------------------------------------------------------------

  task automatic apb_read(logic [11:0] address);
    int waits;
    @(negedge apb_pclk);
    apb_psel  = 1'b1;
    apb_paddr = address;
    apb_pwrite = 1'b0;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge apb_pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 64);
    if (apb_pready !== 1'b1) begin
      $display("RESET FAIL APB read of %h not answered in 64 cycles", address);
      failures++;
    end
    $display("APB read %h: prdata %h pslverr %b", address, apb_prdata, apb_pslverr);
    @(negedge apb_pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_paddr   = 'x;
    apb_pwrite  = 1'bx;
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  // Checking starts in reset, once each domain has seen RESET_CYCLES edges
  // of its clock, and runs through the tag initialisation to the end.
  initial begin
    #(2.0);
    if (!$test$plusargs("skip_core_reset"))
      core_rst_n = 1'b0;
    apb_presetn = 1'b0;

    repeat (RESET_CYCLES) @(posedge apb_pclk);
    #(0.2);
    core_checking = 1'b1;
    apb_checking  = 1'b1;
    #(0.9);
    apb_presetn = 1'b1;
    @(posedge core_clk);
    #(CORE_PERIOD * 0.3);
    core_rst_n = 1'b1;

    repeat (RUN_CYCLES / 2) @(posedge core_clk);
    apb_read(ID_ADDRESS);
    apb_read(ECC_ADDRESS);
    repeat (RUN_CYCLES / 2) @(posedge core_clk);

    // The initialisation must have ended inside the run
    if (south_link_up !== 1'b1 || north_link_up !== 1'b1) begin
      $display("RESET FAIL links not up after %0d cycles: south %b north %b", RUN_CYCLES, south_link_up, north_link_up);
      failures++;
    end

    if (failures > 0)
      $display("RESET FAIL %0d unknown samples", failures);
    else
      $display("RESET PASS");
    $finish;
  end

endmodule

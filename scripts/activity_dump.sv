// ----------------------------------------------------------------------
// activity_dump.sv  Value changes at the block's own nets
// ----------------------------------------------------------------------

module activity_dump;

  string file;

  // Depth 1 keeps the nets of the block and leaves out the inside of its
  // cells, whose activity the timer derives from their pins.
  initial begin
    if (!$value$plusargs("activity_vcd=%s", file))
      $fatal(1, "activity_dump needs +activity_vcd=FILE");
    $dumpfile(file);
    $dumpvars(1, amo_tb.dut);
  end

endmodule

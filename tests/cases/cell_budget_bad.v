// ----------------------------------------------------------------------
// cell_budget_bad.v  Netlist with a cell connected by position
// ----------------------------------------------------------------------

module amo (south_req_valid, south_req_ready);
  input south_req_valid;
  output south_req_ready;
  wire _00001_;

  INVx1_ASAP7_75t_R _00002_ (.A(south_req_valid), .Y(_00001_));
  INVx1_ASAP7_75t_R _00003_ (_00001_, south_req_ready);
endmodule

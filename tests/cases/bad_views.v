// ----------------------------------------------------------------------
// bad_views.v  Netlist of the small view check block
// ----------------------------------------------------------------------

module amo (core_clk,
    south_req_ready,
    south_req_valid,
    south_req_tag);
 input core_clk;
 output south_req_ready;
 input south_req_valid;
 input [1:0] south_req_tag;

 wire tag_match;
 wire ready_n;

 AND3x1_ASAP7_75t_R match (.A(south_req_tag[0]),
    .B(south_req_tag[1]),
    .C(south_req_valid),
    .Y(tag_match));
 DFFHQNx1_ASAP7_75t_R ready_reg (.CLK(core_clk),
    .D(tag_match),
    .QN(ready_n));
 INVx1_ASAP7_75t_R ready_buf (.A(ready_n),
    .Y(south_req_ready));
endmodule

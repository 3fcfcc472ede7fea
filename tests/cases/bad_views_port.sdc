# ----------------------------------------------------------------------
# bad_views_port.sdc  Constraints of the small block, one port misnamed
# ----------------------------------------------------------------------
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_input_delay  470 -clock core_clk [get_ports {south_req_valid south_req_tag[*]}]
set_output_delay 470 -clock core_clk [get_ports south_req_ack]

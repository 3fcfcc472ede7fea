# ----------------------------------------------------------------------
# eco_netlist.tcl  Netlist change of the ECO, sourced by flow/eco_place.tcl
# ----------------------------------------------------------------------

# laypnr pairs registers, macros and ports by name, proves which nets of the
# database still carry the new netlist's signals, keeps the cells that drive
# them, and builds only the cones that differ. New cells stand near their
# pins, not yet legal.
update_netlist $::eco_netlist

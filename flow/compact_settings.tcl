# ----------------------------------------------------------------------
# compact_settings.tcl  Layout settings of the compact derivative
# ----------------------------------------------------------------------
# Sourced at the end of settings.tcl, so only values that differ stand here.

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# The outline comes from the area goal, and the utilisation is what the
# synthesized cells and the macros give in it.
set outline_file        flow/compact_outline.tcl
set die_area_goal       28872
set aspect_range        {1.5 1.7}
set target_aspect       1.5
set target_utilisation  68.0

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Five channels share what the macro row leaves of the core width
set macro_channel       7.8
set minimum_channel     7.5

# The south band carries only the port buffers of the south edge, and the
# north band the home and outbound registers of the word columns. The middle
# band gets the rest of the height.
set north_band          8.64
set south_band          2.16

# Placed cell area over free area by band, in %, that the floorplan check holds
set band_density(north)    65
set band_density(middle)   65
set band_density(south)    40
set band_density(channels) 25

# ----------------------------------------------------------------------
# Spare-cell field
# ----------------------------------------------------------------------

# Every row site lies within this distance of a group's centre, along x
# and y as a wire runs, in um
set spare_reach         28.0

# Logic of a group, each the smallest master that synthesis may use, in the
# flavour of the logic around it, and its tie cell and scan flops
set spare_logic         {INVx1 2 NAND2x1 2 NOR2x1 2 AOI22x1 1 OAI22x1 1 XOR2x1 1 BUFx2 1}
set spare_tie           TIELOx1
set spare_flops         2

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

# The grade's routed hold margin, which covers the field's extraction
set routed_hold_margin  4
set routed_hold_floor   $routed_hold_margin

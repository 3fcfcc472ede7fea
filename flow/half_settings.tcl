# ----------------------------------------------------------------------
# half_settings.tcl  Layout settings of the half derivative
# ----------------------------------------------------------------------
# Sourced at the end of settings.tcl, so only values that differ stand here.

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------

# Half-depth macros, 128 words of 64 bits, in place of the 256-word ones
set macro_master        fakeram7_128x64
set macro_lef           $lef_dir/$macro_master.lef
foreach corner [array names corner_libs] {
    set corner_libs($corner) [lreplace $corner_libs($corner) end end $lib_dir/$macro_master.lib]
}
set slow_libs $corner_libs(slow)

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# The outline is set by the macro rows and bands inside the area goal, and
# the utilisation is what the synthesized cells and the macros give in it.
set outline_file        flow/half_outline.tcl
set die_area_goal       20932
set aspect_range        {2.0 2.3}
set target_aspect       2.1
set target_utilisation  60.5

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# Five channels share what the macro row leaves of the core width
set macro_channel       7.8
set minimum_channel     7.5

# As in the compact derivative: the south band carries the port buffers of
# the south edge, the north band the home and outbound registers of the
# word columns, and the middle band the rest.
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

set spare_reach         28.0
set spare_logic         {INVx1 2 NAND2x1 2 NOR2x1 2 AOI22x1 1 OAI22x1 1 XOR2x1 1 BUFx2 1}
set spare_tie           TIELOx1
set spare_flops         2

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

set routed_hold_margin  4
set routed_hold_floor   $routed_hold_margin

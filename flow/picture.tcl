# ----------------------------------------------------------------------
# picture.tcl  Picture of the amo block at a stage
# ----------------------------------------------------------------------

source flow/settings.tcl

set stage $::env(PICTURE_STAGE)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def build/$stage/$design.def

# The supply mesh would cover the cells, so it is left out.
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    build/$stage/$design.png

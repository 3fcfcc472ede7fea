# ----------------------------------------------------------------------
# clock_tree.tcl  Clock tree build, sourced by flow/clock_tree.tcl
# ----------------------------------------------------------------------

# laypnr's tree builder spends skew on data paths unless -max_skew bounds it.
# -no_timing keeps it from looking at them at all, since the plan takes no
# useful skew, for the macros least of all.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_tree_skew -no_timing

# ----------------------------------------------------------------------
# libraries.tcl  Slow-corner Liberty files of synthesis and equivalence
# ----------------------------------------------------------------------
# Kit cells of every threshold flavour first (they set ps and fF), the
# SRAM macro last, fakeram_256x64 unless MACRO_MASTER names another.

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
    lappend libraries \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
set macro_master fakeram_256x64
if {[info exists ::env(MACRO_MASTER)]} {
    set macro_master $::env(MACRO_MASTER)
}
lappend libraries $lib_dir/$macro_master.lib

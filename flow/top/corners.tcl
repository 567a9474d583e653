# CORNERS
# The stage names its corners in timing_corners before this file is read. Each corner takes the kit's
# libraries and the views of the partition and the PLL at that corner.
define_corners {*}$timing_corners
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
set corner_libs [dict create ss [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] \
    tt $::env(TYPICAL_LIB_FILES) ff $::env(FAST_LIB_FILES)]
foreach corner $timing_corners {
    foreach lib [dict get $corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}
set_dont_use $::env(DONT_USE_CELLS)

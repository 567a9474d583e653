# SLOW AND FAST CORNERS
# Setup is repaired at SS and hold at SS and FF, so the later stages load both corners. The SRAMs
# have one view, which serves both.
define_corners ss ff
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner ss $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner ff $lib
}
set_dont_use $::env(DONT_USE_CELLS)

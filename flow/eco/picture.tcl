read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# REGION
# The box around the cells that PICTURE_CELLS names, with every layer up to M7 shown and those cells selected.
set block [ord::get_db_block]
set cells [lmap inst [$block getInsts] { expr {[string match $::env(PICTURE_CELLS) [$inst getName]] ? $inst : [continue]} }]
# The viewer stays open after an error, so a failure exits by hand.
if {![llength $cells] || [llength $cells] > 100} {
    puts "picture: [llength $cells] cells match $::env(PICTURE_CELLS)"
    exit 1
}
set margin [ord::microns_to_dbu $::env(PICTURE_MARGIN_UM)]
set boxes [lmap inst $cells { $inst getBBox }]
set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] + $margin}]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Layers/V8" visible false
foreach inst $cells {
    gui::select Inst [$inst getName] "" "" 0 0
}
set area [lmap value [list $x0 $y0 $x1 $y1] { ord::dbu_to_microns $value }]
puts "picture: [llength $cells] cells, area $area um"
save_image -area $area -width 900 $::env(PICTURE_FILE)
exit

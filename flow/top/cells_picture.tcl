read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# REGION
# The box around the cells that PICTURE_CELLS names, with every layer up to M7 shown and those cells selected.
# PICTURE_WITHIN (x0 y0 x1 y1 in um) keeps only the cells whose origin lies inside it.
set block [ord::get_db_block]
set cells [lmap inst [$block getInsts] { expr {[string match $::env(PICTURE_CELLS) [$inst getName]] ? $inst : [continue]} }]
if {[info exists ::env(PICTURE_WITHIN)] && $::env(PICTURE_WITHIN) ne ""} {
    lassign [lmap value $::env(PICTURE_WITHIN) { ord::microns_to_dbu $value }] low_x low_y high_x high_y
    set cells [lmap inst $cells {
        lassign [$inst getLocation] x y
        expr {$x >= $low_x && $x < $high_x && $y >= $low_y && $y < $high_y ? $inst : [continue]}
    }]
}
set limit [expr {[info exists ::env(PICTURE_LIMIT)] ? $::env(PICTURE_LIMIT) : 100}]
# The viewer stays open after an error, so a failure exits by hand.
if {![llength $cells] || [llength $cells] > $limit} {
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
# A tall box is drawn at most 1200 pixels high.
set width [expr {min(900, int(1200.0 * ($x1 - $x0) / ($y1 - $y0)))}]
save_image -area $area -width $width $::env(PICTURE_FILE)
exit

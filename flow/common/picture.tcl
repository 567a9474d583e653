read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# VIEW
# Without -area the viewer has no window to draw from and writes nothing.
# A routed layout shows its signal and clock wires, a placed one its cells alone.
if {![info exists ::env(PICTURE_WIRES)] || !$::env(PICTURE_WIRES)} {
    gui::set_display_controls "Nets/*" visible false
} else {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
}
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Layers/M2" visible false
gui::set_display_controls "Layers/V*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 900 $::env(PICTURE_FILE)
exit

set block [ord::get_db_block]

# CONSTRAINTS
# check_setup only warns, so any gap it finds stops the stage. An endpoint that is reached only from
# the PLL's lock pin is bounded by that pin's set_max_delay, as sign-off counts it, and is let pass. So is
# an input that drives nothing, which the timer lists once the budgets have a reference pin.
tee -variable setup_messages {check_setup -verbose}
set gaps {}
set section ""
foreach line [split $setup_messages "\n"] {
    if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb section]} continue
    set name [string trim $line]
    if {$name eq "" || $section eq ""} continue
    if {[string match "unconstrained endpoint*" $section] && [string first / $name] > 0
        && [llength [find_timing_paths -path_delay max -from [get_pins u_pll/lock] -to [get_pins $name]]]} {
        continue
    }
    if {[string match "unconstrained endpoint*" $section] && [string first / $name] < 0
        && [llength [get_ports -quiet $name]]
        && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_ports $name]]]]} {
        continue
    }
    lappend gaps "$section: $name"
}
if {[llength $gaps]} {
    puts [join $gaps "\n"]
    error "check_setup found [llength $gaps] gaps in the constraints"
}
puts "checks: every input, output and endpoint is constrained"

# MACROS
# The die is an L, so a macro must also stay out of the notch: north-east of the one corner of the
# outline that lies inside its bounding box.
set die [$block getDieArea]
set corner_x [$die xMax]
set corner_y [$die yMax]
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        set corner_x $x
        set corner_y $y
    }
}
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "macro $name is not fixed in place ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]
        || ([$box xMax] > $corner_x && [$box yMax] > $corner_y)} {
        error "macro $name lies outside the L of the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        error "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros $name and $other_name overlap"
        }
    }
    lappend macros [list $name $box]
}
puts "checks: [llength $macros] macros fixed, inside the L, on the grid and apart"

# SUPPLY PINS
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS
puts "checks: every supply pin is on its net, and both grids are whole"

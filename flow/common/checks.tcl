set block [ord::get_db_block]

# UNCONSTRAINED ENDPOINTS
# check_setup only warns, so any line it prints stops the stage.
tee -variable setup_messages {check_setup -verbose}
if {[string trim $setup_messages] ne ""} {
    error "check_setup found gaps in the constraints"
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "macro $name is not fixed in place ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name lies outside the core"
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
puts "checks: [llength $macros] macros placed, fixed, inside the core and apart"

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

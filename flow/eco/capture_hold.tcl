set top_flow $::env(ECO_TOP_FLOW)
set timing_corners {ss tt ff}
source $top_flow/corners.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
source $top_flow/constraints.tcl
source $top_flow/settings.tcl
set_propagated_clock [all_clocks]
foreach corner $timing_corners {
    read_spef -corner $corner $::env(CAPTURE_SPEF)
}
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
lassign [split $place(signal_layers) -] bottom_layer top_layer
set block [ord::get_db_block]
set tech_db [[ord::get_db] getTech]
set reports $::env(REPORTS_DIR)

proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}
set before [cell_states $block]

# FUNCTIONAL ROOM
# The worst functional setup slack of each clock and through each input pin, at each corner.
set room {}
set wns {}
set pin_clock {}
foreach corner {ss tt ff} {
    set channel [open [string map [list CORNER $corner] $::env(CAPTURE_ROOM)]]
    foreach line [split [read $channel] \n] {
        switch [lindex $line 0] {
            wns { dict set wns $corner [lindex $line 1] [lindex $line 2] }
            pin {
                lassign $line kind pin slack domain
                dict set room $corner $pin $slack
                dict set pin_clock $pin $domain
            }
        }
    }
    close $channel
}
puts "capture hold: functional room of [dict size [dict get $room ss]] pins read"

# HOLD IN CAPTURE
# With the legs in place the trees meet within a few tens of ps, and what remains is within the derates of
# the uncommon clock paths, or is the derate of a port's reference register. Each path whose capture hold
# slack at some corner lies within the margin gets, at once, the chain of delay cells that covers its deficit
# at every corner with the cells' least delays: hold buffers and BUFx2, in the mix that costs functional
# setup least. The chain goes in front of the path's last input pin whose functional setup slack, less all
# padding there at the cells' greatest delays, stays at least CAPTURE_ROOM_PS at every corner and above the
# worst slack of the endpoint's clock at SS, so that no functional setup figure moves. A path whose whole chain fits
# nowhere gets none, since a part of it would spend functional slack and close nothing. It stays as it is
# and is reported. Later rounds take what the estimates left.
set margin $::env(CAPTURE_HOLD_MARGIN_PS)
set room_floor $::env(CAPTURE_ROOM_PS)
set hold_cell $::env(CAPTURE_HOLD_BUFFER)
set fine_cell $::env(CAPTURE_FINE_BUFFER)
set corners {ss tt ff}
# Each cell's greatest delay (late derate, slower edge) and least delay (early derate, faster edge) at SS,
# TT and FF, for the functional room and for the capture deficit.
proc corner_table {values} {
    global corners
    return [dict create {*}[concat {*}[lmap corner $corners value $values { list $corner $value }]]]
}
set late_delay [dict create $hold_cell [corner_table $::env(CAPTURE_HOLD_BUFFER_PS)] $fine_cell [corner_table $::env(CAPTURE_FINE_BUFFER_PS)]]
set early_delay [dict create $hold_cell [corner_table $::env(CAPTURE_HOLD_BUFFER_MIN_PS)] $fine_cell [corner_table $::env(CAPTURE_FINE_BUFFER_MIN_PS)]]
# The kit's hold buffers are on the layout's dont-use list, which the platform sets for synthesis and repair.
# Here they are chosen by name for their delay.
unset_dont_use $hold_cell

proc has_room {pin domain cells} {
    global room wns room_floor late_delay corners
    foreach corner $corners {
        set padding 0
        foreach cell $cells {
            set padding [expr {$padding + [dict get $late_delay $cell $corner]}]
        }
        if {![dict exists $room $corner $pin]} { return 0 }
        set slack [dict get $room $corner $pin]
        if {$slack eq "none"} continue
        # The figures are the clocks' worst setup slack at SS. A pin below its clock's worst slack lies on a
        # crossing, whose bound puts it in a path group of its own.
        set floor $room_floor
        if {$corner eq "ss" && $domain ne "-" && [dict exists $wns $corner $domain] && $slack >= [dict get $wns $corner $domain]} {
            set floor [expr {max($floor, [dict get $wns $corner $domain] + 1)}]
        }
        if {$slack - $padding < $floor} { return 0 }
    }
    return 1
}

# The cells whose least delays cover the deficit (margin less slack) at every corner, at the least greatest
# delay at SS, which is what the chain takes from functional setup.
proc chain_for {deficits} {
    global hold_cell fine_cell early_delay late_delay corners
    set best {}
    set cheapest -1
    for {set holds 0} {$holds <= 6} {incr holds} {
        set fines 0
        foreach corner $corners {
            set rest [expr {[dict get $deficits $corner] - $holds * [dict get $early_delay $hold_cell $corner]}]
            if {$rest > 0} {
                set fines [expr {max($fines, int(ceil($rest / double([dict get $early_delay $fine_cell $corner]))))}]
            }
        }
        set cost [expr {$holds * [dict get $late_delay $hold_cell ss] + $fines * [dict get $late_delay $fine_cell ss]}]
        if {$cheapest < 0 || $cost < $cheapest} {
            set cheapest $cost
            set best [concat [lrepeat $holds $hold_cell] [lrepeat $fines $fine_cell]]
        }
    }
    return $best
}

set hold_buffers 0
set padded {}
set refused {}
for {set round 1} {$round <= $::env(CAPTURE_HOLD_ROUNDS)} {incr round} {
    set chosen {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
        set end [get_property $path endpoint]
        if {[get_property $end is_port]} continue
        set end_name [get_full_name $end]
        set domain [expr {[dict exists $pin_clock $end_name] ? [dict get $pin_clock $end_name] : "-"}]
        set deficits {}
        foreach corner $corners {
            set worst [lindex [find_timing_paths -to $end -path_delay min -corner $corner -group_path_count 1] 0]
            dict set deficits $corner [expr {$worst eq "" ? 0 : max(0, $margin - [get_property $worst slack])}]
        }
        set chain [chain_for $deficits]
        if {![llength $chain]} continue
        set spot ""
        foreach point [lreverse [lrange [get_property $path points] 1 end]] {
            set name [get_full_name [get_property $point pin]]
            if {![dict exists $pin_clock $name]} continue
            set cells [concat [expr {[dict exists $padded $name] ? [dict get $padded $name] : {}}] $chain]
            if {[has_room $name $domain $cells]} {
                set spot $name
                break
            }
        }
        if {$spot eq ""} {
            dict set refused $end_name [format "no pin with room for %d cells, functional setup slack %s ps at the endpoint, %.1f ps in capture, from %s" \
                [llength $chain] [expr {[dict exists $room ss $end_name] ? [dict get $room ss $end_name] : "unknown"}] \
                [get_property $path slack] [get_full_name [get_property $path startpoint]]]
            continue
        }
        dict unset refused $end_name
        if {[dict exists $chosen $spot]} continue
        dict set chosen $spot $chain
    }
    if {![dict size $chosen]} break
    set count 0
    dict for {name chain} $chosen {
        foreach cell $chain {
            set pin [get_pins $name]
            set index [incr hold_buffers]
            insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
                -buffer_cell $cell -buffer_name capture_hold_$index -net_name capture_hold_net_$index
            dict lappend padded $name $cell
            incr count
        }
    }
    puts "capture hold: round $round, [dict size $chosen] pins padded with $count cells"
}
foreach {name reason} $refused {
    puts "capture hold: not padded $name: $reason"
}

# PLACEMENT
# As for the legs, only the fill near each new cell gives way, every other cell is held fixed while the cells
# are legalized, and the fill that they do not cover is put back as it was. Places are binned by the reach,
# so that each fill cell is compared with the new cells near it only.
set new_cells [lmap inst [$block getInsts] { expr {[string match capture_hold_* [$inst getName]] ? $inst : [continue]} }]
set reach [ord::microns_to_dbu $::env(ECO_REACH_UM)]
set near_bins {}
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    dict set near_bins [expr {$x / $reach}],[expr {$y / $reach}] 1
}
proc near_new {x y} {
    global near_bins reach
    set column [expr {$x / $reach}]
    set row [expr {$y / $reach}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            if {[dict exists $near_bins [expr {$column + $dx}],[expr {$row + $dy}]]} { return 1 }
        }
    }
    return 0
}
set fill_taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lassign [$inst getLocation] x y
    if {![near_new $x $y]} continue
    lappend fill_taken [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
}
puts "capture hold: [llength $fill_taken] fill cells lifted near [llength $new_cells] new cells"

set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
# A cell that lands in a placement region joins the region's group, since the legalizer keeps every other
# cell out of the region.
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                [lindex [$region getGroups] 0] addInst $inst
            }
        }
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# FILL BACK
set cell_bins {}
foreach inst $new_cells {
    set box [$inst getBBox]
    for {set column [expr {[$box xMin] / $reach}]} {$column <= [$box xMax] / $reach} {incr column} {
        for {set row [expr {[$box yMin] / $reach}]} {$row <= [$box yMax] / $reach} {incr row} {
            dict lappend cell_bins $column,$row $box
        }
    }
}
proc covered {box} {
    global cell_bins reach
    for {set column [expr {[$box xMin] / $reach}]} {$column <= [$box xMax] / $reach} {incr column} {
        for {set row [expr {[$box yMin] / $reach}]} {$row <= [$box yMax] / $reach} {incr row} {
            if {![dict exists $cell_bins $column,$row]} continue
            foreach other [dict get $cell_bins $column,$row] {
                if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
                    return 1
                }
            }
        }
    }
    return 0
}
set tech [ord::get_db]
set fill_removed 0
set fill_back 0
foreach fill $fill_taken {
    lassign $fill name master location orient status
    set inst [odb::dbInst_create $block [$tech findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    if {[covered [$inst getBBox]]} {
        odb::dbInst_destroy $inst
        incr fill_removed
    } else {
        $inst setPlacementStatus $status
        incr fill_back
    }
}
filler_placement -prefix CAPTURE_HOLD_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts "capture hold: $fill_removed fill cells removed under the new cells, $fill_back put back"

# TOUCHED NETS
set touched {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -start_incremental
set report $reports/capture_hold_congestion.rpt
file delete $report
global_route -end_incremental -congestion_report_file $report
# The report also lists edges that only pass the adjusted capacity, with free tracks left. Only usage over
# the capacity stops the stage.
set overflow 0
if {[file exists $report]} {
    set channel [open $report]
    foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $channel]] {
        if {$usage > $capacity} { incr overflow }
    }
    close $channel
}
if {$overflow} {
    error "capture hold: global route overflows on $overflow edges, see $report"
}

# ROUTE
detailed_route -output_drc $reports/capture_hold_route.drc -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
check_antennas -report_file $reports/capture_hold_antenna.rpt
set channel [open $reports/capture_hold_route.drc]
set marked [lsort -unique [lmap name [regexp -all -inline {net:\S+} [read $channel]] { string range $name 4 end }]]
close $channel
set marked_touched [lmap name $marked { expr {[dict exists $touched $name] ? $name : [continue]} }]

# CHANGES
set after [cell_states $block]
set cells_changed {}
dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] ne $state && ![string match *FILL* $name]} {
        lappend cells_changed $name
    }
}
set summary [open $reports/capture_hold.summary w]
puts $summary "hold_buffers $hold_buffers"
puts $summary "padded_pins [dict size $padded]"
foreach name [lsort [dict keys $padded]] {
    puts $summary "  padded $name [llength [dict get $padded $name]] [dict get $padded $name]"
}
set left 0
foreach {name reason} $refused {
    puts $summary "  not_padded $name $reason"
    incr left
}
puts $summary "not_padded_pins $left"
puts $summary "cells_changed [llength $cells_changed] ([lsort $cells_changed])"
puts $summary "touched_nets [dict size $touched]"
puts $summary "router_violations [detailed_route_num_drvs]"
puts $summary "router_violations_touched [llength $marked_touched]"
puts $summary "antenna_violations [ant::antenna_violation_count]"
close $summary
if {[llength $marked_touched]} {
    error "capture hold: router violations on touched nets $marked_touched, see $reports/capture_hold_route.drc"
}
if {[llength $cells_changed]} {
    error "capture hold: [llength $cells_changed] start cells moved or changed: [lrange $cells_changed 0 9]"
}

write_db $::env(ECO_RESULT).odb
write_def $::env(ECO_RESULT).def
write_verilog $::env(ECO_RESULT).v

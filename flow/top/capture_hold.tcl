set timing_corners {ss tt ff}
source [file dirname [info script]]/corners.tcl
read_db $::env(RESULTS_DIR)/5_2_scan_eco.odb
foreach corner $timing_corners {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_scan_eco.spef
}
set ::clock_tree_built 1
set ::env(SDC_FILE) $::env(CAPTURE_SDC_FILE)
source [file dirname [info script]]/constraints.tcl
source [file dirname [info script]]/settings.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
lassign [split $place(signal_layers) -] bottom_layer top_layer
set block [ord::get_db_block]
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
    set channel [open $::env(RESULTS_DIR)/5_3_room_$corner.txt]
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
# With the test clock legs in place the trees meet within a few tens of ps, and what remains is within the
# derates of the uncommon clock paths, or is the derate of a port's reference register. Each path whose
# capture hold slack at some corner lies within the margin gets, at once, the chain of delay cells that covers
# its deficit at every corner with the cells' least delays, in the mix of hold_cells that costs functional
# setup least. The chain goes in front of the path's last input pin whose functional setup slack, less all
# padding there at the cells' greatest delays, stays at least hold_room at every corner and above the worst
# slack of the endpoint's clock at SS, so that no functional setup figure moves. Where the chain for the
# margin fits nowhere, the shorter chain that only closes the miss is tried. A path whose whole chain fits
# nowhere gets none, since a part of it would spend functional slack and close nothing. It stays as it is and
# is reported. Later rounds take what the estimates left.
set margin $test_clock(hold_margin)
set room_floor $test_clock(hold_room)
set corners {ss tt ff}
lassign $test_clock(hold_cells) hold_cell hold_late hold_early fine_cell fine_late fine_early
# Each cell's greatest delay (late derate, slower edge) and least delay (early derate, faster edge) at SS,
# TT and FF, for the functional room and for the capture deficit.
proc corner_table {values} {
    global corners
    return [dict create {*}[concat {*}[lmap corner $corners value $values { list $corner $value }]]]
}
set late_delay [dict create $hold_cell [corner_table $hold_late] $fine_cell [corner_table $fine_late]]
set early_delay [dict create $hold_cell [corner_table $hold_early] $fine_cell [corner_table $fine_early]]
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

global_route -start_incremental
set hold_buffers 0
set padded {}
set refused {}
for {set round 1} {$round <= $test_clock(hold_rounds)} {incr round} {
    set chosen {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
        set end [get_property $path endpoint]
        set end_name [get_full_name $end]
        set domain [expr {[dict exists $pin_clock $end_name] ? [dict get $pin_clock $end_name] : "-"}]
        set slacks {}
        foreach corner $corners {
            set worst [lindex [find_timing_paths -to $end -path_delay min -corner $corner -group_path_count 1] 0]
            dict set slacks $corner [expr {$worst eq "" ? 1e9 : [get_property $worst slack]}]
        }
        # The chain aims at the margin, or, where that chain fits nowhere, at no miss.
        set spot ""
        foreach aim [list $margin 0] {
            set chain [chain_for [dict map {corner slack} $slacks { expr {max(0, $aim - $slack)} }]]
            if {![llength $chain]} break
            foreach point [lreverse [lrange [get_property $path points] 1 end]] {
                set name [get_full_name [get_property $point pin]]
                if {![dict exists $pin_clock $name]} continue
                # The port buffers are kept as they are, so no chain goes in front of one.
                if {[[$block findInst [get_full_name [get_property [get_property $point pin] instance]]] isDoNotTouch]} continue
                set cells [concat [expr {[dict exists $padded $name] ? [dict get $padded $name] : {}}] $chain]
                if {[has_room $name $domain $cells]} {
                    set spot $name
                    break
                }
            }
            if {$spot ne ""} break
        }
        if {![llength $chain]} continue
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
# Every other cell is held fixed while the new cells are legalized. A cell that lands in a placement region
# joins the region's group, since the legalizer keeps every other cell out of the region.
set new_cells [lmap inst [$block getInsts] { expr {[string match capture_hold_* [$inst getName]] ? $inst : [continue]} }]
set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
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
global_connect
check_placement -verbose
puts "capture hold: [llength $new_cells] cells placed"

# TOUCHED NETS
# Every net on a cell that is new, or that legalization moved, loses its wires, so that the router draws it
# again.
set after [cell_states $block]
set cells_changed {}
set moved_most 0
dict for {name state} $after {
    if {![dict exists $before $name]} continue
    set old [dict get $before $name]
    if {$old eq $state} continue
    lappend cells_changed $name
    lassign [lindex $old 1] x0 y0
    lassign [lindex $state 1] x1 y1
    set moved_most [expr {max($moved_most, abs($x1 - $x0) + abs($y1 - $y0))}]
}
set touched {}
foreach name [concat [lmap inst $new_cells { $inst getName }] $cells_changed] {
    foreach iterm [[$block findInst $name] getITerms] {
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

# SUMMARY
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
puts $summary [format "cells_moved %d, at most %.3f um" [llength $cells_changed] [ord::dbu_to_microns $moved_most]]
puts $summary "touched_nets [dict size $touched]"
puts $summary "router_violations [detailed_route_num_drvs]"
puts $summary "router_violations_touched [llength $marked_touched]"
puts $summary "antenna_violations [ant::antenna_violation_count]"
close $summary
if {[llength $marked_touched]} {
    error "capture hold: router violations on touched nets $marked_touched, see $reports/capture_hold_route.drc"
}

write_db $::env(RESULTS_DIR)/5_3_capture_hold.odb
write_def $::env(RESULTS_DIR)/5_3_capture_hold.def

set top_flow $::env(ECO_TOP_FLOW)
set timing_corners {ss tt ff}
source $top_flow/corners.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
source $top_flow/constraints.tcl
source $top_flow/settings.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
lassign [split $place(signal_layers) -] bottom_layer top_layer
set block [ord::get_db_block]
set tech_db [[ord::get_db] getTech]
set reports $::env(REPORTS_DIR)

proc only {list what} {
    if {[llength $list] != 1} {
        error "capture legs: [llength $list] matches for $what, expected one"
    }
    return [lindex $list 0]
}

proc cell_named {pattern} {
    set cells [get_cells $pattern]
    return [[ord::get_db_block] findInst [get_full_name [only $cells "cell $pattern"]]]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "capture legs: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc um {value} {
    return [ord::microns_to_dbu $value]
}

proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}
set before [cell_states $block]

# LEGS
# In test mode the pclk and refclk muxes took test_clk straight from its port, so their trees clocked up to
# 1.1 ns ahead of the pix tree, which reaches its registers through the trunk. Each mux now takes its test
# clock from a tap of the trunk, through a line of stages that copy the trunk's own stage: the same buffer,
# the same wire rule and about the same wire length a stage. The leg then scales with the trunk between
# corners, where a line of cells alone would not. A leg is its trunk stage, whose output net is tapped, and
# the places of its cells in um, the first beside the tapped net. The first cell is a gate that passes the tap
# only in test mode, from the test_mode net of its mux's test input, so that in functional mode the mux's
# test input stays at 0 as before and no pix_clk edge reaches the pclk or refclk mux.
set legs {}
foreach domain {pclk refclk} {
    set upper [string toupper $domain]
    set mux [cell_named u_${domain}_mux.u_mux]
    set stage [cell_named $::env(CAPTURE_${upper}_TAP)]
    set places $::env(CAPTURE_${upper}_PLACES)
    if {[llength $places] < 2 || [llength $places] % 2} {
        error "capture legs: CAPTURE_${upper}_PLACES needs x y pairs"
    }
    set tap [pin_net $stage Y]
    set old [pin_net $mux B1]
    set enable [pin_net $mux B2]
    dict set legs $domain [list $mux $stage $tap $old $places $enable]
    puts "capture legs: $domain mux [$mux getName] takes [$old getName], tap [$tap getName] of [$stage getName] ([[$stage getMaster] getName])"
}

# The tap cell must sit beside the tapped net's wire, so that its branch is short and the trunk keeps its load.
proc wire_distance {net x y} {
    set best ""
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        set box [$shape getBox]
        set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
        set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
        set distance [ord::dbu_to_microns [expr {$dx + $dy}]]
        if {$best eq "" || $distance < $best} { set best $distance }
    }
    return $best
}

# QUIET NETS
# As in the first ECO, no new wire may run along the scan input net of the worst shift-mode hold path. Nor
# may a leg run along its mux's output or the first levels of the functional tree below it: on the first
# layout the pclk leg ran beside the tree's root wire and added 7 ps to its next buffer, which moved the APB
# figures by 2 ps.
set quiet_names $::env(ECO_QUIET_NETS)
dict for {domain leg} $legs {
    set level [list [pin_net [lindex $leg 0] Y]]
    lappend quiet_names [[lindex $level 0] getName]
    for {set depth 0} {$depth < $::env(CAPTURE_QUIET_LEVELS)} {incr depth} {
        set next {}
        foreach net $level {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set output [[$iterm getInst] findITerm Y]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
                lappend next [$output getNet]
            }
        }
        set level $next
        foreach net $level { lappend quiet_names [$net getName] }
    }
}
puts "capture legs: quiet nets $quiet_names"
set quiet_um $::env(ECO_QUIET_UM)
foreach name $quiet_names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "capture legs: quiet net $name has no wire" }
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set box [$shape getBox]
        set layer [$shape getTechLayer]
        if {max([$box getDX], [$box getDY]) < [um 2]} continue
        set region [list [expr {[ord::dbu_to_microns [$box xMin]] - $quiet_um}] [expr {[ord::dbu_to_microns [$box yMin]] - $quiet_um}] \
            [expr {[ord::dbu_to_microns [$box xMax]] + $quiet_um}] [expr {[ord::dbu_to_microns [$box yMax]] + $quiet_um}]]
        foreach step {-2 0 2} {
            set near [$tech_db findRoutingLayer [expr {[$layer getRoutingLevel] + $step}]]
            if {$near eq "NULL"} continue
            set level [$near getRoutingLevel]
            if {$level < [[$tech_db findLayer $bottom_layer] getRoutingLevel] || $level > [[$tech_db findLayer $top_layer] getRoutingLevel]} continue
            set_global_routing_region_adjustment $region -layer [$near getName] -adjustment 1.0
        }
    }
}
global_route -start_incremental

# NEW CELLS AND NETS
set tech [ord::get_db]
set new_cells {}
set leg_nets {}
set anchors {}
set gate_master [$tech findMaster $::env(CAPTURE_GATE_CELL)]
dict for {domain leg} $legs {
    lassign $leg mux stage tap old places enable
    set master [$stage getMaster]
    set rule [$tap getNonDefaultRule]
    set input $tap
    set count [expr {[llength $places] / 2}]
    for {set index 0} {$index < $count} {incr index} {
        set name capture_leg_${domain}_$index
        set inst [odb::dbInst_create $block [expr {$index ? $master : $gate_master}] $name]
        if {$inst eq "NULL"} { error "capture legs: could not make $name" }
        set output [odb::dbNet_create $block ${name}_out]
        $output setSigType CLOCK
        if {$rule ne "NULL"} { $output setNonDefaultRule $rule }
        if {$index} {
            [$inst findITerm A] connect $input
        } else {
            [$inst findITerm A] connect $input
            [$inst findITerm B] connect $enable
        }
        [$inst findITerm Y] connect $output
        lassign [lrange $places [expr {2 * $index}] [expr {2 * $index + 1}]] x y
        lappend anchors [list $inst [um $x] [um $y]]
        lappend new_cells $inst
        lappend leg_nets $output
        set input $output
    }
    set b1 [$mux findITerm B1]
    $b1 disconnect
    $b1 connect $input
    lassign [lindex $anchors end-[expr {$count - 1}]] first first_x first_y
    set distance [wire_distance $tap $first_x $first_y]
    puts [format "capture legs: %s tap cell %.1f um from the wire of %s" $domain $distance [$tap getName]]
    if {$distance > $::env(CAPTURE_TAP_REACH_UM)} {
        error "capture legs: the $domain tap cell is $distance um from [$tap getName], more than $::env(CAPTURE_TAP_REACH_UM)"
    }
}

# PLACEMENT
# Fill near each place gives way, every other cell is held fixed while the new cells are legalized, and the
# fill that they do not cover is put back as it was.
set reach [um $::env(ECO_REACH_UM)]
set fill_taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lassign [$inst getLocation] x y
    set near 0
    foreach anchor $anchors {
        lassign $anchor cell anchor_x anchor_y
        if {abs($x - $anchor_x) <= $reach && abs($y - $anchor_y) <= $reach} { set near 1 }
    }
    if {!$near} continue
    lappend fill_taken [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
}
puts "capture legs: [llength $fill_taken] fill cells lifted within $::env(ECO_REACH_UM) um of the places"

set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
# A cell that falls inside a placement region joins the region's group, since the legalizer keeps every
# other cell out of the region.
foreach anchor $anchors {
    lassign $anchor inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                [lindex [$region getGroups] 0] addInst $inst
                puts "capture legs: [$inst getName] joins region [$region getName]"
            }
        }
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach anchor $anchors {
    lassign $anchor inst x y
    lassign [$inst getLocation] placed_x placed_y
    set moved [ord::dbu_to_microns [expr {abs($placed_x - $x) + abs($placed_y - $y)}]]
    if {$moved > $::env(ECO_REACH_UM)} {
        error "capture legs: [$inst getName] was legalized $moved um from its place"
    }
}

# FILL BACK
proc overlaps {box other} {
    expr {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]}
}
set fill_removed {}
set fill_back 0
foreach fill $fill_taken {
    lassign $fill name master location orient status
    set inst [odb::dbInst_create $block [$tech findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    set covered 0
    foreach cell $new_cells {
        if {[overlaps [$inst getBBox] [$cell getBBox]]} { set covered 1 }
    }
    if {$covered} {
        odb::dbInst_destroy $inst
        lappend fill_removed $name
    } else {
        $inst setPlacementStatus $status
        incr fill_back
    }
}
filler_placement -prefix CAPTURE_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts "capture legs: [llength $fill_removed] fill cells removed under the new cells, $fill_back put back"

# TOUCHED NETS
# The legs' nets, each tapped trunk net, which gains a sink, and each mux's old test clock net, which loses one.
set touched {}
foreach net $leg_nets {
    dict set touched [$net getName] $net
}
dict for {domain leg} $legs {
    lassign $leg mux stage tap old places enable
    dict set touched [$tap getName] $tap
    dict set touched [$old getName] $old
    dict set touched [$enable getName] $enable
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set report $reports/capture_congestion.rpt
file delete $report
global_route -end_incremental -congestion_report_file $report
if {[file exists $report] && [file size $report]} {
    error "capture legs: global route overflows, see $report"
}

# ROUTE
detailed_route -output_drc $reports/capture_route.drc -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
check_antennas -report_file $reports/capture_antenna.rpt
set channel [open $reports/capture_route.drc]
set marked [lsort -unique [lmap name [regexp -all -inline {net:\S+} [read $channel]] { string range $name 4 end }]]
close $channel
set marked_touched [lmap name $marked { expr {[dict exists $touched $name] ? $name : [continue]} }]

# CHANGES
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    return [ord::dbu_to_microns [$wire getLength]]
}
set after [cell_states $block]
set cells_added {}
set cells_changed {}
dict for {name state} $after {
    if {![dict exists $before $name]} {
        lappend cells_added $name
    } elseif {[dict get $before $name] ne $state} {
        lappend cells_changed $name
    }
}
set cells_gone [lmap name [dict keys $before] { expr {[dict exists $after $name] ? [continue] : $name} }]
set summary [open $reports/capture.summary w]
puts $summary "new_cells [llength $new_cells]"
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    set output [[$inst findITerm Y] getNet]
    puts $summary [format "  %-22s %-20s %9.3f %9.3f %-3s wire %7.1f um" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient] [wire_length $output]]
}
dict for {name net} $touched {
    puts $summary [format "  net %-22s wire %7.1f um" $name [wire_length $net]]
}
puts $summary "cells_added [llength $cells_added] ([lsort $cells_added])"
puts $summary "cells_removed [llength $cells_gone] ([lsort $cells_gone])"
puts $summary "cells_changed [llength $cells_changed] ([lsort $cells_changed])"
puts $summary "touched_nets [dict size $touched] ([lsort [dict keys $touched]])"
puts $summary "router_violations [detailed_route_num_drvs]"
puts $summary "router_violations_nets [llength $marked] ($marked)"
puts $summary "router_violations_touched [llength $marked_touched]"
puts $summary "antenna_violations [ant::antenna_violation_count]"
close $summary
if {[llength $marked_touched]} {
    error "capture legs: router violations on touched nets $marked_touched, see $reports/capture_route.drc"
}
if {[llength $cells_changed]} {
    error "capture legs: [llength $cells_changed] start cells moved or changed: [lrange $cells_changed 0 9]"
}

write_db $::env(ECO_RESULT).odb
write_def $::env(ECO_RESULT).def
write_verilog $::env(ECO_RESULT).v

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
        error "eco: [llength $list] matches for $what, expected one"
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
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

# An input port's single buffer, whose output net the new gates read, so that the port's load stays as it was.
proc buffered_input {port} {
    set loads {}
    foreach iterm [[[ord::get_db_block] findNet $port] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    set buffer [only $loads "the input buffer of $port"]
    return [pin_net $buffer Y]
}

# CHANGE POINTS
set error_register [cell_named u_apb_regs.apb_pslverr*]
set decided_register [cell_named u_apb_regs.decided*]
set reset_gate [$block findInst u_pclk_reset_sync.u_bypass]
if {$reset_gate eq "NULL"} { error "eco: no pclk reset gate u_pclk_reset_sync.u_bypass" }
set error_next [pin_net $error_register D]
set decided_n [pin_net $decided_register QN]
set pclk_reset_n [pin_net $reset_gate Y]
set select [buffered_input apb_psel]
foreach bit {2 3 4 5 6 7 8 9 10 11} {
    set address($bit) [buffered_input "apb_paddr\[$bit\]"]
}
puts "eco: error register [$error_register getName], next state [$error_next getName]"
puts "eco: decided register [$decided_register getName], inverted output [$decided_n getName]"
puts "eco: pclk reset [$pclk_reset_n getName], select [$select getName]"

# START
proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}
set before [cell_states $block]

# QUIET NETS
# The new wires must not run along a wire of a path that sets a test or pix_clk figure: on release 1.0 the
# decode's result ran 94 um on M7 straight over the scan input net of the worst shift-mode hold path and
# added 2.5 fF to it. The global router gets no room on the quiet nets' own layer, or on the layers two
# above and below, within ECO_QUIET_UM of their straight runs, so the detailed router never comes there.
set quiet_um $::env(ECO_QUIET_UM)
set quiet_boxes 0
foreach name $::env(ECO_QUIET_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "eco: quiet net $name has no wire" }
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set box [$shape getBox]
        set layer [$shape getTechLayer]
        if {max([$box getDX], [$box getDY]) < [ord::microns_to_dbu 2]} continue
        set region [list [expr {[ord::dbu_to_microns [$box xMin]] - $quiet_um}] [expr {[ord::dbu_to_microns [$box yMin]] - $quiet_um}] \
            [expr {[ord::dbu_to_microns [$box xMax]] + $quiet_um}] [expr {[ord::dbu_to_microns [$box yMax]] + $quiet_um}]]
        foreach step {-2 0 2} {
            set near [$tech_db findRoutingLayer [expr {[$layer getRoutingLevel] + $step}]]
            if {$near eq "NULL"} continue
            set level [$near getRoutingLevel]
            if {$level < [[$tech_db findLayer $bottom_layer] getRoutingLevel] || $level > [[$tech_db findLayer $top_layer] getRoutingLevel]} continue
            set_global_routing_region_adjustment $region -layer [$near getName] -adjustment 1.0
            incr quiet_boxes
            puts "eco: quiet $name [$near getName] $region"
        }
    }
}
puts "eco: $quiet_boxes quiet boxes along [llength $::env(ECO_QUIET_NETS)] nets"
global_route -start_incremental

# DECODE OF THE UNUSED WORDS
# Word addresses 0 to 4, 8 to 10 and 12 are used. A word is unused when any of address bits 11 to 6 is set, or
# when bits 5 to 2 read 5 to 7, 11 or 13 to 15: bit 4 with bit 3 or 2, or bits 5, 3 and 2 together.
set tech [ord::get_db]
proc new_cell {name master pins} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { error "eco: could not make $name" }
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    return $inst
}
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}
set low_pair [new_net apb_eco_net_unused_low_pair]
set low_word [new_net apb_eco_net_unused_low_word]
set high_bits [new_net apb_eco_net_unused_high_bits]
set unused_word [new_net apb_eco_net_unused_word]
set unused_access [new_net apb_eco_net_unused_access]
set error_with_unused [new_net apb_eco_net_error_next]

# The decode's result crosses 220 um to the register file, and a gate of the smallest size drove it with
# 343 ps of slew at SS against the 320 ps limit, so the last OR is of twice that size.
set decode_cells [list \
    [new_cell apb_eco_decode_low_pair OA21x2_ASAP7_75t_R [list A1 $address(3) A2 $address(2) B $address(4) Y $low_pair]] \
    [new_cell apb_eco_decode_low_word AO31x2_ASAP7_75t_R [list A1 $address(5) A2 $address(3) A3 $address(2) B $low_pair Y $low_word]] \
    [new_cell apb_eco_decode_high_bits OR4x1_ASAP7_75t_R [list A $address(6) B $address(7) C $address(8) D $address(9) Y $high_bits]] \
    [new_cell apb_eco_decode_unused_word OR4x2_ASAP7_75t_R [list A $address(10) B $address(11) C $low_word D $high_bits Y $unused_word]]]
set error_cells [list \
    [new_cell apb_eco_error_access AND3x1_ASAP7_75t_R [list A $unused_word B $select C $decided_n Y $unused_access]] \
    [new_cell apb_eco_error_next AO21x1_ASAP7_75t_R [list A1 $unused_access A2 $pclk_reset_n B $error_next Y $error_with_unused]]]
set new_cells [concat $decode_cells $error_cells]

# The register's next state gains the unused access: its D pin moves to the new gate.
set error_d [$error_register findITerm D]
$error_d disconnect
$error_d connect $error_with_unused

# PLACEMENT
# The address buffers sit at the APB pins on the north edge, 200 um from the register file, so the decode goes
# next to them and only its result travels south, where the last two gates sit next to the error register. Fill
# near either spot gives way, every other cell is held fixed while the gates are legalized, and the fill that
# the gates do not cover is put back as it was.
set buffers_x 0
set buffers_y 0
foreach bit [array names address] {
    lassign [[[$address($bit) getFirstOutput] getInst] getLocation] x y
    incr buffers_x $x
    incr buffers_y $y
}
set decode_anchor [list [expr {$buffers_x / [array size address]}] [expr {$buffers_y / [array size address]}]]
set error_anchor [$error_register getLocation]
set reach [ord::microns_to_dbu $::env(ECO_REACH_UM)]
set fill_taken {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lassign [$inst getLocation] x y
    set near 0
    foreach anchor [list $decode_anchor $error_anchor] {
        lassign $anchor anchor_x anchor_y
        if {abs($x - $anchor_x) <= $reach && abs($y - $anchor_y) <= $reach} { set near 1 }
    }
    if {!$near} continue
    lappend fill_taken [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
}
puts "eco: [llength $fill_taken] fill cells lifted within $::env(ECO_REACH_UM) um of the address buffers and the error register"

set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0} continue
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
foreach inst $decode_cells {
    $inst setLocation {*}$decode_anchor
    $inst setPlacementStatus PLACED
}
foreach inst $error_cells {
    $inst setLocation {*}$error_anchor
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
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
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts "eco: [llength $fill_removed] fill cells removed under the new gates, $fill_back put back"

# TOUCHED NETS
# Every net on a new gate, and the register's old next state, lose their wires so that the router draws them again.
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
set report $reports/eco_congestion.rpt
file delete $report
global_route -end_incremental -congestion_report_file $report
if {[file exists $report] && [file size $report]} {
    error "eco: global route overflows, see $report"
}

# ROUTE
detailed_route -output_drc $reports/eco_route.drc -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
check_antennas -report_file $reports/eco_antenna.rpt
set channel [open $reports/eco_route.drc]
set marked [lsort -unique [lmap name [regexp -all -inline {net:\S+} [read $channel]] { string range $name 4 end }]]
close $channel
set marked_touched [lmap name $marked { expr {[dict exists $touched $name] ? $name : [continue]} }]

# CHANGES
# Every cell whose master, place or orientation differs from the start, and every net whose wires did.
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
set summary [open $reports/eco.summary w]
puts $summary "new_cells [llength $new_cells]"
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts $summary [format "  %-24s %-22s %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient]]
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
    error "eco: router violations on touched nets $marked_touched, see $reports/eco_route.drc"
}
if {[llength $cells_changed]} {
    error "eco: [llength $cells_changed] start cells moved or changed: [lrange $cells_changed 0 9]"
}

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v

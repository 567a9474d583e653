set timing_corners {ss tt ff}
source [file dirname [info script]]/corners.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
source [file dirname [info script]]/constraints.tcl
source [file dirname [info script]]/settings.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
lassign [split $place(signal_layers) -] bottom_layer top_layer
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The repairs so far saw estimates from placement and global routes, which put the long broadcast wires
# into the partitions up to 80 ps off the extracted figures, in both directions. This stage times the routed
# wires and repairs what they still miss.
foreach corner $timing_corners {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# NETLIST BEFORE
proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}
set before [cell_states $block]

# REPAIR
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
# Both modes hold scan_en constant, and this timer then gives the scan enable tree almost no slew (31 ps at
# a BUFx2 with 32 SE loads), while sign-off checks the slew of every pin and read 334 ps there against 320
# at SS. The case is lifted for one more design repair, so that the tree is sized on its real slews.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 5 -cap_margin 5
set_case_analysis 0 [get_ports scan_en]

# RESET INPUTS
# Slew repair strings the smallest buffers along the reset wires again (29 BUFx2 on pix_rst_n at the
# previous layout, 753 ps against its 842 ps bound at sign-off). The chains come out, and the wires are
# buffered anew from the larger buffers alone.
source [file dirname [info script]]/reset_inputs.tcl
remove_reset_chains
set small_buffers {BUFx2_ASAP7* BUFx3_ASAP7* BUFx4_ASAP7* BUFx4f_ASAP7*}
set_dont_use $small_buffers
repair_design -slew_margin 5 -cap_margin 5
unset_dont_use $small_buffers
repair_timing -setup -setup_margin $eco(setup_margin) -skip_pin_swap
set hold_buffers 0

# HOLD
# The hold repair buffers far more than its endpoints ask (239 buffers with every endpoint met), so each
# register input that comes within the margin gets one delay buffer in front of it instead, round by
# round, where setup can spare it.
for {set round 1} {$round <= 3} {incr round} {
    set short {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $eco(hold_margin)] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ni {D SI}} continue
        if {![regexp {^(SDF|DFF)} [get_property [get_property $pin instance] ref_name]]} continue
        if {[get_property $pin slack_max] < $eco(hold_setup_room)} continue
        lappend short [get_full_name $pin]
    }
    if {![llength $short]} break
    foreach name $short {
        set pin [get_pins $name]
        set index [incr hold_buffers]
        insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
            -buffer_cell $eco(hold_buffer) -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    }
    puts "eco: hold round $round, [llength $short] register inputs within $eco(hold_margin) ps buffered"
}

detailed_placement
check_placement -verbose
global_connect

# TOUCHED NETS
# Every net on a cell that is new, resized or moved loses its wires, so that the router draws it again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
set wired 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wired
    }
}
puts "eco: [dict size $touched] nets touched, $wired of them had wires"
set report $::env(REPORTS_DIR)/5_1_congestion.rpt
file delete $report
global_route -end_incremental -congestion_report_file $report

# The report also lists edges over the adjusted capacity that still have free tracks. Only an edge whose
# usage is above its capacity stops the stage.
if {[file exists $report]} {
    set channel [open $report]
    set entries [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $channel]]
    close $channel
    set overflowing 0
    foreach {match capacity usage} $entries {
        if {$usage > $capacity} {
            incr overflowing
        }
    }
    puts "eco: [expr {[llength $entries] / 3}] congested edges after the ECO, $overflowing over capacity"
    if {$overflowing} {
        error "global route after the ECO overflows, see $report"
    }
}

# ROUTE AGAIN
# The router checks the whole database again and also reports a few markers between untouched nets, which
# the last stage's database held after reading back too (the route stage, which ends in memory, counted
# none there). Those are left to sign-off's DRC, and only a marker on a touched net stops the stage.
detailed_route -output_drc $::env(REPORTS_DIR)/5_1_eco.drc -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
check_antennas -report_file $::env(REPORTS_DIR)/5_1_antenna.rpt
set channel [open $::env(REPORTS_DIR)/5_1_eco.drc]
set marked [lsort -unique [lmap name [regexp -all -inline {net:\S+} [read $channel]] { string range $name 4 end }]]
close $channel
set marked_touched [lmap name $marked { expr {[dict exists $touched $name] ? $name : [continue]} }]
set summary [open $::env(REPORTS_DIR)/5_1_eco.summary w]
puts $summary "touched_nets [dict size $touched]"
puts $summary "router_violations [detailed_route_num_drvs]"
puts $summary "router_violations_nets [llength $marked] ($marked)"
puts $summary "router_violations_touched [llength $marked_touched]"
puts $summary "antenna_violations [ant::antenna_violation_count]"
close $summary
if {[llength $marked_touched]} {
    error "eco: router violations on touched nets $marked_touched, see $::env(REPORTS_DIR)/5_1_eco.drc"
}

write_db $::env(RESULTS_DIR)/5_1_eco.odb
write_def $::env(RESULTS_DIR)/5_1_eco.def

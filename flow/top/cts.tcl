set timing_corners {ss tt ff}
source [file dirname [info script]]/corners.tcl
read_db $::env(RESULTS_DIR)/2_place.odb
source [file dirname [info script]]/constraints.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/clock_reports.tcl
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
set block [ord::get_db_block]

# CLOCK GATES
# Placement puts a clock gate next to the logic of its enable, up to 100 um from its registers, and its
# tree then spans both. Each gate moves to the middle of its registers, so that its tree stays local. The
# gates are also sized up, since the gate of the smallest size needs a tree of two levels behind it, and the
# tree above balances every other register against that.
set gate_cell [[ord::get_db] findMaster $clock(gate_cell)]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getGroup] ne "NULL"} continue
    $inst swapMaster $gate_cell
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    $inst setLocation [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]
}

# PIX_CLK TRUNK
# The trunk's nets take double spacing, against coupling.
source [file dirname [info script]]/clock_trunk.tcl

# TEST CLOCK
# test_clk takes a trunk of its own to the pix mux, and the pclk and refclk muxes take it from legs on the pix
# trunk (test_clock.tcl). Their nets take the trunk's rule, and their cells stay put like the trunk's.
source [file dirname [info script]]/test_clock.tcl
set test_nets [build_test_clock]
create_ndr -name clock_trunk -spacing $clock(trunk_rule)
foreach net [concat $trunk_nets $tap_nets $test_nets] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement
foreach net [concat $trunk_nets $test_nets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setPlacementStatus FIRM
        }
    }
}

# CLOCK TREES
# The leaf trees of pix_clk grow from the taps of the registers' set; the partitions' taps drive their clock
# pins alone. pclk and refclk get ordinary trees from their muxes. The nets behind the clock gates come
# first, so that the trees above them see the time behind each gate and balance it.
set gated {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated [[$inst findITerm GCLK] getNet]
    }
}
set roots [lmap mux $clock(other_muxes) { [[$block findInst $mux] findITerm Y] getNet }]
set gated_nets [lmap net $gated { $net getName }]
set tree_nets [lmap net [concat $register_tap_nets $roots] { $net getName }]
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock(buffers) -max_slew $clock(leaf_slew)
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock(buffers) -max_slew $clock(leaf_slew)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# DELAY BUFFERS
# A delay buffer goes between given load pins and the net that fed them, beside that net's driver, and comes
# out again the same way. Its output takes over the feed's wire, and with it the feed's rule.
proc insert_delay {name loads} {
    global clock
    set feed [[lindex $loads 0] getNet]
    lassign [[[$feed getFirstOutput] getInst] getLocation] x y
    set output [add_buffer $name $clock(line_buffer) [um $x] [um $y] $feed]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    if {[$feed getNonDefaultRule] ne "NULL"} {
        $output setNonDefaultRule [$feed getNonDefaultRule]
    }
    return [[ord::get_db_block] findInst $name]
}

proc remove_delay {inst} {
    set feed [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $feed
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# TAP BALANCE
# The leaf trees differ in depth with the number and spread of their sinks. Each tap but the latest gets
# delay buffers between its driver and its tree until the mean arrival at its registers comes within half a
# buffer of that of the latest tap: a first guess from the buffer's delay, then one buffer a round. The tap
# of the source port aims source_lead earlier. Hold of the source inputs at FF then needs fewer buffers,
# and each of them costs about three times its FF delay at SS, where the inputs' setup must fit them.
proc tap_sinks {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(SDF|DFF|DLL)} $master]} {
                lappend pins [get_pins [$inst getName]/CLK]
            }
        }
    }
    return $pins
}

set first [lindex $line 0]
set step [expr {[clock_arrival [get_pins [$first getName]/Y] ss pix_clk] - [clock_arrival [get_pins [$first getName]/A] ss pix_clk]}]
set delays 0
set added {}
set target ""
set leads [dict create [$source_tap_net getName] $clock(source_lead)]
for {set round 0} {$round < $clock(trim_rounds)} {incr round} {
    set latencies {}
    foreach net $register_tap_nets {
        set sink_pins [tap_sinks $net]
        if {[llength $sink_pins]} {
            dict set latencies [$net getName] [mean [lmap pin $sink_pins { clock_arrival $pin ss pix_clk }]]
        }
    }
    if {$target eq ""} {
        set target [tcl::mathfunc::max {*}[dict values [dict map {name time} $latencies {
            expr {$time + ([dict exists $leads $name] ? [dict get $leads $name] : 0)}
        }]]]
    }
    set changed 0
    foreach net $register_tap_nets {
        set name [$net getName]
        if {![dict exists $latencies $name]} continue
        set lead [expr {[dict exists $leads $name] ? [dict get $leads $name] : 0}]
        set short [expr {$target - $lead - [dict get $latencies $name]}]
        set count [expr {$round == 0 ? int(floor($short / $step - 0.5)) : ($short > $step / 2 ? 1 : ($short < -$step / 2 ? -1 : 0))}]
        if {$count < 0 && [dict exists $added $name] && [llength [dict get $added $name]]} {
            remove_delay [lindex [dict get $added $name] end]
            dict set added $name [lrange [dict get $added $name] 0 end-1]
            set changed 1
        }
        set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
        for {set k 0} {$k < $count} {incr k} {
            dict lappend added $name [insert_delay clock_delay_[incr delays] $loads]
            set loads [lmap iterm [[[[lindex [dict get $added $name] end] findITerm Y] getNet] getITerms] {
                if {[$iterm isOutputSignal]} continue
                set iterm
            }]
            set changed 1
        }
        if {$round == 0 || $count != 0} {
            puts [format "tap balance: round %d, %s %+.1f ps off, %+d buffers" $round $name [expr {-$short}] $count]
        }
    }
    if {!$changed} break
    estimate_parasitics -placement
}

# PARTITION BALANCE
# A partition's flops lie the clock tree path of its Liberty behind its clock pin. Buffers come off the
# registers' delay line, or go onto it or onto a line of the partitions' set, until the mean of the top's
# registers comes within half a buffer of section_lead before the mean of the partitions' flops at SS: a
# first guess from the buffer's delay, then one buffer a round. The lead goes to the broadcast wires into
# the partitions, which run up to 470 um from the middle, and comes out of the spare that the partitions'
# outputs have in their budget. A step that overshoots and leaves the two further apart is taken back.
set section_lib [lsearch -inline $::env(ADDITIONAL_LIBS) *mcfi_section*]
set channel [open $section_lib]
set found [regexp {max_clock_tree_path;\s*cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([-\d.]+)} [read $channel] -> insertion]
close $channel
if {!$found} {
    error "$section_lib gives no clock tree latency: the tree is balanced on the routed partition's views (make section-views), not on the early abstract"
}

proc register_mean {} {
    set times {}
    foreach pin [all_registers -rise_clock pix_clk -edge_triggered -clock_pins] {
        if {[get_property [get_property $pin instance] is_macro]} continue
        set time [clock_arrival $pin ss pix_clk]
        if {$time ne ""} { lappend times $time }
    }
    mean $times
}

proc balance_offset {} {
    global insertion clock
    set pins [lmap pin [get_pins u_section_*/clk] { clock_arrival $pin ss pix_clk }]
    expr {[register_mean] - [mean $pins] - $insertion + $clock(section_lead)}
}

set section_loads [lmap iterm [$trunk_end getITerms] {
    if {[$iterm isOutputSignal] || ![string match clock_section_* [[$iterm getInst] getName]]} continue
    set iterm
}]
set register_loads [lmap iterm [[[[lindex $line end] findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
}]
set section_line {}
for {set round 0} {$round < $clock(trim_rounds)} {incr round} {
    set offset [balance_offset]
    puts [format "partition balance: registers %+.1f ps off the partitions' flops, lines of %d and %d" \
        $offset [llength $line] [llength $section_line]]
    if {abs($offset) <= $step / 2} break
    set undo 0
    if {$round > 0 && $offset * $last_offset < 0} {
        if {abs($offset) <= abs($last_offset)} break
        set undo 1
    }
    set last_offset $offset
    set count [expr {$round == 0 ? max(1, int(round(abs($offset) / $step))) : 1}]
    for {set k 0} {$k < $count} {incr k} {
        if {$offset > 0 && [llength $line]} {
            remove_delay [lindex $line 0]
            set line [lrange $line 1 end]
        } elseif {$offset > 0} {
            lappend section_line [insert_delay clock_section_line_${round}_$k $section_loads]
        } elseif {[llength $section_line]} {
            remove_delay [lindex $section_line 0]
            set section_line [lrange $section_line 1 end]
        } else {
            lappend line [insert_delay clock_line_trim_${round}_$k $register_loads]
        }
    }
    estimate_parasitics -placement
    if {$undo} break
}
spread_report 3_cts_tree $clock(interfaces) $timing_corners

# FORWARDED CLOCKS
# Delay buffers between each forwarded clock's tap and its port buffers bring the edge at the port driver to
# the aim against the mean arrival at the top's registers (SS), which the reference register of the port
# budgets lies nearest to: a first guess from the buffer's delay, then one buffer a round.
set aim [expr {[register_mean] + $clock(forwarded_aim)}]
foreach net $forwarded_tap_nets {
    set port_net $net
    while {![llength [$port_net getBTerms]]} {
        set load [lindex [lmap iterm [$port_net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }] 0]
        set port_net [[[$load getInst] findITerm Y] getNet]
    }
    set port [[lindex [$port_net getBTerms] 0] getName]
    set port_driver [get_pins [[[$port_net getFirstOutput] getInst] getName]/Y]
    set port_delays {}
    for {set round 0} {$round < $clock(trim_rounds)} {incr round} {
        set miss [expr {[clock_arrival $port_driver ss pix_clk] - $aim}]
        if {abs($miss) <= $step / 2} break
        set count [expr {$round == 0 ? max(1, int(round(abs($miss) / $step))) : 1}]
        if {$miss > 0 && ![llength $port_delays]} break
        for {set k 0} {$k < $count} {incr k} {
            if {$miss > 0} {
                if {![llength $port_delays]} break
                remove_delay [lindex $port_delays end]
                set port_delays [lrange $port_delays 0 end-1]
            } else {
                set feed [expr {[llength $port_delays] ? [[[lindex $port_delays end] findITerm Y] getNet] : $net}]
                set loads [lmap iterm [$feed getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
                lappend port_delays [insert_delay clock_forward_delay_[incr delays] $loads]
            }
        }
        estimate_parasitics -placement
    }
    puts [format "forwarded clock: %s with %d delay buffers, %+.1f ps off the aim of %.1f ps" $port [llength $port_delays] \
        [expr {[clock_arrival $port_driver ss pix_clk] - $aim}] $aim]
}

# PORT BUDGETS
# Read again now that the tree exists, so that the port delays count from the mean arrival.
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
read_checked_sdc $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# RESET INPUTS
# Each placement repair adds buffers to the reset inputs' nets and none takes them out, so by the last stage
# pix_rst_n crossed 230 um through 32 of them (940 ps against its 842 ps bound). The chain behind each port
# buffer is removed here, and the repair below buffers the wire afresh.
source [file dirname [info script]]/reset_inputs.tcl
remove_reset_chains

# REPAIR
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect

# CHECKS AND REPORTS
estimate_parasitics -placement
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/../common/reports.tcl
stage_report 3_cts
corner_summary 3_cts $timing_corners
spread_report 3_cts $clock(interfaces) $timing_corners
report_cts -out_file $::env(REPORTS_DIR)/3_cts.tree.rpt

write_db $::env(RESULTS_DIR)/3_cts.odb
write_def $::env(RESULTS_DIR)/3_cts.def

set timing_corners {ss tt ff}
source [file dirname [info script]]/corners.tcl
read_db $::env(RESULTS_DIR)/2_place.odb
source [file dirname [info script]]/../common/constraints.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/clock_reports.tcl
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
set block [ord::get_db_block]

# PIX_CLK TRUNK
# The trunk's nets take double width and spacing, for less resistance and coupling.
source [file dirname [info script]]/clock_trunk.tcl
create_ndr -name clock_trunk -width $clock(trunk_rule) -spacing $clock(trunk_rule)
foreach net [concat $trunk_nets $tap_nets] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement
foreach net $trunk_nets {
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
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock(buffers)
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock(buffers)
set tree_nets [concat $gated_nets $tree_nets [lmap net $tap_nets { $net getName }]]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# DELAY BUFFERS
# A delay buffer goes between given load pins and the net that fed them, beside that net's driver, and comes
# out again the same way.
proc insert_delay {name loads} {
    global clock
    set feed [[lindex $loads 0] getNet]
    lassign [[[$feed getFirstOutput] getInst] getLocation] x y
    set output [add_buffer $name $clock(line_buffer) [um $x] [um $y] $feed]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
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
# buffer of that of the latest tap: a first guess from the buffer's delay, then one buffer a round.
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
for {set round 0} {$round < $clock(trim_rounds)} {incr round} {
    set latencies {}
    foreach net $register_tap_nets {
        set sink_pins [tap_sinks $net]
        if {[llength $sink_pins]} {
            dict set latencies [$net getName] [mean [lmap pin $sink_pins { clock_arrival $pin ss pix_clk }]]
        }
    }
    if {$target eq ""} {
        set target [tcl::mathfunc::max {*}[dict values $latencies]]
    }
    set changed 0
    foreach net $register_tap_nets {
        set name [$net getName]
        if {![dict exists $latencies $name]} continue
        set short [expr {$target - [dict get $latencies $name]}]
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
# registers' delay line, or go onto a line of the partitions' set, one at a time, until the mean of the top's
# registers comes within half a buffer of section_lead before the mean of the partitions' flops at SS. The
# lead goes to the broadcast wires into the partitions, which run up to 470 um from the middle, and comes out
# of the spare that the partitions' outputs have in their budget. A step that overshoots and leaves the two
# further apart is taken back.
set section_lib [lsearch -inline $::env(ADDITIONAL_LIBS) *mcfi_section*]
set channel [open $section_lib]
regexp {max_clock_tree_path;\s*cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([-\d.]+)} [read $channel] -> insertion
close $channel

proc balance_offset {} {
    global insertion clock
    set pins [lmap pin [get_pins u_section_*/clk] { clock_arrival $pin ss pix_clk }]
    set registers {}
    foreach pin [all_registers -rise_clock pix_clk -edge_triggered -clock_pins] {
        if {[get_property [get_property $pin instance] is_macro]} continue
        set time [clock_arrival $pin ss pix_clk]
        if {$time ne ""} { lappend registers $time }
    }
    expr {[mean $registers] - [mean $pins] - $insertion + $clock(section_lead)}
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
    if {$offset > 0 && [llength $line]} {
        remove_delay [lindex $line 0]
        set line [lrange $line 1 end]
    } elseif {$offset > 0} {
        lappend section_line [insert_delay clock_section_line_$round $section_loads]
    } elseif {[llength $section_line]} {
        remove_delay [lindex $section_line 0]
        set section_line [lrange $section_line 1 end]
    } else {
        lappend line [insert_delay clock_line_trim_$round $register_loads]
    }
    estimate_parasitics -placement
    if {$undo} break
}
spread_report 3_cts_tree $clock(interfaces) $timing_corners

# FORWARDED CLOCKS
# Each forwarded clock's port buffer hangs on the tree net that brings the edge at its port driver closest to
# the aim against the mean arrival at the port registers (SS). The nets within reach are ranked by their
# edge and the delay through the buffers, and the first few are tried.
set times {}
dict for {group names} [port_registers $clock(interfaces)] {
    foreach name $names {
        lappend times [clock_arrival [get_pins $name/CLK] ss pix_clk]
    }
}
set aim [expr {[mean $times] + $clock(forwarded_aim)}]
set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getName] in $tree_nets || [string match clock_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set time [clock_arrival [get_pins [[$driver getInst] getName]/Y] ss pix_clk]
    if {$time ne ""} {
        lappend candidates [list $net $time [$driver getBBox]]
    }
}
foreach iterm $forwarded {
    set inst [$iterm getInst]
    set net [[$inst findITerm Y] getNet]
    while {![llength [$net getBTerms]]} {
        set net [[[[lindex [lmap load [$net getITerms] { if {[$load isOutputSignal]} continue; set load }] 0] getInst] findITerm Y] getNet]
    }
    set port [lindex [$net getBTerms] 0]
    set port_driver [get_pins [[[$net getFirstOutput] getInst] getName]/Y]
    set port_box [[lindex [$port getBPins] 0] getBBox]
    set near [lsort -integer -index 0 [lmap candidate $candidates {
        set box [lindex $candidate 2]
        list [expr {abs([$box xMin] - [$port_box xMin]) + abs([$box yMin] - [$port_box yMin])}] {*}$candidate
    }]]
    lassign [lindex $near 0] distance net time
    $iterm disconnect
    $iterm connect $net
    estimate_parasitics -placement
    set through [expr {[clock_arrival $port_driver ss pix_clk] - $time}]
    set reach [ord::microns_to_dbu $clock(forwarded_reach)]
    set ranked [lsort -real -index 0 [lmap candidate $near {
        if {[lindex $candidate 0] > $reach} continue
        list [expr {abs([lindex $candidate 2] + $through - $aim)}] [lindex $candidate 1]
    }]]
    set best ""
    foreach candidate [lrange $ranked 0 $clock(forwarded_tries)] {
        $iterm disconnect
        $iterm connect [lindex $candidate 1]
        estimate_parasitics -placement
        set miss [expr {abs([clock_arrival $port_driver ss pix_clk] - $aim)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss [lindex $candidate 1]]
        }
    }
    $iterm disconnect
    $iterm connect [lindex $best 1]
    estimate_parasitics -placement
    puts [format "forwarded clock: %s from %s, %.1f ps off the aim of %.1f ps" [$port getName] \
        [[lindex $best 1] getName] [lindex $best 0] $aim]
}

# PORT BUDGETS
# Read again now that the tree exists, so that the port delays count from the mean arrival.
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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

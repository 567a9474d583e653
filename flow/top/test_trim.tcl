set timing_corners {ss tt ff}
source [file dirname [info script]]/corners.tcl
read_db $::env(RESULTS_DIR)/3_cts.odb
set ::clock_tree_built 1
set ::env(SDC_FILE) $::env(CAPTURE_SDC_FILE)
source [file dirname [info script]]/constraints.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/clock_reports.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
estimate_parasitics -placement
set block [ord::get_db_block]
set db [ord::get_db]

# TRIM OF THE TEST LEGS
# In capture mode all three trees carry test_clk. The legs of the pclk and refclk muxes are built of trunk
# stages, but their trees below the muxes are not the pix tree, and buffers slow more from FF to SS than the
# trunk's wires do. So each leg whose tree is early at TT gets delay buffers beside its mux, one a round, as
# long as each brings the tree's mean test clock arrival nearer that of the top's pix registers at the corner
# where the two lie farthest apart. A tree that is late stays as it is. The capture hold stage pads what that
# leaves.

# Clock pins of the flops below a net, through buffers, inverters and clock gates
proc tree_flops {net} {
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
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                lappend pins [get_pins [$inst getName]/CLK]
            }
        }
    }
    return $pins
}

proc tree_mean {pins scene} {
    set times {}
    foreach pin $pins {
        set time [clock_arrival $pin $scene test_clk]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} {
        error "test trim: no test_clk arrival at $scene"
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

set pix_pins [tree_flops [[[$block findInst $clock(mux)] findITerm Y] getNet]]
set trim_master [$db findMaster $test_clock(trim_buffer)]
set summary [open $::env(REPORTS_DIR)/3_1_test_trim.summary w]
set trimmed 0
# Offsets of a tree's mean arrival from the pix tree's, by corner, and the largest of them
proc tree_offsets {tree_pins} {
    global pix_pins timing_corners
    set offsets {}
    foreach scene $timing_corners {
        dict set offsets $scene [expr {[tree_mean $tree_pins $scene] - [tree_mean $pix_pins $scene]}]
    }
    return $offsets
}
proc largest {offsets} {
    tcl::mathfunc::max {*}[lmap value [dict values $offsets] { expr {abs($value)} }]
}

dict for {mux_name leg} $test_clock(legs) {
    set mux [$block findInst $mux_name]
    set tree_pins [tree_flops [[$mux findITerm Y] getNet]]
    set trims {}
    set offsets [tree_offsets $tree_pins]
    puts $summary [format "before %s registers %d, offsets from the pix tree SS %+.1f TT %+.1f FF %+.1f ps" $mux_name \
        [llength $tree_pins] {*}[dict values $offsets]]
    for {set round 0} {$round < $test_clock(trim_rounds)} {incr round} {
        if {[dict get $offsets tt] >= 0} break
        set input [$mux findITerm B1]
        set feed [$input getNet]
        lassign [$mux getLocation] x y
        set name test_trim_[lindex [split $mux_name .] 0]_[llength $trims]
        set inst [odb::dbInst_create $block $trim_master $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
                if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
                    [lindex [$region getGroups] 0] addInst $inst
                }
            }
        }
        set output [odb::dbNet_create $block ${name}_out]
        $output setSigType CLOCK
        if {[$feed getNonDefaultRule] ne "NULL"} { $output setNonDefaultRule [$feed getNonDefaultRule] }
        # The leg's nets are kept from repair, and are opened for the change alone.
        $feed setDoNotTouch 0
        [$inst findITerm A] connect $feed
        $input disconnect
        $input connect $output
        [$inst findITerm Y] connect $output
        foreach net [list $feed $output] { $net setDoNotTouch 1 }
        $inst setDoNotTouch 1
        estimate_parasitics -placement
        set after [tree_offsets $tree_pins]
        # A buffer stays only if it brings the tree nearer the pix tree at the corner where it is farthest.
        if {[largest $after] >= [largest $offsets]} {
            foreach net [list $feed $output] { $net setDoNotTouch 0 }
            $inst setDoNotTouch 0
            $input disconnect
            $input connect $feed
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            $feed setDoNotTouch 1
            estimate_parasitics -placement
            break
        }
        lappend trims $name
        incr trimmed
        set offsets $after
    }
    puts $summary [format "after %s %d trim buffers, offsets from the pix tree SS %+.1f TT %+.1f FF %+.1f ps" $mux_name \
        [llength $trims] {*}[dict values $offsets]]
}
foreach scene $timing_corners {
    puts $summary [format "pix registers %d, mean test clock arrival %s %.1f ps" [llength $pix_pins] $scene [tree_mean $pix_pins $scene]]
}
close $summary

# LEGALIZATION
if {$trimmed} {
    detailed_placement
    check_placement -verbose
    global_connect
}

write_db $::env(RESULTS_DIR)/3_1_test_trim.odb
write_def $::env(RESULTS_DIR)/3_1_test_trim.def

# TEST CLOCK
# Sourced by cts.tcl after clock_trunk.tcl, whose add_buffer, um and dbu it uses. In test mode the three clock
# muxes select test_clk. Left as synthesis made it, test_clk reaches all three from its port buffer on one net,
# which placement repair strings with small buffers across the die, and the pclk and refclk trees, which are
# short, then clock their registers about a nanosecond before the pix tree, which runs through the trunk.
# Here the pclk and refclk muxes take their test clock from legs on taps of the pix trunk instead, so that
# their edge runs through the same trunk, and the pix mux takes test_clk through a trunk of its own.

# The net on a pin of a cell, which must be connected
proc test_pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "test clock: [$inst getName]/$pin is not connected"
    }
    return $net
}

# Least distance in um from a point (um) to a cell's box
proc test_cell_distance {inst x y} {
    set box [$inst getBBox]
    set dx [expr {max(0, max([um [$box xMin]] - $x, $x - [um [$box xMax]]))}]
    set dy [expr {max(0, max([um [$box yMin]] - $y, $y - [um [$box yMax]]))}]
    expr {$dx + $dy}
}

# Returns the nets that it made, for the trunk's wire rule.
proc build_test_clock {} {
    global block db test_clock clock
    set made {}
    set pix_mux [$block findInst $clock(mux)]
    set test_net [test_pin_net $pix_mux B1]

    # LEGS
    # Each leg starts with a gate on the tap, whose other input is the test_mode net of the leg's mux, so in
    # functional mode the mux's test input stays at 0 and no pix_clk edge reaches it. The gate must stand next
    # to a cell on the tapped net, so that the branch to it is short and the trunk keeps its load.
    dict for {mux_name leg} $test_clock(legs) {
        lassign $leg stage_name places mux_place
        set mux [$block findInst $mux_name]
        set stage [$block findInst $stage_name]
        if {$mux eq "NULL" || $stage eq "NULL"} {
            error "test clock: no cell $mux_name or $stage_name"
        }
        if {[llength $places] < 2 || [llength $places] % 2} {
            error "test clock: the leg of $mux_name needs x y pairs"
        }
        # A mux with a place of its own moves there first, beside its leg and nearer its registers.
        if {[llength $mux_place] == 2} {
            lassign $mux_place x y
            set master [$mux getMaster]
            $mux setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
            puts [format "test clock: %s moves to %.1f %.1f um" $mux_name $x $y]
        }
        set tap [test_pin_net $stage Y]
        set enable [test_pin_net $mux B2]
        if {[test_pin_net $mux B1] ne $test_net} {
            error "test clock: $mux_name does not take test_clk from [$test_net getName]"
        }
        lassign [lrange $places 0 1] gate_x gate_y
        set near ""
        foreach iterm [$tap getITerms] {
            set distance [test_cell_distance [$iterm getInst] $gate_x $gate_y]
            if {$near eq "" || $distance < $near} { set near $distance }
        }
        if {$near > $clock(trunk_hop) / 10.0} {
            error [format "test clock: the gate of %s stands %.1f um from the cells of %s" $mux_name $near [$tap getName]]
        }
        set prefix test_leg_[lindex [split $mux_name .] 0]
        set net $tap
        set count [expr {[llength $places] / 2}]
        for {set index 0} {$index < $count} {incr index} {
            lassign [lrange $places [expr {2 * $index}] [expr {2 * $index + 1}]] x y
            set master [expr {$index ? $test_clock(buffer) : $test_clock(gate_cell)}]
            set net [add_buffer ${prefix}_$index $master $x $y $net]
            lappend made $net
            if {!$index} {
                [[$block findInst ${prefix}_$index] findITerm B] connect $enable
            }
        }
        set input [$mux findITerm B1]
        $input disconnect
        $input connect $net
        puts [format "test clock: %s takes its test clock from %s through %d cells" $mux_name [$tap getName] $count]
    }

    # TEST TRUNK
    # From the port buffer along the path to the pix mux, one buffer beside the port buffer, then one every hop,
    # the last beside the mux.
    set source [[$test_net getFirstOutput] getInst]
    lassign [$source getLocation] x y
    set points [list [list [um $x] [um $y]]]
    foreach {x y} $test_clock(path) {
        lappend points [list $x $y]
    }
    lassign [$pix_mux getLocation] x y
    lappend points [list [um $x] [um $y]]
    set length 0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    set hops [expr {int(ceil($length / $test_clock(hop)))}]
    set step [expr {$length / $hops}]
    set input [$pix_mux findITerm B1]
    $input disconnect
    set net $test_net
    for {set k 0} {$k <= $hops} {incr k} {
        set along [expr {$k * $step}]
        foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
            lassign $from x0 y0
            lassign $to x1 y1
            set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {$along <= $piece + 1e-6} break
            set along [expr {$along - $piece}]
        }
        set share [expr {$piece > 0 ? $along / $piece : 0}]
        set net [add_buffer test_trunk_$k $test_clock(buffer) [expr {$x0 + $share * ($x1 - $x0)}] \
            [expr {$y0 + $share * ($y1 - $y0)}] $net]
        lappend made $net
    }
    $input connect $net
    puts [format "test clock: trunk of %d hops of %.1f um from %s to %s" $hops $step [$source getName] $clock(mux)]

    # The new nets carry no clock in functional mode, so placement repair would take them for data: they
    # are kept as they are.
    foreach net $made {
        $net setDoNotTouch 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                [$iterm getInst] setDoNotTouch 1
            }
        }
    }
    return $made
}

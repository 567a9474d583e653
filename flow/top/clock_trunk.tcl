set db [ord::get_db]
proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }

# ROOT AND SINKS
# Everything on the mux output becomes a sink of a tap but the buffers that lead to the forwarded clock
# ports, which get taps of their own.
proc leads_to_port {inst} {
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {![regexp {^BUF} [[$load getMaster] getName]] || ![leads_to_port $load]} {
            return 0
        }
    }
    return 1
}

set mux [$block findInst $clock(mux)]
set root [[$mux findITerm Y] getNet]
set sinks {}
set forwarded {}
foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        if {![leads_to_port $inst]} {
            error "clock trunk: buffer [$inst getName] on $clock(mux) leads to no port"
        }
        lappend forwarded $iterm
        continue
    }
    lappend sinks $iterm
}

# GEOMETRY
# Taps stand at the clock pins of the partition columns, which lie at equal steps along the spine. The
# trunk runs along the spine midway between the lower row and the notch, so it stays clear of both.
set columns {}
set row_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mcfi_section" || [$inst getOrient] ne "R0"} continue
    set pin [[$inst findITerm clk] getBBox]
    lappend columns [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set row_top [expr {max($row_top, [um [[$inst getBBox] yMax]])}]
}
set columns [lsort -real $columns]
set notch_y [um [[$block getDieArea] yMax]]
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$y > [[$block getDieArea] yMin] && $y < [[$block getDieArea] yMax]} {
        set notch_y [expr {min($notch_y, [um $y])}]
    }
}
set trunk_y [expr {($row_top + $notch_y) / 2}]
set hop [expr {([lindex $columns end] - [lindex $columns 0]) / ([llength $columns] - 1) / 2}]
set middle [lindex $columns [expr {[llength $columns] / 2}]]

# A buffer that falls inside a placement region joins the region's group, since the legalizer keeps
# every other cell out of the region and would move the buffer off its line.
proc add_buffer {name master x y input} {
    global block db
    set cell [$db findMaster $master]
    set inst [odb::dbInst_create $block $cell $name]
    $inst setLocation [expr {[dbu $x] - [$cell getWidth] / 2}] [expr {[dbu $y] - [$cell getHeight] / 2}]
    $inst setPlacementStatus PLACED
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {[$box xMin] <= [dbu $x] && [dbu $x] <= [$box xMax] && [$box yMin] <= [dbu $y] && [dbu $y] <= [$box yMax]} {
                [lindex [$region getGroups] 0] addInst $inst
            }
        }
    }
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# PRE-TRUNK
# One buffer beside the mux, then equal hops up the east column and west along the spine to the middle.
# A hop is about trunk_hop long. At half a column step, as before, the buffers cost more than the wire
# between them.
lassign [$mux getLocation] mux_x mux_y
set mux_x [um $mux_x]
set mux_y [um $mux_y]
set length [expr {abs($trunk_y - $mux_y) + abs($mux_x - $middle)}]
set hops [expr {int(ceil($length / $clock(trunk_hop)))}]
set step [expr {$length / $hops}]
set trunk_nets {}
set net [odb::dbNet_create $block clock_trunk_in]
$net setSigType CLOCK
foreach iterm [concat $sinks $forwarded] {
    $iterm disconnect
}
[$mux findITerm Y] disconnect
[$mux findITerm Y] connect $net
lappend trunk_nets $net
for {set k 0} {$k <= $hops} {incr k} {
    set along [expr {$k * $step}]
    set rise [expr {abs($trunk_y - $mux_y)}]
    if {$along <= $rise} {
        set x $mux_x
        set y [expr {$mux_y + ($trunk_y > $mux_y ? $along : -$along)}]
    } else {
        set x [expr {$mux_x + ($middle > $mux_x ? 1 : -1) * ($along - $rise)}]
        set y $trunk_y
    }
    set net [add_buffer clock_trunk_$k $clock(trunk_buffer) $x $y $net]
    lappend trunk_nets $net
}
set trunk_end $net
puts [format "clock trunk: %d hops of %.1f um from the mux at %.1f %.1f to the middle at %.1f %.1f" \
    $hops $step $mux_x $mux_y $middle $trunk_y]

# BRANCHES
# Wire from a node of a branch to a tap, which lies on the spine where it has no y of its own
proc reach {node node_y place} {
    lassign $place x y
    expr {abs($x - $node) + ($y eq "" ? 0 : abs($y - $node_y))}
}

# Two sets of branches leave the middle, one for the partitions' clock pins and one, behind a delay line, for
# the top's own registers, with a tap at each column for the one and at every half column, one more west of
# the first column and two down the source port's channel for the other. Each runs west and east in hops
# of a column step. A tap leaves its branch at the node farthest out that can still reach it in time and
# makes up the rest in a hairpin along the spine before its last stretch, so that every tap is reached
# through as many buffers and about as much wire. The partitions' set runs north of the trunk line, the
# registers' set south of it.
proc build_branches {name input side_y places} {
    global columns middle hop trunk_y clock trunk_nets
    set span [expr {2 * $hop}]
    set node_y [expr {$trunk_y + $side_y * $clock(pad_step)}]
    set most 0
    foreach x $columns {
        set most [expr {max($most, int(round(abs($x - $middle) / $span)))}]
    }
    set input [add_buffer ${name}_root $clock(branch_buffer) $middle $node_y $input]
    lappend trunk_nets $input
    set nodes [dict create 0 [list $middle $input]]
    foreach side {-1 1} direction {west east} {
        set net $input
        for {set k 1} {$k <= $most} {incr k} {
            set x [expr {$middle + $side * $k * $span}]
            set net [add_buffer ${name}_${direction}_$k $clock(branch_buffer) $x $node_y $net]
            lappend trunk_nets $net
            dict set nodes [expr {$side * $k}] [list $x $net]
        }
    }

    # Wire and buffer count that every tap gets
    set length 0
    foreach place $places {
        if {[llength $place] > 2} continue
        set side [expr {[lindex $place 0] < $middle ? -1 : 1}]
        set best ""
        for {set k 0} {$k <= $most} {incr k} {
            set wire [expr {$k * $span + [reach [lindex [dict get $nodes [expr {$side * $k}]] 0] $node_y $place]}]
            if {$best eq "" || $wire < $best} { set best $wire }
        }
        set length [expr {max($length, $best)}]
    }
    set count [expr {$most + 1}]

    set taps {}
    foreach place $places {
        lassign $place x y own
        set side [expr {$x < $middle ? -1 : 1}]
        set index [llength $taps]

        # A tap off the spine leaves its branch at the last node that still reaches it in time and runs on
        # straight, its buffers spread evenly up to the tap, without a hairpin, so that no single long wire
        # goes down the channel. A forwarded clock's tap leaves at the last node short of its port, or one
        # past it, since the farther it shares the branch, the less of its path is uncommon with the
        # registers'. Delay buffers bring it to time later.
        if {$own ne ""} {
            set k [expr {min($most, int((abs($x - $middle) + $hop) / $span))}]
        } else {
            for {set k $most} {$k > 0} {incr k -1} {
                if {$k * $span + [reach [lindex [dict get $nodes [expr {$side * $k}]] 0] $node_y $place] <= $length + 0.01} break
            }
        }
        if {$y ne ""} {
            lassign [dict get $nodes [expr {$side * $k}]] node net
            set pads [expr {$count - $k}]
            set run [expr {abs($x - $node)}]
            set rise [expr {$y - $node_y}]
            set kind [expr {$own ne "" ? "forward" : "pad"}]
            for {set p 0} {$p < $pads} {incr p} {
                set walk [expr {($pads == 1 ? 1.0 : double($p) / ($pads - 1)) * ($run + abs($rise))}]
                set pad_x [expr {$node + ($x > $node ? 1 : -1) * min($walk, $run)}]
                set pad_y [expr {$node_y + ($rise > 0 ? 1 : -1) * max(0.0, $walk - $run)}]
                set net [add_buffer ${name}_${kind}_${index}_$p $clock(branch_buffer) $pad_x $pad_y $net]
                lappend trunk_nets $net
            }
            $net rename [expr {$own ne "" ? "${name}_forward_tap_$index" : "${name}_tap_$index"}]
            lappend taps [list $x $y $net {*}$own]
            continue
        }
        lassign [dict get $nodes [expr {$side * $k}]] node net
        set pads [expr {$count - $k}]
        set distance [reach $node $node_y $place]
        set spare [expr {$length - $k * $span - $distance}]

        # The last buffer stands at the tap, so that the tap net stays short and every long wire runs
        # between two buffers of the trunk. Before it the hairpin turns at the buffers, between the node
        # and a point a leg away, and it starts at the node, whose net is shared, so that no stub loads it.
        # A tap with a single buffer before its own therefore has no hairpin and less wire. Where the
        # hairpin ends a leg away, that leg points away from the tap, or the spare is lost on the way back;
        # otherwise it points toward the middle, where the spine has room.
        set turns [expr {$pads - 1}]
        set legs [expr {max(0, $turns - 1)}]
        set away [expr {$turns > 0 && $turns % 2 == 0}]
        set leg [expr {$legs + $away == 0 ? 0 : $spare / ($legs + $away)}]
        set toward [expr {$k > 0 ? -$side : ($index % 2 ? 1 : -1)}]
        if {$away && $x != $node} { set toward [expr {$x < $node ? 1 : -1}] }
        set row [expr {$node_y + $side_y * $clock(pad_step) * (1 + $index % 6)}]
        set tap_y [expr {$y eq "" ? $node_y : $y}]
        for {set p 0} {$p < $pads} {incr p} {
            if {$p == $pads - 1} {
                set pad_x $x
                set pad_y $tap_y
            } else {
                set pad_x [expr {$node + ($p % 2 ? $toward * $leg : 0)}]
                set pad_y [expr {$p % 2 ? $row : $node_y}]
            }
            set net [add_buffer ${name}_pad_${index}_$p $clock(branch_buffer) $pad_x $pad_y $net]
            lappend trunk_nets $net
        }
        $net rename ${name}_tap_$index
        lappend taps [list $x [expr {$y eq "" ? $trunk_y : $y}] $net]
    }
    puts [format "clock trunk: %s branches of %d hops of %.1f um, every tap %d buffers and %.1f um from the middle" \
        $name $most $span $count $length]
    return $taps
}

# Delay line of the registers' set, in a row along the trunk line west of the middle, where the roots and
# hairpins of both sets leave room. Its length is trimmed once the leaf trees stand.
set line {}
set net $trunk_end
for {set k 0} {$k < $clock(line_buffers)} {incr k} {
    set net [add_buffer clock_line_$k $clock(line_buffer) [expr {$middle - ($k + 1) * $clock(line_pitch)}] $trunk_y $net]
    lappend trunk_nets $net
    lappend line [$block findInst clock_line_$k]
}

set section_taps [build_branches clock_section $trunk_end 1 [lmap x $columns { list $x "" }]]
set places {}
for {set x [expr {[lindex $columns 0] - $hop}]} {$x < [lindex $columns end] + $hop / 2} {set x [expr {$x + $hop}]} {
    lappend places [list $x ""]
}
set source_box [lindex [[$block findRegion source_port] getBoundaries] 0]
set source_x [um [expr {([$source_box xMin] + [$source_box xMax]) / 2}]]
set source_y [um [expr {([$source_box yMin] + [$source_box yMax]) / 2}]]
lappend places [list $source_x $source_y] [list $source_x [expr {($source_y + $row_top) / 2}]]
foreach iterm $forwarded {
    set box [[$iterm getInst] getBBox]
    lappend places [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
        $iterm]
}
set register_taps {}
set forwarded_taps {}
foreach tap [build_branches clock $net -1 $places] {
    if {[llength $tap] > 3} {
        lappend forwarded_taps $tap
    } else {
        lappend register_taps $tap
    }
    if {[lrange $tap 0 1] eq [list $source_x $source_y]} {
        set source_tap_net [lindex $tap 2]
    }
}
set tap_nets [lmap tap [concat $section_taps $register_taps $forwarded_taps] { lindex $tap 2 }]
set trunk_nets [lmap net $trunk_nets { if {$net in $tap_nets} continue; set net }]
puts [format "clock trunk: %d and %d taps, %d clock nets in the trunk, line of %d" [llength $section_taps] \
    [llength $register_taps] [llength $trunk_nets] [llength $line]]

# The tap nearest a sink's cell
proc nearest_tap {iterm taps} {
    set box [[$iterm getInst] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set best ""
    foreach tap $taps {
        lassign $tap tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $tap] }
    }
    lindex $best 1
}

# SINKS TO TAPS
# Each partition's clock pin goes to its column's tap of the partitions' set, each forwarded clock to its
# own tap, and every other sink to the nearest tap of the registers' set.
foreach tap $forwarded_taps {
    [lindex $tap 3] connect [lindex $tap 2]
}
foreach iterm $sinks {
    set section [expr {[[[$iterm getInst] getMaster] getName] eq "mcfi_section"}]
    $iterm connect [lindex [nearest_tap $iterm [expr {$section ? $section_taps : $register_taps}]] 2]
}
odb::dbNet_destroy $root
set register_tap_nets [lmap tap $register_taps { lindex $tap 2 }]
set forwarded_tap_nets [lmap tap $forwarded_taps { lindex $tap 2 }]
foreach tap [concat $section_taps $register_taps $forwarded_taps] {
    puts [format "clock trunk: tap %s at %.1f %.1f um with %d sinks" [[lindex $tap 2] getName] [lindex $tap 0] \
        [lindex $tap 1] [expr {[llength [[lindex $tap 2] getITerms]] - 1}]]
}

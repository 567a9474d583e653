set db [ord::get_db]
proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }

# ROOT AND SINKS
# Everything on the mux output becomes a sink of a tap but the buffers that lead to the forwarded clock
# ports, which are hung on the finished tree later.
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

proc add_buffer {name master x y input} {
    global block db
    set cell [$db findMaster $master]
    set inst [odb::dbInst_create $block $cell $name]
    $inst setLocation [expr {[dbu $x] - [$cell getWidth] / 2}] [expr {[dbu $y] - [$cell getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# PRE-TRUNK
# One buffer beside the mux, then equal hops up the east column and west along the spine to the middle.
lassign [$mux getLocation] mux_x mux_y
set mux_x [um $mux_x]
set mux_y [um $mux_y]
set length [expr {abs($trunk_y - $mux_y) + abs($mux_x - $middle)}]
set hops [expr {int(ceil($length / $hop))}]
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
# Two sets of branches leave the middle, one for the partitions' clock pins and one, behind a delay line, for
# the top's own registers, with a tap at each column for the one and at every hop for the other. The
# registers' set also has a tap at the source port, at the foot of its channel, which its hops reach straight
# down the channel. Each runs west and east in hops of half a column step, so that every second hop
# ends at a column. A column that is reached in fewer hops than the outermost ones makes up the rest in a
# hairpin beside its node, hop for hop as long, so that every tap is reached through as many buffers and
# as much wire. The partitions' set runs north of the trunk line, the registers' set south of it.
proc build_branches {name input side_y places} {
    global columns middle hop trunk_y clock trunk_nets
    set most 0
    foreach x $columns {
        set most [expr {max($most, int(round(abs($x - $middle) / $hop)))}]
    }
    set nodes [dict create 0 $input]
    foreach side {-1 1} direction {west east} {
        set net $input
        for {set k 1} {$k <= $most} {incr k} {
            set net [add_buffer ${name}_${direction}_$k $clock(trunk_buffer) [expr {$middle + $side * $k * $hop}] \
                [expr {$trunk_y + $side_y * $clock(pad_step)}] $net]
            lappend trunk_nets $net
            dict set nodes [expr {$side * $k}] $net
        }
    }
    set taps {}
    foreach place $places {
        lassign $place x y
        set offset [expr {int(round(($x - $middle) / $hop))}]
        set net [dict get $nodes $offset]
        set pads [expr {$most - abs($offset)}]
        set node_y [expr {$trunk_y + $side_y * $clock(pad_step)}]
        for {set k 1} {$k <= $pads} {incr k} {
            if {$y ne ""} {
                set pad_x $x
                set pad_y [expr {$node_y + ($y - $node_y) * $k / $pads}]
            } else {
                set side [expr {$offset < 0 ? 1 : -1}]
                if {$offset == 0} { set side [expr {$k % 4 < 2 ? 1 : -1}] }
                set pad_x [expr {$x + ($k % 2 ? $side * $hop : 0)}]
                set pad_y [expr {$trunk_y + $side_y * ($k + 1) * $clock(pad_step)}]
            }
            set net [add_buffer ${name}_pad_[llength $taps]_$k $clock(trunk_buffer) $pad_x $pad_y $net]
            lappend trunk_nets $net
        }
        $net rename ${name}_tap_[llength $taps]
        lappend taps [list $x [expr {$y eq "" ? $trunk_y : $y}] $net]
    }
    return $taps
}

# Delay line of the registers' set, beside the middle. Its length is trimmed once the leaf trees stand.
set line {}
set net $trunk_end
for {set k 0} {$k < $clock(line_buffers)} {incr k} {
    set net [add_buffer clock_line_$k $clock(line_buffer) $middle \
        [expr {$trunk_y + ($k - $clock(line_buffers) / 2) * $clock(row_height)}] $net]
    lappend trunk_nets $net
    lappend line [$block findInst clock_line_$k]
}

set section_taps [build_branches clock_section $trunk_end 1 [lmap x $columns { list $x "" }]]
set places {}
for {set x [lindex $columns 0]} {$x < [lindex $columns end] + $hop / 2} {set x [expr {$x + $hop}]} {
    lappend places [list $x ""]
}
set source_box [lindex [[$block findRegion source_port] getBoundaries] 0]
lappend places [list [um [expr {([$source_box xMin] + [$source_box xMax]) / 2}]] \
    [um [expr {([$source_box yMin] + [$source_box yMax]) / 2}]]]
set register_taps [build_branches clock $net -1 $places]
set tap_nets [lmap tap [concat $section_taps $register_taps] { lindex $tap 2 }]
set trunk_nets [lmap net $trunk_nets { if {$net in $tap_nets} continue; set net }]
puts [format "clock trunk: %d and %d taps, %d clock nets in the trunk, line of %d" [llength $section_taps] \
    [llength $register_taps] [llength $trunk_nets] [llength $line]]

# SINKS TO TAPS
# Each partition's clock pin goes to its column's tap of the partitions' set; every other sink, and the
# forwarded clocks for now, to the nearest tap of the registers' set.
foreach iterm [concat $sinks $forwarded] {
    set box [[$iterm getInst] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set section [expr {[[[$iterm getInst] getMaster] getName] eq "mcfi_section"}]
    set best ""
    foreach tap [expr {$section ? $section_taps : $register_taps}] {
        lassign $tap tap_x tap_y
        set distance [expr {abs($tap_x - $x) + ($section ? 0 : abs($tap_y - $y))}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance {*}$tap] }
    }
    $iterm connect [lindex $best 3]
}
odb::dbNet_destroy $root
set register_tap_nets [lmap tap $register_taps { lindex $tap 2 }]
foreach tap [concat $section_taps $register_taps] {
    puts [format "clock trunk: tap %s at %.1f %.1f um with %d sinks" [[lindex $tap 2] getName] [lindex $tap 0] \
        [lindex $tap 1] [expr {[llength [[lindex $tap 2] getITerms]] - 1}]]
}

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# OUTLINE
# The die is an L: the notch at the north-east belongs to the chip's motion estimator.
set outline [[$block getDieAreaPolygon] getPoints]
if {[llength $outline] < 4} {
    error "abstract: die outline has [llength $outline] points"
}

# Spans of the outline along the line at height y, from west to east
proc outline_spans {outline y} {
    set crossings {}
    foreach from $outline to [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
        lassign $from x0 y0
        lassign $to x1 y1
        if {$x0 == $x1 && $y > min($y0, $y1) && $y < max($y0, $y1)} {
            lappend crossings $x0
        }
    }
    set spans {}
    foreach {left right} [lsort -integer $crossings] {
        lappend spans [list $left $right]
    }
    return $spans
}

proc subtract_spans {spans cuts} {
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut low high
        set kept {}
        foreach span $spans {
            lassign $span left right
            if {$high <= $left || $low >= $right} {
                lappend kept $span
                continue
            }
            if {$low > $left} { lappend kept [list $left $low] }
            if {$high < $right} { lappend kept [list $high $right] }
        }
        set spans $kept
    }
    return $spans
}

# Rectangles that tile the outline less the holes, cut into bands across y. A span that runs on
# unchanged from one band to the next stays one rectangle.
proc tile_outline {outline holes} {
    set ys [lsort -integer -unique [concat [lmap point $outline { lindex $point 1 }] \
        [lmap hole $holes { lindex $hole 1 }] [lmap hole $holes { lindex $hole 3 }]]]
    set rects {}
    set open {}
    foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
        set spans [outline_spans $outline [expr {($low + $high) / 2.0}]]
        set cuts {}
        foreach hole $holes {
            lassign $hole x0 y0 x1 y1
            if {$y0 <= $low && $y1 >= $high} { lappend cuts [list $x0 $x1] }
        }
        set next {}
        foreach span [subtract_spans $spans $cuts] {
            dict set next $span [expr {[dict exists $open $span] ? [dict get $open $span] : $low}]
        }
        dict for {span foot} $open {
            if {![dict exists $next $span]} {
                lappend rects [list [lindex $span 0] $foot [lindex $span 1] $low]
            }
        }
        set open $next
    }
    dict for {span foot} $open {
        lappend rects [list [lindex $span 0] $foot [lindex $span 1] [lindex $ys end]]
    }
    return $rects
}

proc swap_xy {items} {
    lmap item $items {
        set swapped {}
        foreach {x y} $item { lappend swapped $y $x }
        set swapped
    }
}

# The fewer rectangles of bands across y or across x.
proc tile_layer {outline holes} {
    set across_y [tile_outline $outline $holes]
    set across_x [swap_xy [tile_outline [swap_xy $outline] [swap_xy $holes]]]
    expr {[llength $across_x] < [llength $across_y] ? $across_x : $across_y}
}

proc microns {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# Distances from a box to the outline on its west, east, south and north sides
proc edge_gaps {outline x0 y0 x1 y1} {
    set gaps {}
    foreach span [outline_spans $outline [expr {($y0 + $y1) / 2.0}]] {
        lassign $span left right
        if {$x0 >= $left && $x1 <= $right} { lappend gaps [expr {$x0 - $left}] [expr {$right - $x1}] }
    }
    foreach span [outline_spans [swap_xy $outline] [expr {($x0 + $x1) / 2.0}]] {
        lassign $span low high
        if {$y0 >= $low && $y1 <= $high} { lappend gaps [expr {$y0 - $low}] [expr {$high - $y1}] }
    }
    return $gaps
}

# PIN POCKETS
# Each signal pin's layer stays open around it by the 72 nm that M4 to M7 keep from wide metal, which
# the closed part of a layer is. A pin stands at most that far off the outline (the pins on the notch's
# edge stop exactly 72 nm short of it), so its pocket opens onto the outline. The supply pins are M9
# straps under the closed M9, as the partition's M6 straps are under its M6, and the chip meets them
# from above.
set clearance [expr {round(0.072 * $dbu)}]
set pockets {}
set pocket_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set gaps [edge_gaps $outline [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[llength $gaps] != 4} {
                error "abstract: pin [$bterm getName] on $layer is not inside the outline"
            }
            if {[tcl::mathfunc::min {*}$gaps] > $clearance} {
                error "abstract: pin [$bterm getName] on $layer stands [microns [tcl::mathfunc::min {*}$gaps]] um off the outline"
            }
            dict lappend pockets $layer [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
            incr pocket_count
        }
    }
}

# RAW ABSTRACT
# The tool's abstract gives the header and the pins, and closes every layer over the whole bounding
# box, notch included. Its obstructions are replaced below.
set lef_file $::env(HANDOFF_LEF)
set raw_lef $::env(HANDOFF_WORK)/[file rootname [file tail $lef_file]].raw.lef
file mkdir $::env(HANDOFF_WORK)
write_abstract_lef -bloat_occupied_layers $raw_lef
set channel [open $raw_lef]
set lef [read $channel]
close $channel

# OBSTRUCTIONS
# OVERLAP draws the L, so that a placer at the chip may fill the notch. Signals use M1 to M7 and the
# grid M8 and M9, each closed over the L but the pin pockets. The tool's abstract also closes the
# implant, well and pad layers. Those are left out: the OVERLAP shape keeps the chip's cells off the L,
# and the block has nothing on the pad layer, over which the chip may run its own supply.
set obstructions "  OBS\n    LAYER OVERLAP ;\n      POLYGON"
foreach point $outline {
    append obstructions " [microns [lindex $point 0]] [microns [lindex $point 1]]"
}
append obstructions " ;\n"
set summary {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set holes [expr {[dict exists $pockets $layer] ? [dict get $pockets $layer] : {}}]
    set rects [tile_layer $outline $holes]
    append obstructions "    LAYER $layer ;\n"
    foreach rect $rects {
        append obstructions "      RECT [join [lmap value $rect { microns $value }]] ;\n"
    }
    lappend summary "$layer [llength $rects]"
}
append obstructions "  END\n"

if {![regsub {\n  OBS\n.*?\n  END\n(END \S+\n)} $lef "\n$obstructions\\1" lef]} {
    error "abstract: no obstruction block in $raw_lef"
}
set channel [open $lef_file.tmp w]
puts -nonewline $channel $lef
close $channel
file rename -force $lef_file.tmp $lef_file
puts "abstract: $pocket_count pin pockets, obstruction rectangles by layer: [join $summary {, }]"

set work $::env(HANDOFF_CHECK_DIR)
set design $::env(HANDOFF_DESIGN)
file mkdir $work

# TECHNOLOGY WITH OVERLAP
# The kit's technology LEF has its OVERLAP layer commented out, and without the layer the block's
# outline shapes are dropped on reading, so the block counts as its whole bounding box. The check
# reads a run-time copy with the layer in place.
set channel [open $::env(HANDOFF_TECH_LEF)]
set tech [read $channel]
close $channel
if {![regexp -line {^LAYER OVERLAP\s*$} $tech]} {
    if {![regsub {#LAYER OVERLAP\n#(\s*TYPE OVERLAP ;)\n#END OVERLAP} $tech "LAYER OVERLAP\n\\1\nEND OVERLAP" tech]} {
        error "abstract check: no OVERLAP layer to restore in $::env(HANDOFF_TECH_LEF)"
    }
}
set tech_copy $work/[file tail $::env(HANDOFF_TECH_LEF)]
set channel [open $tech_copy w]
puts -nonewline $channel $tech
close $channel

# LIBRARIES
read_lef $tech_copy
foreach lef $::env(HANDOFF_CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(HANDOFF_CHECK_LEF)
set db [ord::get_db]
set master [$db findMaster $design]
if {$master eq "NULL" || $master eq ""} {
    error "abstract check: $::env(HANDOFF_CHECK_LEF) has no macro $design"
}
set outline_boxes {}
foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getType] eq "OVERLAP"} {
        lappend outline_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
puts "abstract check: $design has [llength $outline_boxes] OVERLAP shapes, [$master getWidth] x [$master getHeight] dbu"
# A block without them takes its whole bounding box, as in the placer.
if {![llength $outline_boxes]} {
    set outline_boxes [list [list 0 0 [$master getWidth] [$master getHeight]]]
}

# CHIP
# A die 10 um larger than the block on the north and east, with rows over all of it, and the block
# fixed at the origin.
set dbu [$db getDbuPerMicron]
set site [[$db findMaster $::env(HANDOFF_TEST_CELL)] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set margin [expr {10 * $dbu}]
set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip chip]
set columns [expr {([$master getWidth] + $margin) / $site_width}]
set rows [expr {([$master getHeight] + $margin) / $row_height}]
$block setDieArea [odb::new_Rect 0 0 [expr {$columns * $site_width}] [expr {$rows * $row_height}]]
for {set row 0} {$row < $rows} {incr row} {
    odb::dbRow_create $block row_$row $site 0 [expr {$row * $row_height}] [expr {$row % 2 ? "R0" : "MX"}] \
        HORIZONTAL $columns $site_width
}
set top [odb::dbInst_create $block $master u_$design]
$top setLocation 0 0
$top setPlacementStatus FIRM

# TEST CELL
# Placed on a site of a row, in the orientation of that row
set cell [odb::dbInst_create $block [$db findMaster $::env(HANDOFF_TEST_CELL)] u_test]
proc place_test_cell {x y} {
    global cell site_width row_height dbu
    set column [expr {int(ceil($x * $dbu / $site_width - 1e-6))}]
    set row [expr {int(ceil($y * $dbu / $row_height - 1e-6))}]
    $cell setOrient [expr {$row % 2 ? "R0" : "MX"}]
    $cell setLocation [expr {$column * $site_width}] [expr {$row * $row_height}]
    $cell setPlacementStatus PLACED
}

# Area shared by the test cell and the block's OVERLAP shapes, in dbu squared
proc outline_overlap {} {
    global cell outline_boxes
    set bounds [$cell getBBox]
    set area 0
    foreach box $outline_boxes {
        lassign $box x0 y0 x1 y1
        set width [expr {min($x1, [$bounds xMax]) - max($x0, [$bounds xMin])}]
        set height [expr {min($y1, [$bounds yMax]) - max($y0, [$bounds yMin])}]
        if {$width > 0 && $height > 0} { incr area [expr {$width * $height}] }
    }
    return $area
}

# NOTCH
# Taken from the routed DEF's outline: the corner of the L that is no corner of its bounding box,
# and the corner of the box that is no corner of the L, which must be the north-east one.
set def_units 0
set channel [open $::env(HANDOFF_DEF)]
while {[gets $channel line] >= 0 && ![regexp {^DIEAREA } $line]} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
}
close $channel
if {!$def_units || ![regexp {^DIEAREA } $line]} {
    error "abstract check: no units or outline at the head of $::env(HANDOFF_DEF)"
}
set points [lmap {x y} [regexp -all -inline -- {-?\d+} $line] { list $x $y }]
set xs [lmap point $points { lindex $point 0 }]
set ys [lmap point $points { lindex $point 1 }]
set box_x [tcl::mathfunc::max {*}$xs]
set box_y [tcl::mathfunc::max {*}$ys]
if {[llength $points] != 6 || [list $box_x $box_y] in $points} {
    error "abstract check: the DEF's outline is no L with its notch at the north-east: $line"
}
foreach point $points {
    lassign $point x y
    if {$x ni [list 0 $box_x] && $y ni [list 0 $box_y]} {
        set notch_x [expr {double($x) / $def_units}]
        set notch_y [expr {double($y) / $def_units}]
    }
}
set die_x [expr {double($box_x) / $def_units}]
set die_y [expr {double($box_y) / $def_units}]
puts [format "abstract check: notch from (%.3f, %.3f) to (%.3f, %.3f) in the DEF" $notch_x $notch_y $die_x $die_y]

# CASES
# The notch is free: the cell stands in its south-west corner against both edges of the L, and in
# its middle. One site west or one row south of that corner, and deep in the L, it overlaps the block.
set step_x [expr {double($site_width) / $dbu}]
set step_y [expr {double($row_height) / $dbu}]
set cases [list \
    "notch corner" $notch_x $notch_y legal \
    "notch middle" [expr {($notch_x + $die_x) / 2}] [expr {($notch_y + $die_y) / 2}] legal \
    "one site west of the corner" [expr {$notch_x - $step_x}] $notch_y illegal \
    "one row south of the corner" $notch_x [expr {$notch_y - $step_y}] illegal \
    "inside the L" [expr {$notch_x / 2}] [expr {$notch_y * 1.5}] illegal]

set failures 0
foreach {name x y expected} $cases {
    place_test_cell $x $y
    set location [lmap value [$cell getLocation] { format %.3f [expr {double($value) / $dbu}] }]
    set placement [expr {[catch {check_placement -verbose}] ? "illegal" : "legal"}]
    set overlap [expr {[outline_overlap] > 0 ? "illegal" : "legal"}]
    set verdict [expr {$placement eq $expected && $overlap eq $expected ? "PASS" : "FAIL"}]
    if {$verdict ne "PASS"} { incr failures }
    puts [format "abstract check: %-28s at (%s): check_placement %s, OVERLAP query %s, expected %s: %s" \
        $name [join $location {, }] $placement $overlap $expected $verdict]
}
if {$failures} {
    puts "abstract check: FAIL ($failures of [expr {[llength $cases] / 4}] cases)"
    exit 1
}
puts "abstract check: PASS"

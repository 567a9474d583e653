source [file dirname [info script]]/../common/libraries.tcl
read_db $::env(VIEWS_DB)

# CONSTRAINTS
# write_timing_model counts the driving cell of the clock port into every arc, so the views are
# timed from a copy of the functional SDC without set_driving_cell. The top adds its own drivers.
set sdc_text [read [set channel [open $::env(SDC_FILE)]]]
close $channel
set views_sdc $::env(RESULTS_DIR)/views/[file rootname [file tail $::env(SDC_FILE)]].views.sdc
file mkdir [file dirname $views_sdc]
set channel [open $views_sdc w]
foreach line [split $sdc_text \n] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $channel $line
    }
}
close $channel

if {$::env(VIEWS_CLOCK_TREE)} {
    set ::clock_tree_built 1
}
set ::env(SDC_FILE) $views_sdc
source [file dirname [info script]]/../common/constraints.tcl

# PARASITICS
if {$::env(VIEWS_SPEF) ne ""} {
    read_spef $::env(VIEWS_SPEF)
} else {
    estimate_parasitics -placement
}
if {$::env(VIEWS_CLOCK_TREE)} {
    set_propagated_clock [all_clocks]
}
report_checks -path_delay min_max -format end > $::env(RESULTS_DIR)/views/$::env(VIEWS_CORNER).ends.rpt

# TIMING MODEL
set corner $::env(VIEWS_CORNER)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
    $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

# ABSTRACT
# The abstract's own obstructions are replaced: M1 to M6 are closed over the whole outline, but
# M5 keeps a pocket along the north edge around each signal pin, as deep as the pin plus the
# clearance, so that the top can reach the pins from outside and from nowhere else. The clearance
# is the 72 nm that M5 keeps from wide metal, which the closed parts of the layer are.
if {$::env(VIEWS_LEF) ne ""} {
    set block [ord::get_db_block]
    [$block findBTerm clk] setSigType CLOCK
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set width [expr {double([$die xMax]) / $dbu}]
    set height [expr {double([$die yMax]) / $dbu}]
    set clearance 0.072
    set pin_layer $::env(IO_PLACER_V)
    set pockets {}
    set pocket_foot $height
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $pin_layer || [$box yMax] != [$die yMax]} {
                    error "pin [$bterm getName] is not on $pin_layer at the north edge"
                }
                lappend pockets [list [expr {double([$box xMin]) / $dbu - $clearance}] \
                    [expr {double([$box xMax]) / $dbu + $clearance}]]
                set pocket_foot [expr {min($pocket_foot, double([$box yMin]) / $dbu - $clearance)}]
            }
        }
    }

    set obstructions "  OBS\n"
    foreach layer {M1 M2 M3 M4 M5 M6} {
        append obstructions "    LAYER $layer ;\n"
        if {$layer ne $pin_layer} {
            append obstructions [format "      RECT 0 0 %.3f %.3f ;\n" $width $height]
            continue
        }
        append obstructions [format "      RECT 0 0 %.3f %.3f ;\n" $width $pocket_foot]
        set left 0.0
        foreach pocket [lsort -real -index 0 $pockets] {
            lassign $pocket low high
            if {$low > $left} {
                append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" $left $pocket_foot $low $height]
            }
            set left $high
        }
        append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" $left $pocket_foot $width $height]
    }
    append obstructions "  END\n"

    set channel [open $::env(VIEWS_LEF)]
    set lef [read $channel]
    close $channel
    if {![regsub {\n  OBS\n.*?\n  END\n(END \S+\n)} $lef "\n$obstructions\\1" lef]} {
        error "no obstruction block in $::env(VIEWS_LEF)"
    }
    # SUPPLY PINS
    # Each M6 supply strap draws its current from the M5 straps of its net that cross it, one via array
    # every M5 pitch. The strap is written as one rectangle to each of those crossings, cut midway
    # between them, so that an IR analysis of the top, which loads each pin rectangle at its middle,
    # spreads the partition's current along the strap as the partition's grid draws it. The rectangles
    # abut and cover the strap exactly.
    set m5 [[ord::get_db_tech] findLayer M5]
    set pieces 0
    foreach net_name {VDD VSS} {
        set crossings {}
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $m5 || [$box getDX] >= [$box getDY]} continue
                lappend crossings [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
        set crossings [lsort -real -unique $crossings]
        if {[llength $crossings] < 2} {
            error "views: $net_name has [llength $crossings] M5 straps"
        }
        set cuts [lmap left [lrange $crossings 0 end-1] right [lrange $crossings 1 end] {
            expr {($left + $right) / 2.0}
        }]
        if {![regexp "\n  PIN $net_name\n.*?\n  END $net_name\n" $lef pin_text]} {
            error "views: no pin $net_name in $::env(VIEWS_LEF)"
        }
        set new_pin ""
        set layer ""
        foreach line [split [string trimright $pin_text \n] \n] {
            if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
                append new_pin $line\n
                continue
            }
            if {$layer ne "M6" || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+) ;} $line -> indent x0 y0 x1 y1]} {
                append new_pin $line\n
                continue
            }
            set edges [list $x0]
            foreach cut $cuts {
                if {$cut > $x0 + 0.05 && $cut < $x1 - 0.05} { lappend edges [format %.3f $cut] }
            }
            lappend edges $x1
            foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
                append new_pin "${indent}RECT $left $y0 $right $y1 ;\n"
                incr pieces
            }
        }
        set at [string first $pin_text $lef]
        set lef [string replace $lef $at [expr {$at + [string length $pin_text] - 1}] $new_pin]
    }

    set channel [open $::env(VIEWS_LEF) w]
    puts -nonewline $channel $lef
    close $channel
    puts "views: [llength $pockets] pin pockets on $pin_layer, M1 to M6 closed elsewhere"
    puts "views: M6 supply pins written as $pieces pieces, one to each M5 strap of their net"
}

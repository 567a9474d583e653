source [file dirname [info script]]/../common/libraries.tcl
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
source [file dirname [info script]]/../common/constraints.tcl

# DIE AND ROWS
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# WINDOW MACROS
# Eight columns of three, one column a bank, on the south side. Sorted by name, the window macros
# come lane by lane, bank by bank and row slot by row slot, so lane 0 fills the western four columns.
# Columns pair up across a 10 um channel with their pins (west edge, M4) facing it, so the western
# column of each pair is mirrored, and neighbouring pairs abut on their pinless edges. Every
# position is a multiple of 48 nm in y, which keeps the M4 pins on the M4 tracks.
set window [instances_of fakeram_256x64]
if {[llength $window] != 24} {
    error "expected 24 window macros, found [llength $window]"
}
set window_master [[$block findInst [lindex $window 0]] getMaster]
set macro_width [expr {double([$window_master getWidth]) / $dbu}]
set macro_height [expr {double([$window_master getHeight]) / $dbu}]
set channel 10.0

# Stacked macros stand 96 nm apart: abutted, the lowest rd_out pin of the upper macro lies 48 nm
# from the obstruction of the one below, where M4 needs 72 nm.
set stack_gap 0.096
set pair_width [expr {2 * $macro_width + $channel}]
set index 0
foreach name $window {
    set column [expr {$index / 3}]
    set level [expr {$index % 3}]
    set x [expr {$core_x + ($column / 2) * $pair_width}]
    if {$column % 2} {
        set x [expr {$x + $macro_width + $channel}]
        set orientation R0
    } else {
        set orientation MY
    }
    set y [expr {$core_y + $level * ($macro_height + $stack_gap)}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    incr index
}
set field_top [expr {$core_y + 3 * $macro_height + 2 * $stack_gap}]

# VECTOR MACRO
# Above the lane boundary, between the window field and the interface edge, pins facing lane 0.
set vector [instances_of fakeram7_256x32]
if {[llength $vector] != 1} {
    error "expected one vector macro, found [llength $vector]"
}
set vector_width [expr {double([[[$block findInst [lindex $vector 0]] getMaster] getWidth]) / $dbu}]
set vector_x [expr {round(($die_width / 2 - $vector_width / 2) / 0.048) * 0.048}]
set vector_y [expr {$field_top + 4.32}]
place_macro -macro_name [lindex $vector 0] -location [list $vector_x $vector_y] -orientation R0 -exact

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ROWS AND TAPS
# The halo keeps cells 1 um off every macro edge, which leaves 8 um rows in the channels.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# tapcell's checkerboard skips some of the short row pieces at the mouths of the channels, so
# each row piece left without a tap gets one at its west end.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tapped {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        lassign [$inst getLocation] x y
        dict lappend tapped $y $x
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set covered 0
    if {[dict exists $tapped [$box yMin]]} {
        foreach x [dict get $tapped [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set covered 1
                break
            }
        }
    }
    if {$covered} continue
    set tap [odb::dbInst_create $block $tap_master TAP_ROW_[incr added]]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus LOCKED
}
puts "taps: $added row pieces without a tap got one"

# PINS
# Every signal pin on the north edge on M5, in data-flow order: the previous-frame half of the
# window beat over lane 0, the next-frame half over lane 1, the output stream and the row control
# between them, and clk at the middle of the edge with about as many pins on either side.
set pin_order {
    {win_data 0 63} win_valid win_col win_slot win_last win_credit win_row_done
    test_mode scan_en scan_in scan_out rst_n quad_valid quad_ready quad_data
    clk
    stat_ready ctl_row_start ctl_row ctl_index ctl_secq ctl_qrows ctl_phase ctl_thr_mis ctl_thr_cost
    vec_valid vec_data vec_addr vec_last vec_credit vec_row_done {win_data 64 127}
}
set signals {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend signals [$bterm getName]
    }
}
set ordered {}
foreach entry $pin_order {
    lassign $entry bus low high
    set bits {}
    foreach name $signals {
        if {![regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit] || $base ne $bus} continue
        if {$low ne "" && ($bit < $low || $bit > $high)} continue
        lappend bits [list [expr {$bit eq "" ? 0 : $bit}] $name]
    }
    foreach bit [lsort -integer -index 0 $bits] {
        lappend ordered [lindex $bit 1]
    }
}
if {[llength $ordered] != [llength $signals] || [llength [lsort -unique $ordered]] != [llength $ordered]} {
    error "the pin order covers [llength [lsort -unique $ordered]] of [llength $signals] ports"
}

set pin_pitch 0.48
set clock_index [lsearch $ordered clk]
set index 0
foreach name $ordered {
    set x [expr {$die_width / 2 + ($index - $clock_index) * $pin_pitch}]
    incr index
    set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer $::env(IO_PLACER_V) -location [list $x $die_height] -force_to_die_boundary
}

write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def

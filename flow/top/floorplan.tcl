source [file dirname [info script]]/../common/libraries.tcl
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
source [file dirname [info script]]/constraints.tcl
source [file dirname [info script]]/settings.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {dbu} { ord::dbu_to_microns $dbu }
proc snap {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }

# MACROS BY MASTER
set sections {}
set plls {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        mcfi_section { lappend sections $inst }
        disp_pll { lappend plls $inst }
    }
}
set sections [lmap pair [lsort -dictionary -index 0 [lmap inst $sections { list [$inst getName] $inst }]] { lindex $pair 1 }]
set expected [expr {$floorplan(lower_count) + $floorplan(upper_count)}]
if {[llength $sections] != $expected || [llength $plls] != 1} {
    error "expected $expected partitions and one PLL, found [llength $sections] and [llength $plls]"
}
set pll [lindex $plls 0]
set section_master [[lindex $sections 0] getMaster]
set section_width [um [$section_master getWidth]]
set section_height [um [$section_master getHeight]]
set pll_width [um [[$pll getMaster] getWidth]]
set pll_height [um [[$pll getMaster] getHeight]]

# DIE OUTLINE
# The height holds two partition rows, the spine and the margins, and the width follows from the aspect ratio.
set die_height [snap [expr {2 * $section_height + $floorplan(spine) + $floorplan(south_margin) + $floorplan(north_margin)}] $floorplan(row_height)]
set die_width [snap [expr {$floorplan(aspect) * $die_height}] $floorplan(site_width)]
set notch_x [snap [expr {(1.0 - $floorplan(notch_width)) * $die_width}] $floorplan(site_width)]
set notch_y [snap [expr {(1.0 - $floorplan(notch_height)) * $die_height}] $floorplan(row_height)]
set outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
# The core stays a row and a few sites inside the die, so the outer rails lie wholly under the straps. Along
# the notch the grid's straps stop 1 um short of the die edge, so the core keeps four rows from it there, or
# the last rails under the notch would reach no strap over 400 um.
set margin_x $floorplan(core_margin_x)
set margin_y $floorplan(core_margin_y)
set notch_margin $floorplan(notch_margin_y)
set core [list $margin_x $margin_y [expr {$die_width - $margin_x}] $margin_y [expr {$die_width - $margin_x}] [expr {$notch_y - $notch_margin}] \
    [expr {$notch_x - $margin_x}] [expr {$notch_y - $notch_margin}] [expr {$notch_x - $margin_x}] [expr {$die_height - $margin_y}] \
    $margin_x [expr {$die_height - $margin_y}]]
initialize_floorplan -die_area $outline -core_area $core -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# PARTITIONS
# Columns step by the partition width plus a channel, rounded down to the track grid, so no channel grows past its width.
set column_step [snap [expr {$section_width + $floorplan(channel)}] $floorplan(macro_grid)]
set west [snap $floorplan(west_margin) $floorplan(macro_grid)]
set lower_y [snap $floorplan(south_margin) $floorplan(row_height)]
set upper_y [snap [expr {$die_height - $floorplan(north_margin) - $section_height}] $floorplan(row_height)]
set spine_bottom [expr {$lower_y + $section_height}]
set spine_top $upper_y
set index 0
foreach inst $sections {
    if {$index < $floorplan(lower_count)} {
        set column $index
        set y $lower_y
        set orient R0
    } else {
        set column [expr {$index - $floorplan(lower_count)}]
        set y $upper_y
        set orient MX
    }
    set x [expr {$west + $column * $column_step}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    incr index
}
set lower_east [expr {$west + ($floorplan(lower_count) - 1) * $column_step + $section_width}]
set upper_east [expr {$west + ($floorplan(upper_count) - 1) * $column_step + $section_width}]
if {$upper_east > $notch_x} {
    error [format "the upper row ends at %.2f um, inside the notch from %.2f um" $upper_east $notch_x]
}

# PLL
# The PLL sits in the south-east corner with its keep-out ring against the die edges, pins facing west.
# Its height is kept on the M4 track step, so its pins stay on tracks.
set keepout $floorplan(pll_keepout)
set pll_x [expr {$die_width - $keepout - $pll_width}]
set pll_y [expr {ceil($keepout / $floorplan(pll_track_pitch)) * $floorplan(pll_track_pitch)}]
place_macro -macro_name [$pll getName] -location [list $pll_x $pll_y] -orientation R0 -exact
$pll setPlacementStatus FIRM
set ring [list [expr {$pll_x - $keepout}] [expr {$pll_y - $keepout}] $die_width [expr {$pll_y + $pll_height + $keepout}]]
if {[lindex $ring 0] < $lower_east + $floorplan(channel)} {
    error [format "the east column is too narrow for the PLL: its ring starts at %.2f um, the lower row ends at %.2f um" [lindex $ring 0] $lower_east]
}

# KEEP-OUT RING
# No rows in the ring, so neither cells nor rails land there. The ring runs out to the east edge, so only
# the part of a row west of it stays.
lassign $ring ring_x0 ring_y0 ring_x1 ring_y1
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x0 [um [$box xMin]]
    set row_x1 [um [$box xMax]]
    set row_y0 [um [$box yMin]]
    set row_y1 [um [$box yMax]]
    if {$row_y1 <= $ring_y0 || $row_y0 >= $ring_y1 || $row_x1 <= $ring_x0 || $row_x0 >= $ring_x1} continue
    set site [$row getSite]
    set site_width [um [$site getWidth]]
    set sites [expr {int(floor(($ring_x0 - $row_x0) / $site_width + 1e-6))}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block ${name}_west $site [ord::microns_to_dbu $row_x0] [ord::microns_to_dbu $row_y0] \
            $orient HORIZONTAL $sites [$site getWidth]
    }
}
create_blockage -region $ring

# Routing on M1 to M7 is closed over the ring but for one M4 lane in front of each PLL pin, so only the PLL's own nets
# cross it, from the west.
set lanes {}
foreach term [[$pll getMaster] getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getMPins] {
        foreach shape [$pin getGeometry] {
            set centre [expr {$pll_y + [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]}]
            lappend lanes [expr {$centre - $floorplan(pll_lane_half)}] [expr {$centre + $floorplan(pll_lane_half)}]
        }
    }
}
set lanes [lsort -real $lanes]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    set pieces [list [list $pll_x $ring_y0 $ring_x1 $ring_y1] [list $ring_x0 $ring_y0 $pll_x $pll_y] \
        [list $ring_x0 [expr {$pll_y + $pll_height}] $pll_x $ring_y1]]
    if {$layer_name eq "M4"} {
        set bottom $pll_y
        foreach {lane_bottom lane_top} $lanes {
            lappend pieces [list $ring_x0 $bottom $pll_x $lane_bottom]
            set bottom $lane_top
        }
        lappend pieces [list $ring_x0 $bottom $pll_x [expr {$pll_y + $pll_height}]]
    } else {
        lappend pieces [list $ring_x0 $pll_y $pll_x [expr {$pll_y + $pll_height}]]
    }
    foreach piece $pieces {
        lassign [lmap value $piece { ord::microns_to_dbu $value }] x0 y0 x1 y1
        odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
    }
}

# PINS
source [file dirname [info script]]/pins.tcl

# PORT REGIONS
# The PLL's control, the other clock muxes, the reset synchronizers fed by the PLL and the pins beside it, and
# the vector port are kept in the column above the PLL ring, under the vector pins. The pix_clk mux stands just
# west of the ring, level with the PLL's clock pin, so that the PLL drives no long wire. The source port is
# kept at the foot of its channel, by the source pins.
proc port_region {name box patterns} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
    set group [odb::dbGroup_create $region $name]
    foreach pattern $patterns {
        set found 0
        foreach inst [$block getInsts] {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr found
            }
        }
        if {!$found} {
            error "no cell matches $pattern, which belongs in the region $name"
        }
    }
}

set region_margin $floorplan(region_margin)
port_region east_column [list [expr {$lower_east + $region_margin}] [expr {$ring_y1 + $region_margin}] \
    [expr {$die_width - $margin_x - $region_margin}] [expr {$notch_y - $margin_y - $region_margin}]] \
    $floorplan(east_column_units)
set clock_shape [lindex [[lindex [[[$pll getMaster] findMTerm clk_out] getMPins] 0] getGeometry] 0]
set clock_y [expr {$pll_y + [um [expr {([$clock_shape yMin] + [$clock_shape yMax]) / 2}]]}]
port_region pll_clock [list [expr {$ring_x0 - $region_margin - $floorplan(pll_clock_width)}] \
    [expr {$clock_y - $floorplan(pll_clock_height) / 2}] [expr {$ring_x0 - $region_margin}] \
    [expr {$clock_y + $floorplan(pll_clock_height) / 2}]] $floorplan(pll_clock_units)
port_region source_port [list [expr {$channel_west + $floorplan(channel_margin)}] $margin_y \
    [expr {$channel_east - $floorplan(channel_margin)}] [expr {$margin_y + $floorplan(source_port_depth)}]] \
    $floorplan(source_port_units)

# TAPS
tapcell -distance $floorplan(tap_distance) -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x $floorplan(row_halo) -halo_width_y $floorplan(row_halo)

# The tap placer leaves some short rows beside the PLL ring without a tap, and cells placed there sit on
# a well that nothing ties. A tap serves its own row and the rows that share its wells above and below,
# so a row gets one at its west end when none of the three holds a tap over its length.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tapped {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tap_master} continue
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    foreach y [list [expr {[$box yMin] - [$box dy]}] [$box yMin] [$box yMax]] {
        if {![dict exists $tapped $y]} continue
        foreach x [dict get $tapped $y] {
            if {$x >= [$box xMin] && $x < [$box xMax]} { set found 1 }
        }
    }
    if {$found} continue
    set tap [odb::dbInst_create $block $tap_master TAP_ROW_[$row getName]]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus FIRM
    incr added
}
puts "taps: $added added in rows that the tap placer left bare"

# POWER GRID
source [file dirname [info script]]/grid.tcl

# CHECKS
source [file dirname [info script]]/checks.tcl
puts [format "floorplan: die %.3f x %.3f um, notch from x %.3f y %.3f, partitions %.3f x %.3f um, channels %.3f um" \
    $die_width $die_height $notch_x $notch_y $section_width $section_height [expr {$column_step - $section_width}]]
puts [format "floorplan: lower row y %.3f, upper row y %.3f, spine %.3f to %.3f um, PLL at %.3f %.3f" \
    $lower_y $upper_y $spine_bottom $spine_top $pll_x $pll_y]

write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def

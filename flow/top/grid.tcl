add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# TOP GRID
# Rails join the M9 straps by via stacks. The straps run out to the die edge, so they also cross the PLL's ring.
# M8 runs along the rails, so an M8 strap over the rows would cover rails of the other net for their whole
# length and leave them no stack to M9 (pdngen then gives up with PDN-0179). The top's M8 straps therefore lie
# over the partitions only, where there are no rows.
# Each pair is centred on a channel, between the partitions of the first two columns, and repeats at a whole
# fraction of the column step. pdngen takes the offset to the first strap's centre line.
set m9_pitch [expr {$column_step / $supply(pairs_per_column)}]
set pair_step [expr {$supply(strap_width) + $supply(pair_spacing)}]
set channel_centre [expr {([um [[[lindex $sections 0] getBBox] xMax]] + [um [[[lindex $sections 1] getBBox] xMin]]) / 2.0}]
set m9_offset [expr {fmod($channel_centre - $pair_step / 2.0 - $margin_x, $m9_pitch)}]
define_pdn_grid -name top -pins {M9}
add_pdn_stripe -grid top -layer M1 -followpins -width $supply(rail_width)
add_pdn_stripe -grid top -layer M2 -followpins -width $supply(rail_width)
add_pdn_stripe -grid top -layer M9 -width $supply(strap_width) -spacing $supply(pair_spacing) -pitch $m9_pitch \
    -offset $m9_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
# M7 runs upright and may be at most 640 nm wide, so a stack keeps its M7 at the minimum width rather than
# as wide as the strap above it.
add_pdn_connect -grid top -layers {M2 M9} -cut_pitch $supply(stack_cut_pitch) -min_width_layers {M7}

# PARTITIONS
# The partition's supplies are its M6 pin straps, 0.288 um wide, VDD and VSS alternating every 2.7 um. Upright M7
# straps over the partition cross every pin strap and take its current in every few microns; a stack whose M7
# kept the minimum width got three cuts a level, and the pin's current ran along the thin M6 to it. M7 may be
# at most 0.544 um wide. M8 pairs lie on every other M6 pin pair, VDD over VDD and VSS over VSS, and carry the
# current across to the M9 straps. The pins are symmetric about the partition's mid-line, so one offset serves
# N and FS.
set section_master [[lindex $sections 0] getMaster]
set section_pins {}
foreach term [$section_master getMTerms] {
    if {[$term getSigType] ne "POWER"} continue
    foreach pin [$term getMPins] {
        foreach shape [$pin getGeometry] {
            if {[[$shape getTechLayer] getName] eq "M6"} {
                lappend section_pins [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
            }
        }
    }
}
set section_pins [lsort -real -unique $section_pins]
set m8_first [lindex $section_pins [expr {[llength $section_pins] / 2}]]
set m8_offset [expr {fmod($m8_first, $supply(m8_pitch))}]
define_pdn_grid -name sections -macro -cells mcfi_section
add_pdn_stripe -grid sections -layer M7 -width $supply(m7_width) \
    -spacing [expr {$supply(m7_pitch) / 2.0 - $supply(m7_width)}] -pitch $supply(m7_pitch) \
    -offset $supply(m7_offset) -starts_with POWER
add_pdn_stripe -grid sections -layer M8 -width $supply(strap_width) -spacing $supply(m8_spacing) \
    -pitch $supply(m8_pitch) -offset $m8_offset -starts_with POWER
add_pdn_connect -grid sections -layers {M6 M7} -cut_pitch $supply(v6_cut_pitch)
add_pdn_connect -grid sections -layers {M7 M8} -cut_pitch $supply(stack_cut_pitch)
add_pdn_connect -grid sections -layers {M8 M9} -cut_pitch $supply(stack_cut_pitch)

# PLL
# Its own M9 straps lie on the top's columns, VDD over VDD, and land on its M8 pins. They are wider than the
# top's, each widened away from its pair's other strap, since the PLL's pins lie up to 12 um from the nearest
# feed point and only M9 runs that way over the PLL. The top's offsets count from the core's edge, the PLL's
# from its own.
set pll_widen [expr {$supply(pll_strap_width) - $supply(strap_width)}]
set pll_offset [expr {fmod($margin_x + $m9_offset - $pll_widen / 2.0 - $pll_x, $m9_pitch)}]
if {$pll_offset < 0} { set pll_offset [expr {$pll_offset + $m9_pitch}] }
define_pdn_grid -name pll -macro -cells disp_pll
add_pdn_stripe -grid pll -layer M9 -width $supply(pll_strap_width) -spacing $supply(pair_spacing) -pitch $m9_pitch \
    -offset $pll_offset -starts_with POWER
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch $supply(stack_cut_pitch)

# Left untrimmed, the PLL's straps keep their full height, for the bridges below to meet.
pdngen -skip_trim

# The top's straps stop short of the PLL's, so each of its straps is carried on across the ring.
set m9 [$tech findLayer M9]
set pll_box [$pll getBBox]
set bridge_top [ord::microns_to_dbu [expr {$pll_y + $pll_height + $keepout}]]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bridges {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] ne $m9 || [$box isVia]} continue
            if {[$box xMin] < [$pll_box xMin] || [$box xMax] > [$pll_box xMax] + [$box getDX]} continue
            if {[$box yMin] < [$pll_box yMin] || [$box yMax] > [$pll_box yMax]} continue
            lappend bridges [list [$box xMin] [$box yMax] [$box xMax]]
        }
    }
    set wire [odb::dbSWire_create $net ROUTED]
    foreach bridge $bridges {
        lassign $bridge x0 y0 x1
        odb::dbSBox_create $wire $m9 $x0 $y0 $x1 $bridge_top STRIPE
    }
}

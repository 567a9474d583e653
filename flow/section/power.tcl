source [file dirname [info script]]/../common/libraries.tcl
read_db $::env(RESULTS_DIR)/1_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# VDD and VSS straps alternate at half the pitch. The M6 offset (to the strap's centre line) puts
# a VSS strap on the horizontal mid-line of the core, which is centred in the die, so each net's
# M6 pins mirror onto themselves and an N and an FS instance land on the same top straps. M5 runs
# at half the M6 pitch so that every 8 um channel row gets three VDD and three VSS straps, and its
# offset keeps the straps clear of the abutting macro edges, which fall 0 to 0.96 um past
# multiples of 1.35 um.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_height [expr {double([$core dy]) / $dbu}]
set m5_pitch 2.7
set m5_width 0.12
set m5_offset 1.17
set m6_pitch 5.4
set m6_width 0.288
set m6_offset [expr {fmod($core_height / 2, $m6_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M6 -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The SRAMs bring their supplies as M4 stripes under their obstruction; the core's M5 straps
# cross them and drop vias onto every stripe.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# GRID CHECKS
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set pins {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M6"} continue
                lappend pins [expr {[$box yMin] + [$box yMax]}]
                if {[$box xMin] + [$box xMax] != round(2 * $centre_x)} {
                    error "$net_name M6 pin at [$box yMin] is not centred on the vertical mid-line"
                }
            }
        }
    }
    set pins [lsort -unique -integer $pins]
    set mirrored [lsort -unique -integer [lmap y $pins {expr {round(4 * $centre_y) - $y}}]]
    if {![llength $pins] || $pins ne $mirrored} {
        error "$net_name M6 pins are not symmetric about the horizontal mid-line"
    }
    puts "$net_name: [llength $pins] M6 pin straps, symmetric about both mid-lines"
}

write_db $::env(RESULTS_DIR)/2_power.odb
write_def $::env(RESULTS_DIR)/2_power.def

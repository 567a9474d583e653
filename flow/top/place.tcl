source [file dirname [info script]]/../common/libraries.tcl
read_db $::env(RESULTS_DIR)/2_1_scan.odb
source [file dirname [info script]]/../common/constraints.tcl
source [file dirname [info script]]/settings.tcl
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)

# PORT BUFFERS
buffer_ports
# The port buffering passes over clock inputs and inputs under case analysis (refclk, the scan inputs), so
# every input that still meets logic directly gets its buffer by hand.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    set direct 0
    foreach iterm [$net getITerms] {
        if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { set direct 1 }
    }
    if {!$direct} continue
    regsub -all {[][]} [$bterm getName] _ name
    insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_R -buffer_name ${name}_port_buffer \
        -net_name ${name}_port
}

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -routability_driven -virtual_cts -density $place(density)

# REPAIR
# scan_en and the resets reach thousands of pins, and a bound on fanout gives them buffer trees.
estimate_parasitics -placement
set_max_fanout $place(max_fanout) [current_design]
repair_design

# SETUP REPAIR
# Pins and logic stay as synthesized, so the netlist is still easy to prove against the RTL.
repair_timing -setup -skip_pin_swap

# LEGALIZATION
detailed_placement
improve_placement
check_placement -verbose

# SCAN ENABLE TREE
# The stage stops if any net of the scan_en tree still drives too many pins.
set block [ord::get_db_block]
set loads 0
set depth 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set fanout 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend next [[$inst findITerm Y] getNet]
            } else {
                incr loads
            }
            incr fanout
        }
        if {$fanout > $place(scan_enable_fanout)} {
            error "scan_en net [$net getName] drives $fanout pins"
        }
    }
    set nets $next
    incr depth
}
puts "scan_en: $loads pins behind a buffer tree of $depth levels"

# CHECKS AND REPORTS
estimate_parasitics -placement
report_worst_slack
report_tns
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/../common/reports.tcl
stage_report 2_place

write_db $::env(RESULTS_DIR)/2_place.odb
write_def $::env(RESULTS_DIR)/2_place.def
write_verilog $::env(RESULTS_DIR)/2_place.v

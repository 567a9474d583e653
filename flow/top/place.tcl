source [file dirname [info script]]/../common/libraries.tcl
read_db $::env(RESULTS_DIR)/2_1_scan.odb
source [file dirname [info script]]/constraints.tcl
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

# Setup repair removes a port buffer where it sees no gain (apb_paddr[4] lost its buffer so), and every
# input must meet a buffer before its logic. The data inputs' buffers are kept from here on.
foreach port [all_inputs -no_clocks] {
    foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
}

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -routability_driven -virtual_cts -density $place(density)

# BROADCAST REGISTERS
# A register whose output reaches only partition pins can sit anywhere inside its net's box at the same wire
# length, and the placer leaves it next to its input, up to 900 um from the farthest partition. It is moved
# to the middle of its pins' box, with the inverter that follows it, so that the farthest pin is as near as it
# can be. Scan inputs of other registers don't count, since shift runs at a tenth of the speed.
proc partition_loads {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} continue
        if {[[[$iterm getInst] getMaster] getName] ne "mcfi_section"} {
            return {}
        }
        lappend pins $iterm
    }
    return $pins
}
proc single_follower {net} {
    set follower {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
        set inst [$iterm getInst]
        if {$follower ne "" || ![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
            return {}
        }
        set follower $inst
    }
    return $follower
}
set moved 0
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} continue
    set cells [list $inst]
    set sinks [partition_loads $output]
    if {![llength $sinks]} {
        set follower [single_follower $output]
        if {$follower eq ""} continue
        lappend cells $follower
        set sinks [partition_loads [[$follower findITerm Y] getNet]]
    }
    if {![llength $sinks]} continue
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [$sink getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    foreach cell $cells {
        $cell setLocation $x $y
    }
    incr moved
}
puts "broadcast registers: $moved moved to the middle of their partition pins"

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

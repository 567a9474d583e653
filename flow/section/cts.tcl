source [file dirname [info script]]/../common/corners.tcl
read_db $::env(RESULTS_DIR)/5_detail_place.odb
source [file dirname [info script]]/../common/constraints.tcl
source [file dirname [info script]]/../common/corner_reports.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# PIN ACCESS ROOM
# Global routing found its tightest spots at the channel edges, where cells stood right beside
# the SRAM pins (one every 0.288 um on M4). Strips along each pin edge, beyond the halo, keep
# cells out of the way of the pin wires, and the legalizer moves the few that stood there.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(WINDOW_MACRO)} continue
    set box [$inst getBBox]
    set pin [[$inst findITerm clk] getBBox]
    set room [expr {round($::env(PIN_ACCESS_ROOM) * $dbu)}]
    if {[$pin xMin] == [$box xMin]} {
        odb::dbBlockage_create $block [expr {[$box xMin] - $room}] [$box yMin] [$box xMin] [$box yMax]
    } else {
        odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $room}] [$box yMax]
    }
}
detailed_placement

# SCAN ENABLE PORT
# Repair leaves a scan flop or two on the port's own net beside the first buffers. The capture
# mode times scan_en from the port, so those pins move to the output of the nearest buffer and
# the port drives buffers alone.
set port_net [[$block findBTerm scan_en] getNet]
set port_buffers {}
set direct_loads {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        lappend port_buffers [$iterm getInst]
    } else {
        lappend direct_loads $iterm
    }
}
if {![llength $port_buffers]} {
    error "scan_en drives no buffer"
}
foreach iterm $direct_loads {
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    set best 0
    foreach buffer $port_buffers {
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $buffer
            set best $distance
        }
    }
    $iterm disconnect
    $iterm connect [[$nearest findITerm Y] getNet]
    puts "scan_en: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved behind [$nearest getName]"
}

# SCAN ENABLE TREE
# Placement left scan_en a buffer tree; the stage stops if any of its nets drives too many pins.
set most_fanout 64
set loads 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set fanout 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm Y] getNet]
        } else {
            incr loads
        }
        incr fanout
    }
    if {$fanout > $most_fanout} {
        error "scan_en net [$net getName] drives $fanout pins"
    }
}
puts "scan_en: $loads pins behind a buffer tree"

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, but the tree is routed on M5, which has 19.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, far ahead of the flops, so
# their clock pins are taken off for the tree and hung on it afterwards.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm clk] disconnect
        lappend srams $inst
    }
}

# CLOCK TREE
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK TREE
# The SRAMs are clocked SRAM_CLOCK_ADVANCE ahead of the mean of the flops that drive them, so that
# the clock rather than hold buffers covers their 50 ps input hold. They get a tree of their own
# below a buffer amid their clock pins. That buffer is first fed from the clock port, then from
# the clock port or the ungated net of the register tree whose arrival at SS gives that advance.
set taps {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set upstream $net
    set gated 0
    while {[$upstream getBTerms] eq ""} {
        set source [$upstream getFirstOutput]
        if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
            set gated 1
            break
        }
        set upstream [[[$source getInst] findITerm A] getNet]
    }
    if {$gated} continue
    set output [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    lappend taps [list $net [clock_arrival $output ss pix_clk]]
}
set port_net [[$block findBTerm clk] getNet]
lappend taps [list $port_net [clock_arrival [get_ports clk] ss pix_clk]]
set taps [lsort -real -index 1 $taps]
puts "sram clock: [llength $taps] tree nets without a gate above them, from [lindex $taps 0 1] ps"

proc nearest_tap {taps arrival} {
    set best [lindex $taps 0]
    foreach tap $taps {
        if {abs([lindex $tap 1] - $arrival) < abs([lindex $best 1] - $arrival)} {
            set best $tap
        }
    }
    return $best
}

proc sram_arrival {srams} {
    set times [lmap sram $srams {clock_arrival [get_pins [$sram getName]/clk] ss pix_clk}]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set launch {}
foreach sram $srams {
    set inputs [get_pins -of_objects [get_cells [$sram getName]] -filter "direction == input"]
    foreach start [get_fanin -to $inputs -startpoints_only] {
        if {[string first / [get_full_name $start]] < 0} continue
        set time [clock_arrival $start ss pix_clk]
        if {$time ne ""} {
            lappend launch $time
        }
    }
}
set target [expr {[tcl::mathop::+ {*}$launch] / [llength $launch] - $::env(SRAM_CLOCK_ADVANCE)}]

set x [expr {round([tcl::mathop::+ {*}[lmap sram $srams {[[$sram findITerm clk] getBBox] xMin}]] / [llength $srams])}]
set y [expr {round([tcl::mathop::+ {*}[lmap sram $srams {[[$sram findITerm clk] getBBox] yMin}]] / [llength $srams])}]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)] sram_clock_root]
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
[$buffer findITerm Y] connect $sram_net
foreach sram $srams {
    [$sram findITerm clk] connect $sram_net
}
[$buffer findITerm A] connect [lindex $taps 0 0]
global_connect
detailed_placement
set_max_transition -clock_path $::env(SRAM_CLOCK_SLEW) [get_clocks pix_clk]
clock_tree_synthesis -clk_nets sram_clock -buf_list $::env(CTS_BUF_LIST)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set own [expr {[sram_arrival $srams] - [lindex $taps 0 1]}]
set tap [nearest_tap $taps [expr {$target - $own}]]
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect [lindex $tap 0]
estimate_parasitics -placement
set arrival [sram_arrival $srams]
puts [format "sram clock: target %.1f ps, own tree %.1f ps, tap %s at %.1f ps, mean arrival %.1f ps" \
    $target $own [[lindex $tap 0] getName] [lindex $tap 1] $arrival]
set_dont_touch [get_cells sram_clock_root]

# PORT BUDGETS
# Read again now that the tree exists, so that the port delays count from the mean arrival.
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# LEGALIZATION
detailed_placement
check_placement -verbose

# CHECKS AND REPORTS
estimate_parasitics -placement
source [file dirname [info script]]/../common/checks.tcl
source [file dirname [info script]]/../common/reports.tcl
stage_report 6_1_cts
corner_report 6_1_cts pix_clk
report_cts -out_file $::env(REPORTS_DIR)/6_1_cts.tree.rpt

write_db $::env(RESULTS_DIR)/6_1_cts.odb
write_def $::env(RESULTS_DIR)/6_1_cts.def

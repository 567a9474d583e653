source [file dirname [info script]]/../common/libraries.tcl
read_db $::env(RESULTS_DIR)/1_floorplan.odb
source [file dirname [info script]]/constraints.tcl
source [file dirname [info script]]/../common/scan.tcl
source [file dirname [info script]]/settings.tcl
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
set block [ord::get_db_block]

# SCAN FLOPS
# The reset synchronizers keep their flops with an asynchronous reset, which have no scan twin.
scan_swap scan_en
global_connect

# FIRST PLACEMENT
# A quick placement by wire length alone, to stitch the chains by location.
global_placement -density $place(density)

# CLOCK DOMAINS
# Each test clock mux roots one tree in shift mode. Its flops are found by following the net through
# clock gates and buffers.
set domains {}
foreach {domain mux} $scan(domains) {
    set root [[[$block findInst $mux] findITerm Y] getNet]
    set nets [list $root]
    set flops {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                lappend flops $inst
            } elseif {[string match ICG* $master]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|INV)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    dict set domains $domain $flops
    puts "scan: [llength $flops] flops on $domain"
}
set total 0
dict for {domain flops} $domains {
    incr total [llength $flops]
}
set swapped [llength [lmap inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set inst
}]]
if {$total != $swapped} {
    error "scan: $swapped scan flops, but $total behind the clock muxes"
}

# CHAIN PLAN
# The main tree's flops are cut into strips by x. The last chain takes the east strip with the two small
# domains in its middle, so that it starts and ends on the main tree like the others: its port registers
# then stay within the port skew of the main tree's mean, and scan_out keeps the output budget, which
# counts from that mean. Each change of tree has a lockup latch.
set chain_count [llength $scan(in_ports)]
set share [expr {$total / $chain_count}]
set main_flops [lsort -integer -index 0 [lmap inst [dict get $domains [lindex $scan(domains) 0]] {
    list [lindex [$inst getLocation] 0] $inst
}]]
set small [expr {$total - [llength $main_flops]}]
set last_main [expr {$share - $small}]
set strip_size [expr {([llength $main_flops] - $last_main) / ($chain_count - 1)}]
set plans {}
for {set k 0} {$k < $chain_count} {incr k} {
    set first [expr {$k * $strip_size}]
    set last [expr {$k < $chain_count - 1 ? $first + $strip_size - 1 : "end"}]
    set strip [lmap pair [lrange $main_flops $first $last] { lindex $pair 1 }]
    set segments [list $strip]
    if {$k == $chain_count - 1} {
        set half [expr {[llength $strip] / 2}]
        set segments [list [lrange $strip 0 $half-1]]
        foreach domain [lrange [dict keys $domains] 1 end] {
            lappend segments [dict get $domains $domain]
        }
        lappend segments [lrange $strip $half end]
    }
    lappend plans $segments
}

# ORDER
# Nearest neighbour from the scan input on, segment by segment. A segment never ends on a synchronizer's
# first stage, so that neither a port nor a latch of another tree follows one.
proc nearest_order {flops x y} {
    set left {}
    foreach inst $flops {
        lassign [$inst getLocation] fx fy
        lappend left [list $fx $fy $inst]
    }
    set order {}
    while {[llength $left]} {
        set best 0
        set best_distance inf
        set index 0
        foreach item $left {
            set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $left $best] x y inst
        lappend order $inst
        set left [lreplace $left $best $best]
    }
    return $order
}

proc keep_off_end {order pattern} {
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match $pattern [[lindex $order $last] getName]]} {
        set order [lreplace $order $last-1 $last [lindex $order $last] [lindex $order $last-1]]
        incr last -1
    }
    if {[string match $pattern [[lindex $order end] getName]]} {
        error "scan: a segment can only end on a synchronizer"
    }
    return $order
}

# STITCHING
# A lockup latch, transparent while the launching clock is low, stands wherever the chain passes to
# another tree, on the launching flop's clock net, so the next tree's flop sees the data half a cycle later.
set db [ord::get_db]
set latch_master [$db findMaster $scan(lockup_cell)]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set summary [open $::env(REPORTS_DIR)/2_1_scan.summary w]
set latches {}
foreach segments $plans in_port $scan(in_ports) out_port $scan(out_ports) {
    set in_bterm [$block findBTerm $in_port]
    set x [[[lindex [$in_bterm getBPins] 0] getBBox] xMin]
    set y [[[lindex [$in_bterm getBPins] 0] getBBox] yMin]
    set previous [scan_port_net $block $in_port]
    set length 0
    puts $report "chain $in_port $out_port"
    foreach segment $segments {
        if {$length > 0} {
            set last_flop [lindex $order end]
            set latch [odb::dbInst_create $block $latch_master scan_lockup_[llength $latches]]
            $latch setLocation {*}[$last_flop getLocation]
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
            set previous [odb::dbNet_create $block [$latch getName]_q]
            [$latch findITerm Q] connect $previous
            lappend latches [$latch getName]
            puts $report "  [$latch getName] (lockup latch)"
        }
        set order [keep_off_end [nearest_order $segment $x $y] $scan(keep_off_end)]
        foreach flop $order {
            [$flop findITerm SI] connect $previous
            set output [$flop findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$flop getName]_scan]
                $output connect $previous
            }
            puts $report "  [$flop getName]"
            incr length
        }
        lassign [[lindex $order end] getLocation] x y
    }

    # The RTL ties the top's own scan outputs low.
    set out_bterm [$block findBTerm $out_port]
    set tied [$out_bterm getNet]
    $out_bterm disconnect
    $out_bterm connect $previous
    if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
        set terms [$tied getITerms]
        foreach iterm $terms {
            if {[$iterm getIoType] ne "OUTPUT"} continue
            set driver [$iterm getInst]
            if {![string match TIE* [[$driver getMaster] getName]]} {
                error "scan: $out_port was driven by [$driver getName], not a tie cell"
            }
            if {[llength $terms] == 1} {
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $tied
            }
        }
    }
    puts $summary "chain $in_port $out_port flops $length segments [llength $segments]"
}
puts $report "lockup latches [join $latches]"
puts $summary "lockup_latches [join $latches]"
close $report
close $summary
global_connect

write_db $::env(RESULTS_DIR)/2_1_scan.odb
write_def $::env(RESULTS_DIR)/2_1_scan.def

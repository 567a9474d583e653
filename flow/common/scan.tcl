# SCAN SWAP AND STITCH
# OpenROAD's scan_replace crashes on ASAP7, so flops are swapped and chains stitched here in the
# database. The scan flop (SDFH) has only QN, like the DFFHQN that synthesis maps to, so each
# stage of a chain inverts.

proc scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Replaces every DFFHQN by the SDFH of the same drive and threshold, with SE on the enable port.
# Clock gates must already have their SE there.
proc scan_swap {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [scan_port_net $block $enable_port]

    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} continue
        set scan_master [$db findMaster SDFHx${drive}_$suffix]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set placed [$inst isPlaced]
        set location [$inst getLocation]
        set orientation [$inst getOrient]
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_master $name]
        if {$placed} {
            $scan_flop setOrient $orientation
            $scan_flop setLocation {*}$location
            $scan_flop setPlacementStatus PLACED
        }
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $enable
        incr swapped
    }

    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        if {[[$inst findITerm SE] getNet] ne $enable} {
            error "clock gate [$inst getName] has its SE off $enable_port"
        }
        incr gates
    }
    puts "scan: $swapped flops swapped, $gates clock gates on $enable_port"
    return $swapped
}

# Stitches the scan flops into one chain per scan_in/scan_out port pair, by location: the die is
# cut into as many strips of equal flop count as there are chains, and each chain runs down the
# west half of its strip and back up the east half, in bands, so that it starts and ends near the
# ports on the north edge. A chain never ends on a flop whose name matches keep_off_end
# (a synchronizer's first stage). The chains are written to report_file.
proc scan_stitch {in_ports out_ports keep_off_end report_file} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set band [expr {round(5.4 * $dbu)}]

    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {![$inst isPlaced]} {
            error "scan flop [$inst getName] is not placed"
        }
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
    set count [llength $in_ports]
    if {$count != [llength $out_ports] || [llength $flops] < 2 * $count} {
        error "scan: [llength $flops] flops for $count chains"
    }

    set flops [lsort -integer -index 0 $flops]
    set chains {}
    for {set k 0} {$k < $count} {incr k} {
        set strip [lrange $flops [expr {$k * [llength $flops] / $count}] \
            [expr {($k + 1) * [llength $flops] / $count - 1}]]
        set half [expr {[llength $strip] / 2}]
        set down [lrange $strip 0 [expr {$half - 1}]]
        set up [lrange $strip $half end]

        set order {}
        foreach {part direction} [list $down -decreasing $up -increasing] {
            set banded [lmap flop $part {
                lassign $flop x y inst
                set row [expr {$y / $band}]
                if {$direction eq "-decreasing"} { set row [expr {-$row}] }
                list $row [expr {$row % 2 ? -$x : $x}] $inst
            }]
            foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $banded]] {
                lappend order [lindex $flop 2]
            }
        }

        set last [expr {[llength $order] - 1}]
        while {$last > 0 && [string match $keep_off_end [[lindex $order $last] getName]]} {
            set order [lreplace $order $last-1 $last [lindex $order $last] [lindex $order $last-1]]
            incr last -1
        }
        if {[string match $keep_off_end [[lindex $order end] getName]]} {
            error "scan: chain $k can only end on a synchronizer"
        }
        lappend chains $order
    }

    set report [open $report_file w]
    foreach order $chains in_port $in_ports out_port $out_ports {
        set previous [scan_port_net $block $in_port]
        puts $report "chain $in_port $out_port [llength $order]"
        foreach flop $order {
            [$flop findITerm SI] connect $previous
            set output [$flop findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$flop getName]_scan]
                $output connect $previous
            }
            puts $report "  [$flop getName]"
        }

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
        puts "scan: $in_port to $out_port through [llength $order] flops"
    }
    close $report
}

# Test clock trees: arrivals and paths by tree, read by flat_timing.tcl in the test modes.
#
# test_clk reaches the registers through three clock muxes. A register belongs to the tree of the mux whose
# output reaches its clock pin: pix (u_pix_clock_mux), pclk (u_pclk_mux) or refclk (u_refclk_mux). Registers
# inside a partition, and a partition's clock pin where the partitions are timing views, are on the pix tree
# and are reported as a class of their own, "section", since their insertion differs from the top level's.
# Membership is found with a generated clock on each mux output, which is deleted again before any figure
# is taken, so every figure below is test_clk's own, with its common-path credit.

set test_tree_muxes {pix u_pix_clock_mux.u_mux/Y pclk u_pclk_mux.u_mux/Y refclk u_refclk_mux.u_mux/Y}

proc test_tree_instance {pin_name} {
    return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

# The class of a register instance: its tree, or section for one in or of a partition.
proc test_tree_class {members instance} {
    if {[regexp {^u_section_\d+($|/)} $instance]} {
        return section
    }
    if {[dict exists $members $instance]} {
        return [dict get $members $instance]
    }
    return none
}

proc test_tree_report {summary level} {
    global test_tree_muxes
    set scene [lindex [lmap scene [sta::scenes] { $scene name }] 0]

    # MEMBERSHIP
    set members {}
    set clock_pins {}
    set data_ends {}
    foreach {tree pin} $test_tree_muxes {
        if {![llength [get_pins -quiet $pin]]} {
            error "test trees: no mux output $pin"
        }
        create_generated_clock -name test_tree_$tree -source [get_ports test_clk] -divide_by 1 [get_pins $pin]
    }
    set_propagated_clock [get_clocks test_tree_*]
    # From release 1.2 the pclk and refclk muxes take test_clk from a tap of the pix tree, so the pix tree's
    # clock reaches their registers too. A register belongs to the last mux on its clock path.
    foreach tree {pclk refclk pix} {
        foreach clock_pin [all_registers -clock test_tree_$tree -clock_pins] {
            set instance [test_tree_instance [get_full_name $clock_pin]]
            if {[dict exists $members $instance]} {
                if {$tree eq "pix"} continue
                error "test trees: $instance is reached by the $tree and [dict get $members $instance] trees"
            }
            dict set members $instance $tree
            if {![regexp {^u_section_\d+/} $instance]} {
                dict lappend clock_pins $tree $clock_pin
                dict lappend data_ends $tree [get_cells -of_objects $clock_pin]
            }
        }
    }
    foreach {tree pin} $test_tree_muxes {
        delete_generated_clock [get_clocks test_tree_$tree]
    }

    # ARRIVALS
    # test_clk's rising edge at the clock pin of every edge-triggered register, midway between early and late.
    set classes {pix section pclk refclk}
    set by_class {}
    set unknown 0
    foreach clock_pin [all_registers -rise_clock test_clk -edge_triggered -clock_pins] {
        set time [clock_arrival $clock_pin $scene test_clk]
        if {$time eq ""} continue
        set class [test_tree_class $members [test_tree_instance [get_full_name $clock_pin]]]
        if {$class eq "none"} {
            incr unknown
            continue
        }
        dict lappend by_class $class $time
    }
    if {$unknown} {
        error "test trees: $unknown registers on test_clk reached by none of the three muxes"
    }
    foreach class $classes {
        if {![dict exists $by_class $class]} {
            error "test trees: no register of class $class"
        }
        set times [dict get $by_class $class]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $summary [format "tree_%s_arrival_ps %.1f %.1f %.1f %d" $class $low $mean $high [llength $times]]
        puts [format "flat timing %s %s %s: tree %s arrival %.1f to %.1f ps, mean %.1f, %d registers" \
            $::env(FLAT_MODE) $::env(FLAT_CORNER) $level $class $low $high $mean [llength $times]]
    }

    # FAILING ENDPOINTS BY PAIR OF TREES
    # Each failing endpoint once, with its worst path; the pair is that path's launching and capturing class
    # (port for a path from an input port, out for one to an output port).
    foreach {check delay} {setup max hold min} {
        set pairs {}
        set paths [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
        foreach path $paths {
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
            set from [expr {[string first / $start] < 0 ? "port" : [test_tree_class $members [test_tree_instance $start]]}]
            set to [expr {[string first / $end] < 0 ? "out" : [test_tree_class $members [test_tree_instance $end]]}]
            set slack [get_property $path slack]
            set key "$from>$to"
            if {![dict exists $pairs $key]} {
                dict set pairs $key [list 0 $slack $end]
            }
            lassign [dict get $pairs $key] count worst worst_end
            if {$slack < $worst} {
                set worst $slack
                set worst_end $end
            }
            dict set pairs $key [list [incr count] $worst $worst_end]
        }
        puts $summary [format "failing_%s_endpoints %d" $check [llength $paths]]
        foreach key [lsort [dict keys $pairs]] {
            lassign [dict get $pairs $key] count worst worst_end
            puts $summary [format "failing_%s %s %d %.1f %s" $check $key $count $worst $worst_end]
            puts [format "flat timing %s %s %s: %s fails on %d endpoints %s, worst %.1f ps at %s" $::env(FLAT_MODE) \
                $::env(FLAT_CORNER) $level $check $count $key $worst $worst_end]
        }
    }

    # WORST PATH BY PAIR OF TREES
    # Between the top level's trees, and between each of them and the partitions, met or not.
    foreach from {pix pclk refclk} {
        foreach to {pix pclk refclk} {
            if {$from eq $to} continue
            foreach {check delay} {setup max hold min} {
                set paths [find_timing_paths -from [dict get $clock_pins $from] -to [dict get $data_ends $to] \
                    -path_delay $delay -group_path_count 1]
                if {![llength $paths]} {
                    puts $summary [format "pair_%s %s>%s none" $check $from $to]
                    continue
                }
                set path [lindex $paths 0]
                puts $summary [format "pair_%s %s>%s %.1f %s" $check $from $to [get_property $path slack] \
                    [get_full_name [get_property $path endpoint]]]
                puts [format "flat timing %s %s %s: worst %s %s>%s %.1f ps at %s" $::env(FLAT_MODE) $::env(FLAT_CORNER) \
                    $level $check $from $to [get_property $path slack] [get_full_name [get_property $path endpoint]]]
            }
        }
    }
}

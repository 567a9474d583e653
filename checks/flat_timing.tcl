# LIBRARIES
# One corner a session, so that every view and library is that corner's own.
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# NETLISTS
# The partition's routed netlist is read as a module, so every instance of the top links to it
# and each copy takes the partition's parasitics under its own path. With FLAT_SECTION_LIB set, the
# partitions are their timing views instead, as at the top's own sign-off (the top level alone).
set flat_level [expr {[info exists ::env(FLAT_SECTION_LIB)] && $::env(FLAT_SECTION_LIB) ne "" ? "top" : "flat"}]
if {$flat_level eq "top"} {
    read_liberty $::env(FLAT_SECTION_LIB)
} else {
    read_verilog $::env(FLAT_SECTION_NETLIST)
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design mcfi_top

set sections [get_cells -filter "ref_name == mcfi_section" *]
if {[llength $sections] != 8} {
    error "flat timing: [llength $sections] partition instances linked, 8 expected"
}

# PARASITICS
# Read ahead of the constraints, so that the port reference below is chosen on extracted clock arrivals.
read_spef $::env(FLAT_TOP_SPEF)
if {$flat_level eq "flat"} {
    foreach cell $sections {
        read_spef -path [get_full_name $cell] $::env(FLAT_SECTION_SPEF)
    }
}

# PORT REFERENCE
# The stream ports count from the forwarded clocks' pins and need no reference. A port that counts from a
# mean arrival (APB on pclk) takes the register of the top level whose arrival lies nearest the mean of the
# top level's registers, as at the top's own sign-off, where the partitions are timing models. The SDC is
# read from a copy in which each at_mean_arrival names this reference instead.
proc flat_port_reference {clock} {
    set_propagated_clock [all_clocks]
    set scenes [lmap scene [sta::scenes] { $scene name }]
    if {[llength $scenes] != 1} {
        error "flat timing: [llength $scenes] corners loaded, one expected"
    }
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[regexp {^u_section_\d+/} [get_full_name $pin]]} continue
        set time [clock_arrival $pin [lindex $scenes 0] $clock]
        if {$time ne ""} { dict set times [get_full_name $pin] $time }
    }
    if {[dict size $times] < 2} {
        error "flat timing: [dict size $times] registers of the top level found on $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
    set ranked [lsort -real -index 0 [lsort -index 1 [lmap {name time} $times { list [expr {abs($time - $mean)}] $name }]]]
    set name [lindex $ranked 0 1]
    puts [format "flat timing: %s ports referenced to %s, %.1f ps from the mean of %d registers of the top level" \
        $clock $name [lindex $ranked 0 0] [dict size $times]]
    return [list -clock $clock -reference_pin [get_pins $name]]
}
source [file dirname [info script]]/../flow/common/corner_reports.tcl

set sdc_text [read [set channel [open $::env(FLAT_SDC)]]]
close $channel
set references [regsub -all {\[at_mean_arrival } $sdc_text {[flat_port_reference } sdc_text]
if {!$references} {
    error "flat timing: $::env(FLAT_SDC) takes no port reference from at_mean_arrival"
}
set flat_sdc $::env(FLAT_REPORT_DIR)/[file tail $::env(FLAT_SDC)]
set channel [open $flat_sdc w]
puts -nonewline $channel $sdc_text
close $channel

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $flat_sdc
# This check runs in the layout's timer, which times the clock network into the forwarded clock pins as data,
# so it reads the layout's own exceptions too.
read_sdc $::env(FLAT_LAYOUT_SDC)
set_propagated_clock [all_clocks]

# The SRAMs have a typical view only, as in the partition's own constraints.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# REPORTS
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $::env(FLAT_REPORT_DIR)/setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $::env(FLAT_REPORT_DIR)/hold.rpt
set summary [open $::env(FLAT_REPORT_DIR)/summary.txt w]
puts $summary [format "setup_wns_ps %.1f" $setup]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" $hold]
puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min]]

# STREAM INTERFACES
# The worst setup and hold path of each side of each stream, from or to its forwarded clock's pin. Every
# side must have a timed path in this mode.
if {$::env(FLAT_MODE) eq "func"} {
    set interface_report $::env(FLAT_REPORT_DIR)/interfaces.rpt
    close [open $interface_report w]
    foreach {name inputs outputs} {
        src {src_valid src_data[*]} {src_ready}
        mv {mv_valid mv_data[*]} {mv_ready}
        sec {sec_ready[*]} {sec_valid[*] sec_data[*]}
    } {
        foreach {side ports direction} [list in $inputs -from out $outputs -to] {
            foreach {check delay} {setup max hold min} {
                set paths [find_timing_paths $direction [get_ports $ports] -path_delay $delay -group_path_count 1]
                if {![llength $paths]} {
                    error "flat timing: no $check path $direction $name $side ports"
                }
                set slack [get_property [lindex $paths 0] slack]
                set pin [get_full_name [get_property [lindex $paths 0] [expr {$side eq "in" ? "startpoint" : "endpoint"}]]]
                puts $summary [format "%s_%s_%s_ps %.1f %s" $name $side $check $slack $pin]
                puts [format "flat timing %s %s: %s %s %s %.1f ps at %s" $::env(FLAT_MODE) $::env(FLAT_CORNER) \
                    $name $side $check $slack $pin]
                report_checks $direction [get_ports $ports] -path_delay $delay -format full_clock_expanded \
                    >> $interface_report
            }
        }
    }
}

# TEST CLOCK TREES
# In the test modes test_clk reaches the registers through three muxes: the pix tree (u_pix_clock_mux, which
# the partitions hang on), the pclk tree (u_pclk_mux) and the refclk tree (u_refclk_mux). For each tree, the
# range of test_clk arrivals at its registers' clock pins, and the failing setup and hold endpoints by pair
# of launching and capturing tree. Trees are told apart by a generated clock on each mux output, made after
# every figure above is taken, so they change none of them.
if {$::env(FLAT_MODE) ne "func"} {
    source [file dirname [info script]]/test_trees.tcl
    test_tree_report $summary $flat_level
}
close $summary
puts [format "flat timing %s %s: setup %.1f ps, hold %.1f ps" $::env(FLAT_MODE) $::env(FLAT_CORNER) $setup $hold]
if {$setup < 0 || $hold < 0} {
    puts "flat timing: FAIL"
    exit 1
}
puts "flat timing: PASS"

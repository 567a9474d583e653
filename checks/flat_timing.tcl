# LIBRARIES
# One corner a session, so that every view and library is that corner's own.
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# NETLISTS
# The partition's routed netlist is read as a module, so every instance of the top links to it
# and each copy takes the partition's parasitics under its own path.
read_verilog $::env(FLAT_SECTION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design mcfi_top

set sections [get_cells -filter "ref_name == mcfi_section" *]
if {[llength $sections] != 8} {
    error "flat timing: [llength $sections] partition instances linked, 8 expected"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The SRAMs have a typical view only, as in the partition's own constraints.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach cell $sections {
    read_spef -path [get_full_name $cell] $::env(FLAT_SECTION_SPEF)
}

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
close $summary
puts [format "flat timing %s %s: setup %.1f ps, hold %.1f ps" $::env(FLAT_MODE) $::env(FLAT_CORNER) $setup $hold]
if {$setup < 0 || $hold < 0} {
    puts "flat timing: FAIL"
    exit 1
}
puts "flat timing: PASS"

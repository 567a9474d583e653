set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first Liberty file sets the units, so the standard cells come before the macros.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef {*}$::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# Each constant output gets a tie cell of its own, which scan stitching replaces on scan_out.
set_tie_cells -per_port

# REGISTERS
# Registers stay one to one with the RTL, in their own polarity, so that the sign-off register
# check and the equivalence check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set list [open $::env(SYNTH_FILES)]
set files [lsearch -all -inline -not [split [read $list] "\n"] ""]
close $list
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $::env(SYNTH_TOP) {*}$boxes {*}$files
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# SYNTHESIS
file mkdir $::env(SYNTH_STAGES)
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(SYNTH_STAGES)
write_netlist $::env(SYNTH_NETLIST)

# REPORTS
report_results
report_checks -path_count 3
report_cell_usage

set cells 0
set area 0.0
set flavours {L 0 R 0 SL 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} continue
    incr cells
    dict incr flavours $flavour
    set area [expr {$area + [get_property $cell area]}]
}
set slvt_pct [expr {100.0 * [dict get $flavours SL] / max($cells, 1)}]
set summary [open $::env(SYNTH_REPORTS)/summary.txt w]
puts $summary "standard_cells $cells"
puts $summary [format "standard_cell_area_um2 %.1f" $area]
puts $summary [format "lvt_cells %d\nrvt_cells %d\nslvt_cells %d" \
    [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL]]
puts $summary [format "slvt_pct %.1f" $slvt_pct]
# The timer here takes ideal clocks and fan-out wires before any buffering; the estimate of the
# layout is in the result note that follows.
puts $summary [format "unbuffered_worst_slack_ps %.1f" [worst_slack -max]]
puts $summary [format "unbuffered_tns_ps %.1f" [total_negative_slack -max]]
close $summary

if {$slvt_pct > $::env(SYNTH_SLVT_MAX_PCT)} {
    error [format "SLVT cells are %.1f%% of the netlist, over the limit of %s%%" $slvt_pct $::env(SYNTH_SLVT_MAX_PCT)]
}

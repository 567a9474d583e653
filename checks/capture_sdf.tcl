# LIBRARIES
foreach lib $::env(CHECK_CAPTURE_LIBS) {
    read_liberty $lib
}

# NETLISTS
# The copies that the capture check simulates, so that every SDF row names one of its instances. The
# partition is linked as a module and each copy takes the partition's parasitics under its own path.
read_verilog $::env(CHECK_CAPTURE_SECTION_NETLIST)
read_verilog $::env(CHECK_CAPTURE_TOP_NETLIST)
link_design $::env(CHECK_CAPTURE_TOP)

set sections [get_cells -filter "ref_name == $::env(CHECK_CAPTURE_SECTION)" *]
if {[llength $sections] != $::env(CHECK_CAPTURE_SECTION_COUNT)} {
    error "capture sdf: [llength $sections] partition instances linked, $::env(CHECK_CAPTURE_SECTION_COUNT) expected"
}

# PARASITICS
# A netlist that is not the one extracted leaves many drivers without parasitics, which would time them
# as bare pins. The input ports and the adders' internal carry pins have none in any case.
read_spef $::env(CHECK_CAPTURE_TOP_SPEF)
foreach cell $sections {
    read_spef -path [get_full_name $cell] $::env(CHECK_CAPTURE_SECTION_SPEF)
}
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts -nonewline $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "capture sdf: the annotation report gives no count of drivers without parasitics"
}
set limit [expr {[llength [get_cells -hierarchical *]] / 100}]
if {$unannotated > $limit} {
    error "capture sdf: $unannotated drivers lack parasitics, over the limit of $limit: the SPEF is of other netlists"
}

# PORTS
# The drivers and loads of the team's constraints. No clock is needed: the file holds delays, not checks
# against a period.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DELAYS
# Arcs that timing leaves out (set and reset pins, tie-offs) get values too. Arcs that start at an output
# pin (the adders' carry into their sum) are left out, because the simulation models compute each output
# from the inputs alone.
write_sdf -divider / -digits 1 -compute_unused_arcs $::env(CHECK_CAPTURE_SDF)
puts "capture sdf: $::env(CHECK_CAPTURE_CORNER) delays of [llength $sections] partitions and the top,\
    $unannotated drivers without parasitics"

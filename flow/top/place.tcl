source [file dirname [info script]]/../common/libraries.tcl
read_db $::env(RESULTS_DIR)/1_floorplan.odb
source [file dirname [info script]]/../common/constraints.tcl
source [file dirname [info script]]/settings.tcl
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)

# PORT BUFFERS
buffer_ports

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -virtual_cts -density $place(density)

# REPAIR
estimate_parasitics -placement
repair_design

# SETUP REPAIR
# Pins and logic stay as synthesized, so the netlist is still easy to prove against the RTL.
repair_timing -setup -skip_pin_swap

# LEGALIZATION
detailed_placement
improve_placement
check_placement -verbose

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

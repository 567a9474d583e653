source [file dirname [info script]]/../common/libraries.tcl
read_db $::env(RESULTS_DIR)/3_scan.odb
source [file dirname [info script]]/../common/constraints.tcl
source [file dirname [info script]]/../common/scan.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# FIRST PLACEMENT
# A quick placement by wire length alone, to stitch the chains by location.
global_placement -density $::env(PLACE_DENSITY)

# SCAN CHAINS
scan_stitch {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} \
    $::env(SCAN_KEEP_OFF_END) $::env(REPORTS_DIR)/scan_chains.txt

# PORT BUFFERS
buffer_ports

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -virtual_cts -density $::env(PLACE_DENSITY)

# REPORTS
estimate_parasitics -placement
source [file dirname [info script]]/../common/reports.tcl
stage_report 4_global_place

write_db $::env(RESULTS_DIR)/4_global_place.odb
write_def $::env(RESULTS_DIR)/4_global_place.def

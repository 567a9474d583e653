source [file dirname [info script]]/../common/libraries.tcl
read_db $::env(RESULTS_DIR)/2_power.odb
source [file dirname [info script]]/../common/scan.tcl

# SCAN FLOPS
scan_swap scan_en
global_connect

write_db $::env(RESULTS_DIR)/3_scan.odb
write_def $::env(RESULTS_DIR)/3_scan.def

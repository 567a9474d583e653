# CONSTRAINTS OF THE TOP'S LAYOUT
# The mode's SDC, then the exceptions that only the layout's timer needs (mcfi_top.layout.sdc), which sign-off
# never reads.
source [file dirname [info script]]/../common/constraints.tcl
read_checked_sdc $::env(LAYOUT_SDC_FILE)

# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance, so extraction would count every via as a short.
# Each cut layer takes the platform's via resistance from SET_RC_TCL (in kilohms there).
set channel [open $::env(SET_RC_TCL)]
set via_count 0
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
        incr via_count
    }
}
close $channel
if {!$via_count} {
    error "no via resistance in $::env(SET_RC_TCL)"
}

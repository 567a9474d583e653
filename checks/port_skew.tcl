set corner $::env(SKEW_CORNER)
set limit $::env(SKEW_LIMIT_PS)
set flow [file dirname [info script]]/../flow/top
set failures {}

# INPUTS
foreach file [concat $::env(SKEW_ODB) $::env(SKEW_SPEF) $::env(SKEW_SDC) $::env(SKEW_LIBS)] {
    if {![file isfile $file]} {
        error "port skew: missing input $file"
    }
}
if {![string is double -strict $limit] || $limit <= 0} {
    error "port skew: limit '$limit' is no positive number of ps"
}

# DESIGN AND LIBRARIES
# Only one corner is loaded, because with several the latency of a generated clock mixes them.
define_corners $corner
read_db $::env(SKEW_ODB)
foreach lib $::env(SKEW_LIBS) {
    read_liberty -corner $corner $lib
}

# CONSTRAINTS
# A query in the SDC that matches nothing is only a warning, and a lost case analysis on the test muxes
# would change the clock path, so it stops the check.
set ::clock_tree_built 1
tee -variable messages [list read_sdc $::env(SKEW_SDC)]
if {[regexp -line {^.*not found.*$} $messages unmatched]} {
    error "port skew: the constraints name an object that does not exist: $unmatched"
}
set_propagated_clock [all_clocks]

# PARASITICS
read_spef -corner $corner $::env(SKEW_SPEF)
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set channel [open $::env(SKEW_REPORT_DIR)/annotation_$corner.txt w]
puts -nonewline $channel $annotation
close $channel
set unannotated {}
set kind ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated} $line]} {
        set kind "has no parasitics"
    } elseif {[regexp {^Found \d+ partially unannotated} $line]} {
        set kind "is only partly in the parasitics"
    } elseif {$kind ne "" && [string trim $line] ne ""} {
        dict set unannotated [string trim $line] $kind
    }
}
if {$kind eq ""} {
    error "port skew: the parasitic annotation report was not understood"
}

# PORT REGISTERS
source $flow/settings.tcl
source $flow/clock_reports.tcl
set groups [port_registers $clock(interfaces)]
set times {}
set all {}
dict for {name registers} $groups {
    if {![llength $registers]} {
        lappend failures "$name: no port registers found"
        continue
    }
    foreach register $registers {
        set pin [get_pins -quiet $register/CLK]
        if {![llength $pin]} {
            lappend failures "$name: $register has no CLK pin"
            continue
        }
        # A clock net that the SPEF does not fully describe is timed on estimates, which is no sign-off figure.
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            if {[dict exists $unannotated [get_full_name $driver]]} {
                lappend failures "$name: clock net of $register [dict get $unannotated [get_full_name $driver]]"
            }
        }
        set time [clock_arrival $pin $corner pix_clk]
        if {![string is double -strict $time]} {
            lappend failures "$name: no pix_clk arrival read at $register/CLK"
            continue
        }
        dict lappend times $name [list $time $register]
        lappend all $time
    }
}

# FORWARDED CLOCK PINS
# The timer files the rise arrival at each pin under the generated clock on that port. That clock is read
# only where it has pix_clk's period and rise edge, so that its arrival at the pin is pix_clk's own.
set pix_clk [get_clocks pix_clk]
set forwarded {pix_clk_out[0] src pix_clk_out[1] mv pix_clk_out[2] sec}
set edges {}
foreach {label name} $forwarded {
    set port [get_ports -quiet $label]
    if {![llength $port]} {
        lappend failures "$label: no such port"
        continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"] {
        if {[dict exists $unannotated [get_full_name $driver]]} {
            lappend failures "$label: its net [dict get $unannotated [get_full_name $driver]]"
        }
    }
    set time [clock_arrival $port $corner pix_clk]
    if {$time eq ""} {
        foreach copy [all_clocks] {
            set sources [lmap source [get_property $copy sources] { get_full_name $source }]
            if {[get_property $copy is_generated] && $sources eq [list $label]
                && [get_property $copy period] == [get_property $pix_clk period]
                && abs([lindex [$copy waveform] 0] - [lindex [$pix_clk waveform] 0]) < 1e-15} {
                set time [clock_arrival $port $corner [get_name $copy]]
            }
        }
    }
    if {![string is double -strict $time]} {
        lappend failures "$label: no pix_clk arrival read at the pin"
        continue
    }
    dict set edges $label $time
}

# SPREAD AGAINST THE MEAN
set lines [list "corner $corner" "database $::env(SKEW_ODB)" "parasitics $::env(SKEW_SPEF)" [format "limit_ps %.1f" $limit]]
if {[llength $all]} {
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    lappend lines [format "port_registers %d mean_ps %.1f" [llength $all] $mean]
    lappend lines [format "%-10s %9s %8s %8s %7s  %s" interface registers min_ps max_ps verdict farthest]
    dict for {name registers} $groups {
        if {![dict exists $times $name]} {
            lappend lines [format "%-10s %9d %8s %8s %7s" $name 0 - - FAIL]
            continue
        }
        set offsets [lsort -real -index 0 [lmap item [dict get $times $name] {
            list [expr {[lindex $item 0] - $mean}] [lindex $item 1]
        }]]
        lassign [lindex $offsets 0] low low_register
        lassign [lindex $offsets end] high high_register
        set farthest [expr {abs($low) > abs($high) ? $low_register : $high_register}]
        set verdict [expr {[llength $offsets] == [llength $registers] ? "PASS" : "FAIL"}]
        if {max(abs($low), abs($high)) > $limit} {
            set verdict FAIL
            lappend failures [format "%s: %+.1f to %+.1f ps of the mean, limit %.1f ps" $name $low $high $limit]
        }
        lappend lines [format "%-10s %9d %+8.1f %+8.1f %7s  %s" $name [llength $offsets] $low $high $verdict $farthest]
    }
} else {
    lappend failures "no clock arrival read at any port register"
}

# PINS AGAINST THEIR INTERFACE
lappend lines [format "%-15s %-10s %12s %7s %10s %7s" pin interface interface_ps pin_ps offset_ps verdict]
foreach {label name} $forwarded {
    if {![dict exists $times $name]} {
        lappend failures "$label: no arrival at the $name port registers to compare with"
    }
    if {![dict exists $edges $label] || ![dict exists $times $name]} {
        lappend lines [format "%-15s %-10s %12s %7s %10s %7s" $label $name - - - FAIL]
        continue
    }
    set arrivals [lmap item [dict get $times $name] { lindex $item 0 }]
    set reference [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set offset [expr {[dict get $edges $label] - $reference}]
    set verdict PASS
    if {abs($offset) > $limit} {
        set verdict FAIL
        lappend failures [format "%s: %+.1f ps of the mean of the %s port registers, limit %.1f ps" $label $offset $name $limit]
    }
    lappend lines [format "%-15s %-10s %12.1f %7.1f %+10.1f %7s" $label $name $reference [dict get $edges $label] $offset $verdict]
}

foreach failure $failures {
    lappend lines "failure $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
lappend lines "verdict $verdict"

set summary [open $::env(SKEW_REPORT_DIR)/summary_$corner.txt w]
puts $summary [join $lines "\n"]
close $summary
puts [join $lines "\n"]
if {$verdict ne "PASS"} {
    exit 1
}

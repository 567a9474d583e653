package require json

lassign $argv ports_file out_dir width height
source [file join [file dirname [info script]] settings.tcl]

set channel [open $ports_file]
set ports [dict get [json::json2dict [read $channel]] modules mcfi_section ports]
close $channel
file mkdir $out_dir

set stamp "Early abstract of mcfi_section, written by flow/top/section_abstract.tcl for the top's floorplan."

# PIN ORDER
# The clock sits at the middle of the interface edge, the rest follow in the order of the ports.
set bits {}
dict for {name port} $ports {
    set count [llength [dict get $port bits]]
    if {$name eq "clk"} continue
    for {set bit 0} {$bit < $count} {incr bit} {
        lappend bits [expr {$count > 1 ? "$name\[$bit\]" : $name}] [dict get $port direction]
    }
}
set half [expr {[llength $bits] / 4}]
set bits [concat [lrange $bits 0 [expr {2 * $half - 1}]] [list clk input] [lrange $bits [expr {2 * $half}] end]]

# LEF
set pin_count [expr {[llength $bits] / 2}]
set step [expr {$abstract(pin_tracks) * $abstract(track_pitch)}]
set first_track [expr {round(($width - ($pin_count - 1) * $step) / 2.0 / $abstract(track_pitch))}]
set x [expr {$abstract(track_offset) + $first_track * $abstract(track_pitch)}]
set top [format %.3f $height]
set foot [format %.3f [expr {$height - $abstract(pin_length)}]]
set pin_half [expr {$abstract(pin_width) / 2.0}]
set gap [expr {$pin_half + $abstract(pin_clearance)}]
set opening [format %.3f [expr {$height - $abstract(pin_length) - $abstract(pin_clearance)}]]

set lef [open [file join $out_dir mcfi_section.lef] w]
puts $lef "# $stamp"
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO mcfi_section\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN mcfi_section 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $width $height]
set centres {}
foreach {name direction} $bits {
    lappend centres $x
    puts $lef "  PIN $name\n    DIRECTION [string toupper $direction] ;"
    puts $lef "    USE [expr {$name eq "clk" ? "CLOCK" : "SIGNAL"}] ;\n    PORT\n      LAYER $abstract(pin_layer) ;"
    puts $lef [format "        RECT %.3f %s %.3f %s ;" [expr {$x - $pin_half}] $foot [expr {$x + $pin_half}] $top]
    puts $lef "    END\n  END $name"
    set x [expr {$x + $step}]
}

# Supply straps on M6 lie in pairs mirrored about the mid-line, so N and FS copies put them at the same heights.
set middle [expr {$height / 2.0}]
foreach net {VDD VSS} use {POWER GROUND} phase {0.25 0.75} {
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $abstract(supply_layer) ;"
    for {set k 0} {($k + $phase) * $abstract(supply_pitch) + $abstract(supply_width) < $middle - $abstract(supply_margin)} {incr k} {
        foreach side {1 -1} {
            set centre [expr {$middle + $side * ($k + $phase) * $abstract(supply_pitch)}]
            puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" $abstract(supply_margin) [expr {$centre - $abstract(supply_width) / 2}] \
                [expr {$width - $abstract(supply_margin)}] [expr {$centre + $abstract(supply_width) / 2}]]
        }
    }
    puts $lef "    END\n  END $net"
}

# Everything up to M6 is blocked but a band along the north edge, open around each pin.
puts $lef "  OBS"
foreach layer $abstract(blocked_layers) {
    puts $lef "    LAYER $layer ;"
    if {$layer ne $abstract(pin_layer)} {
        puts $lef [format "      RECT 0.000 0.000 %.3f %s ;" $width $top]
        continue
    }
    puts $lef [format "      RECT 0.000 0.000 %.3f %s ;" $width $opening]
    set left 0.0
    foreach centre $centres {
        puts $lef [format "      RECT %.3f %s %.3f %s ;" $left $opening [expr {$centre - $gap}] $top]
        set left [expr {$centre + $gap}]
    }
    puts $lef [format "      RECT %.3f %s %.3f %s ;" $left $opening $width $top]
}
puts $lef "  END\nEND mcfi_section\n\nEND LIBRARY"
close $lef

# LIBERTY
# Until the partition's own views exist, every port keeps the budget below at every corner.
foreach corner {ss tt ff} {
    lassign [dict get $abstract(corners) $corner] volts celsius
    set lib [open [file join $out_dir mcfi_section_$corner.lib] w]
    puts $lib "/* $stamp */\nlibrary (mcfi_section_$corner) \{"
    puts $lib "  delay_model : table_lookup;\n  time_unit : \"1ps\";\n  capacitive_load_unit (1,ff);\n  voltage_unit : \"1V\";"
    puts $lib "  current_unit : \"1mA\";\n  pulling_resistance_unit : \"1kohm\";\n  leakage_power_unit : \"1pW\";"
    puts $lib "  nom_process : 1;\n  nom_temperature : $celsius;\n  nom_voltage : $volts;"
    puts $lib "  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0);"
    foreach item {input_threshold_pct output_threshold_pct} {
        puts $lib "  ${item}_rise : 50;\n  ${item}_fall : 50;"
    }
    puts $lib "  slew_lower_threshold_pct_rise : 10;\n  slew_lower_threshold_pct_fall : 10;"
    puts $lib "  slew_upper_threshold_pct_rise : 90;\n  slew_upper_threshold_pct_fall : 90;\n  slew_derate_from_library : 1;"
    dict for {name port} $ports {
        set count [llength [dict get $port bits]]
        if {$count > 1} {
            puts $lib "  type (${name}_bus) \{\n    base_type : array;\n    data_type : bit;\n    bit_width : $count;"
            puts $lib "    bit_from : [expr {$count - 1}];\n    bit_to : 0;\n    downto : true;\n  \}"
        }
    }
    puts $lib "  cell (mcfi_section) \{\n    area : [format %.1f [expr {$width * $height}]];"
    puts $lib "    is_macro_cell : true;\n    dont_touch : true;\n    dont_use : true;"
    puts $lib "    pg_pin (VDD) \{\n      voltage_name : VDD;\n      pg_type : primary_power;\n    \}"
    puts $lib "    pg_pin (VSS) \{\n      voltage_name : VSS;\n      pg_type : primary_ground;\n    \}"
    dict for {name port} $ports {
        set count [llength [dict get $port bits]]
        set direction [dict get $port direction]
        puts $lib [expr {$count > 1 ? "    bus ($name) \{\n      bus_type : ${name}_bus;" : "    pin ($name) \{"}]
        puts $lib "      direction : $direction;\n      related_power_pin : VDD;\n      related_ground_pin : VSS;"
        if {$name eq "clk"} {
            puts $lib "      clock : true;\n      capacitance : $abstract(clock_cap);"
        } elseif {$direction eq "input"} {
            puts $lib "      capacitance : $abstract(input_cap);"
            foreach {kind value} [list setup $abstract(input_setup) hold $abstract(input_hold)] {
                puts $lib "      timing () \{\n        related_pin : \"clk\";\n        timing_type : ${kind}_rising;"
                puts $lib "        rise_constraint (scalar) \{ values (\"$value\"); \}"
                puts $lib "        fall_constraint (scalar) \{ values (\"$value\"); \}\n      \}"
            }
        } else {
            puts $lib "      max_capacitance : $abstract(output_max_cap);"
            foreach {kind value} [list max $abstract(output_late) min $abstract(output_early)] {
                puts $lib "      timing () \{\n        related_pin : \"clk\";\n        timing_type : rising_edge;"
                puts $lib "        timing_sense : non_unate;"
                foreach edge {rise fall} {
                    puts $lib "        cell_$edge (scalar) \{ values (\"$value\"); \}"
                    puts $lib "        ${edge}_transition (scalar) \{ values (\"$abstract(output_slew)\"); \}"
                }
                puts $lib "      \}"
            }
        }
        puts $lib "    \}"
    }
    puts $lib "  \}\n\}"
    close $lib
}

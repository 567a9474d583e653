# STREAM INTERFACES
# write_timing_model leaves the stream ports without arcs, since each counts from a forwarded clock that
# starts at an output pin. They are timed here on the same routed top once the model is written.
# forwarded pin, its generated clock, inputs, outputs
set streams {
    pix_clk_out[0] pix_clk_out0 {src_valid src_data[*]} {src_ready}
    pix_clk_out[1] pix_clk_out1 {mv_valid mv_data[*]} {mv_ready}
    pix_clk_out[2] pix_clk_out2 {sec_ready[*]} {sec_valid[*] sec_data[*]}
}
set input_transitions {0 5 10 20 40 80 160 320}
set output_loads {0 5 10 20 40 80}

# DERATES
# The chip multiplies the model's delay arcs by its own derates, so clock-to-output times are written
# divided by this SDC's, as write_timing_model writes the APB outputs. Checks are not derated again.
foreach side {early late} {
    if {![regexp -line "^\\s*set_timing_derate\\s+-$side\\s+(\[0-9.\]+)\\s*$" $sdc_text -> derate($side)]} {
        error "stream arcs: no global $side derate in $::env(HANDOFF_SDC)"
    }
}

# ZERO BUDGETS
# With no port delay and no uncertainty, each slack converts to an arc: data that reaches an input t after
# the pin's edge meets setup while t <= period - setup, and the setup slack at t = 0 is that margin, so
# setup = period - setup slack. Likewise hold = -hold slack, and an output's latest delay after the pin's
# edge is period - setup slack, its earliest the hold slack. Derates and common-path credit stay in.
set_clock_uncertainty 0 [all_clocks]
set stream_inputs {}
set stream_outputs {}
foreach {pin clock inputs outputs} $streams {
    set period [get_property [get_clocks $clock] period]
    set_input_delay 0 -clock $clock [get_ports $inputs]
    set_output_delay 0 -clock $clock [get_ports $outputs]
    foreach port [get_ports $inputs] {
        set reference([get_full_name $port]) [list $pin $period]
        lappend stream_inputs $port
    }
    foreach port [get_ports $outputs] {
        set reference([get_full_name $port]) [list $pin $period]
        lappend stream_outputs $port
    }
}

# INPUT CHECKS
foreach transition $input_transitions {
    set_input_transition $transition $stream_inputs
    foreach port $stream_inputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            lappend arc($name,setup,$edge) [get_property $port slack_max_$edge]
            lappend arc($name,hold,$edge) [get_property $port slack_min_$edge]
        }
    }
}

# OUTPUT DELAYS
foreach load $output_loads {
    set_load $load $stream_outputs
    foreach port $stream_outputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            lappend arc($name,late,$edge) [get_property $port slack_max_$edge]
            lappend arc($name,early,$edge) [get_property $port slack_min_$edge]
            lappend arc($name,late_slew,$edge) [get_property $port slew_max_$edge]
            lappend arc($name,early_slew,$edge) [get_property $port slew_min_$edge]
        }
    }
}

# LIBERTY GROUPS
# A port without a path in either check or edge gets no arcs, as write_timing_model does.
proc arc_values {values offset scale} {
    if {"INF" in $values} { return "" }
    join [lmap value $values { format %.2f [expr {$offset + $scale * $value}] }] ,
}

proc table {name values {index ""}} {
    set text "        $name {\n"
    if {$index ne ""} { append text "          index_1(\"$index\");\n" }
    append text "          values(\"$values\");\n        }\n"
}

proc input_groups {name} {
    global arc reference
    lassign $reference($name) pin period
    set text ""
    foreach check {setup hold} offset [list $period 0] {
        append text "      timing() {\n        related_pin : \"$pin\";\n        timing_type : ${check}_rising;\n"
        foreach edge {rise fall} {
            set values [arc_values $arc($name,$check,$edge) $offset -1]
            if {$values eq ""} { return "" }
            append text [table "${edge}_constraint(stream_input_transition)" $values]
        }
        append text "      }\n"
    }
    return $text
}

# Early times go in the group with an sdf_cond, as in write_timing_model's own groups. The table index is
# the total load on the pin, its own capacitance included, as the chip counts it.
proc output_groups {name capacitance} {
    global arc reference derate output_loads
    lassign $reference($name) pin period
    set index [join [lmap load $output_loads { format %.4f [expr {$capacitance + $load}] }] ,]
    set text ""
    foreach side {early late} condition {"        sdf_cond : \"1'b1\";\n" ""} \
        offset [list 0 [expr {$period / $derate(late)}]] scale [list [expr {1 / $derate(early)}] [expr {-1 / $derate(late)}]] {
        append text "      timing() {\n        related_pin : \"$pin\";\n        timing_type : rising_edge;\n$condition"
        foreach edge {rise fall} {
            set values [arc_values $arc($name,$side,$edge) $offset $scale]
            if {$values eq ""} { return "" }
            append text [table "cell_$edge\(stream_output_load)" $values $index]
            append text [table "${edge}_transition(stream_output_load)" [arc_values $arc($name,${side}_slew,$edge) 0 1] $index]
        }
        append text "      }\n"
    }
    return $text
}

# LIBERTY
# The model is rewritten line by line: the two templates go ahead of the cell, each stream port's arcs
# at the end of its pin group, and each forwarded pin is marked as a clock.
set channel [open $model.tmp]
set lines [split [read $channel] \n]
close $channel

set forwarded [lmap {pin clock inputs outputs} $streams { set pin }]
set templates [join [list \
    "  lu_table_template(stream_input_transition) \{" \
    "    variable_1 : constrained_pin_transition;" \
    "    index_1(\"[join $input_transitions ,]\");" \
    "  \}" \
    "  lu_table_template(stream_output_load) \{" \
    "    variable_1 : total_output_net_capacitance;" \
    "    index_1(\"[join $output_loads ,]\");" \
    "  \}"] \n]
set text ""
set group ""
set counts {input 0 output 0 skipped 0}
foreach line $lines {
    if {[regexp {^  cell \(} $line]} {
        append text $templates\n
    }
    if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> group]} {
        set capacitance ""
    }
    if {$group in $forwarded && [regexp {^\s*clock : true;$} $line]} continue
    regexp {^      capacitance : (\S+);$} $line -> capacitance
    if {$group ne "" && $line eq "    \}"} {
        set groups ""
        if {[info exists arc($group,setup,rise)]} {
            set groups [input_groups $group]
            dict incr counts [expr {$groups eq "" ? "skipped" : "input"}]
        } elseif {[info exists arc($group,late,rise)]} {
            set groups [output_groups $group $capacitance]
            dict incr counts [expr {$groups eq "" ? "skipped" : "output"}]
        }
        append text $groups
        set group ""
    }
    append text $line\n
    if {$group in $forwarded && [regexp {^\s*direction : output;$} $line]} {
        append text "      clock : true;\n"
    }
}

set found [expr {[dict get $counts input] + [dict get $counts output] + [dict get $counts skipped]}]
if {$found != [llength $stream_inputs] + [llength $stream_outputs]} {
    error "stream arcs: $found of [expr {[llength $stream_inputs] + [llength $stream_outputs]}] stream ports found in $model.tmp"
}
set channel [open $model.tmp w]
puts -nonewline $channel [string trimright $text \n]\n
close $channel
puts [format "model %s: stream arcs on %d inputs and %d outputs, %d ports without a path" $corner \
    [dict get $counts input] [dict get $counts output] [dict get $counts skipped]]

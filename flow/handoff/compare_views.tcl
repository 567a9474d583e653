set level $::env(COMPARE_LEVEL)
set corner $::env(COMPARE_CORNER)

# ARCS
# port, clock of its budget, related pin in the Liberty
set ports(top) {
    src_data[0] pix_clk_out0 pix_clk_out[0]
    src_data[127] pix_clk_out0 pix_clk_out[0]
    src_valid pix_clk_out0 pix_clk_out[0]
    src_ready pix_clk_out0 pix_clk_out[0]
    mv_data[0] pix_clk_out1 pix_clk_out[1]
    mv_valid pix_clk_out1 pix_clk_out[1]
    mv_ready pix_clk_out1 pix_clk_out[1]
    sec_ready[0] pix_clk_out2 pix_clk_out[2]
    sec_data[0] pix_clk_out2 pix_clk_out[2]
    sec_data[300] pix_clk_out2 pix_clk_out[2]
    sec_valid[0] pix_clk_out2 pix_clk_out[2]
    apb_pwdata[0] pclk pclk
    apb_paddr[2] pclk pclk
    apb_paddr[11] pclk pclk
    apb_psel pclk pclk
    apb_prdata[0] pclk pclk
    apb_pready pclk pclk
    apb_pslverr pclk pclk
}
set ports(section) {
    win_valid pix_clk clk
    win_data[0] pix_clk clk
    vec_valid pix_clk clk
    vec_data[0] pix_clk clk
    ctl_row_start pix_clk clk
    ctl_thr_cost[0] pix_clk clk
    quad_ready pix_clk clk
    quad_valid pix_clk clk
    quad_data[0] pix_clk clk
    stat_ready pix_clk clk
    win_credit pix_clk clk
}

# LIBRARIES AND NETLISTS
# A partition netlist given ahead of the top's is read as a module, and every instance of it takes the
# partition's parasitics under its own path, so both levels are timed flat.
foreach lib $::env(COMPARE_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(COMPARE_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(COMPARE_DESIGN)
read_spef $::env(COMPARE_SPEF)
if {$::env(COMPARE_SECTION_SPEF) ne ""} {
    set sections [get_cells -filter "ref_name == mcfi_section" *]
    if {[llength $sections] != 8} {
        error "compare: [llength $sections] partition instances linked, 8 expected"
    }
    foreach cell $sections {
        read_spef -path [get_full_name $cell] $::env(COMPARE_SECTION_SPEF)
    }
}

# CONSTRAINTS
# The views were timed without driving cells, so the SDC is read from a copy without them. Each port
# budget counts from the clock itself instead of a register's arrival, because the compared ports'
# budgets are replaced below and replacing an input delay with a reference pin can crash OpenSTA.
set sdc_text ""
foreach sdc $::env(COMPARE_SDC) {
    set channel [open $sdc]
    append sdc_text [read $channel] \n
    close $channel
}
regsub -all -line {^\s*set_driving_cell\s.*$} $sdc_text {} sdc_text
regsub -all {\[at_mean_arrival (\S+)\]} $sdc_text {[list -clock \1]} sdc_text
set compare_sdc $::env(COMPARE_DIR)/$level.$corner.sdc
set channel [open $compare_sdc w]
puts -nonewline $channel $sdc_text
close $channel

set ::clock_tree_built 1
read_sdc $compare_sdc
set_propagated_clock [all_clocks]
# The SRAMs have a typical view only, as in the partition's own constraints.
if {$level eq "top"} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
}

# The parent multiplies the model's delay arcs by its cell derates, so Liberty delays are compared
# after the same factor. Constraint values are compared as written.
foreach side {early late} {
    if {![regexp -line "^\\s*set_timing_derate\\s+-$side\\s+(?:-cell_delay\\s+)?(\[0-9.\]+)\\s*$" $sdc_text -> derate($side)]} {
        error "compare: no $side cell derate for the whole design in $::env(COMPARE_SDC)"
    }
}

# ZERO BUDGETS
# At zero port delay, no uncertainty, no input slew and no load beyond the pin's own net, each slack
# gives the arc at the first point of its Liberty table: setup = period - setup slack, hold = -hold
# slack, latest output delay = period - setup slack, earliest = hold slack.
set_clock_uncertainty 0 [all_clocks]
foreach {port clock pin} $ports($level) {
    if {[get_property [get_ports $port] direction] eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $port]
    } else {
        set_output_delay 0 -clock $clock [get_ports $port]
        set_load 0 [get_ports $port]
    }
}

# LIBERTY
set channel [open $::env(COMPARE_LIBERTY)]
set liberty [read $channel]
close $channel

# First value of each table of the port's timing group against the pin, by table name; empty if none
proc liberty_values {port pin type early} {
    global liberty
    set start [string first "\n    pin(\"$port\") \{\n" $liberty]
    if {$start < 0} { return {} }
    set end [string first "\n    \}\n" $liberty $start]
    set group [string range $liberty $start $end]
    foreach timing [regexp -all -inline {\n      timing\(\) \{\n.*?\n      \}} $group] {
        if {[string first "related_pin : \"$pin\";" $timing] < 0 || [string first "timing_type : $type;" $timing] < 0} continue
        if {([string first sdf_cond $timing] >= 0) != $early} continue
        set values {}
        foreach {match table value} [regexp -all -inline {\n        (\w+)\([^)]*\) \{[^\}]*?values\("(-?[0-9.]+)} $timing] {
            dict set values $table $value
        }
        return $values
    }
    return {}
}

# COMPARISON
# Each row takes the edge that binds: the larger constraint, the later delay or the earlier one.
set rows {}
set failures 0
proc compare_row {name liberty_value routed_value} {
    global rows failures corner
    if {$liberty_value eq "" || $routed_value eq ""} {
        lappend rows [format "%-28s %-6s %10s %10s %10s" $name $corner \
            [expr {$liberty_value eq "" ? "missing" : [format %.1f $liberty_value]}] \
            [expr {$routed_value eq "" ? "no path" : [format %.1f $routed_value]}] -]
        incr failures
        return
    }
    lappend rows [format "%-28s %-6s %10.1f %10.1f %10.1f" $name $corner $liberty_value $routed_value \
        [expr {$liberty_value - $routed_value}]]
}

proc table_values {tables names} {
    lmap name $names { expr {[dict exists $tables $name] ? [dict get $tables $name] : ""} }
}

proc binding {function values} {
    if {"" in $values || "INF" in $values} { return "" }
    tcl::mathfunc::$function {*}$values
}

foreach {port clock pin} $ports($level) {
    set object [get_ports $port]
    set period [get_property [get_clocks $clock] period]
    if {[get_property $object direction] eq "input"} {
        foreach check {setup hold} side {max min} offset [list $period 0] {
            set tables [liberty_values $port $pin ${check}_rising 0]
            set liberty_value [binding max [table_values $tables {rise_constraint fall_constraint}]]
            set slack [binding min [list [get_property $object slack_${side}_rise] [get_property $object slack_${side}_fall]]]
            compare_row "$port $check" $liberty_value [expr {$slack eq "" ? "" : $offset - $slack}]
        }
    } else {
        set tables [liberty_values $port $pin rising_edge 0]
        set late [binding max [table_values $tables {cell_rise cell_fall}]]
        set slack [binding min [list [get_property $object slack_max_rise] [get_property $object slack_max_fall]]]
        compare_row "$port delay max" [expr {$late eq "" ? "" : $late * $derate(late)}] \
            [expr {$slack eq "" ? "" : $period - $slack}]
        set tables [liberty_values $port $pin rising_edge 1]
        set early [binding min [table_values $tables {cell_rise cell_fall}]]
        set slack [binding min [list [get_property $object slack_min_rise] [get_property $object slack_min_fall]]]
        compare_row "$port delay min" [expr {$early eq "" ? "" : $early * $derate(early)}] $slack
    }
}

# TABLE
set table $::env(COMPARE_DIR)/$level.$corner.txt
set channel [open $table w]
puts $channel [format "%-28s %-6s %10s %10s %10s" arc corner liberty routed difference]
puts $channel [join $rows \n]
close $channel
puts "compare $level $corner: [llength $rows] arcs, $failures without a value on one side, see $table"
if {$failures} {
    exit 1
}

# Pins are spread evenly over a stretch of one edge, taking the layers in turn, each pin on a track. On the
# notch's edge they stop short of it by the 72 nm that M5 keeps from wide metal, because the router takes the notch for an
# obstruction.
proc place_edge_pins {ports edge position from to layers} {
    global pins
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set count [llength $ports]
    set slots [expr {int(ceil(double($count) / [llength $layers]))}]
    set step [expr {($to - $from) / $slots}]
    set index 0
    foreach port $ports {
        set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
        set layer [$tech findLayer $layer_name]
        set tracks [$block findTrackGrid $layer]
        set width [ord::dbu_to_microns [$layer getWidth]]
        if {$edge in {south north notch}} {
            set pattern [$tracks getGridPatternX 0]
        } else {
            set pattern [$tracks getGridPatternY 0]
        }
        lassign $pattern origin lines pitch
        set origin [ord::dbu_to_microns $origin]
        set pitch [ord::dbu_to_microns $pitch]
        if {$step < $pins(pitch_tracks) * $pitch} {
            error [format "%d pins do not fit on the %s edge between %.2f and %.2f um" $count $edge $from $to]
        }
        set slot [expr {$index / [llength $layers]}]
        set along [expr {$from + ($slot + 0.5) * $step}]
        set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
        set depth [expr {$pins(length) / 2.0}]
        switch $edge {
            south { set location [list $along $depth] ; set size [list $width $pins(length)] }
            north { set location [list $along [expr {$position - $depth}]] ; set size [list $width $pins(length)] }
            notch {
                set location [list $along [expr {$position - $depth - $pins(notch_inset)}]]
                set size [list $width $pins(length)]
            }
            west { set location [list $depth $along] ; set size [list $pins(length) $width] }
        }
        place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size
        incr index
    }
}

# PORT GROUPS
set groups {
    source {src_valid src_ready src_data* pix_clk_out?0?}
    reference {refclk ref_rst_n pix_rst_n}
    vectors {mv_valid mv_ready mv_data* pix_clk_out?1?}
    sections {sec_valid* sec_ready* sec_data* pix_clk_out?2?}
    north {pclk presetn apb_* test_clk test_mode scan_en scan_in* scan_out*}
}
set members {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set found ""
    dict for {group patterns} $groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set found $group }
        }
    }
    if {$found eq ""} {
        error "port $name belongs to no edge"
    }
    dict lappend members $found $name
}
dict for {group names} $members {
    dict set members $group [lsort -dictionary $names]
}

# Sections keep each partition's valid, ready and data together, in partition order.
set section_order {}
foreach name [dict get $members sections] {
    if {[regexp {^sec_data\[(\d+)\]$} $name -> bit]} {
        lappend section_order [list [expr {$bit / 64}] 2 $bit $name]
    } elseif {[regexp {^sec_(valid|ready)\[(\d+)\]$} $name -> kind index]} {
        lappend section_order [list $index [expr {$kind eq "valid" ? 0 : 1}] 0 $name]
    } else {
        lappend section_order [list 8 0 0 $name]
    }
}
dict set members sections [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $section_order]]] { lindex $item 3 }]

# EDGES
# Source stream in the channel that leads to the middle of the spine, resets and refclk in the gap west of the PLL ring.
set middle_channel [expr {$floorplan(lower_count) / 2}]
set channel_west [expr {$west + ($middle_channel - 1) * $column_step + $section_width}]
set channel_east [expr {$west + $middle_channel * $column_step}]
place_edge_pins [dict get $members source] south 0 [expr {$channel_west + $pins(edge_margin)}] \
    [expr {$channel_east - $pins(edge_margin)}] $pins(vertical_layers)
place_edge_pins [dict get $members reference] south 0 [expr {$lower_east + $pins(edge_margin)}] \
    [expr {$ring_x0 - $pins(edge_margin)}] $pins(vertical_layers)

# Vectors on the notch's south edge, over the east column at the spine's east end
place_edge_pins [dict get $members vectors] notch $notch_y [expr {$lower_east + $pins(edge_margin)}] \
    [expr {$die_width - $pins(edge_margin)}] $pins(vertical_layers)

# Sections on the west edge, level with the spine
place_edge_pins [dict get $members sections] west 0 [expr {$spine_bottom + $pins(edge_margin)}] \
    [expr {$spine_top - $pins(edge_margin)}] $pins(horizontal_layers)

# APB and test on the north edge, between the upper row and the notch
place_edge_pins [dict get $members north] north $die_height [expr {$upper_east + $pins(edge_margin)}] \
    [expr {$notch_x - $pins(edge_margin)}] $pins(vertical_layers)

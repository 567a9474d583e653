# ABSTRACT OF THE PARTITION
array set abstract {
    pin_layer M5
    track_offset 0.012
    track_pitch 0.048
    pin_tracks 10
    pin_width 0.024
    pin_length 0.4
    pin_clearance 0.036
    blocked_layers {M1 M2 M3 M4 M5 M6}
    supply_layer M6
    supply_width 2.0
    supply_pitch 20.0
    supply_margin 1.0
    corners {ss {0.63 100} tt {0.70 25} ff {0.77 0}}
    clock_cap 2.0
    input_cap 1.0
    output_max_cap 40.0
    input_setup 377                 ;# partition port budgets: 842 - 25 - 440 ps on the partition's side
    input_hold 0
    output_late 377
    output_early 0
    output_slew 40
}

# FLOORPLAN
array set floorplan {
    west_margin 10.0
    south_margin 6.0
    north_margin 6.0
    channel 12.0
    spine 50.0
    aspect 2.0
    notch_width 0.4
    notch_height 0.5
    lower_count 5
    upper_count 3
    macro_grid 0.144
    site_width 0.054
    row_height 0.27
    core_margin_x 0.54
    core_margin_y 0.27
    pll_keepout 6.0
    pll_track_pitch 0.048
    pll_lane_half 0.06
    tap_distance 25
    row_halo 2.0
    east_column_units {u_pix_clock_mux.* u_refclk_mux.* u_refclk_reset_sync.* u_pll_ctrl.* u_reset_gen.u_lock_sync.* u_reset_gen.u_pin_sync.*}
    east_column_margin 2.0
}

# PINS
array set pins {
    vertical_layers {M5 M7}
    horizontal_layers {M4 M6}
    pitch_tracks 2
    length 0.4
    edge_margin 0.5
}

# POWER GRID
array set supply {
    rail_width 0.018
    strap_width 1.6
    m9_pitch 20.0
    m9_offset 5.0
    stack_cut_pitch 0.078
    m8_m9_cut_pitch 0.114
}

# PLACEMENT
array set place {
    density 0.6
    signal_layers M2-M7
    clock_layers M4-M7
}

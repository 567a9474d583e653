# ABSTRACT OF THE PARTITION
# Port budgets on the partition's side: 842 - 25 - 440 ps.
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
    input_setup 377
    input_hold 0
    output_late 377
    output_early 0
    output_slew 40
}

# FLOORPLAN
# A PLL pin's M4 lane holds one track, with the 72 nm that M4 keeps from wide metal on either side.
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
    notch_margin_y 1.08
    pll_keepout 6.0
    pll_track_pitch 0.048
    pll_lane_half 0.096
    tap_distance 25
    row_halo 2.0
    east_column_units {u_refclk_mux.* u_refclk_reset_sync.* u_pll_ctrl.* u_reset_gen.u_lock_sync.* u_reset_gen.u_pin_sync.*
        u_vector_dist.u_port.*}
    source_port_units {u_stripe_dist.u_port.*}
    pll_clock_units {u_pix_clock_mux.*}
    pll_clock_width 8.0
    pll_clock_height 6.0
    region_margin 2.0
    channel_margin 0.5
    source_port_depth 40.0
}

# PINS
array set pins {
    vertical_layers {M5 M7}
    horizontal_layers {M4 M6}
    pitch_tracks 2
    length 0.4
    edge_margin 0.5
    notch_inset 0.072
}

# POWER GRID
# The M9 straps come in VDD and VSS pairs, 16 pairs to a partition column (11.871 um apart), so that one pair
# lands on the rows of every channel between the columns. A channel's rows are 7.9 um wide, which holds a pair
# of 1.6 um straps 2 um apart. Over the partitions, M7 straps of 0.544 um (the widest that M7 allows) cross
# the M6 pins, a VDD and a VSS strap every 5.4 um, and M8 lies on every other M6 pin pair, with VSS 2.7 um
# above VDD as on M6. Over the PLL the M9 straps are 3.9 um wide, which leaves 2.07 um to the next pair: M9
# keeps 1 um from wide metal, and pdngen wants the pitch to hold two straps and two spacings. V8 needs a cut
# pitch of 0.114 um, which serves every stack; V6 between an M6 pin and an M7 strap takes 0.078 um, the least
# that keeps its cuts 45 nm apart. The chip's grid meets every strap.
array set supply {
    rail_width 0.018
    strap_width 1.6
    pairs_per_column 16
    pair_spacing 2.0
    m7_width 0.544
    m7_pitch 5.4
    m7_offset 1.35
    m8_pitch 10.8
    m8_spacing 1.1
    pll_strap_width 3.9
    stack_cut_pitch 0.114
    v6_cut_pitch 0.078
    feed_strap_step 1
    feed_pitch 50.0
}

# SCAN
# Domains by the clock mux that roots each tree in shift mode, the main tree first.
array set scan {
    domains {pix_clk u_pix_clock_mux.u_mux pclk u_pclk_mux.u_mux refclk u_refclk_mux.u_mux}
    in_ports {scan_in[32] scan_in[33] scan_in[34] scan_in[35]}
    out_ports {scan_out[32] scan_out[33] scan_out[34] scan_out[35]}
    keep_off_end *first_stage*
    lockup_cell DLLx1_ASAP7_75t_R
    shift_hold_margin 25
}

# PLACEMENT
# Every signal and clock wire of the top must stay on M1 to M7: the locked routing limit is top_layer M7
# (top_supply_layer M9), so a clock trunk on M8 or M9 fails sign-off's routing check. M8 and M9 are the
# supply's alone.
array set place {
    density 0.6
    signal_layers M2-M7
    clock_layers M6-M7
    max_fanout 40
    scan_enable_fanout 64
}

# ECO ON THE ROUTED DATABASE
# Setup keeps 20 ps over the extracted figures for sign-off's own extraction, which read the broadcasts into
# the partitions up to 14 ps slower, and hold 15 ps, since it read the FF hold paths about 10 ps shorter.
array set eco {
    setup_margin 20
    hold_margin 15
    hold_setup_room 60
    hold_buffer BUFx2_ASAP7_75t_L
}

# TEST CLOCK
# In test mode test_clk enters on the north edge and reaches the pix clock mux at the south-east corner through
# a trunk of the pix trunk's own buffer along path (the corners in um between the port buffer and the mux),
# in hops of about hop um. The pclk and refclk muxes take their test clock from a leg on a tap of the pix
# trunk, so that all three trees carry the same edge in capture: each leg names its mux, the trunk stage
# whose output net it taps, and the places in um of its cells, the first beside the tapped net. The first cell
# is a gate that passes the tap only in test mode, the others are trunk buffers about one trunk hop apart.
# A leg may also name a place for its mux: the pclk mux stands by its port on the north edge, 260 um above its
# registers and the trunk, and moves beside the trunk, where its tree is short.
# The legs are then trimmed in capture mode with delay buffers of trim_buffer until each tree's mean
# arrival at TT lies within half a buffer of the pix tree's. Capture hold is closed on the routed layout by
# chains of hold_cells in front of register inputs that keep at least hold_room ps of functional setup slack
# and stay above their clock's worst slack; each cell's greatest and least delay at SS, TT and FF (ps) are
# those that the stage plans with.
array set test_clock {
    buffer BUFx16f_ASAP7_75t_L
    hop 140
    path {606.0 247.0 968.0 247.0}
    gate_cell AND2x6_ASAP7_75t_L
    legs {
        u_pclk_mux.u_mux {clock_trunk_3 {612.0 246.0} {600.0 250.0}}
        u_refclk_mux.u_mux {clock_trunk_1 {958.0 176.0 1000.0 80.0 955.0 168.0 1000.0 84.0 955.0 160.0 1000.0 88.0}}
    }
    trim_buffer BUFx12f_ASAP7_75t_L
    trim_rounds 10
    hold_margin 15
    hold_room 30
    hold_rounds 10
    hold_cells {
        HB4xp67_ASAP7_75t_R {125 80 55} {69 47 34}
        BUFx2_ASAP7_75t_SL {21 15 12} {14 10 9}
    }
}

# CLOCK TREE
# Clock nets route on M6 and M7 alone, which also makes the estimate's error on the trunk about the same
# on every branch, within some 15 ps. The trunk's rule doubles the spacing only. The router keeps M4 to M7
# at their least width under any wider rule but one from their tables of widths, and at those widths M6
# breaks its rules for rectangles and tracks. A forwarded clock aims 8 ps before the mean of all registers,
# which keeps each pin well inside its 42 ps window around its own interface's port registers.
array set clock {
    mux u_pix_clock_mux.u_mux
    other_muxes {u_pclk_mux.u_mux u_refclk_mux.u_mux}
    trunk_buffer BUFx16f_ASAP7_75t_L
    trunk_hop 140
    branch_buffer BUFx24_ASAP7_75t_L
    trunk_rule {M4:M7 *2}
    pad_step 2.16
    line_buffer BUFx12f_ASAP7_75t_L
    line_buffers 4
    line_pitch 2.16
    trim_rounds 8
    section_lead 60
    source_lead 18
    gate_cell ICGx5_ASAP7_75t_L
    leaf_slew 45
    buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    forwarded_aim -8
    interfaces {
        src {{src_valid src_data[*]} src_ready}
        mv {{mv_valid mv_data[*]} mv_ready}
        sec {sec_ready[*] {sec_valid[*] sec_data[*]}}
    }
}

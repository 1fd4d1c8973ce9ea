# floorplan
set core_utilization 0.56
set max_aspect_ratio 1.6
set edge_margin 20.0
set core_margin 5.0
set macro_halo 10.0

# Macros by channel, south to north, as west lower, west upper, east lower and
# east upper. Each macro is found by the unit that holds it.
set channel_macros {
    A {u_lb_d1_1_d2_1 u_lb_d2_2_d3_1 u_lb_d3_2_d3_3 u_lb_d4_1_d4_2}
    B {u_lb_e1_e2 u_lb_e3_e4 u_flag_delay u_record_store}
    C {u_lb_e5_e6 u_lb_d6_1_d6_2 u_lb_d5_1_d5_2 u_lb_d5_3_d5_4}
    D {u_lb_d6_3_d6_4 u_lb_d6_5_d6_6 u_lb_d4_3_d4_4 u_lb_d5_5}
}

# The macro pins lie on the south edge, so a lower row is mirrored to face
# up into its channel, and the east column is mirrored about the spine.
set macro_orientation {
    west,lower MX
    west,upper R0
    east,lower R180
    east,upper MY
}

# pins
set pin_edges {
    west {pix_*}
    east {rec_*}
    north {reg_*}
    south {clk rst_n scan_* test_mode}
}
set horizontal_pin_layer Metal3
set vertical_pin_layer Metal2
set pin_order_file flow/pin_order.txt
set pin_pitch_tracks 4
set pin_gap_tracks 16

# routing
set signal_layers {Metal2 Metal5}
set clock_layers {Metal2 Metal5}
set allowed_signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_iterations 64
set route_threads 8

# grid
set rail_layer Metal1
set macro_strap_layer Metal5
set supply_strap_layer TopMetal1
set chip_layer TopMetal2

# scan
set scan_chains 8
set core_scan_chains 7

# placement
set place_density 0.55

# clock tree
# Leaf clusters take at most eight sinks, the kit's fanout limit, and six in
# the labeler region, which keeps two places on each leaf there for the
# flip-flops of the 8-connectivity revision.
set leaf_sinks 8
set labeler_leaf_sinks 6
# Registers that the tree builder leaves on a net among buffers are given
# buffers of their own, each within this spread (width plus height, in
# microns), so that no clock pin hangs at the end of a long branch.
set leaf_span 150.0
set clock_root_buffer sg13g2_buf_16
set clock_level_buffer sg13g2_buf_8
set clock_leaf_buffer sg13g2_buf_4
set clock_fanout 8
set trunk_repeat_step 500.0
set early_gate_registers 256
set early_gate_buffer sg13g2_buf_8
# Leaf slew is judged on placement estimates, which routed leaves exceeded
# by half, so the limit here is well below the 150 ps that the clock pins
# must meet at the typical corner.
set clock_slew_limit 0.09
set clock_pad_buffer sg13g2_buf_2
set clock_pad_delay 0.2
set clock_coarse_cells {sg13g2_dlygate4sd3_1 0.56 sg13g2_dlygate4sd1_1 0.20}
# the fraction of a pad's step by which a group may pass its target in the
# clock-tree and global-route stages; the round on the routed database,
# which balances last, keeps every group below it
set clock_pad_reach 0.25

# macro clock lead, slow corner window and fast corner floor
# A leg's delay moves its fast corner leads by about 0.42 of what it moves
# its slow ones, so the legs are set against both ends of the slow window
# and the fast floor at once.
set macro_lead {1.0 1.4}
set macro_lead_fast 0.45
set macro_lead_ratio 0.42
set macro_lead_guard 0.03
set macro_window [list {*}$macro_lead $macro_lead_fast $macro_lead_ratio $macro_lead_guard]
set macro_repeat_step 200.0
# delay cells for the macro legs, with their delay at the slow corner
# These figures steer the legs' first setting in the clock-tree and
# global-route stages, which run r09 passed with them.
set macro_delay_cells {
    {sg13g2_dlygate4sd3_1 0.70}
    {sg13g2_dlygate4sd2_1 0.40}
    {sg13g2_dlygate4sd1_1 0.30}
    {sg13g2_buf_2 0.12}
}
# The round on the routed database sets the legs last before its reroute,
# which moved a lead by up to 38 ps in run r09, so it keeps a wider guard
# and steps by the cells' own delays, input to output, measured in place in
# a leg of r09's routed database with extracted wires. With the figures
# above, the step from sd1 to buf_2 looked like 0.18 ns where it is 0.10,
# and a leg that it would have set 50 ps inside its window was left 10 ps
# inside.
set reroute_macro_window [list {*}$macro_lead $macro_lead_fast $macro_lead_ratio 0.05]
set reroute_delay_cells {
    {sg13g2_dlygate4sd3_1 0.56}
    {sg13g2_dlygate4sd2_1 0.28}
    {sg13g2_dlygate4sd1_1 0.20}
    {sg13g2_buf_2 0.11}
}

# timing repair
# The kit allows 2.5 ns of slew, which long nets across the channels reach
# with little cost at placement and much after routing, so the repairs hold
# data nets to less.
# Extraction after the last reroute read a flag-delay macro output 3.5%
# over its capacitance limit in run r07 and 13% over in run r09, where the
# estimates had met it, and a macro read-enable 4% over its slew limit in
# r09, so the repairs keep 20% from the capacitance limits and 10% from
# the slew limits.
set cap_margin 20
set slew_margin 10
# The setup goal is +0.1 ns on the final database. The repairs after the
# tree, after global routing and in the 8-connectivity revision's script aim
# at 0.2 ns: the revision's own reroute of its changed nets took 38 ps
# (+0.059 to +0.021 ns in run r16), and the incremental routes after the
# global-route repair took up to 0.12 ns (trial t18).
set setup_margin 0.2
# The round on the routed database reroutes every net after its repair,
# which took 54 ps from the labeler's waiting-vector paths in run r09 and
# 0.119 ns from the slot gate's enable in run r16, so it aims at 0.25 ns.
set reroute_setup_margin 0.25
set removal_delay_cell sg13g2_dlygate4sd3_1
set hold_margin 0.05
set max_data_slew 0.75

# reports
# The labeler's decision loop runs from the W register back to itself. Its
# label and valid bits take the names of the ports that they drive.
set labeler_loop {u_labeler.label*/CLK u_labeler.west_*/CLK}
set labeler_loop_end {u_labeler.label*/D u_labeler.west_*/D}

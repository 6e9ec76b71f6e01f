# Top flow settings

# Floorplan
set slice_master qer_slice
set slice_count 8
set channel_width 8.208

# The middle channel carries the tag and length delay line down to the south band, and every horizontal
# wire of the band meets it at its foot, where the router left its last violations. It is wider than the rest.
set middle_channel_width 11.664
set north_band 14.04

# The south band holds the aggregate meters, the verdict merge, the report merge and the result chain, and the
# top's horizontal wiring can run only in the bands. At 14.04 um it overflowed by 7,151 tracks around the meters.
# At 19.44 um the top timed against the slice's true views overflowed by 674 tracks across the middle of the
# band and did not route, so it has 84 rows (22.68 um).
set south_band 22.68
set east_end 24.192
set core_margin_x 0.432
set core_margin_y 0.54
set grid_x 0.432
set slice_halo 0.54
set macro_orientations {R0}
set min_row_width 2.0

# Pins
set pin_layer_vertical M5
set pin_layer_horizontal M4
set clock_ports {clk}
set north_ports {desc_*}
set south_ports {vrd_* rst_n}
set east_ports {rpt_* cfg_* clk_cfg rst_cfg_n scan_*}
set north_span 120.0
set south_span 120.0

# Routing
set min_routing_layer M2
set max_routing_layer M7

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 20

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 4.32
set m6_width 0.288
set m6_spacing 0.096
# M6 straps run only in the bands, where every horizontal wire of the top runs too, so they stand
# at twice the slice's pitch: that cut global-route overflow by a third.
set m6_pitch 8.64
set m7_width 0.544
set m7_spacing 0.192
set m7_pitch 10.8
set bump_pitch 50.0
set bump_stagger 25.0
# With each rail's M8 and M9 straps only under its bumps (1.6 um every 50 um), the slices' M7 straps ran 25 um
# and the M8 straps 25 um to the nearest feed, and the top dropped 4.3% at 3.3 W/mm2. Each rail now has a strap
# every 10 um on both layers. The pitch is the bump pitch over an odd number, so the rails alternate every 5 um
# and every bump keeps a strap of its own rail under its centre. At 1.8 um the straps stay under the layers'
# 2 um maximum width and the 1.805 um width from which the technology asks for two cuts.
set mesh_pitch 10.0
set m8_width 1.8
set m9_width 1.8
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
# Resistance of the power layers, per um, from the extraction rules
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Scan
# Synchronizer first stages and reset synchronizers stay plain flops, off the chains.
set core_clock clk
set register_clock clk_cfg
set core_chains {16 17 18 19 20}
set register_chains {21}
set slice_chains_per_slice 2
set scan_gate_master AND2x2_ASAP7_75t_R
set scan_exclude {*_sync.meta$* *_reset.meta$* *_reset.rst_out_n$*}

# Placement
# The bands and channels hold about 16% of cells on average, but the aggregate bank packed the foot of
# the channel between slices 2 and 3 to 143% of what detailed routing can fill at 0.55, and left
# 1,743 router violations there. A lower target spreads it along the south band.
set place_density 0.40

# Each aggregate meter's token loop is fenced in the south band beside the middle channel. Placed freely,
# the bank spread bit by bit along the pick and broadcast wires, so one meter spanned up to 380 um and its
# loop crossed channels with 200 ps of repeaters. A fence of 10.8 x 17.28 um holds the tokens, burst and
# rate registers, their clock gates and their fan-in cones (about 75 um2 of cells). The dropped counters
# stay free, because fences that held whole meters at 54% overflowed global routing by 940 tracks inside
# them. Gaps of 1.296 um take the repair buffers, an opening of 8.64 um on each side of the channel's foot
# keeps the merge and the pick beside it, and the band's top 20 rows stay open for the slices' taps.
set meter_regexp {^u_agg_bank\.g_meter\\\[(\d+)\\\]\.u_meter\.(.*)}
set meter_fence_parts {tokens burst rate dropped u_tokens_gate u_burst_gate u_rate_gate}
set meter_fence_width 10.8
set meter_fence_rows 64
set meter_fence_gap 1.296
set meter_fence_opening 8.64
set place_seed 1
set setup_margin 0

# Clock tree
set clock_wire_layer M5
set clock_min_routing_layer M4
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 25
set clock_max_sink_slew 50
set clock_cluster_diameter 40
set clock_buffer_distance 60

# Clock balancing in the closing ECO
# The routed top's registers spread over 80 ps at SS under the tree builder's tree, all of it between
# leaf nets, so delay buffers go ahead of the leaf drivers until every leaf sits in the
# window below the latest, at SS and at FF. Far leaves are late by their wires, which are as slow at
# FF as at SS, while a cell's delay at FF is 0.5 to 0.64 of its delay at SS, so the window cannot be
# much narrower. Each buffer's delay ahead of a leaf driver, per corner in ps, was read on T5's
# sign-off extraction; a clock gate's larger pin adds up to 40% to it.
set clock_balance_window 18
set clock_delay_buffers {
    BUFx6f_ASAP7_75t_SL {12.0 7.6}
    BUFx2_ASAP7_75t_SL {14.0 8.5}
    BUFx2_ASAP7_75t_L {17.3 9.6}
    BUFx4_ASAP7_75t_SL {20.2 13.0}
    BUFx2_ASAP7_75t_R {23.6 11.8}
    BUFx4_ASAP7_75t_R {31.5 16.5}
}
set clock_delay_longest 5

# Repair after the tree
# The hold margin covers the next revision's 10 ps hold uncertainty.
set cts_setup_margin 10
set hold_margin 12
# Hold on the core inputs is repaired against a minimum input delay lowered by this much, since flat
# timing counts the port budgets from a register about 12 ps earlier at FF (see the constraints).
set port_hold_guard_ps 15

# Global routing
# The placed top routed globally with no overflow only at full capacity: its horizontal wiring fills
# M2, M4 and M6 in the south band (tightest 136% at the foot of the channel between slices 2 and 3).
# Adjustments of 0.15 to 0.4 overflowed by 22,761 tracks there, so only M2 and M3 give up a little
# room for pin access.
set layer_adjustments {M2 0.15 M3 0.1 M4 0 M5 0 M6 0 M7 0}

# Detailed routing
# The last dozen violations can take the router another half hour, and the closing ECO routes again.
set route_time_limit 1800

# Fill
# Every threshold flavour has its own fillers, since a gap takes the implant of its neighbours.
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Slice flow settings

# Floorplan
# The height holds a 256x128 memory over two stacked 128x64 memories with room between them.
set core_height 157.68
set target_utilization 0.54
# Cell area grew 22% from synthesis to placement (scan flops 11%, repair and tie buffers the rest),
# and the clock tree and hold repair add more before routing, where utilization is judged: 27.4%
# in all on R56.
set growth_allowance 0.28
set core_margin_x 0.432
set core_margin_y 0.54
set grid_x 0.432
set macro_grid_y 0.048
set min_core_width 80.0

# Memories by master and role
set key_master fakeram_256x128
set table_master fakeregfile_128x64
set bucket_pattern "*bucket*"
set counter_pattern "*count*"

# Memory keep-outs
set macro_halo 2.0
set macro_orientations {R0 MY}
set pin_edge_band 6.0
set pin_edge_density 55
set min_row_width 12.0

# Pins
set pin_layer M5
set clock_port clk
set north_ports {in_* ctl_* rst_n scan_en scan_in* clear_done}
set south_west_ports {out_* res_*}
set south_east_ports {rpt_* scan_out*}

# Routing
set min_routing_layer M2
set max_routing_layer M6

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
set m6_pitch 4.32
set strap_offset 1.08

# Scan
# Synchronizer first stages and reset synchronizers stay plain flops, off the chains.
set scan_chains 2
set scan_exclude {*_sync.meta$* *_reset.meta$* *_reset.rst_out_n$*}

# Placement
set place_density 0.62
set place_seed 1
set setup_margin 0

# Views for the parent
set abstract_source final

# Clock tree
# Clock wires are estimated on M5, where the tree is routed, rather than by the platform's average.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 20
set clock_max_sink_slew 50
# Each memory is clocked by a buffer of its own, fed from a tree net, so that its clock pins switch
# this much before the registers' mean arrival, per corner. That covers the memories' 50 ps hold
# need without buffers on their input pins. The largest offsets bound what their input paths lose.
set memory_clock_pins {clk rclk wclk}
# At BUFx6f eight memory clock pins switched in 113 to 116 ps at SS, within A0's 150 ps but over
# B0's 110 ps, which a B0 ECO cannot mend with the clock tree frozen.
set memory_clock_buffer BUFx12f_ASAP7_75t_L
set memory_clock_delay_buffer BUFx2_ASAP7_75t_L
set memory_clock_wire_driver BUFx16f_ASAP7_75t_L
# The targets apply to the placement estimate when the memories are attached. On S28 macro 0's
# counter memory was attached at 24.1 ps against a target of 24 and read 23.0 ps on sign-off's
# extraction, so the FF target keeps 1 ps over the 25 ps that the routed offsets must reach.
set memory_clock_offset {slow 38 fast 26}
set memory_clock_largest_offset {slow 80 fast 50}
# Hold at the tree keeps this much over the repair margin. The balanced tree clocks the idle flags
# at the mean, where the tree builder's own balance clocked them early, and the scan input path into
# them reads about 10 ps worse routed than on the placement estimate.
set clock_tree_hold_allowance 4

# Repair after the tree
# The hold margin covers the next revision's 10 ps hold uncertainty and the few picoseconds that
# flat timing reads worse than the slice alone.
set cts_setup_margin 10
set hold_margin 12

# Global routing
# The placed slice routed globally with no overflow and at most 20% use of any layer, so the
# adjustments mainly keep M2 and M3 free for pin access, where detailed routing crowds first.
# M5 keeps more of its tracks: with 0.2 one vertical edge in the counter logic overflowed by a track.
set clock_min_routing_layer M4
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.1 M6 0.2}

# Detailed routing
# A route that has not closed in an hour is stopped and judged rather than left to run.
set route_time_limit 3600

# Fill
# Every threshold flavour has its own fillers, since a gap takes the implant of its neighbours.
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

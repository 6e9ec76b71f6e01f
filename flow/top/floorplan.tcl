# Top floorplan

source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/common/platform.tcl
read_verilog $::env(NETLIST)
link_design $::env(TOP)
source $::env(FLOW_DIR)/common/timing.tcl

# Give the power layers resistance
# The platform leaves M8 and M9 at zero, which stops the supply drop analysis.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Find the slices, in name order
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        lappend slices $inst
    }
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
if {[llength $slices] != $slice_count} {
    error "floorplan: expected $slice_count slices, found [llength $slices]"
}
set slice_width [expr {[[[lindex $slices 0] getMaster] getWidth] / 1000.0}]
set slice_height [expr {[[[lindex $slices 0] getMaster] getHeight] / 1000.0}]

# Size the strip: one row of slices between the bands, and the east end
set row_length [expr {$slice_count * $slice_width + ($slice_count - 2) * $channel_width + $middle_channel_width}]
set core_width [expr {$row_length + $east_end}]
set core_height [expr {$south_band + $slice_height + $north_band}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set core_x1 $core_margin_x
set core_y1 $core_margin_y
set core_x2 [expr {$core_x1 + $core_width}]
set core_y2 [expr {$core_y1 + $core_height}]
puts [format "floorplan: slices %.3f x %.3f um, die %.3f x %.3f um, %.2f times as long as tall" \
    $slice_width $slice_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x1 $core_y1 $core_x2 $core_y2]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Swap flops for scan flops
source $::env(FLOW_DIR)/common/scan.tcl
scan_swap $scan_exclude

# Read the constraints on the scan netlist
# Rebuilt flops keep their names, so constraints read after the swap bind to them.
read_sdc $::env(SDC)

# Place the slices in one row, all R0
# Slice origins stay on the site grid, which also keeps their M5 pins on the parent's tracks.
set slice_y [expr {$core_y1 + $south_band}]
set index 0
foreach inst $slices {
    set x [expr {$core_x1 + $index * ($slice_width + $channel_width)}]
    if {$index >= $slice_count / 2} {
        set x [expr {$x + $middle_channel_width - $channel_width}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $slice_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts "floorplan: [$inst getName] at $x $slice_y R0"
    incr index
}

# Insert taps and end caps in the bands, channels and east end
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $slice_halo -halo_width_y $slice_halo -row_min_width $min_row_width

# Build the power grid
source $::env(FLOW_DIR)/top/power.tcl

# Place pins by neighbour
# Descriptors and the clock enter at the middle of the north edge, and verdicts leave at the middle of
# the south edge, where rst_n enters too. The register port, reports, rst_cfg_n and scan use the east
# edge. rst_n must reach desc_ready, vrd_valid and rpt_valid through their synchronizers within one
# core period less each port's output budget, and from the east edge the path to vrd_valid alone ran
# 593 ps to its synchronizer (run R65).
set middle [expr {$die_width / 2.0}]
place_pin -pin_name $clock_ports -layer $pin_layer_vertical -location [list $middle $die_height] -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports $north_ports] \
    -region top:[expr {$middle - $north_span / 2}]-[expr {$middle + $north_span / 2}]
set_io_pin_constraint -pin_names [get_ports $south_ports] \
    -region bottom:[expr {$middle - $south_span / 2}]-[expr {$middle + $south_span / 2}]
set_io_pin_constraint -pin_names [get_ports $east_ports] -region right:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# Report and save
report_design_area
puts [format "floorplan: die %.3f x %.3f um, channels %.3f um, bands %.2f and %.2f um, east end %.3f um" \
    $die_width $die_height $channel_width $north_band $south_band $east_end]
write_db $::env(OUT)/floorplan.odb
write_def $::env(OUT)/floorplan.def

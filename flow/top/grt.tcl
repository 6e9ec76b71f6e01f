# Top global routing

source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(OUT)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/common/timing.tcl

# Give the power layers resistance
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
source $::env(FLOW_DIR)/common/supplies.tcl
source $::env(FLOW_DIR)/common/reports.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer

# Keep room on the layers that detailed routing fills first
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
# The channel between slices 2 and 3 keeps about 60 tracks of overflow at its foot, which detailed
# routing is left to resolve; its result is judged before the level goes on.
global_route -congestion_report_file $::env(OUT)/grt.congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing

# Read the constraints again on the routed estimates, which move the registers' mean clock arrival
read_sdc $::env(SDC)
estimate_parasitics -global_routing

# Leave repair to the closing ECO on extracted wires
# The global routes' estimate puts 20 to 130 ps on the clock nets of the south band and reads a skew
# of 270 ps, where the tree's estimate and the extracted top agree on under 40 ps. Repair on it
# added 6,000 hold buffers and slowed the aggregate loops.

# Check antennas
# The platform's technology file states no antenna rules, so this reports none and adds no diode.
check_antennas

# Connect the supplies of added cells, then report
global_connect
report_stage grt

write_db $::env(OUT)/grt.odb
write_guides $::env(OUT)/grt.guide

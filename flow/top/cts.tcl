# Top clock tree

source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(OUT)/place.odb
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/common/timing.tcl

# Give the power layers resistance
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
source $::env(FLOW_DIR)/common/supplies.tcl
source $::env(FLOW_DIR)/common/reports.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer

# Estimate clock wires on M5, as in the slices
set_wire_rc -clock -layer $clock_wire_layer

# Build the trees
# Each slice's clock pin is a sink whose insertion delay comes from the slice's timing view, so the
# trunk along the north band reaches the slices early by that much and the band registers late.
# Wires to the south band cross the slices on M7, the only layer the slices leave free.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew \
    -sink_clustering_max_diameter $clock_cluster_diameter -distance_between_buffers $clock_buffer_distance
global_connect

# Give the register leaf nets double spacing too
# The tree builder rules every level above the registers; a leaf net without a rule took 7 to 11%
# more capacitance in B0, whose routes put new neighbours beside it, while the ruled trunks took 0.5%.
create_ndr -name clock_leaf_spacing -spacing *2
set ruled 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] eq "NULL"} {
        assign_ndr -ndr clock_leaf_spacing -net [$net getName]
        incr ruled
    }
}
puts "clock tree: $ruled clock nets given double spacing"

# Time the ports against the tree
# The port budgets count from the register whose clock arrives nearest the mean, so the constraints
# are read again once the wires are estimated.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_latency
report_clock_latency -include_internal_latency
report_clock_skew
report_clock_skew -include_internal_latency

# Legalize the tree buffers
detailed_placement
check_placement

# Repair setup at the slow corner and hold at the fast one
estimate_parasitics -placement
read_sdc $::env(SDC)
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin
# Hold repair may also use the kit's hold buffers, each of which gives up to three plain buffers'
# delay. Most of the tree stage's hold buffers sit on scan inputs in the south band, whose horizontal
# tracks global routing fills: on R83, 3,449 plain buffers (1,610 of them on the aggregate bank's scan
# inputs) left an overflow of 237 tracks there and the closing ECO's routes did not close; on R85,
# 1,973 cells, 1,967 of them hold buffers, left 10.
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement

# Connect the supplies of added cells, then report
global_connect
estimate_parasitics -placement
report_stage cts
report_clock_latency -include_internal_latency

write_db $::env(OUT)/cts.odb
write_def $::env(OUT)/cts.def

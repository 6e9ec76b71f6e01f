# Slice clock tree

source $::env(FLOW_DIR)/slice/settings.tcl
source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(OUT)/place.odb
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/common/timing.tcl
source $::env(FLOW_DIR)/common/supplies.tcl
source $::env(FLOW_DIR)/common/clock_tree.tcl
source $::env(FLOW_DIR)/common/reports.tcl
# Price the tree's wires on the layers that routing gives the clock
# Priced on M2 to M6 and routed on M4 to M6, the upper tree read 10 to 20 ps slower than routed,
# unevenly from branch to branch, so the routed skew came out 22 ps where the estimate gave 12.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer $clock_wire_layer

# Build the register tree without the memories
set detached [detach_memory_clocks $memory_clock_pins]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew

# Time the ports against the tree
# The port budgets count from the register whose clock arrives nearest the mean, so the constraints
# are read again once the wires are estimated.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC)
estimate_parasitics -placement

# Clock the memories early from a net of the tree
# Their 50 ps hold need is then met without buffers on their input pins, in this revision and the next.
attach_memory_clocks $detached [[ord::get_db_block] findNet $clock_port] $clock_port $memory_clock_buffer \
    $memory_clock_offset $memory_clock_largest_offset
global_connect
report_clock_latency
report_clock_skew
report_memory_clock_offsets $memory_clock_pins $clock_port {slow fast} $::env(OUT)/cts.memory_clocks.tsv

# Legalize the tree buffers
detailed_placement
check_placement

# Repair setup at the slow corner and hold at the fast one
estimate_parasitics -placement
read_sdc $::env(SDC)
estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin [expr {$hold_margin + $clock_tree_hold_allowance}]
detailed_placement
check_placement

# Connect the supplies of added cells, then report
global_connect
estimate_parasitics -placement
report_stage cts
report_memory_clock_offsets $memory_clock_pins $clock_port {slow fast} $::env(OUT)/cts.memory_clocks.tsv

write_db $::env(OUT)/cts.odb
write_def $::env(OUT)/cts.def

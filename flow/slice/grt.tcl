# Slice global routing

source $::env(FLOW_DIR)/slice/settings.tcl
source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(OUT)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/common/timing.tcl
source $::env(FLOW_DIR)/common/supplies.tcl
source $::env(FLOW_DIR)/common/reports.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer

# Keep room on the layers that detailed routing fills first
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally
global_route -congestion_report_file $::env(OUT)/grt.congestion.rpt -verbose
estimate_parasitics -global_routing

# Read the constraints again on the routed estimates, which move the registers' mean clock arrival
read_sdc $::env(SDC)
estimate_parasitics -global_routing
report_stage grt_before_repair

# Repair only what the global routes broke
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# Pad scan inputs that meet hold narrowly
# A scan input carries only shift paths, with a whole shift period of setup slack. On R76 the path from
# scan_in[1] to its chain's first flop lost 8 ps of hold between global and detailed routing, and
# sign-off read -0.4 ps at FF.
set padded 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $hold_margin] {
    set pin [$path_end pin]
    if {[get_property $pin lib_pin_name] eq "SI"} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] -buffer_name scan_hold \
            -net_name scan_hold
        incr padded
    }
}
puts "grt: $padded scan inputs padded"
if {$padded > 0} {
    detailed_placement
    check_placement
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# Check antennas
# The platform's technology file states no antenna rules, so this reports none and adds no diode.
check_antennas

# Connect the supplies of added cells, then report
global_connect
report_stage grt

write_db $::env(OUT)/grt.odb
write_guides $::env(OUT)/grt.guide

# Top B0 timing ECO, on the slice's B0 views

source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/common/timing.tcl

# Give the power layers resistance
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
source $::env(FLOW_DIR)/common/supplies.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/eco/procs.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer

# Time A0 on its sign-off parasitics, each corner from its own extraction
# Read the constraints again, since their loads count only once the parasitics are read.
eco_read_corner_spefs [dict create slow $::env(ECO_SPEF_SLOW) fast $::env(ECO_SPEF_FAST)]
read_sdc $::env(SDC)
eco_figures eco_b0_before fast slow
set start_setup [sta::worst_slack -max -corner slow]

# Keep the clock tree and the slices
eco_freeze_clocks_and_memories

# Free the rows for new cells
remove_fillers

# Repair data transitions first, on the routed wires
# Margins: slew and load in percent of each limit, setup and hold in ps
# The flow's own extraction of the routed A0 top read some transitions 15% over what the sign-off
# extraction reads, and the repaired nets are timed on estimates until they are routed, so the slew
# margin is wide.
# Setup-critical ends are those under 20 ps of setup slack.
set eco_slew_margin 15
set eco_cap_margin 10
set eco_setup_margin 0
set eco_tight_setup 20
set eco_hold_margin 2
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_segment_room [expr {$eco_tight_setup + 30}]

set before [eco_net_signatures]
set masters_placed [eco_masters]
set masters_before [eco_counted_masters]
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
eco_figures eco_b0_transitions fast slow

# Repair the hold misses where setup has room
# A hold margin just under zero keeps the repair from padding ends that meet hold: with a margin of
# 2 ps it put 698 buffers into an A0 slice that missed hold at one end, and at zero 982 into an A0
# top that missed at none. Ends whose setup slack would fall under the setup-critical margin are
# left for the next step.
set hold_ends [eco_hold_ends fast slow $eco_hold_margin]
puts "eco: [llength $hold_ends] endpoints under $eco_hold_margin ps of hold slack at the fast corner"
repair_timing -hold -hold_margin -0.1 -setup_margin $eco_tight_setup
eco_figures eco_b0_hold fast slow

# Bring every end to the hold margin, off the setup-critical segments
# A segment is free of setup-critical paths with 20 ps of setup slack left after the buffer's own
# delay, about 30 ps at the slow corner.
set actions [eco_mend_tight_hold fast slow $eco_hold_buffer $eco_hold_margin $eco_segment_room $eco_setup_margin]

# Restore setup where the fixes took it under zero, or under A0's own figure where A0 misses, by
# resizing and buffering only
if {[sta::worst_slack -max -corner slow] < min($eco_setup_margin, $start_setup)} {
    repair_timing -setup -setup_margin $eco_setup_margin -sequence {size buffer} -skip_last_gasp
}
eco_figures eco_b0_repaired fast slow
eco_report_tight_ends eco_b0 $hold_ends $masters_before $actions fast slow $eco_tight_setup

# Legalize only new and resized cells
eco_lock_unchanged $masters_placed
detailed_placement
eco_unlock
check_placement

# Reroute every net whose pins changed or moved
eco_destroy_changed_wires $before
global_route -end_incremental
global_connect

# Route the changed nets, again while violations are left
# One call on the R23 top left 5 shorts in the aggregate bank, which a further call goes on from.
for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $::env(OUT)/eco_b0.drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -droute_time_limit $route_time_limit -verbose 1
    set violations [eco_count_violations $::env(OUT)/eco_b0.drc.rpt]
    puts "eco: detailed route call $call left $violations violations"
    if {$violations == 0} {
        break
    }
}
eco_report_changes $masters_before [eco_counted_masters]

# Fill the rows again
filler_placement $filler_masters
global_connect
check_placement

# Check the wiring and the router's rules
check_wiring
drt::check_drc -output_file $::env(OUT)/final.drc.rpt

# Save before extraction, which drops the router's patches
write_db $::env(OUT)/final.odb
write_def $::env(OUT)/final.def
write_verilog $::env(OUT)/final.v

# Time B0 on its own extraction
# Keep the parasitics despite any short that detailed routing left, so that timing can be judged;
# the router's check above lists them.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef $::env(OUT)/final.spef
read_sdc $::env(SDC)
eco_read_spef $::env(OUT)/final.spef
report_stage final
eco_figures eco_b0_after fast slow

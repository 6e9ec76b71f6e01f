# Slice B0 timing ECO

source $::env(FLOW_DIR)/slice/settings.tcl
source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/common/timing.tcl
source $::env(FLOW_DIR)/common/supplies.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/eco/procs.tcl
set pass $::env(ECO_PASS)
set result $::env(ECO_RESULT)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer

# Time the start on its parasitics, each corner from its own extraction
# The first pass starts from A0 and its sign-off extraction, the second from the first.
# Read the constraints again, since their loads count only once the parasitics are read.
eco_read_corner_spefs [dict create slow $::env(ECO_SPEF_SLOW) fast $::env(ECO_SPEF_FAST)]
read_sdc $::env(SDC)
eco_figures ${pass}_before fast slow
set start_setup [sta::worst_slack -max -corner slow]

# Keep the clock tree and the memories
eco_freeze_clocks_and_memories

# Free the rows for new cells
remove_fillers

# Margins: slew and load in percent of each limit, setup and hold in ps
# The first pass times the nets that it changes on estimates until they are routed again, and in
# the top's crowded bands those routes came out longer, so it keeps a wide slew margin. The second
# pass repairs on routed wires alone.
# Setup-critical ends are those under 20 ps of setup slack. The hold margin covers the 4 to 6 ps
# by which flat timing across the top reads the slice's own hold paths worse than the slice alone.
set eco_slew_margin [expr {$pass eq "eco_b0_1" ? 15 : 0}]
set eco_cap_margin 10
set eco_setup_margin 0
set eco_tight_setup 20
set eco_hold_margin 6
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_segment_room [expr {$eco_tight_setup + 30}]

set before [eco_net_signatures]
set masters_placed [eco_masters]
set masters_before [eco_counted_masters]
global_route -start_incremental

# Repair transitions with buffers of four drives and more
# A two-drive buffer that the repair put into the routed A0 top drove a net that the router then
# made 14 fF long, 136 ps at the slow corner.
set small_buffers [get_lib_cells {*/BUFx2_ASAP7_* */BUFx3_ASAP7_*}]
set_dont_use $small_buffers
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
unset_dont_use $small_buffers
eco_figures ${pass}_transitions fast slow

# Repair the hold misses where setup has room
# A hold margin just under zero keeps the repair from padding ends that meet hold: with a margin of
# 2 ps it put 698 buffers into an A0 slice that missed hold at one end. The repair is given the
# setup-critical margin as its setup margin, and the ends it leaves go to the next step.
set hold_ends [eco_hold_ends fast slow $eco_hold_margin]
puts "eco: [llength $hold_ends] endpoints under $eco_hold_margin ps of hold slack at the fast corner"
repair_timing -hold -hold_margin -0.1 -setup_margin $eco_tight_setup -skip_cell_moves
eco_figures ${pass}_hold fast slow

# Bring every end to the hold margin, off the setup-critical segments
# A segment is free of setup-critical paths with 20 ps of setup slack left after the buffer's own
# delay, about 30 ps at the slow corner.
set actions [eco_mend_tight_hold fast slow $eco_hold_buffer $eco_hold_margin $eco_segment_room $eco_setup_margin]

# Restore setup where the fixes took it under zero, or under A0's own figure where A0 misses, by
# resizing and buffering only
if {[sta::worst_slack -max -corner slow] < min($eco_setup_margin, $start_setup)} {
    repair_timing -setup -setup_margin $eco_setup_margin -sequence {size buffer} -skip_last_gasp
}
eco_figures ${pass}_repaired fast slow
eco_report_tight_ends $pass $hold_ends $masters_before $actions fast slow $eco_tight_setup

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
for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $::env(OUT)/$pass.drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -droute_time_limit $route_time_limit -verbose 1
    set violations [eco_count_violations $::env(OUT)/$pass.drc.rpt]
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
drt::check_drc -output_file $::env(OUT)/$result.drc.rpt

# Save before extraction, which drops the router's patches
write_db $::env(OUT)/$result.odb
write_def $::env(OUT)/$result.def
write_verilog $::env(OUT)/$result.v

# Time the result on its own extraction
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT)/$result.spef
read_sdc $::env(SDC)
eco_read_spef $::env(OUT)/$result.spef
report_clock_latency
report_stage $result
eco_figures ${pass}_after fast slow

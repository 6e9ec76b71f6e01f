# Top views for the chip

# One corner is loaded per session, because with several loaded every view takes the slow
# clock-to-output and hides hold misses at the parent.
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/common/platform.tcl
# The views carry the specification's port budgets, without the flow's hold guard
unset ::port_hold_guard_ps
read_db $::env(OUT)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/common/timing.tcl
read_spef $::env(OUT)/final.spef

# Drive the clock ports ideally
# A driver on a clock port would be counted into every arc of the view.
set_input_transition 0 [get_ports {clk clk_cfg}]
report_clock_latency

set corner $::env(CORNER)
write_timing_model -library_name qer_top_$corner $::env(OUT)/qer_top_$corner.lib
puts "abstract: timing view for the $corner corner written"

# Write the physical view once, from the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT)/qer_top.lef
    puts "abstract: physical view written"
}

# Enforcer top, shared by both modes

# Clock uncertainty
# Revision B0 passes its aging guard band for hold as HOLD_UNCERTAINTY_PS.
set hold_uncertainty [expr {[info exists ::env(HOLD_UNCERTAINTY_PS)] ? $::env(HOLD_UNCERTAINTY_PS) : 5}]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [all_outputs]

# Design rules
# Revision B0 passes its tighter transition limit as MAX_TRANSITION_PS.
set max_transition [expr {[info exists ::env(MAX_TRANSITION_PS)] ? $::env(MAX_TRANSITION_PS) : 150}]
set_max_transition $max_transition [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Count port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival clk_cfg]

# Hold guard on the core's functional inputs, for the flow's repair only
# The top alone counts its port budgets from its own registers' mean clock arrival. Flat timing of the
# block counts them from all its registers, the slices' too, whose clocks arrive earlier on the mean
# (at FF by about 12 ps on T30), so that an input's hold there reads that much worse. The flow's stages set
# port_hold_guard_ps and repair hold against a minimum input delay lowered by it; sign-off reads the
# specification's minimum of 0.
set core_input_min [expr {[info exists ::port_hold_guard_ps] ? -$::port_hold_guard_ps : 0}]

# Descriptors, north edge
set descriptor_inputs [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core -max 380 $descriptor_inputs
set_input_delay {*}$core -min $core_input_min $descriptor_inputs
set_output_delay {*}$core -max 380 [get_ports desc_ready]
set_output_delay {*}$core -min 0 [get_ports desc_ready]

# Verdicts, south edge
set verdict_outputs [get_ports {vrd_valid vrd_data[*]}]
set_output_delay {*}$core -max 380 $verdict_outputs
set_output_delay {*}$core -min 0 $verdict_outputs

# Reports, east end
set_input_delay {*}$core -max 470 [get_ports rpt_ready]
set_input_delay {*}$core -min $core_input_min [get_ports rpt_ready]
set report_outputs [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core -max 470 $report_outputs
set_output_delay {*}$core -min 0 $report_outputs

# Register port, east end
set register_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$register_port -max 2500 $register_inputs
set_input_delay {*}$register_port -min 0 $register_inputs
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$register_port -max 2500 $register_outputs
set_output_delay {*}$register_port -min 0 $register_outputs

# Scan pins, east end
# The tester gets 40% of each chain's clock period. Chains 0 to 20 hold the core's flops and chain 21 the
# register port's.
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 21} {incr chain} {
    lappend core_scan_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set core_scan_outside [expr {0.4 * [get_property [get_clocks clk] period]}]
set_input_delay {*}$core -max $core_scan_outside $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $core_scan_outside $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set register_scan_outside [expr {0.4 * [get_property [get_clocks clk_cfg] period]}]
set_input_delay {*}$register_port -max $register_scan_outside [get_ports {scan_in[21]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[21]}]
set_output_delay {*}$register_port -max $register_scan_outside [get_ports {scan_out[21]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[21]}]

# Asynchronous resets
set reset_inputs [get_ports {rst_n rst_cfg_n}]

# Time assertion through the synchronizers' clear arcs once the clock tree is built
# The timer leaves clear arcs out by default, and every path from a reset pin then ends at a synchronizer.
# Placement leaves them out too. With them from the start, global routing of the release's top overflowed
# by 531 tracks, against 2 without (runs R64 and R62).
set ::sta_preset_clear_arcs_enabled [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Both resets assert asynchronously at their synchronizers, and rst_n through them at desc_ready, vrd_valid and
# rpt_valid. Bound them to one core period from the pins, which leaves the ports their output budgets.
set_max_delay 943 -ignore_clock_latency -from $reset_inputs

# Time only the clear arcs that lead to a core port
# Behind the other synchronizers, and behind every first stage, assertion reaches only synchronous resets, which
# take it at any edge while the reset is held (at least 16 core cycles), and their release is timed from the
# clock. Behind rst_cfg_n's synchronizer, cfg_ack has a 2.5 ns output budget, more than the period itself.
set quiet_clears [get_cells {u_desc_reset.*_DFF_PN0_ u_vrd_reset.*_DFF_PN0_ u_east_reset.*_DFF_PN0_ u_cfg_reset.*_DFF_PN0_
    u_*_reset.meta*_DFF_PN0_}]
set_disable_timing -from RESETN -to QN $quiet_clears

# The synchronizers retime the release, so no hold or removal check applies from the pins.
set_false_path -hold -from $reset_inputs

# Register port into the core
set request_launch [get_cells {u_cfg_port.request* u_cfg_port.held_we* u_cfg_port.held_addr* u_cfg_port.held_wdata*}]

# The request flop reaches the core through a synchronizer, and the held command fields stay stable from the request
# until the core's acknowledge falls. Bound them to one core period.
set_max_delay 943 -ignore_clock_latency -from $request_launch -to [get_clocks clk]

# Both are sampled only after a synchronizer has seen the request, so no hold check applies.
set_false_path -hold -from $request_launch -to [get_clocks clk]

# Core back to the register port
set acknowledge_launch [get_cells {u_cmd_engine.core_ack* u_cmd_engine.core_busy* u_cmd_engine.core_rdata*}]

# The acknowledge and busy levels reach clk_cfg through synchronizers, and the read data are held from before the
# acknowledge rises until the request falls. Bound them to one core period.
set_max_delay 943 -ignore_clock_latency -from $acknowledge_launch -to [get_clocks clk_cfg]

# The register port samples them only through its synchronizers, so no hold check applies.
set_false_path -hold -from $acknowledge_launch -to [get_clocks clk_cfg]

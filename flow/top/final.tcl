# Top final database

source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(OUT)/eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/common/timing.tcl

# Give the power layers resistance
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
source $::env(FLOW_DIR)/common/supplies.tcl
source $::env(FLOW_DIR)/common/reports.tcl

# Fill the rows
# Plain fillers only: decaps carry M1 that can break spacing to the routed wires.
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

# Time the routed top on extracted wires
# Keep the parasitics despite the shorts that detailed routing left, so that timing can be judged;
# the router's check above lists them.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef $::env(OUT)/final.spef

# Read the constraints again on the extracted wires, which move the registers' mean clock arrival
# Loads that the constraints set count only once the parasitics are read again.
read_spef $::env(OUT)/final.spef
read_sdc $::env(SDC)
read_spef $::env(OUT)/final.spef
report_clock_latency
report_stage final

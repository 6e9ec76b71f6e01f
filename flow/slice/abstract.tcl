# Slice views for the parent

# One corner is loaded per session, because with several loaded every view takes the slow
# clock-to-output and hides hold misses at the parent.
source $::env(FLOW_DIR)/slice/settings.tcl
source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(OUT)/$abstract_source.odb

# Read the constraints without the clock port's driving cell
# A driver on the clock port would be counted into every arc of the view.
set ::writing_views 1
set ::clock_tree_built [expr {$abstract_source ne "place"}]
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/common/timing.tcl
# Time the routed slice from the final stage's parasitics
# Extraction in this session leaves the timer without wire parasitics, which made every arc of the
# view about 150 ps early at SS and its clock latency 45 ps short.
if {$abstract_source eq "place"} {
    estimate_parasitics -placement
} else {
    read_spef $::env(OUT)/final.spef
}
report_clock_latency

set corner $::env(CORNER)
write_timing_model -library_name qer_slice_$corner $::env(OUT)/qer_slice_$corner.lib
puts "abstract: timing view for the $corner corner written"

# Write the physical view once, from the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT)/qer_slice.lef
    puts "abstract: physical view written"
}

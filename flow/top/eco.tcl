# Top closing ECO on the routed database

source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(OUT)/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/common/timing.tcl

# Give the power layers resistance
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
source $::env(FLOW_DIR)/common/supplies.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $::env(FLOW_DIR)/eco/procs.tcl
source $::env(FLOW_DIR)/common/clock_tree.tcl
source $::env(FLOW_DIR)/top/clock_balance.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer

# Time the routed top on extracted wires, each corner from the same extraction
# The constraints are read between two reads of the parasitics, so that the port budgets follow the
# registers' mean clock arrival on the extracted wires.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef $::env(OUT)/eco_before.spef
eco_read_spef $::env(OUT)/eco_before.spef
read_sdc $::env(SDC)
eco_read_spef $::env(OUT)/eco_before.spef
report_stage eco_before

# Balance the clock on the extracted wires, in three rounds
# The tree builder's tree spreads the routed top's registers over about 80 ps, between leaf nets, while
# its own estimate reads under 30. Each round delays the early leaves into the window below the latest,
# from a new extraction. The tree is still free in this revision.
set slice_latencies [dict create $slice_master [list [view_clock_latency $::env(BLOCK_LIBS) clk] \
    [view_clock_latency $::env(BLOCK_LIBS_FAST) clk]]]
for {set round 1} {$round <= 3} {incr round} {
    set before [eco_net_signatures]
    set masters_round [eco_masters]
    global_route -start_incremental
    balance_clock_leaves $core_clock {slow fast} $clock_balance_window $clock_delay_buffers clock_delay \
        $clock_delay_longest $slice_latencies
    eco_lock_unchanged $masters_round
    detailed_placement
    eco_unlock
    check_placement
    eco_destroy_changed_wires $before
    global_route -end_incremental
    global_connect
    for {set call 1} {$call <= 3} {incr call} {
        detailed_route -output_drc $::env(OUT)/eco.drc.rpt -bottom_routing_layer $min_routing_layer \
            -top_routing_layer $max_routing_layer -droute_time_limit $route_time_limit -verbose 1
        if {[eco_count_violations $::env(OUT)/eco.drc.rpt] == 0} {
            break
        }
    }
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
    write_spef $::env(OUT)/eco_clock_$round.spef
    eco_read_spef $::env(OUT)/eco_clock_$round.spef
    read_sdc $::env(SDC)
    eco_read_spef $::env(OUT)/eco_clock_$round.spef
}
report_clock_latency -include_internal_latency
report_stage eco_balanced

# Repair transitions, then setup and hold, on the routed wires
# Margins: slew and load in percent of each limit, setup and hold in ps
# Sign-off read up to 6 ps less hold at FF and 1 ps more transition than this session on the fenced top,
# so both margins cover that. Hold repair pads only the ends that miss its margin: with padding kept in
# hand elsewhere too, a margin of 4 ps added 3,831 buffers for 164 ends.
set eco_slew_margin 5
set eco_cap_margin 10
set eco_setup_margin 5
set eco_hold_margin 7

set before [eco_net_signatures]
set masters_before [eco_masters]
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only

# Pad scan inputs that meet hold narrowly
# A scan input carries only shift paths, with a whole shift period of setup slack. On the hops between
# meters' dropped counters, whose gated clocks run far up the middle channel, sign-off read up to 6 ps
# less hold than this session, so every scan input under its own margin gets one delay cell.
set scan_hold_margin 8
set scan_hold_cell BUFx2_ASAP7_75t_L
set padded 0
foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $scan_hold_margin] {
    set pin [$path_end pin]
    if {[get_property $pin lib_pin_name] eq "SI"} {
        insert_buffer -buffer_cell $scan_hold_cell -load_pins [list $pin] -buffer_name scan_hold \
            -net_name scan_hold
        incr padded
    }
}
puts "eco: $padded scan inputs padded"

# Legalize only new and resized cells
eco_lock_unchanged $masters_before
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
    detailed_route -output_drc $::env(OUT)/eco.drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -droute_time_limit $route_time_limit -verbose 1
    set violations [eco_count_violations $::env(OUT)/eco.drc.rpt]
    puts "eco: detailed route call $call left $violations violations"
    if {$violations == 0} {
        break
    }
}

# Upsize the drivers of nets that the new routes left slow, and delay the leaves of setup misses
# Two-drive repair buffers placed before routing can drive nets that the router then makes long:
# on R39 five such nets read 153 to 170 ps at SS once extracted, and sign-off failed one pin at
# 150.2 ps. Each driver of a net over the touch-up limit takes the next buffer size up, in place.
# The new routes also left setup misses that the repair did not see on its estimates (-17.2 ps on
# run C14), and a register leaf that captures one takes a delay buffer where the clock window and
# hold allow. Only the changed nets are routed again.
set touchup_slew 140
set touchup_sizes {BUFx2_ASAP7_75t BUFx4_ASAP7_75t BUFx3_ASAP7_75t BUFx4_ASAP7_75t BUFx4_ASAP7_75t BUFx6f_ASAP7_75t
    BUFx5_ASAP7_75t BUFx6f_ASAP7_75t INVx1_ASAP7_75t INVx2_ASAP7_75t INVx2_ASAP7_75t INVx3_ASAP7_75t}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef $::env(OUT)/eco_routed.spef
eco_read_spef $::env(OUT)/eco_routed.spef
read_sdc $::env(SDC)
eco_read_spef $::env(OUT)/eco_routed.spef
set before [eco_net_signatures]
set masters_touchup [eco_masters]
global_route -start_incremental
set upsized {}
foreach net [get_nets *] {
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] == 0 || 1 in [lmap pin $pins {sta::is_clock $pin}]} {
        continue
    }
    set worst [tcl::mathfunc::max 0.0 {*}[lmap pin $pins {get_property $pin slew_max}]]
    if {$worst <= $touchup_slew} {
        continue
    }
    foreach pin $pins {
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set inst [[ord::get_db_block] findInst [get_property [get_cells -of_objects $pin] full_name]]
        set master [[$inst getMaster] getName]
        regexp {^(.*)_([A-Z]+)$} $master -> family flavour
        if {[dict exists $touchup_sizes $family]} {
            $inst swapMaster [[ord::get_db] findMaster "[dict get $touchup_sizes $family]_$flavour"]
            lappend upsized $inst
            puts "eco: [$inst getName] $master to [[$inst getMaster] getName], [get_full_name $net] at [format %.1f $worst] ps"
        }
    }
}
# Repair setup and hold again on the routed wires, then lend skew to what is left
# One buffer adds up to 13 ps at SS and 8 ps at FF ahead of a leaf driver.
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
set lent [lend_clock_skew $core_clock {slow fast} BUFx6f_ASAP7_75t_SL {13.0 8.0} [expr {$eco_hold_margin + 3.0}] \
    clock_delay $slice_latencies]
if {[eco_masters] ne $masters_touchup} {
    eco_lock_unchanged $masters_touchup
    foreach inst $upsized {
        $inst setPlacementStatus PLACED
    }
    detailed_placement
    eco_unlock
    check_placement
    foreach inst $upsized {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    eco_destroy_changed_wires $before
    global_route -end_incremental
    global_connect
    detailed_route -output_drc $::env(OUT)/eco.drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -droute_time_limit $route_time_limit -verbose 1
    puts "eco: [llength $upsized] drivers upsized, [llength $lent] leaves delayed, touch-up route left\
        [eco_count_violations $::env(OUT)/eco.drc.rpt] violations"
} else {
    global_route -end_incremental
}

eco_report_changes $masters_before

write_db $::env(OUT)/eco.odb

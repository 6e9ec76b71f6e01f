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

# Route the changed nets, again while violations are left, and then every signal net
# One call on the R23 top left 5 shorts in the aggregate bank, which a further call goes on from. On
# R60 the touch-up's routes of changed nets in the south band, between the meter fences, left over
# 1,000 violations after a call, which stayed in the final database, so where three calls do not
# close, every signal net is routed again as in B0's ECO. The clock nets keep their wires.
proc route_changed_nets {label} {
    global min_routing_layer max_routing_layer route_time_limit
    for {set call 1} {$call <= 3} {incr call} {
        detailed_route -output_drc $::env(OUT)/eco.drc.rpt -bottom_routing_layer $min_routing_layer \
            -top_routing_layer $max_routing_layer -droute_time_limit $route_time_limit -verbose 1
        set violations [eco_count_violations $::env(OUT)/eco.drc.rpt]
        puts "eco: $label, detailed route call $call left $violations violations"
        if {$violations == 0} {
            return 0
        }
    }
    set rerouted 0
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {[$net getSigType] eq "SIGNAL" && $wire ne "NULL" && $wire ne ""} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    puts "eco: $label, wires removed from all $rerouted signal nets"
    global_route -allow_congestion
    for {set call 1} {$call <= 2} {incr call} {
        detailed_route -output_drc $::env(OUT)/eco.drc.rpt -bottom_routing_layer $min_routing_layer \
            -top_routing_layer $max_routing_layer -droute_time_limit $route_time_limit -verbose 1
        set violations [eco_count_violations $::env(OUT)/eco.drc.rpt]
        puts "eco: $label, detailed route of every signal net, call $call, left $violations violations"
        if {$violations == 0} {
            break
        }
    }
    return $violations
}

route_changed_nets "repair"

# Touch up the nets that the new routes left slow, and delay the leaves of setup misses
# Two-drive repair buffers placed before routing can drive nets that the router then makes long:
# on R39 five such nets read 153 to 170 ps at SS once extracted, and sign-off failed one pin at
# 150.2 ps. On C20 the routes of two repair nets detoured round the meter fences at the foot of the
# middle channel (60 um of wire for 25 um, and 105 for 61), behind an OAI21x1 and a BUFx4f that have
# no larger size, and sign-off read 171 and 174 ps. Each round extracts the routed top. A net over
# the touch-up limit takes a repeater halfway to its farther loads where a load lies over
# touchup_span um away, else a larger driver where its family has one, else a repeater a fifth of
# the way. The first round also repairs the setup misses that the repair did not see on its
# estimates (-17.2 ps on run C14) and lends a delay buffer to the register leaf that captures one,
# where the clock window and hold allow. Later rounds repair the setup misses that the last routes
# opened (-15.5 ps after the third on R60, -7.5 ps after the first on R66) and lend skew to what is
# left, and go on while any miss is left. Only the changed nets are routed again, for three rounds at most.
set touchup_slew 140
set touchup_span 40
set touchup_rounds 3
set touchup_repeater BUFx6f_ASAP7_75t
set touchup_sizes {BUFx2_ASAP7_75t BUFx4_ASAP7_75t BUFx3_ASAP7_75t BUFx4_ASAP7_75t BUFx4_ASAP7_75t BUFx6f_ASAP7_75t
    BUFx4f_ASAP7_75t BUFx6f_ASAP7_75t BUFx5_ASAP7_75t BUFx6f_ASAP7_75t
    INVx1_ASAP7_75t INVx2_ASAP7_75t INVx2_ASAP7_75t INVx3_ASAP7_75t}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set lent {}
set masters_touchup [eco_masters]
for {set round 1} {$round <= $touchup_rounds + 1} {incr round} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
    write_spef $::env(OUT)/eco_routed.spef
    eco_read_spef $::env(OUT)/eco_routed.spef
    read_sdc $::env(SDC)
    eco_read_spef $::env(OUT)/eco_routed.spef

    # Find the slow nets
    set over {}
    foreach net [get_nets *] {
        set pins [get_pins -quiet -of_objects $net]
        if {[llength $pins] == 0 || 1 in [lmap pin $pins {sta::is_clock $pin}]} {
            continue
        }
        set worst [tcl::mathfunc::max 0.0 {*}[lmap pin $pins {get_property $pin slew_max}]]
        if {$worst > $touchup_slew} {
            lappend over [list $net $worst]
        }
    }
    set setup_worst [sta::worst_slack -max -corner slow]
    puts "eco: touch-up round $round, [llength $over] nets with a pin over $touchup_slew ps,\
        setup [format %.1f $setup_worst] ps"
    if {$round > 1 && [llength $over] == 0 && $setup_worst >= 0.0} {
        break
    }
    if {$round > $touchup_rounds} {
        puts "eco: touch-up left after $touchup_rounds rounds"
        break
    }

    set before [eco_net_signatures]
    set masters_round [eco_masters]
    set moved {}
    global_route -start_incremental
    foreach item $over {
        lassign $item net worst
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $driver] != 1 || [llength $loads] == 0} {
            puts "eco: [get_full_name $net] at [format %.1f $worst] ps has no single driver, left"
            continue
        }
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t)_([A-Z]+)$} $master -> family flavour]} {
            set family $master
            set flavour L
        }

        # Measure from the driver's pin to each load's
        lassign [eco_pin_xy $driver] dx dy
        set placed {}
        set span 0.0
        foreach load $loads {
            lassign [eco_pin_xy $load] lx ly
            set distance [expr {(abs($lx - $dx) + abs($ly - $dy)) / double($dbu)}]
            set span [expr {max($span, $distance)}]
            lappend placed [list $load $lx $ly $distance]
        }
        set where [expr {$span > $touchup_span ? 0.5 : ([dict exists $touchup_sizes $family] ? 0.0 : 0.2)}]
        if {$where == 0.0} {
            $inst swapMaster [[ord::get_db] findMaster "[dict get $touchup_sizes $family]_$flavour"]
            lappend moved $inst
            puts "eco: [$inst getName] $master to [[$inst getMaster] getName], [get_full_name $net] at [format %.1f $worst] ps"
            continue
        }

        # Drive the farther loads from a repeater, out of any fence group
        # insert_buffer puts it in its loads' group, where the legalizer holds it at the fence's edge.
        set taken {}
        foreach item $placed {
            if {$span <= $touchup_span || [lindex $item 3] > $span / 2.0} {
                lappend taken $item
            }
        }
        set cx [expr {[tcl::mathop::+ {*}[lmap item $taken {lindex $item 1}]] / double([llength $taken])}]
        set cy [expr {[tcl::mathop::+ {*}[lmap item $taken {lindex $item 2}]] / double([llength $taken])}]
        if {[catch {insert_buffer -buffer_cell ${touchup_repeater}_$flavour \
                -load_pins [lmap item $taken {get_full_name [lindex $item 0]}] -buffer_name route_repeater \
                -net_name route_repeater_net} repeater]} {
            puts "eco: [get_full_name $net] at [format %.1f $worst] ps takes no repeater ($repeater), left"
            continue
        }
        set repeater [[ord::get_db_block] findInst [$repeater getName]]
        if {[$repeater getGroup] ne "NULL"} {
            [$repeater getGroup] removeInst $repeater
        }
        $repeater setLocation [expr {round($dx + $where * ($cx - $dx))}] [expr {round($dy + $where * ($cy - $dy))}]
        $repeater setPlacementStatus PLACED
        lappend moved $repeater
        puts [format "eco: %s, %s at %.1f ps with a load %.1f um away, repeater %s at %.1f of the way" \
            [get_full_name $net] $master $worst $span [$repeater getName] $where]
    }

    # Repair setup and hold on the routed wires, then lend skew to what is left
    # One buffer adds up to 13 ps at SS and 8 ps at FF ahead of a leaf driver.
    if {$round == 1} {
        repair_timing -setup -setup_margin $eco_setup_margin
        repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only

        # Move hold buffers off setup-critical segments
        # The tree stage's hold repair, on estimated wires, can pad a segment that a setup-critical path
        # shares: on C21 a 42 ps hold buffer sat between rpt_ready and the gate of the report port's
        # registers, and sign-off read -1.2 ps there where this session read +4.8 ps. With both corners
        # loaded, the port budgets count from the register nearest the mean at both, which arrived 10 ps
        # before the one that sign-off takes at SS alone. Each hold buffer on the worst path of an end
        # within unshare_setup_slack ps of setup is taken out, and the hold ends that then miss the hold
        # margin get a buffer on a segment with setup room.
        set unshare_setup_slack 15
        set unshared {}
        foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max $unshare_setup_slack] {
            foreach pin [[$path_end path] pins] {
                if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
                    continue
                }
                set name [get_full_name [get_cells -of_objects $pin]]
                if {[string match hold* $name] && $name ni $unshared} {
                    lappend unshared $name
                }
            }
        }
        # A hold buffer that this round has just resized leaves the round's list with it.
        foreach name $unshared {
            set inst [[ord::get_db_block] findInst $name]
            if {![$inst isDoNotTouch]} {
                set moved [lsearch -all -inline -not -exact $moved $inst]
                eco_remove_buffer $inst
            }
        }
        puts "eco: [llength $unshared] hold buffers taken off setup-critical segments"
        if {[llength $unshared] > 0} {
            eco_mend_tight_hold fast slow BUFx2_ASAP7_75t_R $eco_hold_margin 50 $eco_setup_margin
        }
        set lent [lend_clock_skew $core_clock {slow fast} BUFx6f_ASAP7_75t_SL {13.0 8.0} [expr {$eco_hold_margin + 3.0}] \
            clock_delay $slice_latencies]
    } else {
        repair_timing -setup -setup_margin $eco_setup_margin
        repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
        set lent [lend_clock_skew $core_clock {slow fast} BUFx6f_ASAP7_75t_SL {13.0 8.0} [expr {$eco_hold_margin + 3.0}] \
            clock_delay $slice_latencies]
    }
    # A repair that is taken back still drops the wires of the nets that it tried (1,244 on R67).
    if {[eco_masters] eq $masters_round} {
        global_route -end_incremental
        set unwired 0
        foreach net [[ord::get_db_block] getNets] {
            set wire [$net getWire]
            if {[$net getSigType] eq "SIGNAL" && ($wire eq "NULL" || $wire eq "") && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                incr unwired
            }
        }
        if {$unwired > 0} {
            route_changed_nets "touch-up round $round, $unwired nets without wires"
        }
        break
    }

    # Legalize and route the changed cells
    eco_lock_unchanged $masters_round
    foreach inst $moved {
        $inst setPlacementStatus PLACED
    }
    detailed_placement
    eco_unlock
    check_placement
    foreach inst $moved {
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
    set violations [route_changed_nets "touch-up round $round"]
    puts "eco: touch-up round $round changed [llength $moved] cells, [llength $lent] leaves delayed, route left\
        $violations violations"
}

eco_report_changes $masters_before

write_db $::env(OUT)/eco.odb

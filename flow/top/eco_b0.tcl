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
set pass $::env(ECO_PASS)
set result $::env(ECO_RESULT)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer

# Time the start on its parasitics, each corner from its own extraction
# The first pass starts from A0 and its sign-off extraction, the second from the first.
# Read the constraints between two reads of the parasitics, since the port budgets follow the registers'
# mean clock arrival on the wires read, and the loads count only once the parasitics are read again.
eco_read_corner_spefs [dict create slow $::env(ECO_SPEF_SLOW) fast $::env(ECO_SPEF_FAST)]
read_sdc $::env(SDC)
eco_read_corner_spefs [dict create slow $::env(ECO_SPEF_SLOW) fast $::env(ECO_SPEF_FAST)]
eco_figures ${pass}_before fast slow
set start_setup [sta::worst_slack -max -corner slow]

# Keep the clock tree and the slices
eco_freeze_clocks_and_memories

# Free the rows for new cells
remove_fillers

# Margins: slew and load in percent of each limit, setup and hold in ps
# Both passes keep 5% on slew. The first times the nets that it changes on estimates until they are
# routed again, and the second repairs what the new routes left. Margins of 15% and 10% on the fenced
# top, with a 7 ps hold margin, changed 3.1% of its instances, over B0's 3%. Sign-off read up to
# 6 ps less hold at FF than the flow on that top, so the hold margin is 5 ps.
# Setup-critical ends are those under 20 ps of setup slack.
set eco_slew_margin 5
set eco_cap_margin 10
set eco_setup_margin 0
set eco_tight_setup 20
set eco_hold_margin 5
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
# 2 ps it put 698 buffers into an A0 slice that missed hold at one end, and at zero 982 into an A0
# top that missed at none. The repair is given the setup-critical
# margin as its setup margin, and the ends it leaves go to the next step.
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
# One call on the R23 top left 5 shorts in the aggregate bank, which a further call goes on from.
for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $::env(OUT)/$pass.drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -droute_time_limit $route_time_limit -verbose 1
    set violations [eco_count_violations $::env(OUT)/$pass.drc.rpt]
    puts "eco: detailed route call $call left $violations violations"
    if {$violations == 0} {
        break
    }
}

# Route every signal net again where the changed nets alone do not close
# Around the fenced meters, the changed nets at the top of the south band left up to 1,800
# violations after three calls, with every wire around them held. The clock nets keep their wires.
if {$violations > 0} {
    set rerouted 0
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {[$net getSigType] eq "SIGNAL" && $wire ne "NULL" && $wire ne ""} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    puts "eco: wires removed from all $rerouted signal nets"
    global_route -allow_congestion
    for {set call 1} {$call <= 2} {incr call} {
        detailed_route -output_drc $::env(OUT)/$pass.drc.rpt -bottom_routing_layer $min_routing_layer \
            -top_routing_layer $max_routing_layer -droute_time_limit $route_time_limit -verbose 1
        set violations [eco_count_violations $::env(OUT)/$pass.drc.rpt]
        puts "eco: detailed route of every signal net, call $call, left $violations violations"
        if {$violations == 0} {
            break
        }
    }
}
# Touch up, in the second pass, the nets that its routes left near the limit
# On R42 the second pass left four pins at 112 to 125 ps at SS in sign-off (run B4), behind drivers
# that the repair had sized for the estimated wires. Upsizing each driver one step (B4) left three:
# the worst were single loads about 60 um from their drivers, routed over M4 to M6 through the
# south band, where the wire and not the driver sets the transition, and the new routes came out
# longer. Each round extracts the routed top, and every net with a pin over the touch-up limit gets
# a repeater halfway between its driver and its farther loads where a load lies over touchup_span um away,
# and otherwise a larger driver (two steps over touchup_far ps); only the changed nets are routed
# again. Larger drivers take hold from the paths through them, so each round also mends the ends
# under the hold margin as the passes do. Rounds go on while nets are over or ends under the margin,
# ten at most; the extraction after the last round only reports. Five left 13 nets over on trial
# B26, new routes of the fifth round's changes, and sign-off read 134 ps on one of them.
if {$pass eq "eco_b0_2"} {
    set touchup_slew 100
    set touchup_far 115
    set touchup_span 40
    set touchup_sizes {BUFx2_ASAP7_75t BUFx4_ASAP7_75t BUFx3_ASAP7_75t BUFx4_ASAP7_75t BUFx4_ASAP7_75t BUFx6f_ASAP7_75t
        BUFx5_ASAP7_75t BUFx6f_ASAP7_75t BUFx6f_ASAP7_75t BUFx8_ASAP7_75t BUFx8_ASAP7_75t BUFx10_ASAP7_75t
        BUFx10_ASAP7_75t BUFx12f_ASAP7_75t
        INVx1_ASAP7_75t INVx2_ASAP7_75t INVx2_ASAP7_75t INVx3_ASAP7_75t INVx3_ASAP7_75t INVx4_ASAP7_75t
        INVx4_ASAP7_75t INVx5_ASAP7_75t INVx5_ASAP7_75t INVx6_ASAP7_75t}
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    # Fences (the aggregate meters' token loops) take no other cell: a repeater aimed inside one
    # was legalized beside its load (run B9), so an aim inside a fence moves up to the rows above
    # it, which the south band keeps free of fences.
    set touchup_fences {}
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            lappend touchup_fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set touchup_clearance [expr {2 * $dbu}]
    proc touchup_clear_point {x y fences clearance} {
        foreach box $fences {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 - $clearance && $x < $x1 + $clearance && $y > $y0 - $clearance && $y < $y1 + $clearance} {
                return [list $x [expr {$y1 + $clearance}]]
            }
        }
        return [list $x $y]
    }
    proc touchup_pin_xy {pin} {
        set inst [[ord::get_db_block] findInst [get_property [get_cells -of_objects $pin] full_name]]
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        if {$iterm ne "NULL" && $iterm ne ""} {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                return [list $x $y]
            }
        }
        return [$inst getLocation]
    }
    set touchup_rounds 10
    for {set round 1} {1} {incr round} {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
        write_spef $::env(OUT)/${pass}_touchup$round.spef
        eco_read_spef $::env(OUT)/${pass}_touchup$round.spef
        read_sdc $::env(SDC)
        eco_read_spef $::env(OUT)/${pass}_touchup$round.spef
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
        set hold_ends [eco_hold_ends fast slow $eco_hold_margin]
        set setup_worst [sta::worst_slack -max -corner slow]
        puts "eco: touch-up round $round, [llength $over] nets with a pin over $touchup_slew ps,\
            [llength $hold_ends] endpoints under $eco_hold_margin ps of hold slack, setup [format %.1f $setup_worst] ps"
        if {[llength $over] == 0 && [llength $hold_ends] == 0 && $setup_worst >= $eco_setup_margin} {
            break
        }
        if {$round > $touchup_rounds} {
            puts "eco: touch-up left after $touchup_rounds rounds"
            break
        }
        set touch_signatures [eco_net_signatures]
        set touch_masters [eco_masters]
        set moved {}
        global_route -start_incremental
        foreach item $over {
            lassign $item net worst
            set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
            if {[llength $drivers] != 1 || [llength $loads] == 0} {
                puts "eco: [get_full_name $net] at [format %.1f $worst] ps has no single driver cell, left"
                continue
            }
            set inst [[ord::get_db_block] findInst [get_property [get_cells -of_objects $drivers] full_name]]
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t)_([A-Z]+)$} $master -> family flavour]} {
                set family $master
                set flavour R
            }
            # Distances from the driver's pin to its loads' pins: a slice's origin lies far from its pins
            lassign [touchup_pin_xy $drivers] dx dy
            set span 0.0
            set placed_loads {}
            foreach load $loads {
                lassign [touchup_pin_xy $load] lx ly
                set distance [expr {(abs($lx - $dx) + abs($ly - $dy)) / double($dbu)}]
                set span [expr {max($span, $distance)}]
                lappend placed_loads [list $load $lx $ly $distance]
            }
            # Loads spread on both sides of a long net: the repeater takes only the farther half, so
            # that each round shortens the net instead of moving it
            set taken {}
            foreach item $placed_loads {
                if {$span <= $touchup_span || [lindex $item 3] > $span / 2.0} {
                    lappend taken $item
                }
            }
            set loads [lmap item $taken {lindex $item 0}]
            set cx [expr {[tcl::mathop::+ {*}[lmap item $taken {lindex $item 1}]] / double([llength $taken])}]
            set cy [expr {[tcl::mathop::+ {*}[lmap item $taken {lindex $item 2}]] / double([llength $taken])}]
            # A long wire takes a repeater halfway, a cell of a family with larger sizes here a larger size,
            # and any other driver (a slice's pin, a register, a complex gate) a repeater a fifth of the way
            # to its loads, which then drives them. A load under dont_touch (a clock gate's enable) takes no
            # buffer ahead of it, and such a net gets a larger driver where there is one.
            set where [expr {$span > $touchup_span ? 0.5 : ([dict exists $touchup_sizes $family] ? 0.0 : 0.2)}]
            # A driver with no larger size on a short net first takes the SLVT flavour of its cell, in
            # place: on the run of commit 60077c1 an FAx1 in a meter fence drove a repeater that the
            # fence had pushed 8.4 um away, and sign-off read 118.9 ps there. Its repeater, if it still
            # needs one, is a BUFx4, whose input loads the weak driver half as much as a BUFx6f's.
            if {$where == 0.2 && $flavour ne "SL" && [[ord::get_db] findMaster "${family}_SL"] ne "NULL"} {
                $inst swapMaster [[ord::get_db] findMaster "${family}_SL"]
                lappend moved $inst
                puts [format "eco: %s, %s to %s_SL at %.1f ps" [get_full_name $net] $master $family $worst]
                continue
            }
            set repeater_cell [expr {$where == 0.2 ? "BUFx4_ASAP7_75t_$flavour" : "BUFx6f_ASAP7_75t_$flavour"}]
            if {$where > 0.0 && ![catch {insert_buffer -buffer_cell $repeater_cell \
                    -load_pins [lmap load $loads {get_full_name $load}] -buffer_name touchup \
                    -net_name touchup_net} repeater]} {
                # Take the repeater out of its loads' fence group
                # insert_buffer puts it there, and the legalizer then held it at the fence's edge, up to
                # 34 um from its aim in run B10. Its handle is looked up by name for the group calls.
                set repeater [[ord::get_db_block] findInst [$repeater getName]]
                set group [$repeater getGroup]
                if {$group ne "NULL"} {
                    $group removeInst $repeater
                }
                lassign [touchup_clear_point [expr {round($dx + $where * ($cx - $dx))}] \
                    [expr {round($dy + $where * ($cy - $dy))}] $touchup_fences $touchup_clearance] x y
                $repeater setLocation $x $y
                $repeater setPlacementStatus PLACED
                lappend moved $repeater
                puts [format "eco: %s, %s at %.1f ps with a load %.1f um away, repeater %s at %.1f of the way" \
                    [get_full_name $net] $master $worst $span [$repeater getName] $where]
                continue
            }
            if {![dict exists $touchup_sizes $family]} {
                puts "eco: [get_full_name $net], $master at [format %.1f $worst] ps, takes no repeater or larger size, left"
                continue
            }
            set larger [dict get $touchup_sizes $family]
            if {$worst > $touchup_far && [dict exists $touchup_sizes $larger]} {
                set larger [dict get $touchup_sizes $larger]
            }
            $inst swapMaster [[ord::get_db] findMaster "${larger}_$flavour"]
            lappend moved $inst
            puts [format "eco: %s, %s to %s at %.1f ps" [get_full_name $net] $master [[$inst getMaster] getName] $worst]
        }
        # Faster drivers take hold from the paths through them: mend the ends under the hold margin as
        # the passes do, off the setup-critical segments
        set actions [eco_mend_tight_hold fast slow $eco_hold_buffer $eco_hold_margin $eco_segment_room $eco_setup_margin]
        eco_report_tight_ends ${pass}_touchup$round $hold_ends $touch_masters $actions fast slow $eco_tight_setup
        # Restore setup that the new routes took under zero, by resizing and buffering only
        # On a B0 trial of the balanced top the final routes took the worst end from +1.8 ps to -13.2 ps.
        if {[sta::worst_slack -max -corner slow] < $eco_setup_margin} {
            repair_timing -setup -setup_margin $eco_setup_margin -sequence {size buffer} -skip_last_gasp
        }
        eco_lock_unchanged $touch_masters
        foreach inst $moved {
            $inst setPlacementStatus PLACED
        }
        detailed_placement
        eco_unlock
        check_placement
        eco_destroy_changed_wires $touch_signatures
        global_route -end_incremental
        global_connect
        detailed_route -output_drc $::env(OUT)/$pass.drc.rpt -bottom_routing_layer $min_routing_layer \
            -top_routing_layer $max_routing_layer -droute_time_limit $route_time_limit -verbose 1
        puts "eco: touch-up round $round changed [llength $moved] cells, route left\
            [eco_count_violations $::env(OUT)/$pass.drc.rpt] violations"
    }
}
eco_report_changes $masters_before [eco_counted_masters]

# Count touch-up repeaters that drive another
set repeaters 0
set stacked 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match touchup* [$inst getName]]} {
        continue
    }
    incr repeaters
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match touchup* [[$iterm getInst] getName]]} {
            incr stacked
        }
    }
}
puts "eco: $repeaters touch-up repeaters, $stacked of them driven by another"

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
# Keep the parasitics despite any short that detailed routing left, so that timing can be judged;
# the router's check above lists them.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
write_spef $::env(OUT)/$result.spef
eco_read_spef $::env(OUT)/$result.spef
read_sdc $::env(SDC)
eco_read_spef $::env(OUT)/$result.spef
report_stage $result
eco_figures ${pass}_after fast slow

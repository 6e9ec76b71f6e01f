# ECO helpers on a routed database

# Read one extraction for every corner
# Read once for all corners, the fast corner's hold read about 6 ps off.
proc eco_read_spef {spef} {
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $spef
    }
}

# Signal nets with their pins, masters and places
proc eco_net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Instances with their masters
proc eco_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Lock every cell that the repair left as it was
# The placer then moves only new and resized cells into legal sites.
proc eco_lock_unchanged {masters_before} {
    set ::eco_locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $masters_before $name]} {
            continue
        }
        if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
            continue
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::eco_locked $inst
        }
    }
    puts "eco: [llength $::eco_locked] unchanged cells locked for legalization"
}

proc eco_unlock {} {
    foreach inst $::eco_locked {
        $inst setPlacementStatus PLACED
    }
    set ::eco_locked {}
}

# Remove the wires of nets whose pins changed, so that the router redoes them
proc eco_destroy_changed_wires {before} {
    set after [eco_net_signatures]
    set destroyed 0
    set new_nets 0
    foreach name [dict keys $after] {
        if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
            continue
        }
        set net [[ord::get_db_block] findNet $name]
        if {![dict exists $before $name]} {
            incr new_nets
        }
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "eco: wires removed from $destroyed changed nets, $new_nets new nets"
}

# Count what the ECO changed against the starting instances
# Without masters_after every instance of the database now counts.
proc eco_report_changes {masters_before {masters_after {}}} {
    set after [expr {[dict size $masters_after] > 0 ? $masters_after : [eco_masters]}]
    set added 0
    set resized 0
    foreach name [dict keys $after] {
        if {![dict exists $masters_before $name]} {
            incr added
        } elseif {[dict get $masters_before $name] ne [dict get $after $name]} {
            incr resized
        }
    }
    set removed 0
    foreach name [dict keys $masters_before] {
        if {![dict exists $after $name]} {
            incr removed
        }
    }
    set total [dict size $masters_before]
    set changed [expr {$added + $resized + $removed}]
    puts [format "eco: %d instances added, %d resized, %d removed, %.2f%% of %d" \
        $added $resized $removed [expr {100.0 * $changed / max($total, 1)}] $total]
}

# Count the violations in a router's report
proc eco_count_violations {report} {
    if {![file exists $report]} {
        error "eco: no router report $report"
    }
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}

# Read each corner's own extraction
proc eco_read_corner_spefs {spefs} {
    dict for {corner spef} $spefs {
        read_spef -corner $corner $spef
    }
}

# Keep the clock network and the memories as they are
# Clock nets and the cells that drive them (tree buffers, clock gates, the memories' clock buffers)
# are marked dont_touch. Registers and memories take no other master, and memories stay locked in
# place, while their data pins can still take hold buffers.
proc eco_freeze_clocks_and_memories {} {
    set nets 0
    set drivers [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set_dont_touch [get_nets [$net getName]]
        incr nets
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set drivers [[$iterm getInst] getName] 1
            }
        }
    }
    foreach name [dict keys $drivers] {
        set_dont_touch [get_cells $name]
    }

    # Lock the tree's cells and sinks in place
    # dont_touch leaves a cell free to move, and the repair's cell moves and buffer insertion shifted
    # a clock buffer of south tap 5's gate by one row on trial B25, so that its nets were routed
    # again 60% longer and its registers arrived 25 ps later.
    set locked 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                incr locked
            }
        }
    }
    set memories 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set_dont_use [get_lib_cells -quiet */[$master getName]]
            if {[$inst getPlacementStatus] ni {FIXED LOCKED}} {
                $inst setPlacementStatus LOCKED
            }
            incr memories
        }
    }
    set_dont_use [get_lib_cells -quiet {*/DFF* */SDF* */ICG*}]
    puts "eco: $nets clock nets, [dict size $drivers] cells that drive them and $memories memories kept as they are,\
        $locked cells on the clock nets locked in place"
}

# Instances that the reports count: no fillers or taps
proc eco_counted_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
            continue
        }
        dict set masters [$inst getName] $master
    }
    return $masters
}

# Pins whose transition is over their limit, at any corner, as {data clock}
# The clock tree is kept as it is, so its pins are counted apart.
proc eco_slew_violations {report} {
    report_check_types -max_slew -violators > $report
    set file [open $report]
    set data 0
    set clock 0
    foreach line [split [read $file] \n] {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin ne "" && [sta::is_clock $pin]} {
            incr clock
        } else {
            incr data
        }
    }
    close $file
    return [list $data $clock]
}

# Endpoints under a hold slack at the fast corner, each with its setup slack at the slow corner
proc eco_hold_ends {hold_corner setup_corner limit} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -corner $hold_corner -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max $limit] {
        set pin [$path_end pin]
        lappend ends [list [get_full_name $pin] [sta::time_sta_ui [$path_end slack]] \
            [eco_setup_slack $pin $setup_corner]]
    }
    return $ends
}

proc eco_setup_slack {pin corner} {
    set path_end [lindex [find_timing_paths -path_delay max -corner $corner -to $pin -group_path_count 1] 0]
    if {$path_end eq ""} {
        return 1e6
    }
    return [sta::time_sta_ui [$path_end slack]]
}

proc eco_hold_slack {pin corner} {
    set path_end [lindex [find_timing_paths -path_delay min -corner $corner -to $pin -group_path_count 1] 0]
    if {$path_end eq ""} {
        return 1e6
    }
    return [sta::time_sta_ui [$path_end slack]]
}

# Setup, hold and transition figures of one step, printed and written to STAGE.eco
proc eco_figures {stage hold_corner setup_corner} {
    set hold_worst [sta::worst_slack -min -corner $hold_corner]
    set hold_total [sta::total_negative_slack -min -corner $hold_corner]
    set hold_failing [llength [find_timing_paths -path_delay min -corner $hold_corner -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max -1e-6]]
    set setup_failing [llength [find_timing_paths -path_delay max -corner $setup_corner -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max -1e-6]]
    set slews [eco_slew_violations $::env(OUT)/$stage.slews.rpt]
    set lines [list \
        [format "setup wns %.1f ps, tns %.1f ps, %d failing endpoints (%s)" \
            [sta::worst_slack -max -corner $setup_corner] [sta::total_negative_slack -max -corner $setup_corner] \
            $setup_failing $setup_corner] \
        [format "hold wns %.1f ps, tns %.1f ps, %d failing endpoints (%s)" $hold_worst $hold_total $hold_failing \
            $hold_corner] \
        [format "transitions over the limit on %d data pins and %d clock pins" {*}$slews]]
    set file [open $::env(OUT)/$stage.eco w]
    foreach line $lines {
        puts "eco: $stage: $line"
        puts $file $line
    }
    close $file
}

# Buffer a hold path on a segment that no setup-critical path shares
# Walks the fast corner's hold path back from the endpoint, over data pins only, and buffers the
# first cell input whose own setup slack, over every path through it, is at least room. Returns
# the new buffer, or an empty string where every segment of the path is setup-critical.
proc eco_buffer_unshared {end_pin hold_corner buffer_cell room name} {
    set path_end [lindex [find_timing_paths -path_delay min -corner $hold_corner -to $end_pin \
        -group_path_count 1] 0]
    if {$path_end eq ""} {
        return ""
    }
    foreach pin [[$path_end path] pins] {
        if {[sta::is_clock $pin]} {
            break
        }
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} {
            continue
        }
        if {[get_property $pin slack_max] < $room} {
            continue
        }
        return [insert_buffer -buffer_cell $buffer_cell -load_pins [get_full_name $pin] \
            -buffer_name $name -net_name ${name}_net]
    }
    return ""
}

# Larger drives of a cell's own function and threshold, smallest first
proc eco_larger_masters {master} {
    if {![regexp {^(.+)x([0-9]+)(p[0-9]+)?(f?)_(ASAP7_75t_[A-Z]+)$} $master -> function drive fraction fast kind]} {
        return {}
    }
    set own [expr {$drive + ($fraction eq "" ? 0 : "0.[string range $fraction 1 end]")}]
    set larger {}
    foreach cell [get_lib_cells -quiet */${function}x*_$kind] {
        set name [get_name $cell]
        if {[lsearch -exact [lmap item $larger {lindex $item 1}] $name] >= 0} {
            continue
        }
        if {![regexp {^.+x([0-9]+)(p[0-9]+)?f?_} $name -> other other_fraction] || $other_fraction ne ""} {
            continue
        }
        if {$other > $own && [lsearch -exact [lmap pattern $::env(DONT_USE) {string match $pattern $name}] 1] < 0} {
            lappend larger [list $other $name]
        }
    }
    return [lmap item [lsort -integer -index 0 $larger] {lindex $item 1}]
}

# Raise setup slack at one endpoint by resizing the drivers of its setup path
# Each cell of the slow corner's worst path to the endpoint, from the endpoint back, takes the next
# larger drive of its own kind where that gains setup slack and keeps the endpoint's hold slack at
# hold_floor; it stops once the endpoint's setup slack reaches target. Returns {{cell from to} ...}.
proc eco_resize_setup_path {end_pin setup_corner hold_corner target hold_floor} {
    set resized {}
    for {set round 0} {$round < 4} {incr round} {
        set slack [eco_setup_slack $end_pin $setup_corner]
        if {$slack >= $target} {
            break
        }
        set path_end [lindex [find_timing_paths -path_delay max -corner $setup_corner -to $end_pin \
            -group_path_count 1] 0]
        set gained 0
        foreach pin [[$path_end path] pins] {
            if {[sta::is_clock $pin] || [$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
                continue
            }
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {[$inst isDoNotTouch]} {
                continue
            }
            set from [[$inst getMaster] getName]
            foreach to [lrange [eco_larger_masters $from] 0 0] {
                replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$to] 0]
                set new_slack [eco_setup_slack $end_pin $setup_corner]
                if {$new_slack > $slack + 0.1 && [eco_hold_slack $end_pin $hold_corner] >= $hold_floor} {
                    lappend resized [list [$inst getName] $from $to]
                    set slack $new_slack
                    set gained 1
                } else {
                    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$from] 0]
                }
            }
            if {$slack >= $target} {
                break
            }
        }
        if {!$gained} {
            break
        }
    }
    return $resized
}

# Take out a buffer that eco_buffer_unshared put in, joining its loads to its input net again
proc eco_remove_buffer {inst} {
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set input [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
}

# Mend the hold misses that the repair left, where setup is tight
# Each end still under hold_margin gets a buffer on a segment with at least room ps of setup slack,
# so on none that its setup-critical paths share. Where every segment is shared, it gets a buffer
# beside the endpoint and its setup path is resized to keep setup_floor, or the setup slack that the
# end had if that is lower; where that cannot be reached the buffer is taken out again. The buffers are named hold<N>, as the repair names its own.
# Returns {{endpoint action} ...}.
proc eco_mend_tight_hold {hold_corner setup_corner buffer_cell hold_margin room setup_floor} {
    set actions {}
    set inserted 0
    foreach end [eco_hold_ends $hold_corner $setup_corner $hold_margin] {
        lassign $end name hold setup
        set floor [expr {min($setup_floor, $setup)}]
        set done {}
        for {set try 0} {$try < 4 && [eco_hold_slack [get_pins $name] $hold_corner] < $hold_margin} {incr try} {
            set buffer [eco_buffer_unshared [get_pins $name] $hold_corner $buffer_cell $room hold]
            if {$buffer ne ""} {
                lappend done "buffer [$buffer getName] on a segment with over $room ps of setup slack"
                incr inserted
                continue
            }
            set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $name -buffer_name hold -net_name hold_net]
            set resized [eco_resize_setup_path [get_pins $name] $setup_corner $hold_corner $floor \
                [expr {min($hold_margin, [eco_hold_slack [get_pins $name] $hold_corner])}]]
            if {[eco_setup_slack [get_pins $name] $setup_corner] < $floor} {
                eco_remove_buffer $buffer
                lappend done "every segment setup-critical, so the buffer beside the endpoint was taken out again"
                break
            }
            incr inserted
            if {$resized eq {}} {
                lappend done [format "buffer %s beside the endpoint, setup still over %.1f ps" [$buffer getName] $floor]
            } else {
                lappend done "buffer [$buffer getName] beside the endpoint, with [join [lmap item $resized \
                    {format "%s %s to %s" {*}$item}] {, }] resized for setup"
            }
        }
        lappend actions [list $name [join $done {; }]]
    }
    puts "eco: Inserted $inserted hold buffers by hand, on [llength $actions] endpoints under $hold_margin ps"
    return $actions
}

# List every endpoint whose hold was mended where its setup margin was under limit
# Prints one line for each and writes STAGE.setup_hold.tsv with the slacks before and after and
# what was done: cells that the ECO added or resized on its hold and setup paths.
proc eco_report_tight_ends {stage ends_before masters_before actions hold_corner setup_corner limit} {
    set file [open $::env(OUT)/$stage.setup_hold.tsv w]
    puts $file "endpoint\thold_before_ps\thold_after_ps\tsetup_before_ps\tsetup_after_ps\tdone"
    set listed 0
    foreach end $ends_before {
        lassign $end name hold_before setup_before
        set pin [get_pins $name]
        set hold_after [eco_hold_slack $pin $hold_corner]
        set setup_after [eco_setup_slack $pin $setup_corner]
        if {min($setup_before, $setup_after) >= $limit} {
            continue
        }
        set done {}
        foreach {kind corner} [list min $hold_corner max $setup_corner] {
            set path_end [lindex [find_timing_paths -path_delay $kind -corner $corner -to $pin -group_path_count 1] 0]
            foreach path_pin [[$path_end path] pins] {
                if {[$path_pin is_top_level_port] || [get_property $path_pin direction] ne "output"} {
                    continue
                }
                set inst [sta::sta_to_db_inst [$path_pin instance]]
                set inst_name [$inst getName]
                set master [[$inst getMaster] getName]
                set path [expr {$kind eq "min" ? "hold path" : "setup path"}]
                if {![dict exists $masters_before $inst_name]} {
                    lappend done "$inst_name ($master) added on the $path"
                } elseif {[dict get $masters_before $inst_name] ne $master} {
                    lappend done "$inst_name resized [dict get $masters_before $inst_name] to $master on the $path"
                }
            }
        }
        foreach action $actions {
            if {[lindex $action 0] eq $name} {
                lappend done [lindex $action 1]
            }
        }
        if {$done eq {}} {
            set done [list "nothing on its paths"]
        }
        set done [join [lsort -unique $done] {; }]
        puts [format "eco: tight end %s: hold %.1f to %.1f ps, setup %.1f to %.1f ps: %s" \
            $name $hold_before $hold_after $setup_before $setup_after $done]
        puts $file [format "%s\t%.2f\t%.2f\t%.2f\t%.2f\t%s" $name $hold_before $hold_after $setup_before $setup_after $done]
        incr listed
    }
    close $file
    puts "eco: $listed hold endpoints had a setup margin under $limit ps"
}

# Place of a timing pin, from its shapes where it has them
proc eco_pin_xy {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {$iterm ne "NULL"} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            return [list $x $y]
        }
    }
    return [$inst getLocation]
}

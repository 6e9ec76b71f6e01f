# Clock leaf balancing

# Leaves of a clock, as a dict of name to {pins target offsets}
# A register leaf is a net whose every load is a register's clock pin; its delay goes ahead of the
# driver's clock input, so that its own routed net and parasitics stay as they are. A block's clock
# pin is a leaf of its own, timed with the block's latest internal latency from its view, one value
# per corner. Nets that also feed a gate, a buffer or a block are returned apart, as mixed.
proc clock_leaves {clock block_latencies} {
    set block [ord::get_db_block]
    set leaves [dict create]
    set nets [dict create]
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        if {[$iterm getNet] eq "NULL"} {
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            set master [[$inst getMaster] getName]
            if {[dict exists $block_latencies $master]} {
                dict set leaves [get_full_name $pin] [list [list [get_full_name $pin]] $iterm \
                    [dict get $block_latencies $master]]
            }
            continue
        }
        dict lappend nets [[$iterm getNet] getName] [get_full_name $pin]
    }
    set mixed [dict create]
    dict for {name pins} $nets {
        set net [$block findNet $name]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        set driver [net_driver $net]
        if {$loads != [llength $pins] || $driver eq ""} {
            dict set mixed $name [list $pins "" {}]
        } else {
            dict set leaves $name [list $pins [clock_input [$driver getInst]] {}]
        }
    }
    return [list $leaves $mixed]
}

proc clock_input {cell} {
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
            return $iterm
        }
    }
    error "clock balance: no clock input on [$cell getName]"
}

# Latest internal clock latency of a block's clock pin, from its view, at an input transition of 20 ps
proc view_clock_latency {file_name pin} {
    set file [open $file_name]
    set text [read $file]
    close $file
    set at [string first "pin(\"$pin\")" $text]
    if {$at < 0} {
        set at [string first "pin($pin)" $text]
    }
    set at [string first "max_clock_tree_path" $text $at]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
        error "clock balance: no latest clock tree path for $pin in $file_name"
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
    if {![regexp $pattern $text -> index]} {
        error "clock balance: no template $template in $file_name"
    }
    set index [split $index ,]
    set values [split $values ,]
    for {set step 1} {$step < [llength $index] - 1 && [lindex $index $step] < 20.0} {incr step} {}
    lassign [lrange $index [expr {$step - 1}] $step] x0 x1
    lassign [lrange $values [expr {$step - 1}] $step] y0 y1
    return [expr {$y0 + ($y1 - $y0) * (20.0 - $x0) / ($x1 - $x0)}]
}

# Mean clock arrival of a leaf in one corner, from up to three of its pins
proc leaf_arrival {pins corner clock} {
    set step [expr {max(1, [llength $pins] / 3)}]
    set sum 0.0
    set count 0
    for {set index 0} {$index < [llength $pins] && $count < 3} {incr index $step} {
        set sum [expr {$sum + [pin_clock_arrival [lindex $pins $index] $corner $clock]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# Put a delay buffer ahead of a pin, beside it
# The buffer joins the pin's fence, if it has one, so that the legalizer keeps it near its load. Its
# output net takes a name apart from the buffer's, since a netlist keeps nets and cells in one scope.
proc put_delay_ahead {target master prefix} {
    set block [ord::get_db_block]
    if {![info exists ::clock_delay_index]} {
        set ::clock_delay_index 0
    }
    while {[$block findInst ${prefix}_$::clock_delay_index] ne "NULL"
            || [$block findNet ${prefix}_${::clock_delay_index}_net] ne "NULL"} {
        incr ::clock_delay_index
    }
    set name ${prefix}_$::clock_delay_index
    set upstream [$target getNet]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set group [[$target getInst] getGroup]
    if {$group ne "NULL"} {
        $group addInst $cell
    }
    lassign [$target getAvgXY] found x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    $target disconnect
    [$cell findITerm A] connect $upstream
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$cell findITerm Y] connect $net
    $target connect $net
    return $cell
}

# Take a delay buffer out, joining its load to its input net again
proc remove_delay_buffer {cell} {
    set input [[$cell findITerm A] getNet]
    set output [[$cell findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $cell} {
            lappend loads $iterm
        }
    }
    odb::dbInst_destroy $cell
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
}

# Delay buffers ahead of a pin whose names match a pattern, the first one upstream first
proc delay_chain {target pattern} {
    set chain {}
    set iterm $target
    while 1 {
        set upstream [net_driver [$iterm getNet]]
        if {$upstream eq "" || ![string match $pattern [[$upstream getInst] getName]]} {
            break
        }
        set chain [linsert $chain 0 [$upstream getInst]]
        set iterm [[$upstream getInst] findITerm A]
    }
    return $chain
}

# Choose delay buffers whose sums fall between the lows and highs of every corner
# delays: master -> list of its delay per corner. Between sets that fit as well, the one nearest
# the middle with the fewest buffers wins. Returns a list of masters.
proc choose_delays {delays lows highs longest} {
    set masters [dict keys $delays]
    set best [list {} 1e9]
    set counts [lrepeat [llength $masters] 0]
    while 1 {
        set total [tcl::mathop::+ 0 {*}$counts]
        if {$total <= $longest} {
            set sums [lrepeat [llength $lows] 0.0]
            set chosen {}
            foreach master $masters count $counts {
                for {set step 0} {$step < $count} {incr step} {
                    lappend chosen $master
                }
                set sums [lmap sum $sums delay [dict get $delays $master] {expr {$sum + $count * $delay}}]
            }
            set miss 0.0
            foreach sum $sums low $lows high $highs {
                set miss [expr {max($miss, $low - $sum, $sum - $high) + 0.05 * abs($sum - ($low + $high) / 2.0)}]
            }
            set miss [expr {$miss + 0.2 * $total}]
            if {$miss < [lindex $best 1]} {
                set best [list $chosen $miss]
            }
        }
        # Step to the next set of counts
        set position 0
        while {$position < [llength $counts]} {
            lset counts $position [expr {[lindex $counts $position] + 1}]
            if {[tcl::mathop::+ 0 {*}$counts] <= $longest} {
                break
            }
            lset counts $position 0
            incr position
        }
        if {$position == [llength $counts]} {
            break
        }
    }
    return [lindex $best 0]
}

proc leaf_miss {values top width} {
    set miss 0.0
    foreach value $values latest $top {
        set miss [expr {max($miss, $latest - $width + 1.0 - $value, $value - $latest + 1.0)}]
    }
    return $miss
}

proc leaf_inside {values top width} {
    foreach value $values latest $top {
        if {$value > $latest - 1.0 || $value < $latest - $width + 1.0} {
            return 0
        }
    }
    return 1
}

# Delay early leaves into a window below the latest leaf, in every corner
# A leaf's new arrival is taken as its arrival without a chain plus what the chain now takes from
# its input to the leaf, since the net above loses its parasitics once a pin on it changes. Each
# chain is chosen from every master's delay ahead of a leaf driver, scaled by what the leaf's own
# chain gained, four times over. Chains that an earlier call left are chosen again in the same way.
# block_latencies: block master -> {corner latency ...}. Returns the number of delay buffers.
proc balance_clock_leaves {clock corners width delays prefix longest block_latencies} {
    lassign [clock_leaves $clock $block_latencies] leaves mixed

    # Time every leaf, with its chain and without it
    set arrivals [dict create]
    set base [dict create]
    set entries [dict create]
    set chains [dict create]
    dict for {name leaf} [dict merge $leaves $mixed] {
        lassign $leaf pins target offsets
        if {[llength $offsets] == 0} {
            set offsets [lrepeat [llength $corners] 0.0]
        }
        set values [lmap corner $corners offset $offsets {expr {[leaf_arrival $pins $corner $clock] + $offset}}]
        dict set arrivals $name $values
        dict set base $name $values
        if {$target eq ""} {
            continue
        }
        set chain [delay_chain $target ${prefix}_*]
        set start [expr {[llength $chain] > 0 ? [[lindex $chain 0] findITerm A] : $target}]
        dict set entries $name [lmap corner $corners {pin_clock_arrival [iterm_name $start] $corner $clock}]
        if {[llength $chain] > 0} {
            dict set chains $name $chain
            dict set base $name [lmap value $values corner $corners entry [dict get $entries $name] {
                expr {$value - ([pin_clock_arrival [iterm_name $target] $corner $clock] - $entry)}
            }]
        }
    }

    # Take the window's top from the leaves without a chain, since a chain can be chosen again
    set top {}
    foreach position [lsearch -all $corners *] {
        set latest ""
        dict for {name values} $arrivals {
            if {![dict exists $chains $name] && ($latest eq "" || [lindex $values $position] > $latest)} {
                set latest [lindex $values $position]
            }
        }
        lappend top $latest
    }
    puts "clock balance: [dict size $leaves] leaves, [dict size $chains] with chains from before,\
        [dict size $mixed] mixed nets left as they are, latest\
        [join [lmap corner $corners value $top {format "%.1f ps %s" $value $corner}] {, }]"

    # Keep each leaf's best chain, since a chain chosen again from a scaled model can miss by more
    set best [dict create]
    dict for {name leaf} $leaves {
        set masters [expr {[dict exists $chains $name] ? [lmap cell [dict get $chains $name] {[$cell getMaster] getName}] : {}}]
        dict set best $name [list [leaf_miss [dict get $arrivals $name] $top $width] $masters]
    }

    # Choose, insert and correct each early leaf's chain
    set ratios [dict create]
    for {set pass 1} {$pass <= 4} {incr pass} {
        set changed 0
        dict for {name leaf} $leaves {
            set values [dict get $arrivals $name]
            if {[leaf_inside $values $top $width]} {
                continue
            }
            set lows [lmap value $values latest $top {expr {$latest - $width + 1.0 - $value}}]
            set highs [lmap value $values latest $top {expr {$latest - 1.0 - $value}}]

            # Scale the model by what this leaf's chain gained, and take the chain out
            # A leaf keeps its scale from pass to pass, so that a chain taken out is not chosen again
            # from the plain model.
            set chain [expr {[dict exists $chains $name] ? [dict get $chains $name] : {}}]
            if {[llength $chain] > 0} {
                set modelled [lrepeat [llength $corners] 0.0]
                foreach cell $chain {
                    set modelled [lmap sum $modelled delay [dict get $delays [[$cell getMaster] getName]] {
                        expr {$sum + $delay}
                    }]
                }
                set gains [lmap value $values before [dict get $base $name] {expr {$value - $before}}]
                dict set ratios $name [lmap model $modelled gain $gains {
                    expr {$model > 1.0 ? max(0.25, min(4.0, $gain / $model)) : 1.0}
                }]
                set lows [lmap low $lows gain $gains {expr {$low + $gain}}]
                set highs [lmap high $highs gain $gains {expr {$high + $gain}}]
                foreach cell $chain {
                    remove_delay_buffer $cell
                }
                dict unset chains $name
            }
            set scaled $delays
            if {[dict exists $ratios $name]} {
                set scaled [dict create]
                dict for {master model} $delays {
                    dict set scaled $master [lmap delay $model ratio [dict get $ratios $name] {expr {$delay * $ratio}}]
                }
            }
            incr changed
            if {[tcl::mathfunc::max {*}$highs] <= 0.0} {
                continue
            }
            set target [lindex $leaf 1]
            set chain {}
            foreach master [choose_delays $scaled $lows $highs $longest] {
                lappend chain [put_delay_ahead $target $master $prefix]
            }
            if {[llength $chain] > 0} {
                dict set chains $name $chain
            }
        }

        # Take each leaf's arrival as without its chain plus what the chain and the leaf now take
        dict for {name leaf} $leaves {
            if {![dict exists $chains $name]} {
                dict set arrivals $name [dict get $base $name]
                continue
            }
            lassign $leaf pins target offsets
            if {[llength $offsets] == 0} {
                set offsets [lrepeat [llength $corners] 0.0]
            }
            set start [iterm_name [[lindex [dict get $chains $name] 0] findITerm A]]
            dict set arrivals $name [lmap corner $corners offset $offsets entry [dict get $entries $name] {
                expr {[leaf_arrival $pins $corner $clock] + $offset - [pin_clock_arrival $start $corner $clock] + $entry}
            }]
        }
        dict for {name leaf} $leaves {
            set miss [leaf_miss [dict get $arrivals $name] $top $width]
            if {$miss < [lindex [dict get $best $name] 0]} {
                set masters [expr {[dict exists $chains $name] ? [lmap cell [dict get $chains $name] {[$cell getMaster] getName}] : {}}]
                dict set best $name [list $miss $masters]
            }
        }
        set spreads {}
        foreach corner $corners position [lsearch -all $corners *] {
            set sorted [lsort -real [lmap name [dict keys $arrivals] {lindex [dict get $arrivals $name] $position}]]
            lappend spreads [format "%s %.1f to %.1f ps" $corner [lindex $sorted 0] [lindex $sorted end]]
        }
        set count [tcl::mathop::+ 0 {*}[lmap name [dict keys $chains] {llength [dict get $chains $name]}]]
        puts "clock balance: pass $pass chose $changed chains, $count buffers in [dict size $chains] chains,\
            leaves [join $spreads {, }]"
        if {$changed == 0} {
            break
        }
    }
    # Put back each leaf's best chain
    set restored 0
    dict for {name leaf} $leaves {
        lassign [dict get $best $name] miss masters
        if {[leaf_miss [dict get $arrivals $name] $top $width] <= $miss} {
            continue
        }
        if {[dict exists $chains $name]} {
            foreach cell [dict get $chains $name] {
                remove_delay_buffer $cell
            }
            dict unset chains $name
        }
        set chain {}
        foreach master $masters {
            lappend chain [put_delay_ahead [lindex $leaf 1] $master $prefix]
        }
        if {[llength $chain] > 0} {
            dict set chains $name $chain
        }
        incr restored
    }
    set count [tcl::mathop::+ 0 {*}[lmap name [dict keys $chains] {llength [dict get $chains $name]}]]
    puts "clock balance: $restored leaves given back their best chain, $count buffers in [dict size $chains] chains"
    set outside 0
    dict for {name leaf} $leaves {
        set miss [lindex [dict get $best $name] 0]
        if {$miss > 0.0} {
            puts [format "clock balance: %s left %.1f ps outside the window" $name $miss]
            incr outside
        }
    }
    puts "clock balance: $outside leaves left outside the window"
    return $count
}

# Lend clock skew to setup misses from the window
# A register leaf that captures a setup miss and sits low in the window takes one delay buffer more,
# where no data input on it then misses hold, no register on it launches a setup miss, and it stays in
# the window. Its scan inputs get a delay cell where they then miss. Returns the leaves delayed.
proc lend_clock_skew {clock corners master delay hold_floor prefix block_latencies} {
    set block [ord::get_db_block]
    lassign [clock_leaves $clock $block_latencies] leaves mixed
    set top [lrepeat [llength $corners] 0.0]
    set arrivals [dict create]
    dict for {name leaf} [dict merge $leaves $mixed] {
        set values [lmap corner $corners {leaf_arrival [lindex $leaf 0] $corner $clock}]
        dict set arrivals $name $values
        set top [lmap latest $top value $values {expr {max($latest, $value)}}]
    }
    lassign $corners setup_corner hold_corner
    set lent {}
    foreach path_end [find_timing_paths -path_delay max -corner $setup_corner -group_path_count 1000 \
            -endpoint_path_count 1 -slack_max 0.0] {
        if {[[$path_end pin] is_top_level_port]} {
            continue
        }
        set inst [$block findInst [get_full_name [get_cells -of_objects [$path_end pin]]]]
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
                set net [[$iterm getNet] getName]
            }
        }
        if {$net eq "" || ![dict exists $leaves $net] || $net in $lent} {
            continue
        }

        # Keep the setup of the paths that the leaf's registers launch
        # Whether the leaf stays in the window is judged on its arrival with the buffer in, since a
        # buffer often takes less than the largest step.
        lassign [dict get $leaves $net] pins target
        set fits 1
        foreach pin $pins {
            set launched [lindex [find_timing_paths -path_delay max -corner $setup_corner -from [get_pins $pin] \
                -group_path_count 1] 0]
            if {$launched ne "" && [sta::time_sta_ui [$launched slack]] < [lindex $delay 0] + 2.0} {
                set fits 0
            }
        }
        if {!$fits} {
            continue
        }

        # Put the buffer in, and take it out again if the leaf or its registers' hold miss
        # The net above loses its parasitics, so the leaf's new arrival is taken as before plus what the
        # buffer and the leaf driver now take.
        set entry [lmap corner $corners {pin_clock_arrival [iterm_name $target] $corner $clock}]
        set buffer [put_delay_ahead $target $master $prefix]
        set start [iterm_name [$buffer findITerm A]]
        set now [lmap corner $corners before [dict get $arrivals $net] entered $entry {
            expr {[leaf_arrival $pins $corner $clock] - [pin_clock_arrival $start $corner $clock] + $entered}
        }]
        set hold 1e6
        set scan_inputs {}
        foreach pin $pins {
            set cell [get_cells -of_objects [get_pins $pin]]
            foreach data [get_pins -of_objects $cell -filter "direction == input"] {
                set name [get_property $data lib_pin_name]
                if {$name in {D SE}} {
                    set hold [expr {min($hold, [eco_hold_slack $data $hold_corner])}]
                } elseif {$name eq "SI"} {
                    lappend scan_inputs $data
                }
            }
        }
        set late 0
        foreach value $now latest $top {
            if {$value > $latest} {
                set late 1
            }
        }
        if {$late || $hold < $hold_floor} {
            remove_delay_buffer $buffer
            continue
        }
        dict set arrivals $net $now
        lappend lent $net

        # Pad the scan inputs that the buffer takes under the floor
        # A scan input carries only shift paths, with a whole shift period of setup slack. On R69 the
        # scan inputs of the meters' token registers alone held the lending back.
        foreach data $scan_inputs {
            if {[eco_hold_slack $data $hold_corner] < $hold_floor} {
                insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $data] -buffer_name scan_hold \
                    -net_name scan_hold
            }
        }
        puts [format "clock balance: %s delayed to %s ps for a setup miss of %.1f ps at %s, hold %.1f ps" $net \
            [join [lmap value $now {format %.1f $value}] /] [sta::time_sta_ui [$path_end slack]] \
            [get_full_name [$path_end pin]] $hold]
    }
    return $lent
}

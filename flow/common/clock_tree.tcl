# Clock tree helpers

# Take the memories' clock pins off their nets, and return {instance pin net} for each
proc detach_memory_clocks {pins} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin ni $pins || [$iterm getNet] eq "NULL"} {
                continue
            }
            lappend detached [list $inst $pin [$iterm getNet]]
            $iterm disconnect
        }
    }
    puts "clock tree: [llength $detached] memory clock pins taken off the tree"
    return $detached
}

# Nets of the ungated part of a clock tree, from its root through buffers only
proc ungated_clock_nets {root_net} {
    set nets [list $root_net]
    set found {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        }
    }
    return $found
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Where a net is driven: its driving pin, or the port that drives it
proc net_source_xy {net} {
    set driver [net_driver $net]
    if {$driver ne ""} {
        lassign [$driver getAvgXY] found x y
    } else {
        lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
    }
    return [list $x $y]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Mean clock arrival at the registers, per corner
proc register_clock_means {clock corners} {
    set means [dict create]
    foreach corner $corners {
        dict set means $corner [mean_clock_arrival $clock $corner]
    }
    return $means
}

# Offsets of a memory's clock pin against the registers' mean, per corner: fits, late (under a
# target in some corner) or early (over a largest offset)
proc memory_clock_fits {pin clock means targets largest offsets_name} {
    upvar 1 $offsets_name offsets
    set offsets {}
    set state fits
    dict for {corner mean} $means {
        set offset [expr {$mean - [pin_clock_arrival $pin $corner $clock]}]
        lappend offsets [format "%s %.1f ps" $corner $offset]
        if {$offset < [dict get $targets $corner]} {
            set state late
        } elseif {$offset > [dict get $largest $corner] && $state eq "fits"} {
            set state early
        }
    }
    return $state
}

# Drive a pin from a net through a chain of buffers that stand beside the net's driver
# The chain's last buffer, a strong one, drives the wire to the pin, so the tree net itself gains
# one short load.
proc build_delay_chain {net pin_iterm master driver length prefix} {
    set block [ord::get_db_block]
    lassign [net_source_xy $net] x y
    set cells {}
    set nets {}
    set source $net
    for {set step 0} {$step < $length} {incr step} {
        set cell [odb::dbInst_create $block [expr {$step == $length - 1 ? $driver : $master}] "${prefix}_delay_$step"]
        $cell setLocation [expr {$x + $step * [$master getWidth]}] [expr {$y - [$master getHeight]}]
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $source
        set source [odb::dbNet_create $block "${prefix}_delay_${step}_out"]
        $source setSigType CLOCK
        [$cell findITerm Y] connect $source
        lappend cells $cell
        lappend nets $source
    }
    $pin_iterm connect $source
    return [list $cells $nets]
}

proc remove_delay_chain {pin_iterm chain} {
    $pin_iterm disconnect
    lassign $chain cells nets
    foreach cell $cells {
        odb::dbInst_destroy $cell
    }
    foreach net $nets {
        odb::dbNet_destroy $net
    }
}

# Feed a memory's clock buffer from the nearest candidate net on which the memory fits
# The feed runs through a chain of one or more buffers, as many as bring the memory into its window.
proc feed_memory_clock {buffer pin candidates clock means targets largest {longest_chain 8}} {
    lassign [[$buffer findITerm A] getAvgXY] found x y
    set ranked [lsort -integer -index 0 [lmap candidate $candidates {
        lassign $candidate net cx cy
        list [expr {abs($cx - $x) + abs($cy - $y)}] $net
    }]]
    set master [[ord::get_db] findMaster $::memory_clock_delay_buffer]
    set driver [[ord::get_db] findMaster $::memory_clock_wire_driver]
    foreach item $ranked {
        lassign $item distance net
        for {set length 1} {$length <= $longest_chain} {incr length} {
            set chain [build_delay_chain $net [$buffer findITerm A] $master $driver $length [$buffer getName]]
            set state [memory_clock_fits $pin $clock $means $targets $largest offsets]
            if {$state eq "fits"} {
                puts [format "clock tree: %s fed from %s through %d buffers, %.1f um away, early by %s" $pin \
                    [$net getName] $length [expr {$distance / 1000.0}] [join $offsets ", "]]
                dict set ::memory_clock_chains [$buffer getName] $chain
                return 1
            }
            puts [format "clock tree: %s %s on %s through %d buffers (%s)" $pin $state [$net getName] $length [join $offsets ", "]]
            remove_delay_chain [$buffer findITerm A] $chain
            if {$state eq "late"} {
                break
            }
        }
    }
    return 0
}

# Clock each memory through a buffer of its own beside its clock pins, fed from an early tree net
# Candidate nets are those whose driver switches at least the target offsets before the registers'
# mean arrival. Each memory takes the nearest on which its own pins meet the targets, and stay within
# the largest offsets, in every corner. Feeding one memory loads the nets above the others, so all
# are checked again and those that no longer fit are fed anew.
proc attach_memory_clocks {detached root_net clock buffer_master targets largest} {
    set block [ord::get_db_block]
    set corners [dict keys $targets]
    set means [register_clock_means $clock $corners]
    set candidates {}
    foreach net [ungated_clock_nets $root_net] {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set fits 1
        foreach corner $corners {
            set offset [expr {[dict get $means $corner] - [pin_clock_arrival [iterm_name $driver] $corner $clock]}]
            if {$offset < [dict get $targets $corner]} {
                set fits 0
            }
        }
        if {$fits} {
            lassign [$driver getAvgXY] found x y
            lappend candidates [list $net $x $y]
        }
    }
    puts "clock tree: [llength $candidates] tree nets switch early enough to feed a memory"

    # A memory that no tree net reaches in time is fed from the clock port's own net, ahead of the
    # root buffer. It is tried last, so that it takes no more than those memories.
    lassign [net_source_xy $root_net] port_x port_y
    set port_candidate [list [list $root_net $port_x $port_y]]

    set by_memory [dict create]
    foreach item $detached {
        lassign $item inst pin
        dict lappend by_memory $inst $pin
    }
    set master [[ord::get_db] findMaster $buffer_master]
    set index 0
    set buffers {}
    set ::memory_clock_chains [dict create]
    dict for {inst pins} $by_memory {
        # Put the buffer just outside the memory's pin edge
        lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found x y
        set box [$inst getBBox]
        set step 3000
        set buffer_x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - $step - [$master getWidth] : [$box xMax] + $step}]
        set buffer [odb::dbInst_create $block $master "memory_clock_buffer_$index"]
        $buffer setLocation $buffer_x [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        set local [odb::dbNet_create $block "memory_clock_$index"]
        $local setSigType CLOCK
        [$buffer findITerm Y] connect $local
        foreach pin $pins {
            [$inst findITerm $pin] connect $local
        }
        incr index
        set pin "[$inst getName]/[lindex $pins 0]"
        lappend buffers $buffer $pin
        if {![feed_memory_clock $buffer $pin $candidates $clock $means $targets $largest]
            && ![feed_memory_clock $buffer $pin $port_candidate $clock $means $targets $largest]} {
            error "clock tree: no tree net clocks $pin early enough"
        }
    }

    # Check every memory again once all are fed
    # A memory that has moved out of its window first keeps its net with a chain of another length, and
    # only then goes to another net. Moving memories between the root and the port's net shifted the
    # root's load, and with it every other memory, for six passes on R73.
    for {set pass 1} {$pass <= 3} {incr pass} {
        set means [register_clock_means $clock $corners]
        set refed 0
        foreach {buffer pin} $buffers {
            if {[memory_clock_fits $pin $clock $means $targets $largest offsets] eq "fits"} {
                continue
            }
            puts "clock tree: $pin early by [join $offsets ", "] once all are fed, fed anew"
            set chain [dict get $::memory_clock_chains [$buffer getName]]
            set source [[[lindex [lindex $chain 0] 0] findITerm A] getNet]
            lassign [net_source_xy $source] source_x source_y
            remove_delay_chain [$buffer findITerm A] $chain
            if {![feed_memory_clock $buffer $pin [list [list $source $source_x $source_y]] $clock $means $targets \
                    $largest]
                && ![feed_memory_clock $buffer $pin $candidates $clock $means $targets $largest]
                && ![feed_memory_clock $buffer $pin $port_candidate $clock $means $targets $largest]} {
                error "clock tree: no tree net clocks $pin early enough"
            }
            incr refed
        }
        if {$refed == 0} {
            return
        }
    }
    error "clock tree: memory clocks still move after three passes"
}

# Clock arrival at a pin in one corner, midway between early and late
proc pin_clock_arrival {pin corner clock} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "clock tree: no rising arrival of $clock at $pin in corner $corner"
    }
    return [expr {($early + $late) / 2.0}]
}

# Report how early each memory is clocked against the registers' mean arrival, per corner
proc report_memory_clock_offsets {pins clock corners file_name} {
    set file [open $file_name w]
    puts $file "memory\tpin\t[join [lmap corner $corners {format "%s_offset_ps" $corner}] \t]"
    set least [dict create]
    set means [register_clock_means $clock $corners]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin $pins {
            if {[$inst findITerm $pin] eq "NULL"} {
                continue
            }
            set offsets {}
            foreach corner $corners {
                set offset [expr {[dict get $means $corner] - [pin_clock_arrival "[$inst getName]/$pin" $corner $clock]}]
                lappend offsets [format %.1f $offset]
                if {![dict exists $least $corner] || $offset < [dict get $least $corner]} {
                    dict set least $corner $offset
                }
            }
            puts $file "[$inst getName]\t$pin\t[join $offsets \t]"
        }
    }
    close $file
    dict for {corner offset} $least {
        puts [format "clock tree: memories clocked at least %.1f ps before the registers' mean in corner %s" $offset $corner]
    }
    return $least
}

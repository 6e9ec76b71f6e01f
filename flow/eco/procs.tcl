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
proc eco_report_changes {masters_before} {
    set after [eco_masters]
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

# Clock arrival of every register at the top

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(LIBS) $::env(BLOCK_LIBS)] {
    read_liberty $lib
}
read_db $::env(ODB)

# Time the level in functional mode on its extraction, without the on-chip variation derate
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
foreach side {-early -late} {
    foreach kind {-cell_delay -net_delay} {
        set_timing_derate $side $kind 1.0
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Write each register's arrival, place, tree depth, clock gate and leaf driver
set block [ord::get_db_block]
set out [open $::env(OUT) w]
puts $out "pin\tarrival_ps\tx_um\ty_um\tdepth\tgate\tleaf"
set count 0
foreach pin [all_registers -clock [get_clocks $::env(CLOCK)] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    set depth 0
    set gate ""
    set leaf ""
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set cell [$driver getInst]
        incr depth
        if {$leaf eq ""} {
            set leaf [$cell getName]
        }
        if {[string match ICG* [[$cell getMaster] getName]] && $gate eq ""} {
            set gate [$cell getName]
        }
        set net "NULL"
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set net [$iterm getNet]
            }
        }
    }
    lassign [$inst getLocation] x y
    puts $out [format "%s\t%.2f\t%.1f\t%.1f\t%d\t%s\t%s" $name [get_property $pin arrival_max_rise] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] $depth $gate $leaf]
    incr count
}
close $out
puts "clock arrivals: $count clock pins written to $::env(OUT)"

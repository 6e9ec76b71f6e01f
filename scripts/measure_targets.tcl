# Layout and clock targets of one level

proc require {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "measure: FAIL no $name given"
        exit 1
    }
    return $::env($name)
}

proc require_file {path} {
    if {![file readable $path]} {
        puts "measure: FAIL missing file $path"
        exit 1
    }
    return $path
}

set level [require LEVEL]
set out [require OUT]
set parts [expr {[info exists ::env(PARTS)] ? $::env(PARTS) : "layout clocks"}]
if {$level ni {slice top}} {
    puts "measure: FAIL unknown level $level"
    exit 1
}
file mkdir $out

# Targets of the specification
set max_utilization 54.0
set max_channel 12.0
set max_slvt 28.0
set max_hold_area 8.0
# Memories are clocked at least 25 ps before the flops at FF
set min_memory_offset_ff 25.0

set failures {}
set figures {}
proc figure {name value unit target verdict} {
    global level figures failures
    lappend figures [list $level $name $value $unit $target $verdict]
    puts [format "measure: %-5s %-32s %10s %-4s %-18s %s" $level $name $value $unit $target $verdict]
    if {$verdict eq "FAIL"} {
        lappend failures $name
    }
}

proc judge {value limit {inclusive 1}} {
    if {$inclusive} {
        return [expr {$value <= $limit ? "pass" : "FAIL"}]
    }
    return [expr {$value < $limit ? "pass" : "FAIL"}]
}

# Read the technology, cells, memories and the slice's abstract
foreach lef [concat [require TECH_LEF] [require CELL_LEFS] [require MACRO_LEFS] \
        [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]] {
    read_lef [require_file $lef]
}
if {"clocks" in $parts} {
    foreach lib [concat [require LIBS] [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : {}}]] {
        read_liberty [require_file $lib]
    }
}
if {[string match *.def $::env(ODB)]} {
    read_def [require_file [require ODB]]
} else {
    read_db [require_file [require ODB]]
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
puts "measure: read $::env(ODB), design [$block getName]"

# Sort the instances
set cells {}
set blocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend blocks $inst
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}
            || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
        continue
    }
    lappend cells $inst
}
if {[llength $cells] == 0} {
    puts "measure: FAIL no standard cells in the database"
    exit 1
}

proc area {inst} {
    global units
    set master [$inst getMaster]
    return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

if {"layout" in $parts} {
    # Measure the cell area, the SLVT cells and the hold buffers
    # The hold repair names each buffer it inserts hold<N>, a plain buffer or, at the top's tree stage, one
    # of the kit's hold buffers.
    set cell_area 0.0
    set slvt 0
    set hold_area 0.0
    set hold_count 0
    foreach inst $cells {
        set cell_area [expr {$cell_area + [area $inst]}]
        set master_name [[$inst getMaster] getName]
        if {[string match *_SL $master_name]} {
            incr slvt
        }
        if {[regexp {^hold[0-9]+$} [$inst getName]] && [regexp {^(BUF|HB)} $master_name]} {
            incr hold_count
            set hold_area [expr {$hold_area + [area $inst]}]
        }
    }

    # Count the hold buffers that the repair logs report, to be sure of the naming
    set logged 0
    foreach log [expr {[info exists ::env(REPAIR_LOGS)] ? $::env(REPAIR_LOGS) : {}}] {
        set file [open [require_file $log]]
        foreach line [split [read $file] \n] {
            if {[regexp {Inserted (\d+) hold buffers} $line -> count]} {
                incr logged $count
            }
        }
        close $file
    }
    if {$hold_count > $logged || ($hold_count == 0 && $logged > 0)} {
        puts "measure: FAIL $hold_count hold buffers found by name, $logged reported by the repair logs"
        exit 1
    }
    puts "measure: $hold_count hold buffers in the database, $logged inserted by repair"

    figure cells [llength $cells] "" "" info
    figure slvt_share_pct [format %.2f [expr {100.0 * $slvt / [llength $cells]}]] % "<= $max_slvt" \
        [judge [expr {100.0 * $slvt / [llength $cells]}] $max_slvt]
    figure hold_buffers $hold_count "" "" info
    figure hold_buffer_area_pct [format %.2f [expr {100.0 * $hold_area / $cell_area}]] % "< $max_hold_area" \
        [judge [expr {100.0 * $hold_area / $cell_area}] $max_hold_area 0]

    if {$level eq "slice"} {
        # Measure utilization: cells and memories over the core
        set core [$block getCoreArea]
        set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
        set macro_area 0.0
        foreach inst $blocks {
            set box [$inst getBBox]
            set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY] / $units / $units}]
        }
        set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
        figure utilization_pct [format %.2f $utilization] % "<= $max_utilization" [judge $utilization $max_utilization]
    } else {
        # Measure the channels between neighbouring slices
        set boxes {}
        foreach inst $blocks {
            if {[[$inst getMaster] getName] eq "qer_slice"} {
                set box [$inst getBBox]
                lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]]
            }
        }
        if {[llength $boxes] != 8} {
            puts "measure: FAIL [llength $boxes] slices placed, 8 expected"
            exit 1
        }
        set boxes [lsort -integer -index 0 $boxes]
        set widest 0.0
        for {set i 1} {$i < [llength $boxes]} {incr i} {
            lassign [lindex $boxes [expr {$i - 1}]] - west_edge south_a north_a name_a
            lassign [lindex $boxes $i] east_edge - south_b north_b name_b
            if {$south_a != $south_b || $north_a != $north_b} {
                puts "measure: FAIL $name_a and $name_b are not in one row"
                exit 1
            }
            set width [expr {double($east_edge - $west_edge) / $units}]
            puts [format "measure: channel %s to %s %.3f um" $name_a $name_b $width]
            set widest [expr {max($widest, $width)}]
        }
        figure channel_width_um [format %.3f $widest] um "<= $max_channel" [judge $widest $max_channel]
    }
}

if {"clocks" in $parts} {
    set corner [require CORNER]
    source [require_file [require SETTINGS]]

    # Time the level in functional mode, with the tree built
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    read_sdc [require_file [require SDC]]
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        read_spef [require_file $::env(SPEF)]
        set source extracted
    } else {
        source $::env(PLATFORM_DIR)/setRC.tcl
        set_wire_rc -clock -layer $clock_wire_layer
        estimate_parasitics -placement
        set source estimated
    }
    puts "measure: $corner clock arrivals on $source wires, without the on-chip variation derate"

    # Measure arrivals without the on-chip variation derate
    foreach side {-early -late} {
        foreach kind {-cell_delay -net_delay} {
            set_timing_derate $side $kind 1.0
        }
    }

    # Measure insertion delay and skew of each clock at its flops
    # Memories and slices are clocked apart from the flops, so they are left out here.
    set block_masters {}
    foreach inst $blocks {
        dict set block_masters [[$inst getMaster] getName] 1
    }
    proc flop_clock_pins {clock} {
        global block_masters
        set pins {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            if {![dict exists $block_masters [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend pins $pin
            }
        }
        return $pins
    }
    set table [open $out/clock_arrivals_$corner.tsv w]
    puts $table "clock\tpin\tarrival_ps"
    foreach clock [all_clocks] {
        set name [get_full_name $clock]
        set arrivals {}
        foreach pin [flop_clock_pins $clock] {
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival]} {
                puts "measure: FAIL no clock arrival at [get_full_name $pin]"
                exit 1
            }
            lappend arrivals $arrival
            puts $table [format "%s\t%s\t%.2f" $name [get_full_name $pin] $arrival]
        }
        if {[llength $arrivals] == 0} {
            puts "measure: FAIL clock $name reaches no flop"
            exit 1
        }
        set sorted [lsort -real $arrivals]
        set earliest [lindex $sorted 0]
        set latest [lindex $sorted end]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set skew [expr {$latest - $earliest}]
        figure ${name}_${corner}_flops [llength $arrivals] "" "" info
        figure ${name}_${corner}_insertion_mean_ps [format %.1f $mean] ps "no target" info
        figure ${name}_${corner}_insertion_max_ps [format %.1f $latest] ps "no target" info
        figure ${name}_${corner}_skew_ps [format %.1f $skew] ps "<= $clock_max_skew" [judge $skew $clock_max_skew]
    }
    close $table

    # Measure how early each memory is clocked against the mean of the core clock's flops
    if {$level eq "slice"} {
        set flop_mean {}
        foreach pin [flop_clock_pins [get_clocks $clock_port]] {
            lappend flop_mean [get_property $pin arrival_max_rise]
        }
        set flop_mean [expr {[tcl::mathop::+ {*}$flop_mean] / [llength $flop_mean]}]
        set least ""
        foreach inst $blocks {
            foreach pin_name $memory_clock_pins {
                set pin [get_pins -quiet "[$inst getName]/$pin_name"]
                if {$pin eq ""} {
                    continue
                }
                set offset [expr {$flop_mean - [get_property $pin arrival_max_rise]}]
                if {$least eq "" || $offset < $least} {
                    set least $offset
                }
            }
        }
        if {$least eq ""} {
            puts "measure: FAIL no memory clock pin found"
            exit 1
        }
        if {$corner eq "FF"} {
            figure memory_clock_offset_FF_min_ps [format %.1f $least] ps ">= $min_memory_offset_ff" \
                [expr {$least >= $min_memory_offset_ff ? "pass" : "FAIL"}]
        } else {
            figure memory_clock_offset_${corner}_min_ps [format %.1f $least] ps "about 45" info
        }
    } else {
        # Report the arrival at each slice's clock pin
        set arrivals {}
        foreach inst $blocks {
            set pin [get_pins -quiet "[$inst getName]/clk"]
            if {$pin ne ""} {
                lappend arrivals [get_property $pin arrival_max_rise]
            }
        }
        if {[llength $arrivals] != 8} {
            puts "measure: FAIL clock arrivals found at [llength $arrivals] slice pins, 8 expected"
            exit 1
        }
        set sorted [lsort -real $arrivals]
        figure slice_clock_pin_${corner}_min_ps [format %.1f [lindex $sorted 0]] ps "no target" info
        figure slice_clock_pin_${corner}_max_ps [format %.1f [lindex $sorted end]] ps "no target" info
    }
}

# Write the figures
set suffix [expr {"clocks" in $parts ? "_$::env(CORNER)" : ""}]
set file [open $out/figures_[join $parts _]$suffix.tsv w]
puts $file "level\tfigure\tvalue\tunit\ttarget\tverdict"
foreach row $figures {
    puts $file [join $row \t]
}
close $file

if {[llength $failures] > 0} {
    puts "measure: FAIL $level: [join $failures {, }]"
    exit 1
}
puts "measure: PASS $level"

# Top placement

source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/common/platform.tcl
read_db $::env(OUT)/floorplan.odb
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/common/timing.tcl

# Give the power layers resistance
# The platform leaves M8 and M9 at zero, which stops the supply drop analysis.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/supplies.tcl
source $::env(FLOW_DIR)/common/clock_gates.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Gather each aggregate meter's token loop
# A meter owns its loop registers and their clock gates, and every gate in their fan-in cones that no
# other meter's cone reaches. The walk stops at registers, slices and ports, so the broadcast from the
# merge stays free.
set block [ord::get_db_block]
set meter_seeds {}
foreach inst [$block getInsts] {
    if {[regexp $meter_regexp [$inst getName] -> meter part]
            && [lsearch -exact $meter_fence_parts [lindex [split $part {.\\[$}] 0]] >= 0} {
        set owner([$inst getName]) $meter
        lappend meter_seeds $inst $meter
    }
}
foreach {seed meter} $meter_seeds {
    set queue [list $seed]
    while {[llength $queue]} {
        set inst [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || [$iterm isClocked] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach driver [$net getITerms] {
                set cell [$driver getInst]
                set master [$cell getMaster]
                if {![$driver isOutputSignal] || [$master isBlock] || [$master isSequential]} {
                    continue
                }
                set name [$cell getName]
                if {[info exists owner($name)]} {
                    if {$owner($name) ne $meter} {
                        set owner($name) shared
                    }
                    continue
                }
                set owner($name) $meter
                lappend queue $cell
            }
        }
    }
}
set meter_cells [dict create]
foreach name [array names owner] {
    if {$owner($name) ne "shared"} {
        dict lappend meter_cells $owner($name) [$block findInst $name]
    }
}

# Fence the loops beside the foot of the middle channel
# Meters of the lower half stand to the west of the channel, the rest to the east, each nearer the channel
# the higher its number within its half.
set slices [lsort -integer -index 0 [lmap inst [$block getInsts] {
    expr {[$inst isBlock] ? [list [[$inst getBBox] xMin] $inst] : [continue]}}]]
set west [[lindex $slices [expr {$slice_count / 2 - 1}] 1] getBBox]
set east [[lindex $slices [expr {$slice_count / 2}] 1] getBBox]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fence_width [expr {round($meter_fence_width * $dbu)}]
set fence_gap [expr {round($meter_fence_gap * $dbu)}]
set fence_opening [expr {round($meter_fence_opening * $dbu)}]
set fence_bottom [[$block getCoreArea] yMin]
set fence_top [expr {$fence_bottom + $meter_fence_rows * $row_height}]
set meters [lsort -integer [dict keys $meter_cells]]
set half [expr {[llength $meters] / 2}]
foreach meter $meters {
    if {$meter < $half} {
        set x2 [expr {[$west xMax] - $fence_opening - ($half - 1 - $meter) * ($fence_width + $fence_gap)}]
        set x1 [expr {$x2 - $fence_width}]
    } else {
        set x1 [expr {[$east xMin] + $fence_opening + ($meter - $half) * ($fence_width + $fence_gap)}]
        set x2 [expr {$x1 + $fence_width}]
    }
    set region [odb::dbRegion_create $block "meter_$meter"]
    odb::dbBox_create $region $x1 $fence_bottom $x2 $fence_top
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region "meter_$meter"]
    foreach inst [dict get $meter_cells $meter] {
        $group addInst $inst
    }
}
puts "place: [llength $meters] meter loops fenced, [llength [array names owner]] cells, [llength [lsearch -all [lmap name [array names owner] {set owner($name)}] shared]] shared"

# Place globally, timing driven
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Stitch the top's own chains, one clock domain each
proc chain_ports {chains} {
    set ports {}
    foreach chain $chains {
        lappend ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    }
    return $ports
}
scan_stitch $core_clock [chain_ports $core_chains]
scan_stitch $register_clock [chain_ports $register_chains]

# Bring each slice's chain outputs to their scan_out ports
# The RTL ties the top's scan outputs low, so each slice chain ends at the top port of the same number.
set block [ord::get_db_block]
set index 0
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] eq $slice_master ? [$inst getName] : [continue]}}]] {
    for {set chain 0} {$chain < $slice_chains_per_slice} {incr chain} {
        set iterm [[$block findInst $inst] findITerm "scan_out\[$chain\]"]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "${inst}_scan_out_$chain"]
            $iterm connect $net
        }
        scan_drive_port $block "scan_out\[[expr {$index * $slice_chains_per_slice + $chain}]\]" $net
    }
    incr index
}

# Gate every scan port with scan_en
# Chain data then stops at the east edge while scan_en is low, so the functional mode times no path
# through a scan port and scan_out stays low there, as in the RTL.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match {scan_in\[*} [$bterm getName]] || [string match {scan_out\[*} [$bterm getName]]
        ? [$bterm getName] : [continue]}}]]
set gate_master [[ord::get_db] findMaster $scan_gate_master]
set core [$block getCoreArea]
foreach port $scan_ports {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set name [string map {[ _ ] {}} $port]
    set gated [odb::dbNet_create $block "${name}_gated"]
    set gate [odb::dbInst_create $block $gate_master "${name}_gate"]

    # Put the gate between the port and the chain
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $gated
        }
    } else {
        $bterm disconnect
        $bterm connect $gated
    }
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $gated

    # Start it beside its pin, inside the core
    set box [$bterm getBBox]
    $gate setLocation [expr {min([$box xMin], [$core xMax] - 2000)}] \
        [expr {max([$core yMin], min([$box yMin], [$core yMax] - 2000))}]
    $gate setPlacementStatus PLACED
}
puts "scan: [llength $scan_ports] scan ports gated by scan_en"
global_connect

# Bring clock gates to their registers
place_clock_gates

# Buffer every port, then repair slew, load and fanout
# A port that meets logic with no cell of its own between is judged as unbuffered.
buffer_ports
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
improve_placement
check_placement

# Repair setup on the placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# Connect the supplies of added cells, then report
global_connect
estimate_parasitics -placement
source $::env(FLOW_DIR)/common/reports.tcl
report_stage place

write_db $::env(OUT)/place.odb
write_def $::env(OUT)/place.def
write_verilog $::env(OUT)/place.v

# Estimate routing congestion on the saved placement
# The routes stay in this session only; the clock tree stage routes afresh.
global_route -allow_congestion -verbose -congestion_report_file $::env(OUT)/place.congestion.rpt

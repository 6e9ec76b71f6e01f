# Top power grid

source $::env(FLOW_DIR)/common/supplies.tcl
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps in the bands, M7 over everything, M8 and M9 mesh from the bumps
# Bumps of each rail stand on a 50 um grid, the two rails staggered by 25 um. The mesh pitch divides the
# bump pitch, so the offset puts one M9 strap under each column of pads and one M8 strap across each row.
set mesh_offset [expr {fmod($bump_stagger / 2.0, $mesh_pitch)}]

# Keep each pair of M8 straps half a mesh pitch inside the core
# A strap above the north band's last M6 strap would stretch every M7 strap up to it, into the band's signal tracks.
set core_area [[ord::get_db_block] getCoreArea]
set core_height [expr {[$core_area dy] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set m8_pairs [expr {int(($core_height - $mesh_offset - $mesh_pitch) / $mesh_pitch) + 1}]

define_pdn_grid -name top_grid -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top_grid -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 1.08
add_pdn_stripe -grid top_grid -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 1.08
add_pdn_stripe -grid top_grid -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 2.16
add_pdn_stripe -grid top_grid -layer M8 -width $m8_width -spacing [expr {$mesh_pitch / 2.0 - $m8_width}] \
    -pitch $mesh_pitch -offset $mesh_offset -number_of_straps $m8_pairs
add_pdn_stripe -grid top_grid -layer M9 -width $m9_width -spacing [expr {$mesh_pitch / 2.0 - $m9_width}] \
    -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M6}
add_pdn_connect -grid top_grid -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid top_grid -layers {M7 M8}
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Feed the slices' M6 pins from M7 straps of their own
# Sign-off draws each slice's current at the middle and the two ends of every M6 pin, so the straps over a
# slice start flush with its west edge, end flush with its east edge and straddle its centre line.
set slice_master_width [[[ord::get_db] findMaster $slice_master] getWidth]
set slice_width [expr {$slice_master_width / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set m7_pair [expr {2 * $m7_width + $m7_spacing}]
set slice_pairs [expr {round($slice_width / $m7_pitch)}]
set slice_m7_pitch [expr {($slice_width - $m7_pair) / $slice_pairs}]
define_pdn_grid -name slice_grid -macro -cells [list $slice_master] -voltage_domains CORE \
    -halo [list $slice_halo $slice_halo $slice_halo $slice_halo]
add_pdn_stripe -grid slice_grid -layer M7 -width $m7_width -spacing $m7_spacing -pitch $slice_m7_pitch \
    -offset [expr {$m7_width / 2.0}] -number_of_straps [expr {$slice_pairs + 1}]
add_pdn_connect -grid slice_grid -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid slice_grid -layers {M7 M8}

pdngen

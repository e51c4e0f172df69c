# Power grid

# Supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Pitch of VDD and VSS pairs whose first and last pair stand the margin
# inside the two ends of a span, so that both ends are fed. The pitch is
# rounded down to 4 nm.
proc end_to_end_pitch { span width spacing margin count } {
  set pitch [expr {($span - 2 * $margin - 2 * $width - $spacing) / $count}]
  return [expr {floor($pitch * 250.0) / 250.0}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

set mesh_width   1.6
set mesh_spacing 1.6
set mesh_margin  0.6
set m8_pitch [end_to_end_pitch $core_height $mesh_width $mesh_spacing $mesh_margin 8]
set m9_pitch [end_to_end_pitch $core_width $mesh_width $mesh_spacing $mesh_margin 40]
set m6_pitch [end_to_end_pitch $core_height 0.288 0.096 0.5 8]

# Core grid
# Rails on M1 and M2, straps on M5 to M7 for the cells, and a mesh on M8
# and M9, which carry nothing but power. M6 is the busiest signal layer,
# so its core straps are sparse, but they too reach both ends, since the
# top and bottom rows otherwise climb to M6 through 7 um of M5. The macro
# grids add their own.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $m8_pitch -offset $mesh_margin
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $m9_pitch -offset $mesh_margin
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the cuts of the upper vias, whose default arrays break the cut
# spacing rules of V6 and of the GDS check on V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Register files and tag macros
# Each of these 8.36 um macros gets three straps of each net on M5, one
# every 5.4 um on M6 and two on M7, so that its current climbs straight
# to the M8 mesh. The halo stays at 1 um because a 2 um halo cut the core
# straps off the rails of the row beside the macro.
define_pdn_grid -name narrow_macros -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeram7_256x32} -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid narrow_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.9
add_pdn_stripe -grid narrow_macros -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid narrow_macros -layer M7 -width 0.544 -spacing 0.352 -pitch 4.18 -offset 0.7
add_pdn_connect -grid narrow_macros -layers {M4 M5}
add_pdn_connect -grid narrow_macros -layers {M5 M6}
add_pdn_connect -grid narrow_macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid narrow_macros -layers {M7 M8}

# Data macros
# Signals cross these on M6, so they keep the sparse core M6 and get
# their own M5 and M7 straps.
define_pdn_grid -name data_macros -voltage_domains CORE -macro \
  -cells {fakeram7_256x256} -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid data_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.9
add_pdn_stripe -grid data_macros -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 3.0
add_pdn_connect -grid data_macros -layers {M4 M5}
add_pdn_connect -grid data_macros -layers {M5 M6}
add_pdn_connect -grid data_macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid data_macros -layers {M7 M8}

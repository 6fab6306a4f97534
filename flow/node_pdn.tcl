# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under the rows, M5 and M7 straps upright, M6 across.
# M5 to M7 share their tracks with the spine buses, so their straps are
# sparse. M8 and M9 carry power alone and form the mesh that the bumps feed.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
# The rows beside the west SRAMs start at 36.4 um, just past the strap at
# 36.18 um, so their ends were fed from the next strap 10.6 um away and held
# the worst drop of the top. One more pair stands at the row ends.
# NODE_WEST_PAIR=0 leaves it out, as in release 1.1, for a trial.
if {![info exists ::env(NODE_WEST_PAIR)] || $::env(NODE_WEST_PAIR)} {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 35.952 -number_of_straps 1
}
# The M6 pitch is a third of the tile pitch in a column, so the M6 straps
# cross every tile at the same heights, where the tile's own drop analysis
# is fed (scripts/tile_sources.py).
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 12.24 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 21.6 -offset 10.8
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 21.6 -offset 10.8

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between these pairs break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACROS
# SRAM supply pins are M4 rails across the macro and take the M5 straps. The
# tile's supply pins are its own M5 straps and take the M6 straps.
define_pdn_grid -name sram -macro -cells fakeram7_64x256 -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

define_pdn_grid -name tile -macro -cells det_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M5 M6}

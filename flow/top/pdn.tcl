# Top power grid: rails, M5 and M6 in the centre and channels, M7 to M9 over the whole die

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Centre and channels
# The tiles own M1 to M6 over their area, so these straps stop at the tiles.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Whole die
# M8 and M9 carry the supplies alone, as wide straps with the least spacing that the deck allows for
# them (1.8 um at 1 um). Each net then has a strap every 5.6 um, so every 16 um bump pad covers two
# or three straps of its own net, and flow/top/bumps.tcl joins the pad to each of them along its
# length. The specification derives the widths from the drop of the mesh.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 1.0
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 1.0

# Vias
# The kit's deck wants 45 nm between V6 cuts and wider spacing for V8 than the LEF states, so
# those arrays are given their cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs
# Their supply pins are M4 straps along the macro, crossed here by denser M5 straps.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $srams -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# Tiles
# The tile brings its supplies out as M6 straps, which the M7 straps cross.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells dtf_tile
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

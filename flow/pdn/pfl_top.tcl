# pfl_top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine cells: rails on M1 and M2, straps on M5 and M6 as in the tile
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap_options $m5_strap]
add_pdn_stripe -grid core -layer M6 {*}[strap_options $m6_strap]

# Mesh over the whole die: M7 across the tiles' M6 pins, M8, and M9 under the bumps.
# Each net's M9 straps stand one bump pitch apart, the other net's halfway between.
add_pdn_stripe -grid core -layer M7 {*}[strap_options $m7_strap] -extend_to_boundary
add_pdn_stripe -grid core -layer M8 {*}[strap_options $m8_strap] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $bump_pitch \
  -spacing [expr {$bump_pitch / 2 - $m9_width}] -offset [expr {$bump_pitch / 4}] -extend_to_boundary

# Vias between V6 and V8 cuts are spread to keep their spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# SRAMs: their M4 pins up to the M5 straps
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# Tiles: their M6 strap pins up to the M7 straps
define_pdn_grid -name tile -macro -cells $tile_master -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

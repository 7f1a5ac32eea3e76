source flow/common.tcl
load_stage floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails under the rows of the spine and channel, M5 and M6 straps, and the M7 to
# M9 mesh over the whole die. M6 and above pass over the tiles, which end at M5.
define_pdn_grid -name top -voltage_domains CORE
foreach layer $rail_layers {
  add_pdn_stripe -grid top -layer $layer -width 0.018 -pitch 0.540 -offset 0 -followpins
}
add_pdn_stripe -grid top -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_stripe -grid top -layer M6 -width $upper_strap_width -spacing 0.096 \
  -pitch $upper_strap_pitch -offset [expr {$upper_strap_pitch / 2}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 \
  -pitch $upper_strap_pitch -offset [expr {$upper_strap_pitch / 2}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing 0.8 \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2}]
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing 0.8 \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The kit's V6 and V8 spacing needs a wider cut pitch than pdngen's default arrays.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# SRAM supply pins are M4 bars, reached by the core's M5 straps over the macro;
# the tiles' supply pins are their M5 straps, reached by the core's M6 straps.
define_pdn_grid -name srams -macro -cells {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_connect -grid srams -layers {M4 M5}
define_pdn_grid -name tiles -macro -cells mlse_tile \
  -halo [list $tile_halo $tile_halo $tile_halo $tile_halo] -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M5 M6}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS
save_stage pdn

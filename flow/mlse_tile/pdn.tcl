source flow/common.tcl
load_stage floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Rails on M1 and M2 under every row, joined by stacked vias to upright M5
# straps, which are also the tile's supply pins for the top's M6 straps.
define_pdn_grid -name tile -voltage_domains CORE -pins $supply_pin_layer
foreach layer $rail_layers {
  add_pdn_stripe -grid tile -layer $layer -width 0.018 -pitch 0.540 -offset 0 -followpins
}
add_pdn_stripe -grid tile -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_connect -grid tile -layers [list [lindex $rail_layers 0] [lindex $rail_layers 1]]
add_pdn_connect -grid tile -layers [list [lindex $rail_layers 1] $strap_layer]
pdngen

check_power_grid -net VDD
check_power_grid -net VSS
save_stage pdn

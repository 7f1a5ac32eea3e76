source flow/common.tcl

# NETLIST
read_physical_views
read_timing_views
read_verilog $build_dir/synth.v
link_design $level
read_constraints

# OUTLINE
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl
set_layer_ranges

# PINS
set ports [lmap port [get_ports *] { get_name $port }]
set_io_pin_constraint -region "$pin_edge:[lindex $pin_span 0]-[lindex $pin_span 1]" -pin_names $ports
# Pins keep clear of the supply straps, whose via stacks reach M3 on the edge rail.
set exclusions {}
for {set x [expr {$strap_pitch / 2}]} {$x < $die_width} {set x [expr {$x + $strap_pitch}]} {
  set low [expr {$x - $strap_width / 2 - 0.25}]
  set high [expr {$x + $strap_width * 1.5 + $strap_spacing + 0.25}]
  lappend exclusions -exclude "$pin_edge:[format %.3f $low]-[format %.3f $high]"
}
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks {*}$exclusions

# TAPS
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

# SPARE CELLS
source flow/spares.tcl
place_spare_groups $spare_pitch $spare_group $spare_tied_high 0.0 $build_dir/reports/spares.summary

# SCAN FLOPS
swap_scan_flops $scan_enable
connect_gate_test_enables $scan_enable

save_stage floorplan
report_design_area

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
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks

# TAPS
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R

# SCAN FLOPS
swap_scan_flops $scan_enable
connect_gate_test_enables $scan_enable

save_stage floorplan
report_design_area

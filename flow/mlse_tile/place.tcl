source flow/common.tcl
load_stage pdn
set started [clock seconds]

# TRIAL PLACEMENT
# Cells are spread once without timing, only so that the chains can follow the places.
global_placement -density $place_density -skip_io
report_design_area

# SCAN CHAINS
set block [ord::get_db_block]
set chains {}
set index 0
foreach flops [order_by_gate [scan_flops] $scan_chains $scan_free_group] {
  set head_port [$block findBTerm "scan_in\[$index\]"]
  set head_net [$head_port getNet]
  if {$head_net eq "NULL"} {
    set head_net [odb::dbNet_create $block "scan_in_$index"]
    $head_port connect $head_net
  }
  stitch_chain $index $head_net $flops "scan_out\[$index\]"
  dict set chains $index [list "scan_in\[$index\]" $flops "scan_out\[$index\]"]
  incr index
}
write_chains $build_dir/scan_chains.txt $chains

# PORT BUFFERS
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# TIMED PLACEMENT
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement

# RESULTS
estimate_parasitics -placement
save_stage place
report_stage place
write_summary place $started

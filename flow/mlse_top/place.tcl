source flow/common.tcl
load_stage pdn
set started [clock seconds]

# TRIAL PLACEMENT
# Cells are spread once without timing, only so that the chains can follow the places.
global_placement -density $place_density -skip_io
report_design_area

# SCAN CHAINS
# Chains 0 to 7 enter the top from the last tile (u_tile_7) and run through the
# top's clk flops to scan_out; chain 8 runs from scan_in[8] through the hclk flops.
set block [ord::get_db_block]
set core_flops {}
set bus_flops {}
foreach inst [scan_flops] {
  switch -- [clock_source $inst] {
    clk { lappend core_flops $inst }
    hclk { lappend bus_flops $inst }
    default { error "scan flop [$inst getName] has no clock from a port" }
  }
}

set chains {}
set last_tile [$block findInst u_tile_7]
set index 0
foreach flops [order_by_gate $core_flops 8 $scan_free_group] {
  set tile_output [$last_tile findITerm "scan_out\[$index\]"]
  set head_net [$tile_output getNet]
  if {$head_net eq "NULL"} {
    set head_net [odb::dbNet_create $block "scan_tiles_$index"]
    $tile_output connect $head_net
  }
  set flops [move_sync_stages $flops $scan_sync_first_stage]
  stitch_chain $index $head_net $flops "scan_out\[$index\]"
  dict set chains $index [list "u_tile_7/scan_out\[$index\]" $flops "scan_out\[$index\]"]
  incr index
}

set head_port [$block findBTerm "scan_in\[8\]"]
set head_net [$head_port getNet]
if {$head_net eq "NULL"} {
  set head_net [odb::dbNet_create $block scan_in_8]
  $head_port connect $head_net
}
set flops [move_sync_stages [lindex [order_by_gate $bus_flops 1 $scan_free_group] 0] $scan_sync_first_stage]
stitch_chain 8 $head_net $flops "scan_out\[8\]"
dict set chains 8 [list "scan_in\[8\]" $flops "scan_out\[8\]"]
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

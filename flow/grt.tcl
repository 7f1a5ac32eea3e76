source flow/common.tcl
load_clocked_stage cts
set started [clock seconds]

# GLOBAL ROUTE
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $build_dir/reports/grt.congestion -verbose

# REPAIR
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Hold is not repaired here. Global routing's estimate read a deep clock
# branch up to 65 ps later than the routed wires, and a shallow one 26 ps later,
# so hold buffers added on it were not needed once routed (tile-32 against
# tile-33). Setup repair still mends the hold misses it sees.
estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/grt.congestion
check_placement

# RESULTS
estimate_parasitics -global_routing
save_stage grt
report_stage grt
write_summary grt $started

source flow/common.tcl
load_clocked_stage route
set started [clock seconds]
extract_routed
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# REPAIR
# Repairs read the extracted wires. The incremental route then routes again only
# the nets that they touched, and detailed routing keeps the other wires.
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/eco.congestion
detailed_route -output_drc $build_dir/reports/eco.drc \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
check_wiring

# RESULTS
save_stage eco
extract_routed
report_stage eco
write_summary eco $started
count_router_markers eco

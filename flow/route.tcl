source flow/common.tcl
load_clocked_stage grt
set started [clock seconds]

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/route.drc \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
check_wiring

# RESULTS
# The database is written ahead of extraction, which drops the router's patches.
save_stage route
extract_routed
report_stage route
write_summary route $started
count_router_markers route

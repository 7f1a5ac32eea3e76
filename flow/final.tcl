source flow/common.tcl
load_clocked_stage eco
set started [clock seconds]

# FILLERS
filler_placement $filler_cells
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# FINAL CHECKS
detailed_route -check_only -output_drc $build_dir/reports/final.drc
if {[check_wiring] > 0} {
  error "the finished $level has wiring faults"
}

# RESULTS
save_stage final
extract_routed
report_stage final
write_summary final $started
if {[count_router_markers final] > 0} {
  error "the finished $level has router markers, listed in $build_dir/reports/final.drc"
}

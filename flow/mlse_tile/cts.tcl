source flow/common.tcl
load_stage place {slow fast}
set started [clock seconds]

# CLOCK TREE
# Clock wires are estimated on M5, where the tree's trunks will run.
set_wire_rc -clock -layer M5
clock_tree_synthesis -apply_ndr root_only
set_propagated_clock [all_clocks]

# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# REPAIR
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# RESULTS
estimate_parasitics -placement
save_stage cts
report_stage cts
report_clock_skew > $build_dir/reports/cts.skew
report_clock_latency > $build_dir/reports/cts.latency
write_summary cts $started

source flow/common.tcl
set started [clock seconds]

# PATCHED TOP
set ::clock_tree_built 1
read_timing_views {slow fast}
read_physical_views
read_def $::env(ECO_DEF)
read_constraints
set_propagated_clock [all_clocks]
save_stage final

# WIRING
detailed_route -check_only -output_drc $build_dir/reports/final.drc
if {[check_wiring] > 0} {
  error "the patched top has wiring faults"
}
check_antennas -report_file $build_dir/reports/final.antenna

# TIMING THROUGH THE PATCH
# Every path through a net that the patch made, at both corners, and the
# design's worst paths, on extracted wires.
extract_routed
set patch_nets [get_nets eco_*]
set file $build_dir/reports/patch.timing
report_checks -through $patch_nets -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
  -digits 1 > $file
report_checks -through $patch_nets -path_delay min -corner fast -group_path_count 5 -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

set summary [open $build_dir/reports/patch.summary w]
foreach corner {slow fast} path_delay {max min} {
  set paths [find_timing_paths -through $patch_nets -path_delay $path_delay -corner $corner]
  set worst [expr {[llength $paths] ? [[lindex $paths 0] slack] : "none"}]
  puts $summary "patch_${path_delay}_slack_ps_$corner [format %.1f [expr {1e12 * $worst}]]"
}
close $summary

report_stage final
write_summary final $started
if {[count_router_markers final] > 0} {
  error "the patched top has router markers, listed in $build_dir/reports/final.drc"
}

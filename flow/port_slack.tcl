source flow/common.tcl

# STREAM PORT SLACK
# Worst setup and hold slack from each class of stream input to its port
# registers, in one corner (CORNER, slow or fast) on that corner's sign-off
# extraction (SPEF_FILE), in the mode that SIGNOFF_MODE names. One corner a
# session, as sign-off times them, so the port reference is that corner's.
set corner $::env(CORNER)
set ::clock_tree_built 1
read_timing_views $corner
read_db $build_dir/final.odb
read_spef $::env(SPEF_FILE)
read_constraints
set_propagated_clock [all_clocks]

set classes {in_valid in_valid in_data in_data* in_tag in_tag* out_ready out_ready}
foreach {class pattern} $classes {
  set ports [get_ports $pattern]
  if {[llength $ports] == 0} {
    error "no port matches $pattern"
  }
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      error "no $check path from $pattern"
    }
    set slack [expr {1e12 * [[lindex $paths 0] slack]}]
    puts [format "port slack: %-4s %-5s %-9s %7.1f ps  to %s" $corner $check $class $slack \
      [get_full_name [get_property [lindex $paths 0] endpoint]]]
  }
}

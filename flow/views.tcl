source flow/common.tcl

# ABSTRACT
# The tile routes on M2 to M5 and leaves M6 and above to the top, so the abstract
# blocks every layer in use over the whole outline. The obstructions are opened
# over the pins afterwards, so that the top can reach them.
if {$::env(VIEW) eq "abstract"} {
  read_db $build_dir/$::env(STAGE).odb
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}

# TIMING VIEW
# The view is written in the functional mode, where scan_en is held, so that the
# top sees no arcs from the tile's scan enable tree. The session loads one corner
# alone, since with several the fast view takes the slow clock-to-output.
if {$::env(VIEW) eq "timing"} {
  # The top's own drivers stand at these pins, so the model is written from the
  # constraints without their driving cells, which would count in every arc.
  set corner $::env(CORNER)
  set source [open $::env(SDC_FILE)]
  set text [read $source]
  close $source
  set view_sdc [open $build_dir/view_$corner.sdc w]
  foreach line [split $text "\n"] {
    if {![string match "set_driving_cell *" $line]} {
      puts $view_sdc $line
    }
  }
  close $view_sdc
  set ::env(SDC_FILE) $build_dir/view_$corner.sdc
  load_clocked_stage $::env(STAGE) $corner
  extract_routed
  write_timing_model -library_name ${level}_$corner $build_dir/${level}_$corner.lib
}

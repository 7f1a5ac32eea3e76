source flow/common.tcl

# ABSTRACT
# The tile routes on M1 to M5 and leaves M6 and above to the top, so the abstract
# blocks M1 to M5 over the whole outline, whatever is drawn yet.
if {$::env(VIEW) eq "abstract"} {
  read_db $build_dir/$::env(STAGE).odb
  set die [[ord::get_db_block] getDieArea]
  set box [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  foreach layer {M1 M2 M3 M4 M5} {
    create_obstruction -region $box -layer $layer
  }
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}

# TIMING VIEW
# The view is written in the functional mode, where scan_en is held, so that the
# top sees no arcs from the tile's scan enable tree.
if {$::env(VIEW) eq "timing"} {
  # The top's own drivers stand at these pins, so the model is written from the
  # constraints without their driving cells, which would count in every arc.
  set source [open $::env(SDC_FILE)]
  set text [read $source]
  close $source
  set view_sdc [open $build_dir/view.sdc w]
  foreach line [split $text "\n"] {
    if {![string match "set_driving_cell *" $line]} {
      puts $view_sdc $line
    }
  }
  close $view_sdc
  set ::env(SDC_FILE) $build_dir/view.sdc
  load_stage $::env(STAGE)
  estimate_parasitics -placement
  write_timing_model -library_name ${level}_slow $build_dir/${level}_slow.lib
}

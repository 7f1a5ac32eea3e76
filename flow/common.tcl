# SESSION
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
file mkdir $build_dir/reports
set_thread_count $::env(THREADS)

source flow/scan.tcl
source flow/$level/config.tcl

if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

# LIBRARIES
proc read_physical_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat [env_list CELL_LEFS] [env_list MACRO_LEFS]] {
    read_lef $lef
  }
}

# Up to placement the slow corner alone is read. From the clock tree on, hold is
# repaired at the fast corner too; the SRAMs have one view, read for every corner.
# A block's views are written with one corner alone, given by its name.
proc corner_libraries {corner} {
  set views [dict get {slow PLACE_VIEWS typical TYPICAL_VIEWS fast FAST_VIEWS} $corner]
  return [concat [env_list [string toupper $corner]_LIBS] [env_list MACRO_LIBS] [env_list $views]]
}

proc read_timing_views {{corners slow}} {
  if {[llength $corners] == 1} {
    foreach lib [corner_libraries $corners] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# CONSTRAINTS AND WIRES
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::platform_dir/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  if {[llength [info procs hook_constraints]]} {
    hook_constraints
  }
}

# PORT REFERENCE
# Sign-off times each corner in a session of its own, and its port budgets
# count from the register whose clock arrives nearest that corner's mean. With
# both corners loaded, one register serves both, and on top-73 it stood 13 ps
# off the mean at SS, where the stream ports' setup and hold bind. The flow's
# constraints therefore take the register nearest the mean at SS.
proc clock_arrival_at {pin_name corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin_name]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at $pin_name"
  }
  expr {($early + $late) / 2}
}

proc slow_corner_reference {clock_name} {
  # A session of the fast corner alone, such as the hold listing, keeps the
  # sign-off procedure's pick.
  if {"slow" ni [lmap scene [sta::scenes] { $scene name }]} {
    return [at_mean_arrival $clock_name]
  }
  set mean [mean_clock_arrival $clock_name slow]
  set best ""
  set best_gap 0
  foreach pin [all_registers -rise_clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
    set gap [expr {abs([clock_arrival_at [get_full_name $pin] slow] - $mean)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $pin
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    return [list -clock $clock_name]
  }
  list -clock $clock_name -reference_pin $best
}

# ROUTING LAYERS
# Set once the tracks exist; placement and repair read them for congestion.
proc set_layer_ranges {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_routing_layer-$::max_routing_layer
}

# STAGES
proc load_stage {stage {corners slow}} {
  read_timing_views $corners
  read_db $::build_dir/$stage.odb
  read_constraints
  set_layer_ranges
}

# From the clock tree on, port budgets count from the mean arrival at the
# registers, which the constraints take only once the tree is built.
proc load_clocked_stage {stage {corners {slow fast}}} {
  set ::clock_tree_built 1
  load_stage $stage $corners
  set_propagated_clock [all_clocks]
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
}

# Parasitics of the routed wires, for every corner loaded.
proc extract_routed {} {
  extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
}

# REPORTS
proc report_stage {stage} {
  set file $::build_dir/reports/$stage.timing
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format summary \
    > $::build_dir/reports/$stage.endpoints
  report_design_area > $::build_dir/reports/$stage.area
  report_cell_usage > $::build_dir/reports/$stage.cells
}

# Figures of a stage for the run table: cells, area, threshold mix and slack.
proc write_summary {stage started} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    incr cells
    if {[string match "*_SL" [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set summary [open $::build_dir/reports/$stage.summary w]
  puts $summary "period_ps [format %.1f [get_property [get_clocks clk] period]]"
  puts $summary "cells $cells"
  puts $summary "cell_area_um2 [format %.1f $area]"
  puts $summary "slvt_share [format %.3f [expr {double($slvt) / $cells}]]"
  puts $summary "setup_wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]]"
  puts $summary "setup_tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]]"
  puts $summary "hold_wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]]"
  puts $summary "minutes [format %.1f [expr {([clock seconds] - $started) / 60.0}]]"
  close $summary
}

# Markers that detailed routing left, counted from its report, for the summary.
proc count_router_markers {stage} {
  set file $::build_dir/reports/$stage.drc
  if {![file exists $file]} {
    error "no router report $file"
  }
  set source [open $file]
  set markers [regexp -all -line {^violation type:} [read $source]]
  close $source
  set summary [open $::build_dir/reports/$stage.summary a]
  puts $summary "router_markers $markers"
  close $summary
  return $markers
}

# ROWS
# Cuts the rows that cross a box, in microns, and keeps the pieces on either side.
proc cut_rows_in_box {box} {
  set block [ord::get_db_block]
  lassign [lmap value $box { ord::microns_to_dbu $value }] x1 y1 x2 y2
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] <= $y1 || [$bounds yMin] >= $y2 || [$bounds xMax] <= $x1 || [$bounds xMin] >= $x2} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set end_x [$bounds xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($x1 - $origin_x) / $site_width}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left_sites $site_width
    }
    set right_x [expr {$origin_x + (($x2 - $origin_x + $site_width - 1) / $site_width) * $site_width}]
    set right_sites [expr {($end_x - $right_x) / $site_width}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_x $origin_y $orient HORIZONTAL $right_sites $site_width
    }
  }
}

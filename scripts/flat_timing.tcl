set mode $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)

proc spef_divider {path} {
  set file [open $path]
  set divider /
  while {[gets $file line] >= 0 && ![string match "*NAME_MAP*" $line]} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $file
  return $divider
}

proc read_parasitics {path args} {
  sta::set_path_divider [spef_divider $path]
  read_spef {*}$args $path
  sta::set_path_divider /
}

# LIBRARIES
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# NETLISTS
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

set linked 0
foreach instance $::env(FLAT_TILES) {
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} {
    error "no instance $instance in $::env(FLAT_TOP)"
  }
  if {[get_property $cell is_hierarchical]} {
    incr linked
  }
}
puts "FLAT linked_tiles $linked"

# PARASITICS
read_parasitics $::env(FLAT_TOP_SPEF)
foreach instance $::env(FLAT_TILES) {
  read_parasitics $::env(FLAT_TILE_SPEF) -path $instance
}

# A driver without parasitics counts only where its net has a load: the kit's
# adders leave their second outputs open, and some ports are not read.
proc loaded {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    return 1
  }
  # A pin with no net at all, such as a spare cell's open output, comes back as NULL.
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  expr {[llength $loads] + [llength $outputs] > 0}
}

with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set file [open $reports/annotation.rpt w]
puts $file $report
close $file
set open 0
set missing {}
foreach line [split $report \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  if {[loaded $name]} {
    lappend missing $name
  } else {
    incr open
  }
}
puts "FLAT open_drivers $open"
puts "FLAT unannotated [llength $missing] [lrange $missing 0 4]"

# CONSTRAINTS
# The SDC picks its mode from ::SIGNOFF_MODE, and its port budgets count from
# the mean clock arrival once the tree is built.
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::CORE_PERIOD $::env(CORE_PERIOD)
set ::clock_tree_built 1
source $::env(FLAT_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# REPORTS
set fields {slew cap input_pins}
report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields $fields -digits 2 > $reports/setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -fields $fields -digits 2 > $reports/hold.rpt
report_checks -path_delay max -format full_clock_expanded -fields $fields -digits 2 > $reports/worst_setup.rpt
report_checks -path_delay min -format full_clock_expanded -fields $fields -digits 2 > $reports/worst_hold.rpt
report_tns -max -digits 2 > $reports/tns.rpt

# Paths between the levels, which neither level's own sign-off times in full
set boundary [get_pins -quiet [lmap instance $::env(FLAT_TILES) { string cat $instance /* }]]
report_checks -path_delay max -through $boundary -format full_clock_expanded -fields $fields -digits 2 > $reports/boundary_setup.rpt
report_checks -path_delay min -through $boundary -format full_clock_expanded -fields $fields -digits 2 > $reports/boundary_hold.rpt
check_setup -verbose -unconstrained_endpoints > $reports/check_setup.rpt

puts "FLAT time_unit [sta::unit_scale time]"
puts "FLAT clocks [join [lmap clock [all_clocks] { list [get_name $clock] [get_property $clock period] }]]"
puts "FLAT setup [worst_slack -max]"
puts "FLAT hold [worst_slack -min]"
proc worst_path {label side args} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args] 0]
  if {$path eq ""} {
    puts "FLAT ${label}_$side none"
    return
  }
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  puts "FLAT ${label}_$side [get_property $path slack] $from -> $to"
}

foreach side {max min} {
  worst_path worst $side
  worst_path boundary $side -through $boundary
}
puts "FLAT done yes"

source flow/common.tcl

# SCRATCH DESIGN
# The patched DEF in a session of its own. Every net that keeps its wires
# becomes a special net with those wires, which the router treats as fixed, so
# that it lays only the patch's nets and moves no neighbour.
read_physical_views
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set work_dir $::env(ECO_WORK)

set routed {}
set lists [open $::env(ECO_LISTS)]
foreach line [split [read $lists] "\n"] {
  if {[lindex $line 0] eq "route"} {
    dict set routed [lindex $line 1] 1
  }
}
close $lists

# Wires further than the margin from every pin of the patch's nets are left out.
set margin [ord::microns_to_dbu 30]
set x1 ""
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if {$x1 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    }
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
}
set x1 [expr {$x1 - $margin}]
set y1 [expr {$y1 - $margin}]
set x2 [expr {$x2 + $margin}]
set y2 [expr {$y2 + $margin}]

# HELD WIRES
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
  set wire [$net getWire]
  $net setSpecial
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape xMax] < $x1 || [$shape xMin] > $x2 || [$shape yMax] < $y1 || [$shape yMin] > $y2} continue
    if {[$shape isVia]} {
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  incr held
}
puts "ECO: $held nets held, [dict size $routed] to route in\
  [ord::dbu_to_microns [expr {$x2 - $x1}]] x [ord::dbu_to_microns [expr {$y2 - $y1}]] um"

# ROUTING
set_routing_layers -signal $min_routing_layer-$eco_top_layer
global_route -guide_file $work_dir/route.guide
detailed_route -output_drc $work_dir/route.drc -output_maze $work_dir/route.maze -verbose 1
write_def $work_dir/routed.def

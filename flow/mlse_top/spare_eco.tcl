source flow/common.tcl

# START
# The 1.2 top's finished database and the patch that scripts/eco_spares.py
# mapped onto the spare cell types.
read_db $::env(START_DB)
source $::env(ECO_PATCH)
set block [ord::get_db_block]
set work_dir $::env(ECO_WORK)
file mkdir $work_dir

proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Box of a pin in dbu and the layers of its shapes.
proc pin_shape {iterm} {
  set box [$iterm getBBox]
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [$geometry getTechLayer]
      if {$layer ne "NULL" && [lsearch $layers [$layer getName]] < 0} {
        lappend layers [$layer getName]
      }
    }
  }
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [join $layers ,]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Highest routing layer of a net's wires, as a number (M4 is 4), 0 without wires.
proc top_wire_layer {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set top 0
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getTopLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {[regexp {^M(\d+)$} $layer -> number] && $number > $top} {
      set top $number
    }
  }
  return $top
}

# ANCHORS
# Each moved pin pulls the new net that it joins, and each new cell stands at
# the mean of the nets that it drives and reads.
set old_nets {}
foreach move $eco_moves {
  lassign $move inst_name pin new_name old_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $inst_name"
  }
  dict lappend anchors $new_name [inst_centre $inst]
  dict set old_nets $old_name 1
}

# A net that loses pins and lies on the router's layers alone is routed again
# whole, since its wires over a lost pin can shut the pin off from the new net.
# A net that reaches higher keeps its wires, and the branches to its lost pins
# are cut from them.
set cut_nets {}
foreach name [dict keys $old_nets] {
  if {[top_wire_layer [net_named $name]] > [string range $eco_top_layer 1 end]} {
    dict set cut_nets $name 1
  }
}

set cell_nets {}
foreach entry $eco_cell_pins {
  lassign $entry cell pin kind name
  if {$kind eq "new"} {
    dict lappend cell_nets $cell $name
  }
}

set positions {}
for {set round 0} {$round < 20} {incr round} {
  set net_points {}
  foreach {net points} $anchors {
    dict set net_points $net [mean_point $points]
  }
  set from_cells {}
  foreach {cell position} $positions {
    foreach net [dict get $cell_nets $cell] {
      if {![dict exists $anchors $net]} {
        dict lappend from_cells $net $position
      }
    }
  }
  foreach {net points} $from_cells {
    dict set net_points $net [mean_point $points]
  }
  foreach {cell nets} $cell_nets {
    set points {}
    foreach net $nets {
      if {[dict exists $net_points $net]} {
        lappend points [dict get $net_points $net]
      }
    }
    if {[llength $points]} {
      dict set positions $cell [mean_point $points]
    }
  }
}
foreach entry $eco_cells {
  if {![dict exists $positions [lindex $entry 0]]} {
    error "ECO: cell [lindex $entry 0] has no net that places it"
  }
}

# SPARE CHOICE
# The free spare of each type nearest to the cell's place. A spare is free
# while its output is open.
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set open 0
    }
  }
  if {$open} {
    dict lappend free $master $inst
  }
}

# The cells of one new net take one spare group between them where one holds
# them all: the free group nearest to the net's moved pins.
set group_cells {}
foreach entry $eco_cells {
  lassign $entry cell master
  dict lappend group_cells [lindex [split $cell _] 0] $entry
}
set chosen {}
set report [open $work_dir/spares.txt w]
foreach {patch_group entries} $group_cells {
  set want [dict get $positions [lindex $entries 0 0]]
  set needed {}
  foreach entry $entries {
    dict incr needed [lindex $entry 1]
  }
  set places {}
  foreach {master insts} $free {
    foreach inst $insts {
      dict lappend places [lindex [split [$inst getName] _] 1] $inst
    }
  }
  set best ""
  foreach {place insts} $places {
    set have {}
    foreach inst $insts {
      dict incr have [[$inst getMaster] getName]
    }
    set enough 1
    foreach {master count} $needed {
      if {![dict exists $have $master] || [dict get $have $master] < $count} {
        set enough 0
      }
    }
    if {!$enough} continue
    set gap [distance $want [mean_point [lmap inst $insts {inst_centre $inst}]]]
    if {$best eq "" || $gap < $best_gap} {
      set best $place
      set best_gap $gap
    }
  }
  foreach entry $entries {
    lassign $entry cell master
    set spare ""
    foreach inst [dict get $free $master] {
      set place [lindex [split [$inst getName] _] 1]
      if {$best ne "" && $place ne $best} continue
      set gap [distance [dict get $positions $cell] [inst_centre $inst]]
      if {$spare eq "" || $gap < $spare_gap} {
        set spare $inst
        set spare_gap $gap
      }
    }
    if {$spare eq ""} {
      error "ECO: no free spare $master"
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $spare]
    dict set chosen $cell $spare
    lassign [inst_centre $spare] x y
    puts $report [format "%s %s %s %.2f %.2f %.2f" $cell $master [$spare getName] [ord::dbu_to_microns $x] \
      [ord::dbu_to_microns $y] [ord::dbu_to_microns $spare_gap]]
  }
}
close $report

# NETS OF THE PATCH
set new_nets {}
foreach entry $eco_cell_pins {
  lassign $entry cell pin kind name
  if {$kind eq "new" && ![dict exists $new_nets $name]} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    dict set new_nets $name $net
  }
}

# An input takes the net of its function nearest to the spare that reads it,
# among nets that keep their wires below the router's top layer. A net driven
# by an x1 cell is taken only where no other serves, since the new load and
# the longer wire slow every path through it.
proc input_net {port spare} {
  global eco_inputs cut_nets eco_top_layer
  set place [inst_centre $spare]
  set best ""
  set candidates {}
  foreach candidate [dict get $eco_inputs $port] {
    set driver [[net_named $candidate] getFirstOutput]
    if {$driver eq "NULL" || ![string match {*x1_*} [[[$driver getInst] getMaster] getName]]} {
      lappend candidates $candidate
    }
  }
  if {![llength $candidates]} {
    set candidates [dict get $eco_inputs $port]
  }
  foreach candidate $candidates {
    if {[dict exists $cut_nets $candidate]} continue
    set net [net_named $candidate]
    if {[top_wire_layer $net] > [string range $eco_top_layer 1 end]} continue
    foreach iterm [$net getITerms] {
      set gap [distance $place [inst_centre [$iterm getInst]]]
      if {$best eq "" || $gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no net for $port within $eco_top_layer"
  }
  return $best
}

# CONNECTIONS
set rerouted {}
set trimmed {}
set lost {}
foreach entry $eco_cell_pins {
  lassign $entry cell pin kind name
  set spare [dict get $chosen $cell]
  set iterm [$spare findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [$spare getName] has no pin $pin"
  }
  set group [lindex [split [$spare getName] _] 1]
  switch $kind {
    new {
      set net [dict get $new_nets $name]
    }
    input {
      set net [input_net $name $spare]
      dict set rerouted [$net getName] 1
    }
    tie {
      set net [net_named spare_${group}_$name]
    }
    default {
      error "ECO: unknown source $kind"
    }
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} continue
    dict set trimmed [$old getName] 1
    lappend lost [list [$old getName] {*}[pin_shape $iterm]]
    # The spare groups' tie nets are dont_touch against repair; the patch alone
    # takes pins off them.
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
}

foreach move $eco_moves {
  lassign $move inst_name pin new_name old_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] ne $old_name} {
    error "ECO: $inst_name/$pin is not on $old_name"
  }
  lappend lost [list $old_name {*}[pin_shape $iterm]]
  $iterm disconnect
  $iterm connect [dict get $new_nets $new_name]
  dict set trimmed $old_name 1
}

foreach name [dict keys $trimmed] {
  if {![dict exists $cut_nets $name]} {
    dict unset trimmed $name
    dict set rerouted $name 1
  }
}
foreach name [dict keys $rerouted] {
  if {[dict exists $cut_nets $name]} {
    error "ECO: $name both gains and loses pins"
  }
}
foreach name [dict keys $rerouted] {
  set wire [[net_named $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# LISTS FOR THE ROUTER AND THE CUT
# Pin boxes of every net that loses pins, the kept ones and the lost ones, in dbu
# with their layers.
set lists [open $work_dir/nets.txt w]
foreach name [dict keys $new_nets] {
  puts $lists "route $name"
}
foreach name [dict keys $rerouted] {
  puts $lists "route $name"
}
foreach name [dict keys $trimmed] {
  puts $lists "trim $name"
  foreach iterm [[net_named $name] getITerms] {
    puts $lists "kept $name [pin_shape $iterm]"
  }
  if {[llength [[net_named $name] getBTerms]]} {
    error "ECO: $name loses pins and has a port, which the cut does not read"
  }
}
foreach entry $lost {
  if {[dict exists $trimmed [lindex $entry 0]]} {
    puts $lists "lost [join $entry]"
  }
}
close $lists

write_def $work_dir/patched.def
puts "ECO: [llength $eco_cells] spares, [llength $eco_moves] moved pins, [dict size $new_nets] new nets, \
  [dict size $rerouted] nets routed again, [dict size $trimmed] nets cut"

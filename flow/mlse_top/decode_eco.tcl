source flow/common.tcl
set started [clock seconds]

# START
# The released top's finished database, with the patch that scripts/eco_cones.py
# wrote from the released and the revised netlists.
set ::clock_tree_built 1
read_timing_views {slow fast}
read_db $::env(START_DB)
read_constraints
set_layer_ranges
set_propagated_clock [all_clocks]
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]

extract_routed
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
set start_cells [llength [$block getInsts]]

global_route -start_incremental

# NEW CONES
proc find_net_of {kind args} {
  set block [ord::get_db_block]
  switch $kind {
    new - net {
      set net [$block findNet [lindex $args 0]]
    }
    pin {
      lassign $args name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "ECO: no instance $name"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    port {
      # A port reaches the logic through its input buffer: the new cells read
      # the buffer's output, so that the port still drives the buffer alone.
      set net [[$block findBTerm [lindex $args 0]] getNet]
      foreach iterm [$net getITerms] {
        set reader [$iterm getInst]
        if {[$iterm isInputSignal] && [string match {BUF*} [[$reader getMaster] getName]]} {
          set net [[$reader findITerm Y] getNet]
          break
        }
      }
    }
    default {
      error "ECO: unknown source $kind"
    }
  }
  if {$net eq "NULL"} {
    error "ECO: no net for $kind $args"
  }
  return $net
}

foreach entry $eco_nets {
  odb::dbNet_create $block [lindex $entry 0]
}

set added {}
foreach entry $eco_cells {
  lassign $entry name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no cell $master_name"
  }
  lappend added [odb::dbInst_create $block $master $name]
}

set touched {}
foreach entry $eco_cell_pins {
  lassign $entry name pin kind
  set net [find_net_of $kind {*}[lrange $entry 3 end]]
  [[$block findInst $name] findITerm $pin] connect $net
  dict set touched [$net getName] 1
}

# Each changed endpoint leaves its released driver and takes its new one.
set released_nets {}
foreach entry $eco_endpoint_sources {
  lassign $entry name pin kind
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend released_nets [$old getName]
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  set net [find_net_of $kind {*}[lrange $entry 3 end]]
  $iterm connect $net
  dict set touched [$net getName] 1
}

# DEAD GATES
# A logic cell whose output no longer drives anything goes, and so on back
# through its inputs. Registers, clock gates, macros and physical cells stay.
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  return [expr {![string match {DFF*} [$master getName]] && ![string match {SDF*} [$master getName]] \
    && ![string match {ICG*} [$master getName]] && ![string match {TAP*} [$master getName]]}]
}

proc is_unread {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

set removed {}
set queue $released_nets
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [$net isSpecial] || ![is_unread $net]} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![is_logic $driver]} continue
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal] && ![$input isSpecial]} {
      lappend queue [$input getName]
      dict set touched [$input getName] 1
    }
  }
  lappend removed [$driver getName]
  dict unset touched [$net getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "ECO: [llength $added] cells added, [llength $removed] removed: $removed"

# PLACEMENT
# Each new cell starts at the mean of the cells it connects to. Fillers in a
# small window around it make room, and every other cell is locked while the
# new ones are legalized.
proc mean_location {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
      lassign [$neighbour getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

foreach pass {1 2 3} {
  foreach inst $added {
    set location [mean_location $inst]
    if {[llength $location]} {
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "ECO: [$inst getName] connects to no placed cell"
  }
}

set window [ord::microns_to_dbu 1.5]
set freed 0
foreach inst $added {
  lassign [$inst getLocation] x y
  foreach filler [$block getInsts] {
    if {[[$filler getMaster] getType] ne "CORE_SPACER"} continue
    set bounds [$filler getBBox]
    if {[$bounds xMax] > $x - $window && [$bounds xMin] < $x + $window
        && [$bounds yMax] > $y - $window && [$bounds yMin] < $y + $window} {
      odb::dbInst_destroy $filler
      incr freed
    }
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $filler_cells
global_connect
check_placement

# ROUTING
# Only the nets whose pins changed lose their wires and are routed again.
set rerouted {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
global_route -end_incremental -congestion_report_file $build_dir/reports/decode_eco.congestion
detailed_route -output_drc $build_dir/reports/final.drc \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
if {[check_wiring] > 0} {
  error "the changed top has wiring faults"
}

# RESULTS
file mkdir $build_dir
save_stage final
write_verilog $build_dir/final.v
extract_routed
report_stage final
write_summary final $started
set markers [count_router_markers final]
set setup_after [sta::worst_slack_cmd max]
set hold_after [sta::worst_slack_cmd min]

set record [open $build_dir/reports/decode_eco.summary w]
puts $record "changed_endpoints [llength $eco_endpoint_sources]"
puts $record "cells_added [llength $added]"
puts $record "cells_removed [llength $removed]"
puts $record "cells_resized 0"
puts $record "fillers_replaced $freed"
puts $record "nets_rerouted [llength $rerouted]"
puts $record "setup_wns_ps_before [format %.1f [expr {1e12 * $setup_before}]]"
puts $record "setup_wns_ps_after [format %.1f [expr {1e12 * $setup_after}]]"
puts $record "hold_wns_ps_before [format %.1f [expr {1e12 * $hold_before}]]"
puts $record "hold_wns_ps_after [format %.1f [expr {1e12 * $hold_after}]]"
puts $record "router_markers $markers"
puts $record "minutes [format %.1f [expr {([clock seconds] - $started) / 60.0}]]"
puts $record "removed $removed"
puts $record "rerouted $rerouted"
close $record

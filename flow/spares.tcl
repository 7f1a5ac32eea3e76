# LIBRARY AND OBSTACLES
proc spare_microns {value} {
  ord::dbu_to_microns $value
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: the kit has no $name"
  }
  return $master
}

# Boxes, in dbu, that no spare may overlap: macros with a clearance, and
# placement blockages.
proc spare_obstacles {clearance} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu $clearance]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Taken spans of each row, in dbu, from the cells already placed on it (taps,
# end caps, earlier groups) and from the obstacles.
proc spare_taken_spans {obstacles} {
  set block [ord::get_db_block]
  set rows_at {}
  foreach row [$block getRows] {
    dict lappend rows_at [[$row getBBox] yMin] $row
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set bottom [tcl::mathfunc::min {*}[dict keys $rows_at]]

  set boxes $obstacles
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set taken {}
  foreach row [$block getRows] {
    dict set taken [$row getName] {}
  }
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set first [expr {max(0, ($y1 - $bottom) / $row_height)}]
    for {set y [expr {$bottom + $first * $row_height}]} {$y < $y2} {incr y $row_height} {
      if {![dict exists $rows_at $y]} continue
      foreach row [dict get $rows_at $y] {
        set bounds [$row getBBox]
        if {$x2 <= [$bounds xMin] || $x1 >= [$bounds xMax]} continue
        dict lappend taken [$row getName] [list $x1 $x2]
      }
    }
  }
  return $taken
}

# The site-aligned start nearest to want_x for a span of width on a row, kept
# between low and high and clear of the taken spans, or "" where none fits.
proc spare_row_start {row spans width want_x low high} {
  set site_width [[$row getSite] getWidth]
  set origin_x [lindex [$row getOrigin] 0]
  set bounds [$row getBBox]
  set low [expr {max($low, [$bounds xMin])}]
  set high [expr {min($high, [$bounds xMax]) - $width}]
  if {$high < $low} {
    return ""
  }
  set first [expr {$origin_x + (($low - $origin_x + $site_width - 1) / $site_width) * $site_width}]
  set last [expr {$origin_x + (($high - $origin_x) / $site_width) * $site_width}]
  set start [expr {$origin_x + round(double($want_x - $origin_x) / $site_width) * $site_width}]
  set start [expr {min(max($start, $first), $last)}]
  # Walks outwards from the wanted start, one site at a time.
  for {set step 0} {$start - $step * $site_width >= $first || $start + $step * $site_width <= $last} {incr step} {
    foreach x [list [expr {$start - $step * $site_width}] [expr {$start + $step * $site_width}]] {
      if {$x < $first || $x > $last} continue
      set clear 1
      foreach span $spans {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $x
      }
    }
  }
  return ""
}

proc spare_group_width {group} {
  set width 0
  foreach {name count} $group {
    incr width [expr {$count * [[spare_master $name] getWidth]}]
  }
  return $width
}

# GROUPS
# Every input goes to one of the group's tie nets, the flop's clock included,
# so that the clock tree builder never takes the flop for a sink.
proc spare_build_group {index group tied_high row x} {
  set block [ord::get_db_block]
  set y [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  set low_net [odb::dbNet_create $block "spare_${index}_low"]
  set high_net [odb::dbNet_create $block "spare_${index}_high"]
  set cells {}
  foreach {name count} $group {
    for {set copy 0} {$copy < $count} {incr copy} {
      set master [spare_master $name]
      set inst [odb::dbInst_create $block $master "spare_${index}_[llength $cells]"]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      lappend cells $inst
    }
  }
  foreach inst $cells {
    set name [[$inst getMaster] getName]
    foreach pin [$inst getITerms] {
      set mterm [$pin getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {[string match "TIEHI*" $name]} {
          $pin connect $high_net
        } elseif {[string match "TIELO*" $name]} {
          $pin connect $low_net
        }
        continue
      }
      if {$name in $tied_high} {
        $pin connect $high_net
      } else {
        $pin connect $low_net
      }
    }
  }

  # Repair gives every tied input a loose tie cell of its own, so the group's
  # tie nets are kept whole once wired, and the ties stay fixed in the group.
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1
  return $cells
}

# Largest distance, along x and y, from a row point to the nearest group, with
# the rows sampled at their centre lines every step microns.
proc spare_reach {centres step} {
  set block [ord::get_db_block]
  set step_dbu [ord::microns_to_dbu $step]
  set reach 0
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    set y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
    for {set x [$bounds xMin]} {$x <= [$bounds xMax]} {incr x $step_dbu} {
      set nearest ""
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      set reach [expr {max($reach, $nearest)}]
    }
  }
  return [spare_microns $reach]
}

# PLACEMENT
# The die is cut into squares of about the pitch, and each square gets one
# group at the free row place nearest its centre.
proc place_spare_groups {pitch group tied_high clearance summary} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [expr {[$die xMax] - [$die xMin]}]
  set height [expr {[$die yMax] - [$die yMin]}]
  set pitch_dbu [ord::microns_to_dbu $pitch]
  set columns [expr {max(1, round(double($width) / $pitch_dbu))}]
  set rows_of_squares [expr {max(1, round(double($height) / $pitch_dbu))}]
  set square_width [expr {$width / $columns}]
  set square_height [expr {$height / $rows_of_squares}]
  set group_width [spare_group_width $group]
  set obstacles [spare_obstacles $clearance]
  set taken [spare_taken_spans $obstacles]

  # Groups closer than half a pitch would serve the same cells.
  set spacing [expr {$pitch_dbu / 2}]
  set centres {}
  set cells 0
  set area 0.0
  set index 0
  for {set row_index 0} {$row_index < $rows_of_squares} {incr row_index} {
    for {set column 0} {$column < $columns} {incr column} {
      set x1 [expr {[$die xMin] + $column * $square_width}]
      set y1 [expr {[$die yMin] + $row_index * $square_height}]
      set x2 [expr {$x1 + $square_width}]
      set y2 [expr {$y1 + $square_height}]
      set centre_x [expr {($x1 + $x2) / 2}]
      set centre_y [expr {($y1 + $y2) / 2}]

      # Nearest free place to the centre over the rows inside the square.
      set best ""
      foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds yMin] < $y1 || [$bounds yMax] > $y2} continue
        if {[$bounds xMax] <= $x1 || [$bounds xMin] >= $x2} continue
        set x [spare_row_start $row [dict get $taken [$row getName]] $group_width \
          [expr {$centre_x - $group_width / 2}] $x1 $x2]
        if {$x eq ""} continue
        set row_y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
        set cost [expr {abs($x + $group_width / 2 - $centre_x) + abs($row_y - $centre_y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row $x [expr {$x + $group_width / 2}] $row_y]
        }
      }
      if {$best eq ""} continue
      lassign $best cost row x group_x group_y
      set crowded 0
      foreach centre $centres {
        if {abs($group_x - [lindex $centre 0]) + abs($group_y - [lindex $centre 1]) < $spacing} {
          set crowded 1
          break
        }
      }
      if {$crowded} continue

      foreach inst [spare_build_group $index $group $tied_high $row $x] {
        set master [$inst getMaster]
        set area [expr {$area + [spare_microns [$master getWidth]] * [spare_microns [$master getHeight]]}]
        incr cells
      }
      dict lappend taken [$row getName] [list $x [expr {$x + $group_width}]]
      lappend centres [list $group_x $group_y]
      incr index
    }
  }
  if {$index == 0} {
    error "spares: no row has room for a group"
  }

  set reach [spare_reach $centres 1.0]
  set out [open $summary w]
  puts $out "spare_groups $index"
  puts $out "spare_cells $cells"
  puts $out "spare_area_um2 [format %.2f $area]"
  puts $out "spare_group_width_um [format %.3f [spare_microns $group_width]]"
  puts $out "spare_pitch_um [format %.2f [spare_microns $square_width]] x [format %.2f [spare_microns $square_height]]"
  puts $out "spare_reach_um [format %.1f $reach]"
  close $out
  puts "spares: $index groups, $cells cells, [format %.2f $area] um2, reach [format %.1f $reach] um"
  return $index
}

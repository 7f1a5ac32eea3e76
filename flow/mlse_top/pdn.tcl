source flow/common.tcl
load_stage floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails under the rows of the spine and channel, M5 and M6 straps, and the M7 to
# M9 mesh over the whole die. M6 and above pass over the tiles, which end at M5.
define_pdn_grid -name top -voltage_domains CORE
foreach layer $rail_layers {
  add_pdn_stripe -grid top -layer $layer -width 0.018 -pitch 0.540 -offset 0 -followpins
}
add_pdn_stripe -grid top -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_stripe -grid top -layer M6 -width $upper_strap_width -spacing $upper_strap_spacing \
  -pitch $upper_strap_pitch -offset [expr {$upper_strap_pitch / 2}]
add_pdn_stripe -grid top -layer M7 -width $cross_strap_width -spacing $cross_strap_spacing \
  -pitch $cross_strap_pitch -offset [expr {$cross_strap_pitch / 2}]
# Wide M8 and M9 wires need 1 um to their neighbours over a long run.
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2}]
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The kit's V6 and V8 spacing needs a wider cut pitch than pdngen's default arrays.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# SRAM supply pins are M4 bars, reached by the core's M5 straps over the macro;
# the tiles' supply pins are their M5 straps, reached by the core's M6 straps.
define_pdn_grid -name srams -macro -cells {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_connect -grid srams -layers {M4 M5}
define_pdn_grid -name tiles -macro -cells mlse_tile \
  -halo [list $tile_halo $tile_halo $tile_halo $tile_halo] -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M5 M6}
pdngen

# EDGE STRAPS
# An added strap is as wide as the mesh and crosses the rail's M7 and M9 straps
# as the mesh does, so it takes copies of the vias that pdngen placed there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set mesh_layer [[ord::get_db_tech] findLayer M8]
set width [expr {round($mesh_width * $dbu)}]
set clearance [expr {round(($mesh_width + $mesh_spacing) * $dbu)}]
set half_pitch [expr {round($mesh_pitch / 2 * $dbu)}]

set mesh_rows {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $mesh_layer} {
        dict lappend mesh_rows $net_name [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}

foreach {net_name x_low x_high} $edge_mesh_spans {
  set x_low [expr {round($x_low * $dbu)}]
  set x_high [expr {round($x_high * $dbu)}]
  set swires [[$block findNet $net_name] getSWires]

  # Crossing straps and their vias
  set crossings {}
  set vias {}
  foreach swire $swires {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} continue
        if {[$via getTopLayer] eq $mesh_layer} {
          dict set vias [[$via getBottomLayer] getName] $via
        } elseif {[$via getBottomLayer] eq $mesh_layer} {
          dict set vias [[$via getTopLayer] getName] $via
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$layer in {M7 M9} && $x >= $x_low && $x <= $x_high} {
        lappend crossings [list $layer $x [$box yMin] [$box yMax]]
      }
    }
  }

  # Rows midway between the rail's straps, clear of every strap and of the die edge
  set rows {}
  foreach row [lsort -integer -unique [dict get $mesh_rows $net_name]] {
    foreach y [list [expr {$row - $half_pitch}] [expr {$row + $half_pitch}]] {
      if {$y - $width / 2 < [$die yMin] || $y + $width / 2 > [$die yMax] || $y in $rows} continue
      set clear 1
      dict for {other centres} $mesh_rows {
        foreach centre $centres {
          if {abs($centre - $y) < $clearance} {
            set clear 0
          }
        }
      }
      if {$clear} {
        lappend rows $y
      }
    }
  }

  # A row that no crossing strap spans whole, such as one below the ends of the
  # M7 straps, is left out.
  set straps 0
  foreach y $rows {
    set joins {}
    foreach crossing $crossings {
      lassign $crossing layer x y1 y2
      if {$y1 <= $y - $width / 2 && $y2 >= $y + $width / 2} {
        lappend joins $layer $x
      }
    }
    if {[llength $joins] == 0} continue
    set swire [lindex $swires 0]
    odb::dbSBox_create $swire $mesh_layer $x_low [expr {$y - $width / 2}] \
      $x_high [expr {$y + $width / 2}] STRIPE
    foreach {layer x} $joins {
      odb::dbSBox_create $swire [dict get $vias $layer] $x $y STRIPE
    }
    incr straps
  }
  puts "edge straps: $straps on $net_name from x = [expr {$x_low / double($dbu)}]\
    to [expr {$x_high / double($dbu)}] um"
}

check_power_grid -net VDD
check_power_grid -net VSS

# PINS
# Input stream west and output stream east, both at the channel; clocks, resets,
# the control port and scan at the north end of the spine. They are placed once
# the grid stands, clear of every strap that meets an edge on a pin layer.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set centre_y [expr {$die_height / 2}]
set band_low [expr {$centre_y - $stream_pin_band / 2}]
set band_high [expr {$centre_y + $stream_pin_band / 2}]
set spine_low [expr {($die_width - $spine_width) / 2 + 5}]
set spine_high [expr {($die_width + $spine_width) / 2 - 5}]

set west_pins {}
set east_pins {}
set north_pins {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {[string match "in_*" $name]} {
    lappend west_pins $name
  } elseif {[string match "out_*" $name]} {
    lappend east_pins $name
  } else {
    lappend north_pins $name
  }
}
set_io_pin_constraint -region "left:$band_low-$band_high" -pin_names $west_pins
set_io_pin_constraint -region "right:$band_low-$band_high" -pin_names $east_pins
set_io_pin_constraint -region "top:$spine_low-$spine_high" -pin_names $north_pins

set pin_layers [concat $pin_layers_horizontal $pin_layers_vertical]
set exclusions {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni $pin_layers} continue
      lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }] \
        x1 y1 x2 y2
      set y_span [format "%.3f-%.3f" [expr {$y1 - $strap_clearance}] [expr {$y2 + $strap_clearance}]]
      set x_span [format "%.3f-%.3f" [expr {$x1 - $strap_clearance}] [expr {$x2 + $strap_clearance}]]
      if {$x1 <= 0.0} {
        lappend exclusions -exclude left:$y_span
      }
      if {$x2 >= $die_width} {
        lappend exclusions -exclude right:$y_span
      }
      if {$y2 >= $die_height} {
        lappend exclusions -exclude top:$x_span
      }
    }
  }
}
if {[info exists pin_file]} {
  source $pin_file
  set tech [[ord::get_db] getTech]
  foreach pin $kept_pins {
    lassign $pin name layer x1 y1 x2 y2
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
      error "kept pin $name is not a port of the design"
    }
    foreach old [$bterm getBPins] {
      odb::dbBPin_destroy $old
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
  }
  puts "pins: [llength $kept_pins] pins placed from $pin_file"
} else {
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -min_distance $pin_spacing_tracks -min_distance_in_tracks {*}$exclusions
}

save_stage pdn

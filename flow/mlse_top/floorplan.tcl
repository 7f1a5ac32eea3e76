source flow/common.tcl

# NETLIST
read_physical_views
read_timing_views
read_verilog $build_dir/synth.v
link_design $level
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]

proc microns {value} {
  ord::dbu_to_microns $value
}

# Macros go on a grid that keeps their pins on the top's tracks (M3 pitch for
# the tiles' pins, M4 pitch for the SRAMs') and on the rows' sites.
proc snap {value pitch} {
  expr {round($value / $pitch) * $pitch}
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

# Spans, from low to high, that a pair of supply straps covers with the clearance
# on either side. The first strap of each pair is centred on offset + k * pitch.
proc strap_spans {low high offset pitch width spacing} {
  set spans {}
  set first [expr {int(floor(($low - $offset) / $pitch)) - 1}]
  for {set k $first} {$offset + $k * $pitch - $width < $high} {incr k} {
    set centre [expr {$offset + $k * $pitch}]
    lappend spans [list [expr {$centre - $width / 2 - $::strap_clearance}] \
      [expr {$centre + $width * 1.5 + $spacing + $::strap_clearance}]]
  }
  return $spans
}

proc in_spans {value spans} {
  foreach span $spans {
    if {$value > [lindex $span 0] && $value < [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# An SRAM's pins lie on every M4 track of one edge. An M5 strap pair at that edge
# takes the router's way down to them, so the edge keeps clear of the pairs.
proc clear_of_straps {x edge_offset} {
  set spans [strap_spans [expr {$x - 10}] [expr {$x + 20}] [expr {$::strap_pitch / 2}] $::strap_pitch \
    $::strap_width $::strap_spacing]
  while {[in_spans [expr {$x + $edge_offset}] $spans]} {
    set x [expr {$x + 0.054}]
  }
  return $x
}

proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# OUTLINE
# Columns from west to east: T0, gap, T1, spine, T2, gap, T3. Rows from south to
# north: T4 to T7, channel, T0 to T3.
set tile_master [$db findMaster mlse_tile]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set column_x [list 0.0 \
  [snap [expr {$tile_width + $tile_gap}] 0.108] \
  [snap [expr {2 * $tile_width + $tile_gap + $spine_width}] 0.108]]
lappend column_x [snap [expr {[lindex $column_x 2] + $tile_width + $tile_gap}] 0.108]
set die_width [expr {[lindex $column_x 3] + $tile_width}]
set die_height [expr {2 * $tile_height + $channel_width}]
set spine_left [expr {[lindex $column_x 1] + $tile_width}]
set spine_right [lindex $column_x 2]
set channel_bottom $tile_height
set channel_top [expr {$tile_height + $channel_width}]
set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height / 2}]
puts "floorplan: die $die_width x $die_height, spine $spine_left to $spine_right"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl
set_layer_ranges

# SRAMS
# Sample buffers stand along the spine's west and east edges, each beside its
# tile, with their pin edge (the LEF's west edge) towards the middle of the
# spine. The buffer of the tile next to the spine sits nearer the channel.
set buffers [macros_of fakeram_256x64]
set buffer_master [$db findMaster fakeram_256x64]
set buffer_width [microns [$buffer_master getWidth]]
set buffer_height [microns [$buffer_master getHeight]]
set west_x [expr {$spine_left + $tile_halo + $macro_halo}]
set east_x [expr {$spine_right - $tile_halo - $macro_halo - $buffer_width}]
set strap_offset [expr {$strap_pitch / 2}]
foreach edge [list [expr {$west_x + $buffer_width}] $east_x] {
  if {[in_spans $edge [strap_spans [expr {$edge - 10}] [expr {$edge + 10}] $strap_offset $strap_pitch $strap_width $strap_spacing]]} {
    error "the pin edge of a sample buffer at x = $edge lies at an M5 strap pair"
  }
}
set near_north [snap [expr {$channel_top + $macro_halo}] 0.048]
set far_north [snap [expr {$near_north + $buffer_height + 2 * $macro_halo}] 0.048]
set near_south [snap [expr {$channel_bottom - $macro_halo - $buffer_height}] 0.048]
set far_south [snap [expr {$near_south - $buffer_height - 2 * $macro_halo}] 0.048]
set buffer_places [dict create \
  0 [list $west_x $far_north MY] 1 [list $west_x $near_north MY] \
  2 [list $east_x $near_north R0] 3 [list $east_x $far_north R0] \
  4 [list $west_x $far_south MY] 5 [list $west_x $near_south MY] \
  6 [list $east_x $near_south R0] 7 [list $east_x $far_south R0]]
foreach inst $buffers {
  if {![regexp {g_lane\\?\[(\d)} [$inst getName] -> tile]} {
    error "cannot tell the tile of sample buffer [$inst getName]"
  }
  put_macro $inst {*}[dict get $buffer_places $tile]
}

# The reorder banks stand in a row just south of the channel, east of the middle,
# on the way to the output pins; the model table stands south of them.
set banks [macros_of fakeregfile_128x64]
set bank_master [$db findMaster fakeregfile_128x64]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set bank_y [snap [expr {$channel_bottom - $macro_halo - $bank_height}] 0.048]
set bank_x [expr {$centre_x + 2 * $macro_halo}]
# Each bank's pin edge faces the back of its west neighbour. Their halos alone
# left the router a 4 um corridor to reach pins on every M4 track, which did not
# route clean, so the corridor is wider and holds no rows.
set corridors {}
foreach inst $banks {
  set bank_x [clear_of_straps [snap $bank_x 0.054] 0.0]
  put_macro $inst $bank_x $bank_y R0
  lappend corridors [list [expr {$bank_x + $bank_width}] $bank_y]
  set bank_x [expr {$bank_x + $bank_width + 2 * $macro_halo + $bank_corridor}]
}

set table [lindex [macros_of fakeram7_64x256] 0]
set table_master [$table getMaster]
set table_y [snap [expr {$bank_y - 2 * $macro_halo - [microns [$table_master getHeight]]}] 0.048]
put_macro $table [clear_of_straps [snap [expr {$centre_x - 14.0}] 0.054] 0.0] $table_y R0
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach corner [lrange $corridors 0 end-1] {
  lassign $corner x y
  cut_rows_in_box [list $x [expr {$y - $macro_halo}] [expr {$x + 2 * $macro_halo + $bank_corridor}] \
    [expr {$y + $bank_height + $macro_halo}]]
}

# TILES
# Copies are turned so that every pin edge faces the channel and the spine.
set tile_places [dict create \
  0 [list [lindex $column_x 0] $channel_top R0] 1 [list [lindex $column_x 1] $channel_top R0] \
  2 [list [lindex $column_x 2] $channel_top MY] 3 [list [lindex $column_x 3] $channel_top MY] \
  4 [list [lindex $column_x 0] 0.0 MX] 5 [list [lindex $column_x 1] 0.0 MX] \
  6 [list [lindex $column_x 2] 0.0 R180] 7 [list [lindex $column_x 3] 0.0 R180]]
foreach inst [macros_of mlse_tile] {
  regexp {u_tile_(\d)} [$inst getName] -> tile
  put_macro $inst {*}[dict get $tile_places $tile]
}
cut_rows -halo_width_x $tile_halo -halo_width_y $tile_halo

# KEEP-OUT
set keepout_x [expr {$centre_x + [lindex $keepout_offset 0]}]
set keepout_y [expr {$centre_y + [lindex $keepout_offset 1]}]
set keepout [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]]
cut_rows_in_box $keepout
create_blockage -region $keepout
foreach layer $keepout_layers {
  create_obstruction -region $keepout -layer $layer
}
puts "floorplan: keep-out [join $keepout { }]"

# TAPS
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $tile_halo -halo_width_y $tile_halo

# SPARE CELLS
source flow/spares.tcl
place_spare_groups $spare_pitch $spare_group $spare_tied_high $macro_halo $build_dir/reports/spares.summary

# SCAN FLOPS
swap_scan_flops $scan_enable
connect_gate_test_enables $scan_enable

save_stage floorplan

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
foreach inst $banks {
  put_macro $inst [snap $bank_x 0.054] $bank_y R0
  set bank_x [expr {$bank_x + $bank_width + 2 * $macro_halo}]
}

set table [lindex [macros_of fakeram7_64x256] 0]
set table_master [$table getMaster]
set table_y [snap [expr {$bank_y - 2 * $macro_halo - [microns [$table_master getHeight]]}] 0.048]
put_macro $table [snap [expr {$centre_x - 14.0}] 0.054] $table_y R0
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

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

# PINS
# Input stream west and output stream east, both at the channel; clocks, resets,
# the control port and scan at the north end of the spine.
set band_low [expr {$centre_y - $stream_pin_band / 2}]
set band_high [expr {$centre_y + $stream_pin_band / 2}]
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
set_io_pin_constraint -region "top:[expr {$spine_left + 5}]-[expr {$spine_right - 5}]" -pin_names $north_pins
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance 2 -min_distance_in_tracks

# SCAN FLOPS
swap_scan_flops $scan_enable
connect_gate_test_enables $scan_enable

save_stage floorplan

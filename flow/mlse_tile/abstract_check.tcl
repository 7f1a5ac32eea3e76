# ABSTRACT CHECK
# Four copies of the abstract stand as at the top: R0 and MY in the north row,
# MX and R180 in the south row, pins facing the channel between the rows. Every
# signal pin of a north copy is wired to the same pin of the south copy below
# it, and the router must reach every pin and finish without a violation.
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $build_dir/mlse_tile.lef

set db [ord::get_db]
set master [$db findMaster mlse_tile]
if {$master eq "NULL"} {
  error "the abstract holds no mlse_tile"
}
set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip tile_pair]

# PLACES
# Tile origins stand on the M3 pitch, as at the top, so that the pins of every
# copy, mirrored ones too, lie on tracks.
set pitch [ord::dbu_to_microns [[[$db getTech] findLayer M3] getPitch]]
proc on_pitch {value} {
  expr {round($value / $::pitch) * $::pitch}
}
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set margin 3.0
set channel 6.21
set west [on_pitch $margin]
set east [on_pitch [expr {$margin + $width + 2.0}]]
set south $margin
set north [expr {$margin + $height + $channel}]
set places [list \
  north_r0 R0 $west $north south_mx MX $west $south \
  north_my MY $east $north south_r180 R180 $east $south]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$east + $width + $margin}] [expr {$north + $height + $margin}]] \
  -core_area [list 0 0 [expr {$east + $width + $margin}] [expr {$north + $height + $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

foreach {name orient x y} $places {
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# NETS
set nets 0
foreach {upper lower} {north_r0 south_mx north_my south_r180} {
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] in {POWER GROUND}} continue
    set net [odb::dbNet_create $block "${upper}_[$pin getName]"]
    foreach name [list $upper $lower] {
      [[$block findInst $name] findITerm [$pin getName]] connect $net
    }
    incr nets
  }
}
puts "abstract check: $nets nets between [llength [$master getMTerms]] pins a copy"

# ROUTE
set_routing_layers -signal M2-M7
global_route -critical_nets_percentage 0
detailed_route -no_timing -output_drc $build_dir/reports/abstract_check.drc \
  -bottom_routing_layer M2 -top_routing_layer M7
set faults [check_wiring]
set markers [file size $build_dir/reports/abstract_check.drc]
if {$faults > 0 || $markers > 0} {
  error "abstract check: $faults wiring faults, router markers in $build_dir/reports/abstract_check.drc"
}
puts "abstract check: every pin routed, no violation"

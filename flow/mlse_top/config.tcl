# OUTLINE
# Two rows of four tiles, a central channel between the rows and a spine between
# the second and third tile of each row. The die follows from the tile's outline:
# 4 tiles + 2 gaps + spine wide, 2 tiles + channel high, which is 2:1 for the
# 87.64 x 116.37 um tile and a 123 um spine. The channel is 23 rows (6.21 um),
# so that the die stays a whole number of rows.
set tile_gap 2.000
set channel_width 6.210
set spine_width 123.330
set tile_halo 1.000
set macro_halo 2.000

# The top's placed cells (11,473 um2 in the trial placement, about 11,870 after the
# tree and hold repair) fill 62% of the free area, the core less the tiles and
# SRAMs with their halos and the keep-out: 19,150 um2, which sets the spine width.
set target_utilization 0.62

# KEEP-OUT
# 25 x 25 um over the thermal and process monitor, its lower-left corner at
# (W/2 - 15, H/2 + 40): no cells, and no routing below M5.
set keepout_size 25.000
set keepout_offset {-15.000 40.000}
set keepout_layers {M1 M2 M3 M4}

# PINS
set stream_pin_band 24.0
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# POWER
set rail_layers {M1 M2}
set strap_width 0.120
set strap_spacing 0.072
set strap_pitch 5.400
set upper_strap_width 0.288
set upper_strap_pitch 10.800
set mesh_width 1.600
set mesh_pitch 32.000

# PLACEMENT
set tap_distance 25
set place_density 0.68

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4

# SCAN
# Chains 0 to 7 run through the tiles and then the top's clk flops, chain 8
# holds the hclk flops. No chain ends on a synchronizer's first stage.
set scan_chains 9
set scan_enable scan_en
set scan_sync_first_stage {sync\.meta}

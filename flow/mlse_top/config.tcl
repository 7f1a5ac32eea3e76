# OUTLINE
# Two rows of four tiles, a central channel between the rows and a spine between
# the second and third tile of each row. The die is 4 tiles + 2 gaps + the spine
# wide and 2 tiles + the channel high: 434.646 x 217.350 um, 2:1, for the
# 72.198 x 105.570 um tile and a 141.908 um spine. The channel is 23 rows
# (6.21 um), so that the die stays a whole number of rows.
set tile_gap 2.000
set channel_width 6.210
set spine_width 141.908
set tile_halo 1.000
set macro_halo 2.000
set bank_corridor 2.000               ;# between the reorder banks' halos

# The top's cells after the tree and hold repair at SS and FF (12,497 um2 in the
# first tree of this netlist) fill 62% of 20,156 um2. The free area is the core
# less the tiles and SRAMs with their halos and the keep-out, channels included,
# and the spine is chosen with the tile's aspect to give it: 141.908 um leaves
# 20,104 um2. One tile row more or less moves the free area by about 400 um2.
set target_utilization 0.62

# KEEP-OUT
# 25 x 25 um over the thermal and process monitor, its lower-left corner at
# (W/2 - 15, H/2 + 40): no cells, and no routing below M5.
set keepout_size 25.000
set keepout_offset {-15.000 40.000}
set keepout_layers {M1 M2 M3 M4}

# PINS
set stream_pin_band 24.0
# The stream pins stand in the channel, the only part of the band that the tiles
# leave free, on M4 and on every track: the M6 straps there leave too few places.
set pin_layers_horizontal {M4}
set pin_spacing_tracks 1
set pin_layers_vertical {M5 M7}
# Release 1.4 keeps every pin where release 1.3 had it, so that the chip's
# floorplan and routes to the block stand. The pin placer would order the bits
# of each group anew for the new netlist.
set pin_file flow/mlse_top/pins.tcl

# POWER
set rail_layers {M1 M2}
set strap_width 0.120                 ;# M5
set strap_spacing 0.072
set strap_pitch 5.400
# The tiles' supply pins are their M5 straps, which are narrow, so the M6 straps
# that cross them stand at the tiles' own strap pitch.
set upper_strap_width 0.288           ;# M6
set upper_strap_spacing 0.096
set upper_strap_pitch 5.400
set cross_strap_width 0.544           ;# M7
set cross_strap_spacing 0.128
set cross_strap_pitch 10.800
set mesh_width 2.000                  ;# M8 and M9
set mesh_spacing 1.000
set mesh_pitch 16.000
# East of the last VDD bump column (x = 395) and west of the first VSS column
# (x = 40) a rail's current reaches the die edge mostly along its M8 straps,
# which the kit allows no wider than 2 um. Over these spans the rail's M8 straps
# stand at half the mesh pitch.
set edge_mesh_spans {
  VDD 394.000 434.646
  VSS 0.000 41.000
}
# Pins and SRAM pin edges keep this far from the straps on their layers.
set strap_clearance 0.500

# PLACEMENT
set tap_distance 25
set place_density 0.68

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4
# The top uses 11% of its tracks, the tile 30%. With the tile's reserve of 0.25,
# a few channel gcells at the tile pins stayed one track over the reduced capacity.
set routing_adjustment 0.10

# CLOCK TREE
# Registers on port paths must stay within 5% of the period (34 ps) of the mean
# arrival. Unbounded, the tree left the input registers at the west edge 38 ps late.
set clock_skew_limit 50               ;# ps
set sram_gate_levels 4                ;# tree levels an SRAM clock gate may move up
set clock_cluster_size 16             ;# sinks under one leaf buffer
set clock_cluster_diameter 40         ;# um
set clock_slew_aim 60                 ;# ps at SS

# PORT REGISTERS
# Checked on the routed wires in the ECO stage. On top-77 out_ready_q and the
# output registers stood 17 to 19 ps after the mean at SS, which the outputs
# through the multiplexer paid in setup and out_ready in hold, so registers
# later than 15 ps are moved up a buffer. Sign-off allows 31.25 ps at 625 ps.
set port_register_inputs {in_valid in_data* in_tag* out_ready}
set port_register_outputs {in_ready out_valid out_data* out_last}
set port_register_window 15           ;# ps after the mean at SS

# ECO REPAIR
# On the routed top the layout's extraction read the worst port paths 5 to 7 ps
# better than sign-off's (in_data to the splitter +5.0 against -1.7 ps, out_ready
# to the output register +14.3 against +9.6, and on top-62 out_ready to the skid
# buffer +10.0 against +5.0), so setup repair there aims higher.
set eco_setup_margin 15               ;# ps

# REPAIR
set hold_margin 5                     ;# ps, at SS and FF
# The clock tree stage repairs only ends that miss hold, and the routed ECO
# stage repairs to the margin. Padded at each stage, the paths from the tiles'
# outputs ended with four or five buffers and 50 to 150 ps to spare once routed.
set early_hold_margin -1              ;# ps

# SPARE CELLS
# One group of gates for metal-only fixes every pitch, in both directions. The
# kit has no two-input mux, so AO22 with an inverter of the group stands in.
set spare_pitch 23.0
set spare_group {
  TIEHIx1_ASAP7_75t_R 1
  TIELOx1_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  INVx1_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 1
  AOI22x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_R 1
}
set spare_tied_high {NAND2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R}

# FILLERS
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# SCAN
# Chains 0 to 7 run through the tiles and then the top's clk flops, chain 8
# holds the hclk flops. No chain ends on a synchronizer's first stage.
set scan_chains 9
set scan_enable scan_en
set scan_sync_first_stage {sync\.meta}
# Chains follow the clock gates (flow/scan.tcl); registers behind no gate are
# grouped in squares of this side, half the leaf clusters' diameter.
set scan_free_group 20.0              ;# um

# METAL-ONLY ECO
# New and rerouted nets stay on M2 to M4, so that every mask from M5 up is the
# 1.2 top's.
set eco_top_layer M4

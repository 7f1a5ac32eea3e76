# OUTLINE
# The core is the whole die, 1337 sites by 391 rows (7,622 um2). At M = 3 the
# routed tile holds 5,146 um2 of cells with taps, so 68% asks for 7,568 um2 and
# the outline keeps the 7,615 um2 of the earlier sizing. The aspect is set by the
# top: its die is 4 tiles + 2 gaps of 2 um + the spine wide and 2 tiles + the
# 6.21 um channel high, so 2:1 asks for a spine of 4 (h - w) + 8.42 um. With
# h - w = 33.372 um the spine is 141.908 um, whose free area the top's cells fill
# to 62% after the tree and hold repair. The width is an odd number of sites (an
# odd multiple of 0.018 um), so that the M3 pins of a mirrored copy also fall on
# the top's tracks when the copy's origin is on the 0.036 um pitch.
set die_width 72.198
set die_height 105.570
set target_utilization 0.68

# PINS
# Every signal pin lies on the bottom edge, which faces the central channel in
# every copy, at the end that faces the spine in the unmirrored copy (T0, T1).
set pin_edge bottom
set pin_span [list [expr {$die_width - 28.0}] [expr {$die_width - 2.0}]]
set pin_layer M3

# POWER
set rail_layers {M1 M2}
set strap_layer M5
set strap_width 0.120
set strap_spacing 0.072
set strap_pitch 5.400
set supply_pin_layer M5

# PLACEMENT
set tap_distance 25
set place_density 0.72

# ROUTING
set min_routing_layer M2
set max_routing_layer M5
set min_clock_routing_layer M4
set routing_adjustment 0.25

# REPAIR
set hold_margin 5                     ;# ps, at SS and FF
# Sign-off's setup slack must not fall below release 1.3's +19.3 ps, and the
# ECO stage's extraction reads it within a few ps, so setup repair there aims
# at 20 ps.
set eco_setup_margin 20               ;# ps

# SPARE CELLS
# One group of gates for metal-only fixes every pitch, in both directions. The
# kit has no two-input mux, so AO22 with an inverter of the group stands in.
set spare_pitch 17.0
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
set scan_chains 8
set scan_enable scan_en
# Chains follow the clock gates (flow/scan.tcl); registers behind no gate are
# grouped in squares of this side, about a leaf buffer's reach.
set scan_free_group 10.0              ;# um

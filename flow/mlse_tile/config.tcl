# OUTLINE
# The core is the whole die, 1373 sites by 381 rows (7,627 um2). At M = 3 the
# tile held 5,127 um2 of cells after the tree and hold repair at SS and FF; with
# about 1% more for repair on routed wires, 68% asks for 7,615 um2. The top's die
# is 4 tiles + 2 gaps of 2 um + a 123.33 um spine wide and 2 tiles + a 6.21 um
# channel high, so 2:1 asks for a tile 28.73 um taller than wide:
# h - w = (2 * 2 + 123.33 - 2 * 6.21) / 4. With the tile rounded to whole rows
# and sites, the top's die is 423.898 x 211.950 um.
set die_width 72.090
set die_height 105.840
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

# FILLERS
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# SCAN
set scan_chains 8
set scan_enable scan_en

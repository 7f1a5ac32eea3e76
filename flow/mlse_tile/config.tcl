# OUTLINE
# The core is the whole die, 1623 sites by 431 rows (10,199 um2). The trial runs
# held 6,755 um2 of cells with scan, taps and repair after placement and 6,869 um2
# after the clock tree and hold repair at both corners; with about 1% more for
# repair on routed wires the finished tile fills 68%. The aspect keeps the top's
# die 2:1 with a 123 um spine (see the top's settings).
set die_width 87.642
set die_height 116.370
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

# SCAN
set scan_chains 8
set scan_enable scan_en

# MODE
# Sign-off names the mode (func, shift). Synthesis and layout read the file
# without one and leave scan_en free, so that repair sees the shift paths too.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
# The core period is 680 ps (1.47 GHz) unless CORE_PERIOD sets it: the 1.60 GHz
# grade's sign-off modes set 625, and so does the layout flow, which closes the
# layout at the faster grade so that one layout serves both. The port delays
# below stay absolute.
set core_period 680
if {[info exists ::CORE_PERIOD]} {
  set core_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
set bus_period 2500
# Crossings and resets keep the functional core period as their bound in every mode.
set crossing_bound $core_period
if {$mode eq "shift"} {
  set core_period 5000
  set bus_period 5000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $bus_period [get_ports hclk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CLOCK CROSSINGS
# clk and hclk are asynchronous. Every crossing passes a two-flop synchronizer or
# a handshake whose data are held while the request is, so each path is bounded
# to one core period regardless of the clock trees, and carries no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Bound from the bus clock to the core clock, for the same reason.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning; the bound above covers setup.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Hold from the bus clock to the core clock, as above.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# ASYNCHRONOUS RESETS
# rst_n and hresetn are asynchronous at the pins and enter only through their
# two-flop synchronizers, so their paths are bounded to one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# No hold check on the asynchronous resets, as above.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# SCAN ENABLE
if {$mode eq "func"} {
  # scan_en is 0 in the functional mode.
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  # scan_en is 1 while the chains shift.
  set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they take 10% each way.
foreach sram {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

# DRIVERS AND LOADS
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# INPUT STREAM
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
# With both corners loaded, the layout flow counts the budgets from the
# register nearest the mean arrival at SS, as sign-off's SS session does.
if {$mode eq "flow" && [info exists ::clock_tree_built] && $::clock_tree_built
    && [info commands slow_corner_reference] ne ""} {
  set core [slow_corner_reference clk]
}
set_input_delay {*}$core -max 270 [get_ports {in_valid in_data* in_tag*}]
set_input_delay {*}$core -min 0 [get_ports {in_valid in_data* in_tag*}]
set_output_delay {*}$core -max 340 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# OUTPUT STREAM
set_input_delay {*}$core -max 340 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]
set_output_delay {*}$core -max 340 [get_ports {out_valid out_data* out_last}]
set_output_delay {*}$core -min 0 [get_ports {out_valid out_data* out_last}]

# CONTROL PORT
set bus [at_mean_arrival hclk]
set bus_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set bus_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay {*}$bus -max 1100 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max 1100 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# SCAN PORTS
# Chains 0 to 7 run on clk and chain 8 on hclk. The ports carry no traffic in
# the functional mode, and the core chains' ends get 30% of the period there:
# a tile's chain head can stand anywhere in the tile, and at 625 ps the path
# from scan_in through the top to tile 0's first scan flop missed by 19 to
# 33 ps with 40%. Chain 8's ends get 40% of the bus period.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max [expr {0.3 * $core_period}] $core_scan
set_input_delay {*}$core -min 0 $core_scan
set_output_delay {*}$core -max [expr {0.3 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$bus -max [expr {0.4 * $bus_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$bus -max [expr {0.4 * $bus_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[8]}]

# scan_en is held in every sign-off mode, so the flow times it from the clock
# edge only to build a buffer tree that settles well within a cycle.
if {$mode eq "flow"} {
  set_input_delay {*}$core 0 [get_ports scan_en]
  # After the tree the bound to hclk would count the core clock's latency into
  # these paths, so the few hclk flops are left to the buffer tree alone.
  set_false_path -from [get_ports scan_en] -to [get_clocks hclk]
  # The layout's extraction read out_ready's hold 4.4 ps better than sign-off
  # (top-69, -0.7 ps at SS), so the flow repairs the stream inputs' hold with
  # 10 ps of margin. A smaller minimum input delay is the harder hold check.
  set_input_delay {*}$core -min -10 [get_ports {in_valid in_data* in_tag* out_ready}]
  # In the flat chip the tiles' registers draw the port reference 11 ps later
  # than the top's own (release 1.5 candidate, func SS), so the flow repairs the
  # stream inputs' setup against 12 ps more than the ports' own delays.
  set_input_delay {*}$core -max 282 [get_ports {in_valid in_data* in_tag*}]
  set_input_delay {*}$core -max 352 [get_ports out_ready]
}

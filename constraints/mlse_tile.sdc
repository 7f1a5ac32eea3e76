# MODE
# Sign-off names the mode (func, shift). Synthesis and layout read the file
# without one and leave scan_en free, so that repair sees the shift paths too.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCK
# The core period is 680 ps (1.47 GHz) unless CORE_PERIOD sets it: the 1.60 GHz
# grade's sign-off modes set 625, and so does the layout flow, which closes the
# layout at the faster grade so that one layout serves both.
set period 680
if {[info exists ::CORE_PERIOD]} {
  set period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
  set period $::env(CORE_PERIOD)
}
if {$mode eq "shift"} {
  set period 5000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# DRIVERS AND LOADS
set data_inputs [get_ports {rst_n smp_* prm_* scan_in*}]
set data_outputs [get_ports {dec_* scan_out*}]
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk rst_n smp_* prm_* scan_en scan_in*}]

# PORT BUDGETS
# Every port is registered at the tile edge, and the top's registers for these
# ports stand in the central channel at the pin end of the tile, with up to about
# 60 um of channel wire and repeaters in between. The top side therefore gets 60%
# of the period (408 ps) each way and the tile keeps 252 ps, after uncertainty, for
# the wire from its pin to its own port register.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.6 * $period}]
set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# scan_en is held in every sign-off mode, so the flow times it from the clock
# edge only to build a buffer tree that settles well within a cycle.
if {$mode eq "flow"} {
  set_input_delay {*}$outside 0 [get_ports scan_en]
}

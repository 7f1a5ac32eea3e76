source flow/common.tcl
load_clocked_stage route
set started [clock seconds]
extract_routed
# The port budgets' reference register is picked again on the extracted clock
# wires, and the wires are extracted again, since the loads come with it.
read_constraints
extract_routed
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# PORT REGISTERS
# Sign-off holds the registers on port paths within 5% of the period of the
# mean register arrival. A port register later than the window at the corner
# is moved up its tree by one buffer. Arrivals come from the loaded parasitics.
proc move_late_port_registers {inputs outputs corner window} {
  set block [ord::get_db_block]
  set pins [concat [get_fanout -from [get_ports $inputs] -endpoints_only] \
    [get_fanin -to [get_ports $outputs] -startpoints_only]]
  set mean [mean_clock_arrival clk $corner]

  # Every arrival is read before the first move, since a moved clock pin leaves
  # its net with estimated parasitics.
  set late_registers {}
  set checked 0
  foreach name [lsort -unique [lmap pin $pins { file dirname [get_full_name $pin] }]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} continue
    incr checked
    set late [expr {[clock_arrival_at "$name/CLK" $corner] - $mean}]
    if {$late > $window} {
      lappend late_registers [list $inst $late]
    }
  }

  set moved 0
  foreach entry $late_registers {
    lassign $entry inst late
    set clock_pin [$inst findITerm CLK]
    set driver ""
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match "clkbuf_*" [$driver getName]]} continue
    puts "port register [$inst getName]: [format %.1f $late] ps after the mean at $corner, moved up to [$driver getName]'s input"
    $clock_pin disconnect
    $clock_pin connect [[$driver findITerm A] getNet]
    incr moved
  }
  puts "port registers: $checked checked, $moved moved up the tree"
  return $moved
}

# REPAIR
# Repairs read the extracted wires. The incremental route then routes again only
# the nets that they touched, and detailed routing keeps the other wires.
# Moved port registers are routed and extracted before repair, because repair
# on estimated clock wires read their arrivals far too late, and its hold pass
# then padded the port paths by up to 300 ps (top-64).
global_route -start_incremental
if {[info exists port_register_inputs]} {
  set moved [move_late_port_registers $port_register_inputs $port_register_outputs slow $port_register_window]
  if {$moved > 0} {
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
    extract_routed
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    global_route -start_incremental
  }
}
repair_design
repair_timing -setup -skip_pin_swap -setup_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 0}]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/eco.congestion
detailed_route -output_drc $build_dir/reports/eco.drc \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
check_wiring

# RESULTS
save_stage eco
extract_routed
report_stage eco
write_summary eco $started
count_router_markers eco

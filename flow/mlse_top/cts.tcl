source flow/common.tcl
load_stage place {slow fast}
set started [clock seconds]
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, apart from
# the registers that launch and capture their data. Their clock pins are taken
# off before the tree is built, so that each SRAM's clock gate is a sink of the
# register tree, and go back on afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "mlse_tile"} continue
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    lappend sram_clocks $pin $net
    $pin disconnect
  }
}
puts "clock tree: [expr {[llength $sram_clocks] / 2}] SRAM clock pins taken off"

# CLOCK TREES
# clk reaches the eight tiles' clock pins, each with the tile's insertion delay
# from its timing view, and the top's own registers. hclk serves the AHB slave.
set_wire_rc -clock -layer M5
clock_tree_synthesis -apply_ndr root_only -max_skew $clock_skew_limit

foreach {pin net} $sram_clocks {
  $pin connect $net
}

# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# REPAIR
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# RESULTS
estimate_parasitics -placement
save_stage cts
report_stage cts
report_clock_skew > $build_dir/reports/cts.skew
report_clock_latency > $build_dir/reports/cts.latency
write_summary cts $started
